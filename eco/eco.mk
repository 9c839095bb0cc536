# ECO revision of hsc, a script on the routed base database

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_BASE_ODB ?= $(BUILD)/final/$(DESIGN).odb
ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN)
ECO_SIGNOFF_OUT ?= build/signoff/eco

# Run each ECO stage in the ECO's folder, from the base database
ECO_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) BASE_ODB=$(abspath $(ECO_BASE_ODB)) THREADS=$(THREADS) \
	FUNC_CONSTRAINTS=$(abspath eco/func.sdc)
ECO_SDC := $(call stamped,eco/func.sdc) $(FUNC_SDC)

# Keep the ECO's logs beside its database, not the base's
$(ECO_BUILD)/%: private LOGS := $(ECO_BUILD)/logs

.PHONY: eco eco-gds eco-views eco-flow eco-checks eco-signoff pin-doc eco-layout-image \
	eco-count test-eco-count eco-floorplan test-eco-floorplan eco-port-budgets eco-slvt-share eco-scan-shift eco-xcheck eco-clock-report eco-scan-enable-report

eco: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

# Move the completion pins and repair, then route what changed
ECO_BASE_SPEF := $(foreach corner,slow fast,$(basename $(ECO_BASE_ODB))_$(corner).spef)

$(ECO_BUILD)/grt/$(DESIGN).odb: $(ECO_BASE_ODB) $(ECO_BASE_SPEF) $(FLOW_COMMON) $(call stamped,eco/repair.tcl eco/completion_pins.txt flow/spares.tcl) $(ECO_SDC)
	$(call run_stage,repair,$(ECO_ENV) $(OPENROAD) -no_init -exit eco/repair.tcl)

$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/grt/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/reroute.tcl flow/route_check.tcl)
	$(call run_stage,route,REROUTE_FROM=grt REROUTE_TO=route $(ECO_ENV) $(OPENROAD) -no_init -exit flow/reroute.tcl)

# The final database, DEF, netlist, abstract and chain order
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL),.def .v .lef)

$(ECO_FINAL).odb: $(ECO_BUILD)/route/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/final.tcl flow/scan.tcl flow/chains.tcl)
	$(call run_stage,final,FINAL_SOURCE=route $(ECO_ENV) $(OPENROAD) -no_init -exit flow/final.tcl)

$(ECO_FINAL_FILES) $(ECO_BUILD)/final/scan_chains.txt: $(ECO_FINAL).odb ;

$(ECO_FINAL).gds: $(ECO_FINAL).odb $(ECO_FINAL).def $(call stamped,flow/stream.py flow/config.tcl)
	$(call run_stage,gds,$(PYTHON_EXE) flow/stream.py $(ECO_FINAL).def $@)

# Parasitics, timing views and constraints, as the base writes them
ECO_EARLY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)_$(corner)_early.lib)
ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(ECO_FINAL)_$(corner),.spef .lib)) $(ECO_EARLY_VIEWS)

$(ECO_FINAL)_%.lib: $(ECO_FINAL).odb $(FLOW_COMMON) $(call stamped,flow/views.tcl) $(ECO_SDC)
	$(call run_stage,views_$*,CORNER=$* $(ECO_ENV) $(OPENROAD) -no_init -exit flow/views.tcl)

$(ECO_EARLY_VIEWS): $(ECO_FINAL)_%_early.lib: $(ECO_FINAL)_%.lib $(FLOW_COMMON) $(call stamped,flow/views.tcl flow/early_view.py) $(ECO_SDC)
	$(call run_stage,views_$*_early,CORNER=$* VIEW_SIDE=early PYTHON_EXE=$(PYTHON_EXE) $(ECO_ENV) $(OPENROAD) -no_init -exit flow/views.tcl)

$(ECO_FINAL)_%.spef: $(ECO_FINAL)_%.lib ;

ECO_SDC_INPUTS := $(ECO_FINAL).odb $(ECO_FINAL)_slow.spef $(ECO_FINAL)_fast.spef $(FLOW_COMMON) $(call stamped,flow/sdc.tcl)
ECO_HANDOFF_SDC := $(ECO_FINAL).sdc $(ECO_FINAL)_shift.sdc

$(ECO_FINAL).sdc: $(ECO_SDC_INPUTS) $(ECO_SDC)
	$(call run_stage,sdc_func,MODE=func $(ECO_ENV) $(OPENROAD) -no_init -exit flow/sdc.tcl)

$(ECO_FINAL)_shift.sdc: $(ECO_SDC_INPUTS) $(SHIFT_SDC)
	$(call run_stage,sdc_shift,MODE=shift $(ECO_ENV) $(OPENROAD) -no_init -exit flow/sdc.tcl)

ECO_PIN_ORDER := $(ECO_FINAL)_pins.txt

$(ECO_PIN_ORDER): $(ECO_FINAL).odb $(call stamped,scripts/pin_order.tcl)
	$(call run_stage,pins,PIN_ODB=$< PIN_FILE=$@ $(OPENROAD) -no_init -exit scripts/pin_order.tcl)

eco-views: $(ECO_VIEWS) $(ECO_FINAL_FILES) $(ECO_HANDOFF_SDC) $(ECO_PIN_ORDER)

# Pin table of the integration notes, from both revisions' pin order files.
# PIN_RUN names the run that they come from.
PIN_RUN ?= local
pin-doc: $(PIN_ORDER) $(ECO_PIN_ORDER)
	tclsh scripts/pin_order_table.tcl "$(PIN_RUN)" base $(PIN_ORDER) ECO $(ECO_PIN_ORDER) > doc/pins.rst
eco-flow: eco-gds eco-views

# Cells added, resized, moved and removed against the base, at most 3%
eco-count: $(ECO_FINAL).odb $(ECO_BASE_ODB)
	$(ECO_ENV) ECO_ODB=$(ECO_FINAL).odb $(OPENROAD) -no_init -exit scripts/eco_count.tcl

# The count must fail on a copy of the base with 4% of its cells moved
test-eco-count: $(ECO_BASE_ODB)
	BASE_ODB=$(abspath $(ECO_BASE_ODB)) $(OPENROAD) -no_init -exit tests/cases/eco_count_moved.tcl
	$(call expect_failure,eco-count,BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_ODB=$(CHECK_CASES)/eco_count_moved.odb \
	    THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/eco_count.tcl,over 3%)

# Floorplan and scan targets, with the completion pins on the north edge
eco-floorplan: $(ECO_FINAL).odb
	REVISION=eco CHECKED_ODB=$(ECO_FINAL).odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The ECO's floorplan check must fail on the base, whose completion pins
# are on the east edge, and for that reason
test-eco-floorplan: $(ECO_BASE_ODB)
	@mkdir -p $(CHECK_LOGS); set -o pipefail; \
	if REVISION=eco CHECKED_ODB=$(ECO_BASE_ODB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_LOGS)/test-eco-floorplan.log; then \
	    echo "FAIL: check_floorplan passed the base in the ECO revision"; exit 1; \
	elif ! grep -q '^FAIL .*completion pins .*eastern third' $(CHECK_LOGS)/test-eco-floorplan.log; then \
	    echo "FAIL: check_floorplan failed on the base in the ECO revision, but not on the completion pins"; exit 1; \
	fi
	@echo "PASS: check_floorplan failed on the base in the ECO revision, as it must"

# The base's own checks, on the ECO's database and netlist
eco-port-budgets: $(ECO_FINAL).odb
	$(ECO_ENV) ECO_ODB=$(ECO_FINAL).odb $(OPENROAD) -no_init -exit scripts/eco_budgets.tcl

eco-slvt-share: $(ECO_FINAL).odb
	$(ECO_ENV) SLVT_SOURCE=$(ECO_FINAL).odb $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

eco-scan-shift: $(ECO_FINAL).v $(ECO_BUILD)/final/scan_chains.txt
	$(ECO_ENV) scripts/scan_shift.sh $(ECO_FINAL).v $(ECO_BUILD)/final/scan_chains.txt

eco-xcheck: $(ECO_FINAL).v
	$(ECO_ENV) scripts/xcheck.sh final $(ECO_FINAL).v

eco-clock-report: $(ECO_FINAL).odb $(ECO_VIEWS)
	$(ECO_ENV) STAGE=final $(OPENROAD) -no_init -exit scripts/clock_report.tcl

eco-scan-enable-report: $(ECO_FINAL).odb $(ECO_VIEWS)
	$(ECO_ENV) $(OPENROAD) -no_init -exit scripts/scan_enable_report.tcl

ECO_PROJECT_CHECKS += eco-count eco-floorplan eco-port-budgets eco-slvt-share eco-scan-shift eco-xcheck eco-clock-report \
	eco-scan-enable-report
eco-checks: $(ECO_PROJECT_CHECKS)
test-checks: test-eco-count test-eco-floorplan

# Sign-off of the ECO level, then the project's own checks on it
ECO_SIGNOFF_FAILED := $(ECO_BUILD)/signoff.failed

eco-signoff: $(ECO_FINAL).gds $(ECO_VIEWS) $(ECO_FINAL_FILES) $(ECO_HANDOFF_SDC) $(ECO_PIN_ORDER)
	@rm -f $(ECO_SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -D eco_build=$(ECO_BUILD) -D eco_start=$(ECO_BASE_ODB) -j $(THREADS) \
	    --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || echo signoff >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(ECO_PROJECT_CHECKS) || echo "project checks" >> $(ECO_SIGNOFF_FAILED)
	@if [ -s $(ECO_SIGNOFF_FAILED) ]; then echo "failed: $$(paste -sd, $(ECO_SIGNOFF_FAILED))"; exit 1; fi
	@echo "ECO sign-off and project checks passed"

# Picture of the ECO revision's routed layout, reduced for runs/
ECO_LAYOUT_IMAGE := $(abspath $(ECO_BUILD))/reports/final/$(DESIGN).png
eco-layout-image: $(ECO_FINAL).odb
	@mkdir -p $(dir $(ECO_LAYOUT_IMAGE))
	BUILD_DIR=$(abspath $(ECO_BUILD)) IMAGE=$(ECO_LAYOUT_IMAGE) $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $(ECO_LAYOUT_IMAGE) -resize 800x -colors 32 PNG8:runs/layout-eco.png
