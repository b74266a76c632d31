NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

BUILD_DIR ?= build/boundary_handler

# One layout serves both speed grades. It is built with the 1.2 GHz constraints, which are
# the tighter ones at every port and path, and signed off at both.
SPEED_GRADE ?= 1g2
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS unless make is given it
# on the command line, as the synth rule does.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_DIR = $(BUILD_DIR)/synth
STAMPS = $(BUILD_DIR)/stamps
TOOLS := $(shell $(OPENROAD) -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SETTINGS = SPEED_GRADE=$(SPEED_GRADE) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS=$(DONT_USE_CELLS) RTL_DIR=$(RTL_DIR) $(TOOLS)

export BUILD_DIR NUM_CORES FLOW_HOME DONT_USE_CELLS SPEED_GRADE

.PHONY: all synth floorplan place check-floorplan image layout-image function early lanes12 fault-injection ci clean FORCE
all: place

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when the
# hash changes, so a fresh checkout with new file dates rebuilds nothing.
define stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(SETTINGS)'; cat $(2); } > $$@.in
	@sha256sum < $$@.in > $$@.new && rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk constraints/func.sdc))
$(eval $(call stamp,floorplan,flow/common.tcl flow/floorplan.tcl))
$(eval $(call stamp,pins,flow/common.tcl flow/pins.tcl))
$(eval $(call stamp,obstructions,flow/common.tcl flow/obstructions.tcl))
$(eval $(call stamp,pdn,flow/common.tcl flow/pdn.tcl))
$(eval $(call stamp,scan_swap,flow/common.tcl flow/scan_swap.tcl))
$(eval $(call stamp,place,flow/common.tcl flow/place.tcl constraints/func.sdc))
$(eval $(call stamp,scan_stitch,flow/common.tcl flow/netlist_walk.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,detail_place,flow/common.tcl flow/detail_place.tcl))
$(eval $(call stamp,report,flow/common.tcl flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc))

synth: $(BUILD_DIR)/1_synth.odb

$(BUILD_DIR)/1_synth.odb: $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
		RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) \
		"DONT_USE_CELLS=$(DONT_USE_CELLS)" \
		WORK_HOME=$(abspath $(SYNTH_DIR)) RESULTS_DIR=$(abspath $(SYNTH_DIR)) \
		LOG_DIR=$(abspath $(SYNTH_DIR)) REPORTS_DIR=$(abspath $(SYNTH_DIR)) \
		OBJECTS_DIR=$(abspath $(SYNTH_DIR)) synth
	cp $(SYNTH_DIR)/1_synth.odb $@

# openroad stages: each reads the previous database and writes its own
define stage
$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(3).odb $(STAMPS)/$(1).hash
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/$(1).tcl \
		-log $(BUILD_DIR)/$(2).log
endef

$(eval $(call stage,floorplan,2_1_floorplan,1_synth))
$(eval $(call stage,pins,2_2_pins,2_1_floorplan))
$(eval $(call stage,obstructions,2_3_obstructions,2_2_pins))
$(eval $(call stage,pdn,2_4_pdn,2_3_obstructions))
$(eval $(call stage,scan_swap,2_5_scan_swap,2_4_pdn))
$(eval $(call stage,place,3_1_place,2_5_scan_swap))
$(eval $(call stage,scan_stitch,3_2_scan_stitch,3_1_place))
$(eval $(call stage,detail_place,3_3_detail_place,3_2_scan_stitch))

floorplan: $(BUILD_DIR)/2_5_scan_swap.odb

$(BUILD_DIR)/3_timing_%.rpt: $(BUILD_DIR)/3_3_detail_place.odb $(STAMPS)/report.hash
	MODE=$* $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/report_timing.tcl \
		-log $(BUILD_DIR)/3_timing_$*.log

place: $(BUILD_DIR)/3_timing_func.rpt $(BUILD_DIR)/3_timing_shift.rpt

# clock tree, routing, ECO and stream
.PHONY: route gds
$(eval $(call stamp,cts,flow/common.tcl flow/netlist_walk.tcl flow/clock_sizing.tcl flow/hold.tcl flow/routing_layers.tcl flow/cts.tcl constraints/func.sdc))
$(eval $(call stamp,global_route,flow/common.tcl flow/netlist_walk.tcl flow/clock_sizing.tcl flow/hold.tcl flow/routing_layers.tcl flow/path_classes.tcl flow/global_route.tcl constraints/func.sdc))
$(eval $(call stamp,detail_route,flow/common.tcl flow/detail_route.tcl constraints/func.sdc))
$(eval $(call stamp,eco,flow/common.tcl flow/hold.tcl flow/path_classes.tcl flow/eco.tcl flow/eco_route.tcl constraints/func.sdc))
$(eval $(call stamp,gds,flow/gds.py))

$(eval $(call stage,cts,4_1_cts,3_3_detail_place))
$(eval $(call stage,global_route,5_1_global_route,4_1_cts))

# Detailed routing is most of the run, so it takes more threads than the other stages. Its
# thread count is pinned as well, since a run repeats exactly only at the same count.
ROUTE_CORES ?= 12
$(BUILD_DIR)/5_2_detail_route.odb: $(BUILD_DIR)/5_1_global_route.odb $(STAMPS)/detail_route.hash
	$(OPENROAD) -exit -no_init -threads $(ROUTE_CORES) flow/detail_route.tcl \
		-log $(BUILD_DIR)/5_2_detail_route.log

# The ECO stage writes final.odb and final.def, and leaves them as routed when nothing fails
# or when ECO_REPAIR is 0.
ECO_REPAIR ?= 1
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/5_2_detail_route.odb $(STAMPS)/eco.hash
	ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/eco.tcl \
		-log $(BUILD_DIR)/6_1_eco.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(STAMPS)/gds.hash
	klayout -zz -r flow/gds.py

route: $(BUILD_DIR)/final.odb

gds: $(BUILD_DIR)/final.gds

check-floorplan: place
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) -python scripts/check_floorplan.py \
		$(BUILD_DIR)

# picture of the placed design for the run records
image: $(BUILD_DIR)/3_3_detail_place.odb
	$(OPENROAD) -exit -no_init flow/image.tcl -log $(BUILD_DIR)/image.log
	IMAGE=runs/placed.png klayout -zz -r flow/image.py

# picture of the final layout for the README: SRAMs, cell density and M7 bands
LAYOUT_DB ?= $(BUILD_DIR)/final.odb
layout-image: $(LAYOUT_DB)
	$(OPENROAD) -exit -no_init -python flow/layout_image.py $(LAYOUT_DB) runs/layout.png

# sign-off groups that need only the sources
SIGNOFF = signoff run signoff/boundary_handler.toml
SIGNOFF_1G2 = signoff run signoff/boundary_handler_1g2.toml
SIGNOFF_CORES ?= 4
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

# constraints and taps on the placed database
early: $(BUILD_DIR)/3_3_detail_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_detail_place.odb
	$(SIGNOFF_1G2) --early $(BUILD_DIR)/3_3_detail_place.odb

lanes12:
	sh tests/lanes12.sh build/lanes12

# the one-line faults of tests/injected_faults.toml, each of which its bench must catch
fault-injection:
	python3 tests/fault_injection.py build/fault_injection

# The function checks, the 12-lane bench, the four-state run and fault injection run beside the
# checks of the placed database. Each step's verdict is kept, so that one failure does not hide
# another.
CI_STEPS = function lanes12 four-state fault-injection check-floorplan early scan-shift vt-share utilization
ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.rc
	@( $(MAKE) --no-print-directory function > build/ci/function.log 2>&1; echo $$? > build/ci/function.rc ) & \
	( $(MAKE) --no-print-directory lanes12 > build/ci/lanes12.log 2>&1; echo $$? > build/ci/lanes12.rc; \
	  $(MAKE) --no-print-directory four-state > build/ci/four-state.log 2>&1; echo $$? > build/ci/four-state.rc; \
	  $(MAKE) --no-print-directory fault-injection > build/ci/fault-injection.log 2>&1; echo $$? > build/ci/fault-injection.rc ) & \
	( for step in check-floorplan early scan-shift vt-share utilization; do \
	      $(MAKE) --no-print-directory $$step UTILIZATION_DB=$(BUILD_DIR)/3_3_detail_place.odb \
	          > build/ci/$$step.log 2>&1; echo $$? > build/ci/$$step.rc; \
	  done ) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "==== $$step"; tail -25 build/ci/$$step.log; \
		if [ "$$(cat build/ci/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); echo "step $$step: pass"; \
		else failed=$$((failed+1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)

# the project's own checks beside sign-off
-include scripts/checks.mk
-include scripts/power.mk
-include flow/views.mk

# Everything from a clean checkout to GDS and the views, the whole sign-off run and the own
# checks on the final database. The own checks run beside the sign-off command, and each
# step's verdict is kept, so that one failure does not hide another. Only one make at a time
# may look at the stages, since each rewrites the stamps.
SIGNOFF_STEPS = signoff-run signoff-run-1g2 scan-shift four-state stalled-power-1g0 stalled-power-1g2 \
	vt-share utilization clock-tree-1g0 clock-tree-1g2 hold-buffers
FINAL_DB = $(BUILD_DIR)/final.odb
FINAL_CHECKS = CHECK_DB=$(FINAL_DB) UTILIZATION_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) \
	CLOCK_SPEF=$(VIEWS_DIR)/boundary_handler.spef POWER_DB=$(FINAL_DB) \
	POWER_SPEF=$(VIEWS_DIR)/boundary_handler.spef
.PHONY: signoff signoff-run signoff-run-1g2
SIGNOFF_ARGS ?=
signoff-run: gds views
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-run-1g2: gds views
	$(SIGNOFF_1G2) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The two sign-off runs go one after the other, beside the own checks.
signoff:
	$(MAKE) gds views layout-image
	@mkdir -p build/signoff-steps
	@rm -f build/signoff-steps/*.rc
	@( $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-steps/signoff-run.log 2>&1; \
	   echo $$? > build/signoff-steps/signoff-run.rc; \
	   $(SIGNOFF_1G2) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-steps/signoff-run-1g2.log 2>&1; \
	   echo $$? > build/signoff-steps/signoff-run-1g2.rc ) & \
	( for step in $(filter-out signoff-run%,$(SIGNOFF_STEPS)); do \
	      $(MAKE) --no-print-directory $$step $(FINAL_CHECKS) > build/signoff-steps/$$step.log 2>&1; \
	      echo $$? > build/signoff-steps/$$step.rc; \
	  done ) & \
	wait
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "==== $$step"; tail -15 build/signoff-steps/$$step.log; \
		if [ "$$(cat build/signoff-steps/$$step.rc)" = 0 ]; then passed=$$((passed+1)); echo "step $$step: pass"; \
		else failed=$$((failed+1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
