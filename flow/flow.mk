# Implementation flow of hsc, from the repository's root

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := hsc
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad -threads $(THREADS)
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES ?= $(shell jq -r '.files[]' design.json)
export QT_QPA_PLATFORM ?= offscreen

# Stamp each source with its checksum. A stage depends on the stamps, so it is
# redone when an input's content changes, not when a checkout touches it.
STAMPS := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE | $(BUILD)/.exists
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

.PHONY: FORCE
FORCE:

FLOW_COMMON := $(call stamped,flow/config.tcl flow/common.tcl)
FUNC_SDC := $(call stamped,constraints/func.sdc)
SHIFT_SDC := $(call stamped,constraints/shift.sdc)
FLOORPLAN_SCRIPTS := $(call stamped,flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl)

# Run a stage, keeping its log and run time
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); status=0; \
	$(2) 2>&1 | tee $(LOGS)/$(1).log || status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	exit $$status
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan global scan place cts grt route repair reroute final gds views base-views flow \
	early check_floorplan test_check_floorplan clock-report test-clock-report scan-enable-report test-scan-enable-report layout-image grid-image signoff clean_flow

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
global: $(BUILD)/place/global.odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/reports/place/summary_base.txt $(BUILD)/reports/place/summary_eco.txt
cts: $(BUILD)/cts/$(DESIGN).odb $(BUILD)/reports/cts/clock.txt
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
repair: $(BUILD)/repair/$(DESIGN).odb
reroute: $(BUILD)/reroute/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# Make the build folder, also where build is a link to a missing folder
$(BUILD)/.exists:
	@mkdir -p "$$(readlink -m $(BUILD))"
	@touch $@

# Synthesis
$(BUILD)/synth/$(DESIGN).v: $(call stamped,$(RTL_FILES) flow/synth.tcl flow/config.tcl design.json) | $(BUILD)/.exists
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan, scan flops and power grid
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC)
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

# Global placement, where CI stops
$(BUILD)/place/global.odb: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/global_place.tcl flow/pins.tcl) $(FUNC_SDC)
	$(call run_stage,global,$(OPENROAD) -no_init -exit flow/global_place.tcl)

# Scan chains by location, with their order for the shift simulation
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/place/global.odb $(FLOW_COMMON) $(call stamped,flow/stitch.tcl flow/scan.tcl flow/chains.tcl flow/spares.tcl) $(FUNC_SDC)
	$(call run_stage,scan,$(OPENROAD) -no_init -exit flow/stitch.tcl)

$(BUILD)/reports/scan/chains.txt: $(BUILD)/scan/$(DESIGN).odb

# Repair and legalization
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/place.tcl flow/spares.tcl) $(FUNC_SDC)
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)

# Report with the base budgets, then with the ECO revision's
REPORT_INPUTS := $(FLOW_COMMON) $(call stamped,flow/report.tcl) $(FUNC_SDC)

$(BUILD)/reports/place/summary_base.txt: $(BUILD)/place/$(DESIGN).odb $(REPORT_INPUTS)
	$(call run_stage,place_report,STAGE=place $(OPENROAD) -no_init -exit flow/report.tcl)

$(BUILD)/reports/place/summary_eco.txt: $(BUILD)/place/$(DESIGN).odb $(REPORT_INPUTS)
	$(call run_stage,place_report_eco,STAGE=place BUDGETS=eco $(OPENROAD) -no_init -exit flow/report.tcl)

# Clock tree, then hold and setup repair on propagated clocks
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/cts.tcl flow/clock.tcl flow/spares.tcl) $(FUNC_SDC)
	$(call run_stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

CLOCK_REPORT_INPUTS := $(FLOW_COMMON) $(call stamped,scripts/clock_report.tcl flow/clock.tcl) $(FUNC_SDC)

$(BUILD)/reports/cts/clock.txt: $(BUILD)/cts/$(DESIGN).odb $(CLOCK_REPORT_INPUTS)
	$(call run_stage,cts_clock,STAGE=cts $(OPENROAD) -no_init -exit scripts/clock_report.tcl)

# Global routing with repair; read its paths and congestion before going on
# Global routing with clock slew repair, then again with repair of the design
$(BUILD)/grt/clock.odb: $(BUILD)/cts/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/grt.tcl flow/clock.tcl flow/spares.tcl) $(FUNC_SDC)
	$(call run_stage,grt_clock,GRT_PHASE=clock $(OPENROAD) -no_init -exit flow/grt.tcl)

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/clock.odb
	$(call run_stage,grt,GRT_PHASE=repair $(OPENROAD) -no_init -exit flow/grt.tcl)

# Detailed routing
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/grt/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/route.tcl)
	$(call run_stage,route,$(OPENROAD) -no_init -exit flow/route.tcl)

# Extract the routed wires, then swap cells on the paths that miss setup
$(BUILD)/repair/routed.spef: $(BUILD)/route/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/extract.tcl)
	$(call run_stage,extract,$(OPENROAD) -no_init -exit flow/extract.tcl)

$(BUILD)/repair/$(DESIGN).odb: $(BUILD)/repair/routed.spef $(FLOW_COMMON) $(call stamped,flow/repair.tcl flow/spares.tcl) $(FUNC_SDC)
	$(call run_stage,repair,$(OPENROAD) -no_init -exit flow/repair.tcl)

# Route the nets that the hold buffers changed, holding every other wire
$(BUILD)/reroute/$(DESIGN).odb: $(BUILD)/repair/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/reroute.tcl flow/route_check.tcl)
	$(call run_stage,reroute,REROUTE_FROM=repair REROUTE_TO=reroute $(OPENROAD) -no_init -exit flow/reroute.tcl)

# The final database, DEF, netlist and abstract
FINAL_FILES := $(addprefix $(BUILD)/final/$(DESIGN),.def .v .lef)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/reroute/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/final.tcl flow/scan.tcl flow/chains.tcl)
	$(call run_stage,final,$(OPENROAD) -no_init -exit flow/final.tcl)

# The final stage writes these beside the database. The empty recipe makes
# make look at them again once it has run: without one, run f2 kept the GDS
# of the earlier layout.
$(FINAL_FILES) $(BUILD)/final/scan_chains.txt: $(BUILD)/final/$(DESIGN).odb ;

# Stream out with the platform's layer map
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(call stamped,flow/stream.py flow/config.tcl)
	$(call run_stage,gds,$(PYTHON_EXE) flow/stream.py $(BUILD)/final/$(DESIGN).def $@)

# Parasitics and timing views, one session a corner
VIEW_CORNERS := slow typical fast
EARLY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN)_$(corner)_early.lib)
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(BUILD)/final/$(DESIGN)_$(corner),.spef .lib)) $(EARLY_VIEWS)

$(BUILD)/final/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/views.tcl) $(FUNC_SDC)
	$(call run_stage,views_$*,CORNER=$* $(OPENROAD) -no_init -exit flow/views.tcl)

# Early view for hold beside each late view. List its targets, since the
# pattern above also matches them and make would take it instead.
$(EARLY_VIEWS): $(BUILD)/final/$(DESIGN)_%_early.lib: $(BUILD)/final/$(DESIGN)_%.lib $(FLOW_COMMON) $(call stamped,flow/views.tcl flow/early_view.py) $(FUNC_SDC)
	$(call run_stage,views_$*_early,CORNER=$* VIEW_SIDE=early PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -no_init -exit flow/views.tcl)

$(BUILD)/final/$(DESIGN)_%.spef: $(BUILD)/final/$(DESIGN)_%.lib ;

# Constraints of each mode, with the budgets resolved on the final tree
SDC_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN)_slow.spef $(BUILD)/final/$(DESIGN)_fast.spef $(FLOW_COMMON) $(call stamped,flow/sdc.tcl)
HANDOFF_SDC := $(BUILD)/final/$(DESIGN).sdc $(BUILD)/final/$(DESIGN)_shift.sdc

$(BUILD)/final/$(DESIGN).sdc: $(SDC_INPUTS) $(FUNC_SDC)
	$(call run_stage,sdc_func,MODE=func $(OPENROAD) -no_init -exit flow/sdc.tcl)

$(BUILD)/final/$(DESIGN)_shift.sdc: $(SDC_INPUTS) $(SHIFT_SDC)
	$(call run_stage,sdc_shift,MODE=shift $(OPENROAD) -no_init -exit flow/sdc.tcl)

# Pin order file: edge, order, layer and place of every signal pin
PIN_ORDER := $(BUILD)/final/$(DESIGN)_pins.txt

$(PIN_ORDER): $(BUILD)/final/$(DESIGN).odb $(call stamped,scripts/pin_order.tcl)
	$(call run_stage,pins,PIN_ODB=$< PIN_FILE=$@ $(OPENROAD) -no_init -exit scripts/pin_order.tcl)

# Views of both revisions for hand-off (the speed grade adds its own)
base-views: $(VIEWS) $(FINAL_FILES) $(HANDOFF_SDC) $(PIN_ORDER)
views: base-views eco-views
flow: gds views

# Constraints and taps after global placement, judged by sign-off
EARLY_ODB ?= $(BUILD)/place/global.odb
early: $(EARLY_ODB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< -j $(THREADS)

# Floorplan and scan targets of the placed design
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with a mirrored bank and the payload macros
# turned west, and on one with run f3's die, 1.389 times as wide as it is tall
test_check_floorplan: $(BUILD)/place/$(DESIGN).odb
	@for case in bad narrow_die spares; do \
	    $(OPENROAD) -no_init -exit tests/cases/check_floorplan_$$case.tcl || exit 1; \
	    if CHECKED_ODB=$(BUILD_DIR)/cases/check_floorplan_$$case.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	        echo "FAIL: check_floorplan passed the $$case case"; exit 1; \
	    fi; \
	    echo "PASS: check_floorplan failed on the $$case case, as it must"; \
	done

# Insertion delay and skew of the routed tree, on the extracted parasitics,
# with the port registers held within 30 ps of the mean arrival
clock-report: $(BUILD)/final/$(DESIGN).odb $(VIEWS) $(CLOCK_REPORT_INPUTS)
	$(call run_stage,final_clock,STAGE=final $(OPENROAD) -no_init -exit scripts/clock_report.tcl)

# The check must fail on a bound of 1 ps, which no tree meets
test-clock-report: $(BUILD)/final/$(DESIGN).odb $(VIEWS)
	$(call expect_failure,clock-report,STAGE=final PORT_SKEW_PS=1 $(OPENROAD) -no_init -exit scripts/clock_report.tcl,port register pins over 1 ps)

# Paths from scan enable in the shift mode at every corner, by kind of load,
# on the extracted parasitics. Fails where the mode leaves them untimed.
scan-enable-report: $(BUILD)/final/$(DESIGN).odb $(VIEWS)
	$(call run_stage,scan_enable,$(OPENROAD) -no_init -exit scripts/scan_enable_report.tcl)

# The report must fail on a shift mode that holds scan enable high
test-scan-enable-report: $(BUILD)/final/$(DESIGN).odb $(VIEWS)
	$(call expect_failure,scan-enable-report,REPORTS_DIR=$(abspath $(CHECK_LOGS))/scan_enable_held \
	    SHIFT_CONSTRAINTS=$(abspath tests/cases/shift_scan_enable_held.sdc) $(OPENROAD) -no_init -exit scripts/scan_enable_report.tcl,no path from scan_en)

test-checks: test-scan-enable-report

# Picture of the routed layout, reduced to a small file for runs/
LAYOUT_IMAGE := $(BUILD)/reports/final/$(DESIGN).png
layout-image: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(dir $(LAYOUT_IMAGE))
	IMAGE=$(LAYOUT_IMAGE) $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $(LAYOUT_IMAGE) -resize 800x -colors 32 PNG8:runs/layout.png

# Picture of the supply grid over state-cache way 0, for the run records
GRID_IMAGE := $(BUILD)/reports/final/way0-grid.png
grid-image: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(dir $(GRID_IMAGE))
	IMAGE=$(GRID_IMAGE) GRID_MACRO='u_state_cache.g_way\[0\].u_ram.u_macro' $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $(GRID_IMAGE) -resize 300x -colors 32 PNG8:runs/way0-grid.png

# Whole sign-off of the final layout, then the project's own checks, then
# the ECO revision's build, sign-off and checks. Each own check adds its
# target to PROJECT_CHECKS.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?= --record
PROJECT_CHECKS += clock-report check_floorplan scan-enable-report

# Keep sign-off off the line that calls make, since make -n runs such lines.
SIGNOFF_FAILED := $(BUILD)/signoff.failed

signoff: $(BUILD)/final/$(DESIGN).gds $(VIEWS) $(FINAL_FILES) $(HANDOFF_SDC) $(PIN_ORDER)
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || echo "project checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-signoff || echo "ECO revision" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "sign-off and project checks passed"

clean_flow:
	rm -rf $(addprefix $(BUILD)/,synth floorplan place scan cts grt route repair reroute final reports logs lib stamps cases .exists)
