# HAND-OFF
# The hand-off is taken from the signed-off build as it stands, so no stage runs here. It is written into a scratch
# folder and moved into place only when every step passes, so a failed attempt leaves no hand-off that looks whole.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF).partial
HANDOFF_LEVELS := ocu_part galop_ocu
# The functional IR of each level comes from its whole sign-off run, unless a power and IR run of its own replaced it.
HANDOFF_IR_RUNS ?= ocu_part=build/signoff/ocu_part-func galop_ocu=build/signoff/galop_ocu-func

handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@python3 -B scripts/handoff/collect.py copy --out $(HANDOFF_WORK)
	@python3 -B scripts/handoff/timing_summary.py --run build/signoff/ocu_part-func \
	  --out $(HANDOFF_WORK)/ocu_part/timing_summary.txt
	@python3 -B scripts/handoff/timing_summary.py --run build/signoff/galop_ocu-func --flat build/own_checks/flat \
	  --part-run build/signoff/ocu_part-func --out $(HANDOFF_WORK)/galop_ocu/timing_summary.txt
	@for level in $(HANDOFF_LEVELS); do \
	  func_run=$$(for entry in $(HANDOFF_IR_RUNS); do case $$entry in $$level=*) echo $${entry#*=};; esac; done); \
	  python3 -B scripts/handoff/ir_summary.py --func-run $$func_run --shift-run build/signoff/$$level-shift \
	    --pictures build/signoff/pictures --out $(HANDOFF_WORK)/$$level || exit 1; \
	done
	@python3 -B scripts/handoff/collect.py manifest --out $(HANDOFF_WORK)
	@mv $(HANDOFF_WORK) $(HANDOFF)
	@echo "hand-off in $(HANDOFF), listed in $(HANDOFF)/manifest.tsv"

# BAD CASES
# tests/cases/handoff_bad.py writes damaged inputs, and each script must fail on them for the reasons planted there.
HANDOFF_BAD := build/handoff_bad

# $(call handoff_bad,LOG,COMMAND,REASONS...) passes only when COMMAND fails without a crash and logs every reason
define handoff_bad
	@if $(2) > $(1) 2>&1; then echo "bad case passed its check: $(1)"; exit 1; fi
	@if grep -q Traceback $(1); then echo "bad case crashed the script: $(1)"; exit 1; fi
	@for reason in $(3); do \
	  grep -q -E "$$reason" $(1) || { echo "bad case not caught for its planted reason: $$reason, log in $(1)"; exit 1; }; \
	done
	@echo "caught: $(1)"
endef

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && python3 -B tests/cases/handoff_bad.py $(HANDOFF_BAD)
	$(call handoff_bad,$(HANDOFF_BAD)/collect.log,python3 -B scripts/handoff/collect.py copy --root $(HANDOFF_BAD)/collect \
	  --levels ocu_part --out $(HANDOFF_BAD)/collect/out,"FAIL handoff_copy: .*/ocu_part.lef is empty" \
	  "FAIL handoff_copy: no sign-off report at .*/ocu_part-shift/report.json" \
	  "FAIL handoff_copy: .*/ocu_part.gds differs from the file that build/signoff/ocu_part-func judged")
	$(call handoff_bad,$(HANDOFF_BAD)/manifest.log,python3 -B scripts/handoff/collect.py manifest \
	  --root $(HANDOFF_BAD)/collect --levels ocu_part --out $(HANDOFF_BAD)/collect/out,\
	  "FAIL handoff_manifest: no .*/out/ocu_part/timing_summary.txt" \
	  "FAIL handoff_manifest: .*/out/ocu_part/notes.txt is not a hand-off file")
	$(call handoff_bad,$(HANDOFF_BAD)/timing.log,python3 -B scripts/handoff/timing_summary.py \
	  --run $(HANDOFF_BAD)/timing/galop_ocu-func --modes func --corners SS --flat $(HANDOFF_BAD)/timing/flat \
	  --part-run $(HANDOFF_BAD)/timing/ocu_part-func --out $(HANDOFF_BAD)/timing/summary.txt,\
	  "FAIL handoff_timing galop_ocu: .*/setup.rpt:[0-9]+: the last path has no slack line" \
	  "FAIL handoff_timing galop_ocu: .*/func.SS.log: no hold wns or tns or result line")
	$(call handoff_bad,$(HANDOFF_BAD)/ir.log,python3 -B scripts/handoff/ir_summary.py --func-run $(HANDOFF_BAD)/ir/ocu_part-func \
	  --shift-run $(HANDOFF_BAD)/ir/ocu_part-shift --pictures $(HANDOFF_BAD)/ir/pictures --out $(HANDOFF_BAD)/ir/ocu_part,\
	  "FAIL handoff_ir ocu_part: .*/ocu_part-func/ir/VSS.voltage.csv:4: the row has 5 of the 6 fields" \
	  "FAIL handoff_ir ocu_part: no IR map at .*/ocu_part-shift_VDD.png")
	@echo "every hand-off script failed on its bad input"

# INTEGRATION TABLES
# The build folder does not record which runs wrote it, so the labels that the captions carry are given on the command
# line (make integration-tables PART_RUN=P13 TOP_RUN=T16).
integration-tables:
	@if [ -z "$(PART_RUN)" ] || [ -z "$(TOP_RUN)" ]; then \
	  echo "integration-tables needs PART_RUN and TOP_RUN, the run labels of the build (PART_RUN=P13 TOP_RUN=T16)"; \
	  exit 1; \
	fi
	@python3 -B scripts/integration_tables.py --build build --part-run $(PART_RUN) --top-run $(TOP_RUN) \
	  --out doc/integration_tables.rst

.PHONY: handoff handoff-bad integration-tables
