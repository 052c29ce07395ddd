# Landing checks (the README's test command is `make check`)

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

check-sources:
	@mkdir -p $(CI_OUT)
	signoff run signoff/ocu_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ocu_part
	signoff run signoff/galop_ocu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/galop_ocu

# The register bridge alone, with skewed crossings, swept over each reset's phase (the sign-off bench sees only the top).
check-bridge:
	BENCH_BUILD=$(CI_OUT)/bench_bridge bash tb/bridge/run.sh

check-early: check-flow synth-top
	signoff run signoff/ocu_part.toml --early build/ocu_part/global.odb --out $(CI_OUT)/ocu_part.early
	signoff run signoff/galop_ocu.toml --early build/galop_ocu/synth.v --out $(CI_OUT)/galop_ocu.early

# The abstract check of the top's ECO stage on small cases: it passes the good one, and fails a wire of another net
# in the strip that the routed abstract newly blocks, and a moved pin.
ABSTRACT_CASES := tests/cases/abstract
check-abstract:
	@python3 flow/lib/abstract_check.py $(ABSTRACT_CASES)/early.lef $(ABSTRACT_CASES)/routed.lef $(ABSTRACT_CASES)/top_good.def
	@out=$$(python3 flow/lib/abstract_check.py $(ABSTRACT_CASES)/early.lef $(ABSTRACT_CASES)/routed.lef $(ABSTRACT_CASES)/top_bad.def); \
	  status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "n_b on M4 .* inside u_blk" || { echo "bad case not caught: wire in the strip"; exit 1; }
	@out=$$(python3 flow/lib/abstract_check.py $(ABSTRACT_CASES)/early.lef $(ABSTRACT_CASES)/routed_moved_pin.lef $(ABSTRACT_CASES)/top_good.def); \
	  status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "pins differ" || { echo "bad case not caught: moved pin"; exit 1; }

check: check-sources check-bridge check-flow check-floorplan-bad check-early check-abstract
	@echo "check: sources, benches, the bridge bench, mutants, the partition flow through placement with its floorplan checks, early constraints and the abstract check's cases passed"

.PHONY: check check-sources check-bridge check-early check-abstract
