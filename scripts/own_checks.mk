# OWN CHECKS
# Targets that signoff does not measure, run on the final database of each level or, before routing, on the latest.
OWN := build/own_checks
OWN_THREADS ?= 4
OWN_OPENROAD := openroad -exit -no_init -threads $(OWN_THREADS)
stages = final/$(1).odb route.odb global_route.odb clock_tree.odb scan.odb place.odb
latest_odb = $(or $(firstword $(wildcard $(addprefix build/$(1)/,$(2)))),build/$(1)/final/$(1).odb)
OWN_PART_ODB ?= $(call latest_odb,ocu_part,$(call stages,ocu_part))
OWN_TOP_ODB ?= $(call latest_odb,galop_ocu,$(call stages,galop_ocu))

# Chains exist from the scan stage on, and a clock tree from the clock tree stage on.
OWN_PART_SCAN_ODB ?= $(call latest_odb,ocu_part,$(filter-out place.odb,$(call stages,ocu_part)))
OWN_TOP_SCAN_ODB ?= $(call latest_odb,galop_ocu,$(filter-out place.odb,$(call stages,galop_ocu)))
OWN_PART_TREE_ODB ?= $(call latest_odb,ocu_part,$(filter-out scan.odb place.odb,$(call stages,ocu_part)))
OWN_TOP_TREE_ODB ?= $(call latest_odb,galop_ocu,$(filter-out scan.odb place.odb,$(call stages,galop_ocu)))

# Sign-off's extraction, else the flow's, serves the clock check only on the final database that it was made from.
final_spef = $(if $(filter %/final/$(1).odb,$(2)),$(firstword $(wildcard build/signoff/$(1)-func/parasitics/SS.spef \
  build/$(1)/final/$(1).spef)))

# $(call own_run,LOG,COMMAND) keeps the log and prints its verdict lines
define own_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; grep -E "^ *(PASS|FAIL|SHIFT chain|CELLS)" $(1); \
	  if [ $$status -ne 0 ]; then echo "failed, log in $(1)"; exit 1; fi
endef

# The cell count sets the synthesis reports' counts against 217,000 and lists the back end's additions by kind.
synth_report = build/$(1)/reports/synth_stat.txt

own-targets-part:
	$(call own_run,$(OWN)/ocu_part/targets.log,CHECK_LEVEL=ocu_part CHECK_ODB=$(OWN_PART_ODB) \
	  CHECK_SYNTH_REPORT=$(call synth_report,ocu_part) CHECK_FIGURES=$(OWN)/ocu_part/targets.txt $(OWN_OPENROAD) \
	  scripts/checks/targets.tcl)

# The total cell count takes the partition's figures.
own-targets-top:
	$(call own_run,$(OWN)/galop_ocu/targets.log,CHECK_LEVEL=galop_ocu CHECK_ODB=$(OWN_TOP_ODB) \
	  CHECK_SYNTH_REPORT=$(call synth_report,galop_ocu) CHECK_FIGURES=$(OWN)/galop_ocu/targets.txt \
	  PART_FIGURES=$(OWN)/ocu_part/targets.txt $(OWN_OPENROAD) scripts/checks/targets.tcl)

# Shift runs on the capture tree. The timer passes no edge through a clock gate whose SE is held at 1, so shift mode
# would leave every gated register out.
CLOCK_MODES := func capture

own-clock-part:
	$(call own_run,$(OWN)/ocu_part/clock.log,{ failed=; for mode in $(CLOCK_MODES); do CHECK_MODE=$$mode CHECK_LEVEL=ocu_part \
	  CHECK_ODB=$(OWN_PART_TREE_ODB) CHECK_SPEF=$(call final_spef,ocu_part,$(OWN_PART_TREE_ODB)) \
	  CHECK_FIGURES=$(OWN)/ocu_part/clock_$$mode.txt $(OWN_OPENROAD) scripts/checks/clock_tree.tcl || failed=1; done; test -z "$$failed"; })

# Flat alignment and insertion take the partition's clock figures of the same mode.
own-clock-top:
	$(call own_run,$(OWN)/galop_ocu/clock.log,{ failed=; for mode in $(CLOCK_MODES); do CHECK_MODE=$$mode CHECK_LEVEL=galop_ocu \
	  CHECK_ODB=$(OWN_TOP_TREE_ODB) CHECK_SPEF=$(call final_spef,galop_ocu,$(OWN_TOP_TREE_ODB)) \
	  CHECK_FIGURES=$(OWN)/galop_ocu/clock_$$mode.txt PART_FIGURES=$(OWN)/ocu_part/clock_$$mode.txt $(OWN_OPENROAD) \
	  scripts/checks/clock_tree.tcl || failed=1; done; test -z "$$failed"; })

own-xcheck-part:
	$(call own_run,$(OWN)/ocu_part/xcheck.log,scripts/checks/xcheck.sh ocu_part $(OWN)/ocu_part/xcheck \
	  build/ocu_part/synth.v)

own-xcheck-top:
	$(call own_run,$(OWN)/galop_ocu/xcheck.log,scripts/checks/xcheck.sh galop_ocu $(OWN)/galop_ocu/xcheck \
	  build/galop_ocu/synth.v build/ocu_part/synth.v)

# Flat timing reads the final netlists and parasitics of both levels, from their sign-off runs once these exist, one
# mode and corner a session. ASAP7 has one set of extraction rules, so the flow's single SPEF serves both corners.
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF
final_netlist = $(or $(wildcard build/signoff/$(1)-func/layout/final.v),build/$(1)/final/$(1).v)
final_parasitics = $(or $(wildcard build/signoff/$(1)-func/parasitics/$(2).spef),build/$(1)/final/$(1).spef)
flat_env = FLAT_TOP_NETLIST=$(call final_netlist,galop_ocu) FLAT_PART_NETLIST=$(call final_netlist,ocu_part) \
  FLAT_TOP_SPEF=$(call final_parasitics,galop_ocu,$(2)) FLAT_PART_SPEF=$(call final_parasitics,ocu_part,$(2)) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2)

own-flat:
	@mkdir -p $(OWN)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_env,$$mode,$$corner) sta -no_init -exit scripts/checks/flat_timing.tcl \
	    > $(OWN)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(OWN)/flat/$$mode.$$corner.log || { echo "FAIL own_flat_timing $$mode $$corner did not run"; status=1; }; \
	done; done; exit $$status

# The scan_en settle check reads the same final netlists and slow-corner parasitics, the partition alone and the top
# flat with its partitions.
own-scan-en-settle-part:
	$(call own_run,$(OWN)/ocu_part/scan_en_settle.log,SETTLE_LEVEL=ocu_part \
	  SETTLE_PART_NETLIST=$(call final_netlist,ocu_part) SETTLE_PART_SPEF=$(call final_parasitics,ocu_part,SS) \
	  sta -no_init -exit scripts/checks/scan_en_settle.tcl)

own-scan-en-settle-top:
	$(call own_run,$(OWN)/galop_ocu/scan_en_settle.log,SETTLE_LEVEL=galop_ocu \
	  SETTLE_TOP_NETLIST=$(call final_netlist,galop_ocu) SETTLE_PART_NETLIST=$(call final_netlist,ocu_part) \
	  SETTLE_TOP_SPEF=$(call final_parasitics,galop_ocu,SS) SETTLE_PART_SPEF=$(call final_parasitics,ocu_part,SS) \
	  sta -no_init -exit scripts/checks/scan_en_settle.tcl)

# The chain map for the test team lists each of the 32 top chains with its partition chain.
own-chain-map:
	$(call own_run,$(OWN)/ocu_part/chain_map.log,python3 scripts/checks/chain_map.py --part build/ocu_part/scan \
	  --out $(OWN)/ocu_part/chain_map.tsv)
	$(call own_run,$(OWN)/chain_map.log,python3 scripts/checks/chain_map.py --part build/ocu_part/scan \
	  --top build/galop_ocu/scan --out $(OWN)/chain_map.tsv)

own-scan-shift-part: own-chain-map
	$(call own_run,$(OWN)/ocu_part/scan_shift.log,scripts/checks/scan_shift.sh ocu_part $(OWN)/ocu_part/shift \
	  $(OWN)/ocu_part/chain_map.tsv $(OWN_PART_SCAN_ODB))

own-scan-shift-top: own-chain-map
	$(call own_run,$(OWN)/galop_ocu/scan_shift.log,scripts/checks/scan_shift.sh galop_ocu $(OWN)/galop_ocu/shift \
	  $(OWN)/chain_map.tsv $(OWN_TOP_SCAN_ODB) $(OWN_PART_SCAN_ODB))

OWN_CHECKS := own-targets-part own-targets-top own-clock-part own-clock-top own-xcheck-part own-xcheck-top own-flat \
  own-scan-en-settle-part own-scan-en-settle-top own-chain-map own-scan-shift-part own-scan-shift-top own-power-sources

# The top's sign-off configuration carries the bump feed points that its floorplan wrote, copied by hand.
own-power-sources:
	$(call own_run,$(OWN)/galop_ocu/power_sources.log,python3 scripts/checks/power_sources.py signoff/galop_ocu.toml \
	  build/galop_ocu/power_sources.toml)

# A failed check passes the target only when each of its FAIL lines names a key that signoff/pending lists (a row key,
# or a row key followed by _LEVEL). A check that failed with no FAIL line, or one that did not run, fails the target.
own-checks:
	@mkdir -p $(OWN); failed=""; unlisted=""; \
	pending_keys=$$(awk 'NF && $$1 !~ /^#/ && $$1 !~ /:/ {print $$1}' signoff/pending); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(OWN)/$$check.out 2>&1 && { cat $(OWN)/$$check.out; continue; }; \
	  cat $(OWN)/$$check.out; failed="$$failed $$check"; \
	  keys=$$(grep -E "^ *FAIL own_" $(OWN)/$$check.out | grep -v "did not run" | awk '{print $$2}'); \
	  if [ -z "$$keys" ] || grep -q "did not run" $(OWN)/$$check.out; then unlisted="$$unlisted $$check"; continue; fi; \
	  for key in $$keys; do \
	    listed=; for row in $$pending_keys; do case $$key in $$row|$${row}_*) listed=1;; esac; done; \
	    [ -n "$$listed" ] || unlisted="$$unlisted $$key"; \
	  done; \
	done; \
	if [ -n "$$unlisted" ]; then echo "own checks failed, not pending:$$unlisted"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "own checks: misses in$$failed, each listed in signoff/pending"; else echo "own checks passed"; fi

# PICTURES
# Layout and clock tree pictures of both final databases, for runs/pictures. The openroad GUI draws them without a
# display on Qt's offscreen platform, and klayout scales, labels and turns them (its -zz mode has no fonts). The
# partition is drawn 1,000 pixels wide, which keeps its layout picture under 200 kB.
PICTURES := build/signoff/pictures
PICTURE_WIDTHS := ocu_part:1000 galop_ocu:1200

pictures:
	@mkdir -p $(PICTURES)/raw
	@for entry in $(PICTURE_WIDTHS); do \
	  design=$${entry%:*}; width=$${entry#*:}; raw=$(PICTURES)/raw/$$design; \
	  QT_QPA_PLATFORM=offscreen PICTURE_ODB=build/$$design/final/$$design.odb PICTURE_DIR=$(PICTURES)/raw \
	    PICTURE_WIDTH=$$width $(OWN_OPENROAD) flow/lib/pictures.tcl > $$raw.log 2>&1 \
	    || { tail -5 $$raw.log; echo "no pictures of $$design, log in $$raw.log"; exit 1; }; \
	  for kind in layout clock; do \
	    png=$(PICTURES)/$$design$$(test $$kind = clock && echo _clock).png; \
	    rm -f $$png; \
	    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd raw=$$raw.$$kind.png -rd labels=$$raw.labels -rd kind=$$kind \
	      -rd png=$$png -rd width=$$width -r flow/lib/picture_scale.py && test -s $$png \
	      || { echo "$$png not written"; exit 1; }; \
	  done; \
	done

.PHONY: pictures

# BAD CASES
# Each check runs on its bad input and must fail, for the reasons that the input plants.
BAD := $(OWN)/bad

# $(call own_bad,LOG,COMMAND,REASONS...) passes only when COMMAND fails and every reason is in its log
define own_bad
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then echo "bad case passed its check: $(1)"; exit 1; fi
	@for reason in $(3); do \
	  grep -q -E "$$reason" $(1) || { echo "bad case not caught for its planted reason: $$reason, log in $(1)"; exit 1; }; \
	done
	@echo "caught: $(1)"
endef

# The partition's planted synthesis report carries 5,000 more flops, which the top's cell count must catch, and the
# top's report must not serve for the partition.
own-bad-targets:
	$(call own_bad,$(BAD)/targets_part.log,CHECK_LEVEL=ocu_part CHECK_ODB=$(OWN_PART_ODB) \
	  CHECK_SYNTH_REPORT=$(call synth_report,ocu_part) CHECK_FIGURES=$(BAD)/targets_part.txt \
	  CHECK_DAMAGE=tests/cases/targets_bad.tcl $(OWN_OPENROAD) scripts/checks/targets.tcl,\
	  "FAIL own_slvt_share_ocu_part" "FAIL own_hold_buffer_area_ocu_part" "FAIL own_utilization_ocu_part")
	$(call own_bad,$(BAD)/targets_top.log,CHECK_LEVEL=galop_ocu CHECK_ODB=$(OWN_TOP_ODB) \
	  CHECK_SYNTH_REPORT=$(call synth_report,galop_ocu) CHECK_FIGURES=$(BAD)/targets_top.txt \
	  PART_FIGURES=$(BAD)/targets_part.txt CHECK_DAMAGE=tests/cases/targets_bad.tcl $(OWN_OPENROAD) \
	  scripts/checks/targets.tcl,"FAIL own_channel_width.*u_part0 to u_part1" \
	  "FAIL own_cell_count [^ ]+ synthesized cells")
	$(call own_bad,$(BAD)/targets_report.log,CHECK_LEVEL=ocu_part CHECK_ODB=$(OWN_PART_ODB) \
	  CHECK_SYNTH_REPORT=$(call synth_report,galop_ocu) CHECK_FIGURES=$(BAD)/targets_report.txt $(OWN_OPENROAD) \
	  scripts/checks/targets.tcl,"FAIL own_cell_count_ocu_part .*no cell total for ocu_part")

own-bad-clock:
	$(call own_bad,$(BAD)/clock.log,CHECK_MODE=func CHECK_LEVEL=ocu_part CHECK_ODB=$(OWN_PART_TREE_ODB) CHECK_FIGURES=$(BAD)/clock.txt \
	  CHECK_DAMAGE=tests/cases/clock_tree_bad.tcl $(OWN_OPENROAD) scripts/checks/clock_tree.tcl,\
	  "FAIL own_clock_skew_ocu_part func.*latest planted_late_flop")

own-bad-xcheck:
	$(call own_bad,$(BAD)/xcheck.log,XCHECK_DAMAGE=tests/cases/xcheck_bad.py scripts/checks/xcheck.sh ocu_part \
	  $(BAD)/xcheck build/ocu_part/synth.v,"FAIL own_xcheck_ocu_part netlist.*req_credit")

# Before the sign-off runs the bad case times netlists of the latest databases, without parasitics.
own-bad-flat:
	@mkdir -p $(BAD)
	CHECK_ODB=$(OWN_PART_ODB) CHECK_NETLIST=$(BAD)/ocu_part.v $(OWN_OPENROAD) scripts/checks/write_netlist.tcl \
	  > $(BAD)/ocu_part.netlist.log 2>&1
	CHECK_ODB=$(OWN_TOP_ODB) CHECK_NETLIST=$(BAD)/galop_ocu.v $(OWN_OPENROAD) scripts/checks/write_netlist.tcl \
	  > $(BAD)/galop_ocu.netlist.log 2>&1
	$(call own_bad,$(BAD)/flat.log,FLAT_EXTRA_SDC=tests/cases/flat_timing_bad.sdc \
	  FLAT_TOP_NETLIST=$(or $(wildcard $(call final_netlist,galop_ocu)),$(BAD)/galop_ocu.v) \
	  FLAT_PART_NETLIST=$(or $(wildcard $(call final_netlist,ocu_part)),$(BAD)/ocu_part.v) \
	  FLAT_TOP_SPEF=$(call final_parasitics,galop_ocu,SS) FLAT_PART_SPEF=$(call final_parasitics,ocu_part,SS) \
	  FLAT_MODE=func FLAT_CORNER=SS sta -no_init -exit scripts/checks/flat_timing.tcl,"FAIL own_flat_timing func SS setup WNS -")

# One SE pin is cut from the tree and the first buffer is made 5 ns slow, and a SPEF that is not there must stop the
# check.
own-bad-scan-en-settle:
	$(call own_bad,$(BAD)/scan_en_settle.log,SETTLE_DAMAGE=tests/cases/scan_en_settle_bad.tcl SETTLE_LEVEL=ocu_part \
	  SETTLE_PART_NETLIST=$(call final_netlist,ocu_part) SETTLE_PART_SPEF=$(call final_parasitics,ocu_part,SS) \
	  sta -no_init -exit scripts/checks/scan_en_settle.tcl,"FAIL own_scan_en_settle_ocu_part .* 1 not reached: " \
	  "FAIL own_scan_en_settle_ocu_part SS .*latest arrival")
	$(call own_bad,$(BAD)/scan_en_settle_unread.log,SETTLE_LEVEL=ocu_part SETTLE_PART_NETLIST=$(call final_netlist,ocu_part) \
	  SETTLE_PART_SPEF=$(BAD)/missing.spef sta -no_init -exit scripts/checks/scan_en_settle.tcl,\
	  "FAIL own_scan_en_settle_ocu_part cannot read parasitics")

own-bad-chains:
	@rm -rf $(BAD)/chains && python3 tests/cases/chains_bad.py $(BAD)/chains
	$(call own_bad,$(BAD)/chain_map.log,python3 scripts/checks/chain_map.py --part $(BAD)/chains/map/part \
	  --out $(BAD)/chain_map.tsv,"FAIL own_chain_map .*chain 2 has length 6 and 5 registers listed")
	$(call own_bad,$(BAD)/chain_balance.log,python3 scripts/checks/chain_map.py --part $(BAD)/chains/balance/part \
	  --top $(BAD)/chains/balance/top --out $(BAD)/chain_balance.tsv,"FAIL own_chain_balance group 0.*spread 2" \
	  "FAIL own_chain_balance chain 9 of group 1 holds spine_planted_reg")

own-bad-scan-shift: own-chain-map
	$(call own_bad,$(BAD)/scan_shift.log,SCAN_LISTS=build/ocu_part/scan CHECK_DAMAGE=tests/cases/scan_shift_bad.tcl \
	  scripts/checks/scan_shift.sh ocu_part $(BAD)/shift $(OWN)/ocu_part/chain_map.tsv $(OWN_PART_SCAN_ODB),\
	  "FAIL own_scan_shift_ocu_part SHIFT chain 1: .* 100 of 100 bits wrong" "FAIL own_scan_shift_ocu_part SHIFT chain 2:")

OWN_BAD := own-bad-targets own-bad-clock own-bad-xcheck own-bad-flat own-bad-scan-en-settle own-bad-chains \
  own-bad-scan-shift own-bad-pending own-bad-power-sources scan-map-bad handoff-bad

# A planted miss that signoff/pending does not list, and a check that fails with no verdict, must fail own-checks.
own-planted-miss:
	@echo "FAIL own_planted_miss a miss that no pending row lists"; exit 1

own-planted-crash:
	@exit 1

own-bad-power-sources:
	@mkdir -p $(OWN)/bad
	@! python3 scripts/checks/power_sources.py signoff/galop_ocu.toml tests/cases/power_sources_bad.toml \
	  > $(OWN)/bad/power_sources.log 2>&1
	@grep -q "FAIL own_power_sources VDD: .* they differ" $(OWN)/bad/power_sources.log
	@grep -q "FAIL own_power_sources VSS: .* they differ" $(OWN)/bad/power_sources.log
	@echo "caught: $(OWN)/bad/power_sources.log"

own-bad-pending:
	@mkdir -p $(OWN)/bad
	@! $(MAKE) --no-print-directory own-checks OWN_CHECKS=own-planted-miss > $(OWN)/bad/pending_miss.log 2>&1
	@grep -q "not pending: own_planted_miss" $(OWN)/bad/pending_miss.log
	@! $(MAKE) --no-print-directory own-checks OWN_CHECKS=own-planted-crash > $(OWN)/bad/pending_crash.log 2>&1
	@grep -q "not pending: own-planted-crash" $(OWN)/bad/pending_crash.log
	@echo "caught: own-checks failed on a miss outside signoff/pending and on a check with no verdict"

own-checks-bad:
	@failed=""; \
	for case in $(OWN_BAD); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$case || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "bad cases not shown failing:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"

.PHONY: $(OWN_CHECKS) own-checks $(OWN_BAD) own-checks-bad
