FLOW_THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

# SOURCES
# The design lists name the RTL once the levels are frozen. The SRAM model is a simulation view and is never
# synthesized.
rtl_files = $(filter-out %fakeram_256x64.sv,$(if $(wildcard designs/$(1).json),$(shell jq -r '.files[]' designs/$(1).json),$(2)))
PART_RTL := $(call rtl_files,ocu_part,$(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv))
TOP_RTL := $(call rtl_files,galop_ocu,$(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv))
FLOW_LIB := flow/lib/stage.tcl flow/lib/kit.tcl
PART_FLOORPLAN := $(addprefix flow/ocu_part/,setup.tcl floorplan.tcl pins.tcl power.tcl)
TOP_FLOORPLAN := $(addprefix flow/galop_ocu/,setup.tcl floorplan.tcl pins.tcl power.tcl)
PART_SDC := constraints/ocu_part/func.sdc constraints/ocu_part/environment.sdc
TOP_SDC := constraints/galop_ocu/func.sdc constraints/galop_ocu/environment.sdc

# STAGE RUNNER
# A stage runs again when the content of its inputs changes, because the build folder outlives the checkout and file
# dates mean nothing there. Each stamp holds the hash of the inputs, and the next stage hashes that stamp with its own
# inputs. The thread counts (FLOW_THREADS, and ROUTE_THREADS of detailed routing) are left out of the hash.
# $(call stage,BLOCK,STAGE,INPUTS,OUTPUT,COMMAND)
unthreaded = $(subst -threads $(FLOW_THREADS),,$(subst THREADS=$(FLOW_THREADS),,$(subst -threads $(ROUTE_THREADS),,$(subst THREADS=$(ROUTE_THREADS),,$(1)))))
define stage
	@mkdir -p build/$(1)/logs
	@set -o pipefail; \
	hash=$$({ cat $(3); echo '$(call unthreaded,$(5))'; } | sha256sum | cut -c1-40); \
	if [ -f build/$(1)/$(4) ] && [ "$$(cat build/$(1)/$(2).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f build/$(1)/$(2).stamp; \
	  echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  $(5) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$$hash" > build/$(1)/$(2).stamp; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

flow_env = BLOCK=$(1) BUILD=build/$(1) THREADS=$(FLOW_THREADS)

# PARTITION
synth-part:
	$(call stage,ocu_part,synth,$(PART_RTL) flow/synth.tcl flow/ocu_part/setup.tcl,synth.v,\
	  $(call flow_env,ocu_part) PARAMETERS="" RTL_FILES="$(PART_RTL)" yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" build/ocu_part/reports/synth_stat.txt

floorplan-part: synth-part
	$(call stage,ocu_part,floorplan,build/ocu_part/synth.stamp $(FLOW_LIB) flow/lib/scan.tcl $(PART_FLOORPLAN),floorplan.odb,\
	  $(call flow_env,ocu_part) $(OPENROAD) flow/ocu_part/floorplan.tcl)

global-part: floorplan-part
	$(call stage,ocu_part,global,build/ocu_part/floorplan.stamp flow/lib/global_place.tcl $(PART_SDC),global.odb,\
	  $(call flow_env,ocu_part) $(OPENROAD) flow/lib/global_place.tcl)

place-part: global-part
	$(call stage,ocu_part,place,build/ocu_part/global.stamp flow/lib/place.tcl,place.odb,\
	  $(call flow_env,ocu_part) $(OPENROAD) flow/lib/place.tcl)
	@grep -E "^(worst slack|tns|Design area)" build/ocu_part/logs/place.log

# Trial synthesis at another tracker size, in the build folder only.
ENTRIES ?= 16
synth-part-entries:
	$(call stage,ocu_part/entries$(ENTRIES),synth,$(PART_RTL) flow/synth.tcl flow/ocu_part/setup.tcl,synth.v,\
	  BLOCK=ocu_part BUILD=build/ocu_part/entries$(ENTRIES) THREADS=$(FLOW_THREADS) PARAMETERS="TRACKER_ENTRIES=$(ENTRIES)" \
	  RTL_FILES="$(PART_RTL)" yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" build/ocu_part/entries$(ENTRIES)/reports/synth_stat.txt

# TOP
# The top is placed, clocked and globally routed on the views of the partition's global route database, so that it
# starts while the partition is routed. Its detailed route stage first checks that the routed partition's abstract is
# the same as the one it was placed with, and its ECO, finishing and hand-off read the routed partition's views.
PART_EARLY := build/ocu_part/views_global_route
top_early_env = PART_VIEWS=$(PART_EARLY)

synth-top:
	$(call stage,galop_ocu,synth,$(TOP_RTL) flow/synth.tcl flow/galop_ocu/setup.tcl,synth.v,\
	  $(call flow_env,galop_ocu) PARAMETERS="" RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" build/galop_ocu/reports/synth_stat.txt

floorplan-top: synth-top views-early-part
	$(call stage,galop_ocu,floorplan,build/galop_ocu/synth.stamp build/ocu_part/views_early.stamp $(FLOW_LIB) flow/lib/scan.tcl $(TOP_FLOORPLAN),floorplan.odb,\
	  $(call flow_env,galop_ocu) $(top_early_env) $(OPENROAD) flow/galop_ocu/floorplan.tcl)

global-top: floorplan-top
	$(call stage,galop_ocu,global,build/galop_ocu/floorplan.stamp flow/lib/global_place.tcl $(TOP_SDC),global.odb,\
	  $(call flow_env,galop_ocu) $(top_early_env) $(OPENROAD) flow/lib/global_place.tcl)

place-top: global-top
	$(call stage,galop_ocu,place,build/galop_ocu/global.stamp flow/lib/place.tcl,place.odb,\
	  $(call flow_env,galop_ocu) $(top_early_env) $(OPENROAD) flow/lib/place.tcl)
	@grep -E "^(worst slack|tns|Design area)" build/galop_ocu/logs/place.log

# CHECKS
# CI stops at global placement of the partition.
check-flow: global-part
	@status=0; for mode in func shift capture; do \
	  $(call flow_env,ocu_part) STAGE=global MODE=$$mode $(OPENROAD) flow/lib/checks.tcl > build/ocu_part/logs/checks_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|checks:)" build/ocu_part/logs/checks_$$mode.log; \
	done; exit $$status
	CHECK_BLOCK=ocu_part CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: place-part
	CHECK_BLOCK=ocu_part CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f build/galop_ocu/place.odb ]; then CHECK_BLOCK=galop_ocu CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl; fi

# The bad case must make the check fail, and fail for the reasons it plants.
check-floorplan-bad: place-part
	@! CHECK_BLOCK=ocu_part CHECK_STAGE=place CHECK_DAMAGE=tests/cases/floorplan_bad.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/ocu_part/logs/check_floorplan_bad.log 2>&1
	@for reason in "orientation" "pin side" "not a scan flop" "halo"; do \
	  grep -q "FAIL.*$$reason" build/ocu_part/logs/check_floorplan_bad.log || { echo "bad case not caught: $$reason"; exit 1; }; \
	done
	@grep FAIL build/ocu_part/logs/check_floorplan_bad.log

.PHONY: synth-part floorplan-part global-part place-part synth-part-entries synth-top floorplan-top global-top \
	place-top check-flow check-floorplan check-floorplan-bad
