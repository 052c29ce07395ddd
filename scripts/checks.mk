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

check: check-sources check-bridge check-flow check-floorplan-bad check-early
	@echo "check: sources, benches, the bridge bench, mutants, the partition flow through placement with its floorplan checks, and early constraints passed"

.PHONY: check check-sources check-bridge check-early
