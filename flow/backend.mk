# SCAN, CLOCK TREE, ROUTING AND HAND-OFF
# A level with a clock, global route or finishing script of its own uses it in place of the library's.
clock_script = $(or $(wildcard flow/$(1)/clock.tcl),flow/lib/clock_tree.tcl)
global_route_script = $(or $(wildcard flow/$(1)/global_route.tcl),flow/lib/global_route.tcl)
finish_script = $(or $(wildcard flow/$(1)/finish.tcl),flow/lib/finish.tcl)
# A level with a test-mode hold script repairs hold under its test constraints after the functional repair.
test_hold_script = $(wildcard flow/$(1)/test_hold.tcl)
# A level with an ECO script changes its routed database in a stage of its own, which the finishing stage then reads.
eco_script = $(wildcard flow/$(1)/eco.tcl)
# Scripts that a level's clock and route stages, and its ECO, source besides their own.
hold_script = $(wildcard flow/$(1)/hold.tcl)
eco_timing_script = $(wildcard flow/$(1)/eco_timing.tcl)
input_hold_script = $(wildcard flow/$(1)/input_hold.tcl)
routed_stage = $(if $(call eco_script,$(1)),eco,route)

ROUTE_THREADS ?= 12

# The top's stages up to global route read the partition's early views (PART_EARLY, in flow.mk).
early_env_top = $(top_early_env)
# The top was placed and routed with the partition's early abstract. The routed partition's abstract must have the
# same pins, and no top wire may enter what it blocks and the early one did not (its obstructions reach further toward
# the partition's edge, where its own wires run).
abstract_check_top = BLOCK=galop_ocu BUILD=build/galop_ocu openroad -exit -no_init flow/galop_ocu/abstract_def.tcl && \
  python3 flow/lib/abstract_check.py $(PART_EARLY)/ocu_part.lef build/ocu_part/final/ocu_part.lef build/galop_ocu/eco/route.def &&
abstract_inputs_top = flow/galop_ocu/abstract_def.tcl flow/lib/abstract_check.py build/ocu_part/final/ocu_part.lef

# $(call backend,BLOCK,LEVEL) defines the stages from the placed database to the hand-off views of one level.
define backend
scan-$(2): place-$(2)
	$$(call stage,$(1),scan,build/$(1)/place.stamp $$(FLOW_LIB) flow/lib/scan_stitch.tcl flow/$(1)/scan.tcl constraints/$(1)/*.sdc,scan.odb,\
	  $$(call flow_env,$(1)) $$(early_env_$(2)) $$(OPENROAD) flow/lib/scan_stitch.tcl)

clock-tree-$(2): scan-$(2)
	$$(call stage,$(1),clock_tree,build/$(1)/scan.stamp $(call clock_script,$(1)) flow/lib/clock_balance.tcl $(call hold_script,$(1)),clock_tree.odb,\
	  $$(call flow_env,$(1)) $$(early_env_$(2)) $$(OPENROAD) $(call clock_script,$(1)))

# With a test-mode hold script, the stage repairs in the functional constraints, then in the test constraints, and
# then routes, each in a session of its own.
global-route-$(2): clock-tree-$(2)
	$$(call stage,$(1),global_route,build/$(1)/clock_tree.stamp $(call global_route_script,$(1)) $(call hold_script,$(1)) $(call input_hold_script,$(1))$(if $(call test_hold_script,$(1)), $(call test_hold_script,$(1)) constraints/$(1)/flow_test.sdc),global_route.odb,\
	  $(if $(call test_hold_script,$(1)),{ $$(call flow_env,$(1)) $$(early_env_$(2)) GR_STEP=repair $$(OPENROAD) $(call global_route_script,$(1)) && $$(call flow_env,$(1)) $$(early_env_$(2)) $$(OPENROAD) $(call test_hold_script,$(1)) && $$(call flow_env,$(1)) $$(early_env_$(2)) GR_STEP=route $$(OPENROAD) $(call global_route_script,$(1)); },$$(call flow_env,$(1)) $$(early_env_$(2)) $$(OPENROAD) $(call global_route_script,$(1))))

# Detailed routing has a thread count of its own. It is the longest stage, and its result does not depend on the count.
route-$(2): global-route-$(2)
	$$(call stage,$(1),route,build/$(1)/global_route.stamp flow/lib/detail_route.tcl,route.odb,\
	  BLOCK=$(1) BUILD=build/$(1) THREADS=$$(ROUTE_THREADS) $(if $(filter top,$(2)),$$(early_env_$(2)) )openroad -exit -no_init -threads $$(ROUTE_THREADS) flow/lib/detail_route.tcl)

# The top's ECO is the first of its stages to read the routed partition: it checks the abstract and reads the views.
eco-$(2): route-$(2) $(if $(filter top,$(2)),views-final-part)
	$(if $(call eco_script,$(1)),$$(call stage,$(1),eco,build/$(1)/route.stamp $(call eco_script,$(1)) $(call eco_timing_script,$(1)) $(if $(filter top,$(2)),build/ocu_part/views_final.stamp $$(abstract_inputs_top)),eco.odb,\
	  $$(abstract_check_$(2)) for step in $(if $(call eco_timing_script,$(1)),pick timing apply,pick apply); do $$(call flow_env,$(1)) ECO_STEP=$$$$step $$(OPENROAD) $(call eco_script,$(1)) || exit 1; done))

final-$(2): eco-$(2)
	$$(call stage,$(1),final,build/$(1)/$(call routed_stage,$(1)).stamp $(call finish_script,$(1)),final/$(1).gds,\
	  $$(call flow_env,$(1)) $$(OPENROAD) $(call finish_script,$(1)))

# One session for each corner and each mode.
views-final-$(2): final-$(2)
	$$(call stage,$(1),views_final,build/$(1)/final.stamp flow/lib/views_final.tcl $(wildcard flow/$(1)/abstract.tcl),final/$(1)_TT.lib,\
	  for corner in SS FF TT; do $$(call flow_env,$(1)) CORNER=$$$$corner $$(OPENROAD) flow/lib/views_final.tcl || exit 1; done; \
	  for mode in func shift capture; do $$(call flow_env,$(1)) CORNER=SS MODE=$$$$mode $$(OPENROAD) flow/lib/views_final.tcl || exit 1; done)

.PHONY: scan-$(2) clock-tree-$(2) global-route-$(2) route-$(2) eco-$(2) final-$(2) views-final-$(2)
endef

# The partition's views of its global route database, with estimated wires, one session a corner (PART_EARLY).
views-early-part: global-route-part
	$(call stage,ocu_part,views_early,build/ocu_part/global_route.stamp flow/lib/views_final.tcl flow/ocu_part/abstract.tcl,views_global_route/ocu_part_TT.lib,\
	  for corner in SS FF TT; do $(call flow_env,ocu_part) VIEW_STAGE=global_route CORNER=$$corner $(OPENROAD) flow/lib/views_final.tcl || exit 1; done)

.PHONY: views-early-part

$(eval $(call backend,ocu_part,part))
$(eval $(call backend,galop_ocu,top))

# SIGN-OFF
# Every level is rebuilt to its hand-off views, then judged in the functional and the shift variant, and the project's
# own checks run on the result. A miss that is not listed in signoff/pending fails the target. The partition's shift
# variant runs whole, because the top takes the partitions' shift power only from a whole run; the top's runs power
# and IR alone.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff
shift_vars := -D power_mode=shift -D power_workload=test=shift -D power_from=shift_from_ns -D power_to=shift_to_ns

# The whole runs record their figures in runs/signoff.csv, which is committed with the run's record.
signoff-part: views-final-part
	signoff run signoff/ocu_part.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/ocu_part-func
	signoff run signoff/ocu_part.toml -j $(SIGNOFF_JOBS) $(shift_vars) --record --out $(SIGNOFF_OUT)/ocu_part-shift

signoff-top: views-final-top signoff-part
	signoff run signoff/galop_ocu.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/galop_ocu-func
	signoff run signoff/galop_ocu.toml -j $(SIGNOFF_JOBS) $(shift_vars) --only power,ir \
	  -D part_report=$(SIGNOFF_OUT)/ocu_part-shift/report.json --out $(SIGNOFF_OUT)/galop_ocu-shift

# IR maps of each level and workload, drawn from the sign-off runs' voltage files for runs/pictures.
ir-maps:
	@mkdir -p $(SIGNOFF_OUT)/pictures
	@for run in ocu_part-func ocu_part-shift galop_ocu-func galop_ocu-shift; do \
	  bin=$$(case $$run in ocu_part*) echo 0.5;; *) echo 2;; esac); \
	  python3 scripts/ir_map.py $(SIGNOFF_OUT)/$$run/ir/VDD.voltage.csv $(SIGNOFF_OUT)/pictures/$${run}_VDD.png --supply 0.63 --bin $$bin || exit 1; \
	  python3 scripts/ir_map.py $(SIGNOFF_OUT)/$$run/ir/VSS.voltage.csv $(SIGNOFF_OUT)/pictures/$${run}_VSS.png --supply 0 --bin $$bin || exit 1; \
	done

# The own checks read sign-off's extracted parasitics, so they, the IR maps and the pictures come after both levels,
# also under make -j.
signoff: signoff-part signoff-top
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory ir-maps
	$(MAKE) --no-print-directory pictures

.PHONY: signoff signoff-part signoff-top ir-maps
