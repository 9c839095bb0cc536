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

export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES ?= $(shell jq -r '.files[]' design.json)
export QT_QPA_PLATFORM ?= offscreen

FLOW_COMMON := flow/config.tcl flow/common.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/pins.tcl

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
.PHONY: synth floorplan global place early check_floorplan test_check_floorplan clean_flow

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
global: $(BUILD)/place/global.odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/reports/place/summary_base.txt $(BUILD)/reports/place/summary_eco.txt

# Make the build folder, also where build is a link to a missing folder
$(BUILD)/.exists:
	@mkdir -p "$$(readlink -m $(BUILD))"
	@touch $@

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) flow/synth.tcl flow/config.tcl design.json | $(BUILD)/.exists
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) constraints/func.sdc
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

# Stop after global placement and its checks, as CI does
$(BUILD)/place/global.odb: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) $(PLACE_SCRIPTS) constraints/func.sdc
	$(call run_stage,global,STOP_AFTER_GLOBAL=1 $(OPENROAD) -no_init -exit flow/place.tcl)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) $(PLACE_SCRIPTS) constraints/func.sdc
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)

# Report with the base budgets, then with the ECO revision's
$(BUILD)/reports/place/summary_base.txt: $(BUILD)/place/$(DESIGN).odb $(FLOW_COMMON) flow/report.tcl constraints/func.sdc
	$(call run_stage,place_report,STAGE=place $(OPENROAD) -no_init -exit flow/report.tcl)

$(BUILD)/reports/place/summary_eco.txt: $(BUILD)/place/$(DESIGN).odb $(FLOW_COMMON) flow/report.tcl constraints/func.sdc
	$(call run_stage,place_report_eco,STAGE=place BUDGETS=eco $(OPENROAD) -no_init -exit flow/report.tcl)

# Constraints and taps after global placement, judged by sign-off
EARLY_ODB ?= $(BUILD)/place/global.odb
early: $(EARLY_ODB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< -j $(THREADS)

# Floorplan and scan targets of the placed design
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with a mirrored bank and the payload macros turned west
test_check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit tests/cases/check_floorplan_bad.tcl
	@if CHECKED_ODB=$(BUILD_DIR)/cases/check_floorplan_bad.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	    echo "FAIL: check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    echo "PASS: check_floorplan failed on the bad floorplan, as it must"; \
	fi

clean_flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/reports $(BUILD)/logs $(BUILD)/lib $(BUILD)/.exists
