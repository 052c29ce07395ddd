# SCAN MAP
# The map for the test team is read from the chain tables that the scan stage of each level writes.
SCAN_MAP_PART ?= build/ocu_part/scan
SCAN_MAP_TOP ?= build/galop_ocu/scan
SCAN_MAP_BAD := build/scan_map/bad

scan-map:
	python3 scripts/scan_map.py --part $(SCAN_MAP_PART) --top $(SCAN_MAP_TOP) --out doc/scan_map.rst

# BAD CASES
# $(call scan_map_case,CASE,REASON) passes only when the map fails on the case for its planted reason and writes nothing
define scan_map_case
	@if python3 scripts/scan_map.py --part $(SCAN_MAP_BAD)/$(1)/ocu_part/scan --top $(SCAN_MAP_BAD)/$(1)/galop_ocu/scan \
	  --out $(SCAN_MAP_BAD)/$(1).rst > $(SCAN_MAP_BAD)/$(1).log 2>&1; then \
	  echo "scan map passed bad case $(1)"; exit 1; fi
	@grep -q -E "^FAIL scan_map .*$(2)" $(SCAN_MAP_BAD)/$(1).log || \
	  { echo "scan map failed bad case $(1) for another reason:"; cat $(SCAN_MAP_BAD)/$(1).log; exit 1; }
	@if [ -e $(SCAN_MAP_BAD)/$(1).rst ]; then echo "scan map wrote $(SCAN_MAP_BAD)/$(1).rst from bad case $(1)"; exit 1; fi
	@echo "caught $(1): $$(grep -m1 '^FAIL' $(SCAN_MAP_BAD)/$(1).log)"
endef

# The same tables without a fault must pass, so that each failure comes from the fault planted in its case.
scan-map-bad:
	@rm -rf $(SCAN_MAP_BAD) && python3 tests/cases/scan_map_bad.py $(SCAN_MAP_BAD)
	@python3 scripts/scan_map.py --part $(SCAN_MAP_BAD)/good/ocu_part/scan --top $(SCAN_MAP_BAD)/good/galop_ocu/scan \
	  --out $(SCAN_MAP_BAD)/good.rst
	$(call scan_map_case,length,chain 2 has length 5 and 4 registers listed)
	$(call scan_map_case,partition,top chain 13 ends in u_part1. its scan ports are wired to u_part5)
	$(call scan_map_case,missing,chain 20 has no register list)
	$(call scan_map_case,unparsed,line 9: chain. length or parity is not a number)
	$(call scan_map_case,unstamped,galop_ocu: no scan stage stamp)
	@echo "scan map failed on every bad case"

.PHONY: scan-map scan-map-bad
