# Release 1.3: the error overflow flag, a metal-only change on the spare
# cells of each released level's final database

FIX_SRC := build/fix/src
FIX_PATCH := eco/overflow.patch
FIX_RELEASED := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: fix-src

fix-src: $(FIX_SRC)/.applied

# Lay the patch onto copies of rtl/ and tb/. A hunk that does not apply
# exactly, without fuzz, stops make.
$(FIX_SRC)/.applied: $(call stamped,$(FIX_RELEASED) $(FIX_PATCH)) | $(BUILD)/.exists
	@rm -rf $(FIX_SRC)
	@mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 -F0 --no-backup-if-mismatch < $(FIX_PATCH)
	@touch $@

# The smallest case: the flag and the output bit alone, from its own patch
FIX_TRIAL_SRC := build/fix_trial/src
FIX_TRIAL_PATCH := eco/overflow_trial.patch

$(FIX_TRIAL_SRC)/.applied: $(call stamped,$(FIX_RELEASED) $(FIX_TRIAL_PATCH)) | $(BUILD)/.exists
	@rm -rf $(FIX_TRIAL_SRC)
	@mkdir -p $(FIX_TRIAL_SRC)
	cp -r rtl tb $(FIX_TRIAL_SRC)/
	patch -d $(FIX_TRIAL_SRC) -p1 -F0 --no-backup-if-mismatch < $(FIX_TRIAL_PATCH)
	@touch $@

# Synthesis of the patched RTL at the base's settings, and at the grade's
# in its copy of the flow
fix_files = $(addprefix $(abspath $(1))/,$(shell jq -r '.files[]' design.json))

# A patched file follows the patch's laying, and synthesis the content of
# the patched RTL, so that a change of the testbench alone synthesizes
# nothing again
FIX_RTL := $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_TRIAL_RTL := $(addprefix $(FIX_TRIAL_SRC)/,$(RTL_FILES))
$(FIX_RTL) $(FIX_SRC)/tb/hsc_ref.sv $(FIX_SRC)/tb/hsc_tb.sv: $(FIX_SRC)/.applied ;
$(FIX_TRIAL_RTL): $(FIX_TRIAL_SRC)/.applied ;

build/fix/synth/$(DESIGN).v: $(call stamped,$(FIX_RTL) flow/synth.tcl flow/config.tcl)
	$(call run_stage,synth,BUILD_DIR=$(abspath build/fix) RTL_FILES="$(call fix_files,$(FIX_SRC))" $(YOSYS) -c flow/synth.tcl)

build/fix_trial/synth/$(DESIGN).v: $(call stamped,$(FIX_TRIAL_RTL) flow/synth.tcl flow/config.tcl)
	$(call run_stage,synth,BUILD_DIR=$(abspath build/fix_trial) RTL_FILES="$(call fix_files,$(FIX_TRIAL_SRC))" $(YOSYS) -c flow/synth.tcl)

build/hsc_1g_fix/synth/$(DESIGN).v: $(call stamped,$(FIX_RTL) flow/synth.tcl flow/config.tcl flow/hsc_1g/settings.tcl) | grade-tree
	$(call run_stage,synth,cd $(GRADE_TREE) && BUILD_DIR=$(abspath build/hsc_1g_fix) RTL_FILES="$(call fix_files,$(FIX_SRC))" $(YOSYS) -c flow/synth.tcl)

build/fix/%: private LOGS := build/fix/logs
build/fix_trial/%: private LOGS := build/fix_trial/logs

# A level made by the change. Its stages run the scripts from ROOT (the
# grade's copy of the flow for the grade), with the level's constraints:
#   1 level, 2 start build, 3 functional constraints, 4 root, 5 synthesized
#   netlist of the patched RTL, 6 environment of the change
define fix_level
$(1)_BUILD := build/$(1)
$(1)_FINAL := build/$(1)/final/$(DESIGN)
$(1)_START := $(2)/final/$(DESIGN).odb
$(1)_ENV := BUILD_DIR=$(abspath build/$(1)) FIX_LEVEL=$(1) FUNC_CONSTRAINTS=$(3) THREADS=$(THREADS)
$(1)_RUN := cd $(4) &&
$(1)_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(addprefix build/$(1)/final/$(DESIGN)_$(corner),.spef .lib) build/$(1)/final/$(DESIGN)_$(corner)_early.lib)
$(1)_HANDOFF := $(addprefix build/$(1)/final/$(DESIGN),.def .v .lef .gds .sdc _shift.sdc _pins.txt) build/$(1)/final/scan_chains.txt

build/$(1)/%: private LOGS := $(abspath build/$(1))/logs

# Connect the spares, then judge the change's paths before routing
build/$(1)/change/$(DESIGN).odb: $(2)/final/$(DESIGN).odb $(foreach corner,slow typical fast,$(2)/final/$(DESIGN)_$(corner).spef) \
	    $(FLOW_COMMON) $(FUNC_SDC) $(call stamped,eco/fix.tcl eco/fix_logic.tcl eco/fix_release.txt flow/spares.tcl flow/clock.tcl eco/func.sdc constraints/hsc_1g/func.sdc)
	$$(call run_stage,change,$$($(1)_RUN) $(6) FIX_START=$(abspath $(2))/final/$(DESIGN).odb $$($(1)_ENV) $(OPENROAD) -no_init -exit $(abspath eco/fix.tcl))

build/$(1)/reports/change/timing.rpt: build/$(1)/change/$(DESIGN).odb $(call stamped,eco/fix_timing.tcl)
	$$(call run_stage,change_timing,$$($(1)_RUN) FIX_STAGE=change FIX_START=$(abspath $(2))/final/$(DESIGN).odb $$($(1)_ENV) \
	    $(OPENROAD) -no_init -exit $(abspath eco/fix_timing.tcl))

# Route the changed nets, holding every other wire
build/$(1)/route/$(DESIGN).odb: build/$(1)/change/$(DESIGN).odb build/$(1)/reports/change/timing.rpt $(FLOW_COMMON) $(call stamped,flow/reroute.tcl flow/route_check.tcl)
	$$(call run_stage,route,$$($(1)_RUN) REROUTE_FROM=change REROUTE_TO=route $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/reroute.tcl)

# The final database, DEF, netlist, abstract and chain order
build/$(1)/final/$(DESIGN).odb: build/$(1)/route/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/final.tcl flow/scan.tcl flow/chains.tcl)
	$$(call run_stage,final,$$($(1)_RUN) FINAL_SOURCE=route $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/final.tcl)

$(addprefix build/$(1)/final/$(DESIGN),.def .v .lef) build/$(1)/final/scan_chains.txt: build/$(1)/final/$(DESIGN).odb ;

build/$(1)/final/$(DESIGN).gds: build/$(1)/final/$(DESIGN).odb build/$(1)/final/$(DESIGN).def $(call stamped,flow/stream.py flow/config.tcl)
	$$(call run_stage,gds,$(PYTHON_EXE) flow/stream.py build/$(1)/final/$(DESIGN).def $$@)

# Parasitics, timing views, constraints and pin order, as the base writes them
build/$(1)/final/$(DESIGN)_%.lib: build/$(1)/final/$(DESIGN).odb $(FLOW_COMMON) $(call stamped,flow/views.tcl)
	$$(call run_stage,views_$$*,$$($(1)_RUN) CORNER=$$* $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/views.tcl)

$(foreach corner,$(VIEW_CORNERS),build/$(1)/final/$(DESIGN)_$(corner)_early.lib): build/$(1)/final/$(DESIGN)_%_early.lib: build/$(1)/final/$(DESIGN)_%.lib $(call stamped,flow/early_view.py)
	$$(call run_stage,views_$$*_early,$$($(1)_RUN) CORNER=$$* VIEW_SIDE=early PYTHON_EXE=$(PYTHON_EXE) $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/views.tcl)

build/$(1)/final/$(DESIGN)_%.spef: build/$(1)/final/$(DESIGN)_%.lib ;

build/$(1)/final/$(DESIGN).sdc: build/$(1)/final/$(DESIGN)_slow.spef build/$(1)/final/$(DESIGN)_fast.spef $(call stamped,flow/sdc.tcl)
	$$(call run_stage,sdc_func,$$($(1)_RUN) MODE=func $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/sdc.tcl)

build/$(1)/final/$(DESIGN)_shift.sdc: build/$(1)/final/$(DESIGN)_slow.spef build/$(1)/final/$(DESIGN)_fast.spef $(call stamped,flow/sdc.tcl) $(SHIFT_SDC)
	$$(call run_stage,sdc_shift,$$($(1)_RUN) MODE=shift $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/sdc.tcl)

build/$(1)/final/$(DESIGN)_pins.txt: build/$(1)/final/$(DESIGN).odb $(call stamped,scripts/pin_order.tcl)
	$$(call run_stage,pins,PIN_ODB=build/$(1)/final/$(DESIGN).odb PIN_FILE=$$@ $(OPENROAD) -no_init -exit scripts/pin_order.tcl)

# The layers whose wires and vias differ from the start, the masks to make again
build/$(1)/reports/final/layers.rpt: build/$(1)/final/$(DESIGN).odb $(call stamped,eco/fix_layers.tcl)
	$$(call run_stage,layers,$$($(1)_ENV) $(OPENROAD) -no_init -exit eco/fix_layers.tcl)

# Worst setup paths at SS by class on the extracted wires, for the record
build/$(1)/reports/final/classes.txt: build/$(1)/final/$(DESIGN)_slow.spef $(call stamped,scripts/path_classes.tcl)
	$$(call run_stage,classes,$$($(1)_RUN) CLASS_ODB=$(abspath build/$(1))/final/$(DESIGN).odb CLASS_REPORT=$(abspath $$@) \
	    CLASS_PROPAGATED=1 CLASS_SLACK_PS=5000 CLASS_SPEF=$(abspath build/$(1))/final/$(DESIGN)_slow.spef $$($(1)_ENV) $(OPENROAD) -no_init -exit scripts/path_classes.tcl)

.PHONY: $(1) $(1)-views $(1)-checks $(1)-signoff $(1)-classes
$(1)-classes: build/$(1)/reports/final/classes.txt
$(1): build/$(1)/final/$(DESIGN).odb
$(1)-views: $$($(1)_VIEWS) $$($(1)_HANDOFF) build/$(1)/reports/final/layers.rpt

# The project's checks on the level, as at the level that it starts from
$(1)-checks: $$($(1)_VIEWS) $$($(1)_HANDOFF) $(5)
	@status=0; \
	echo "== $(1): clock report"; \
	($$($(1)_RUN) STAGE=final $$($(1)_ENV) $(OPENROAD) -no_init -exit scripts/clock_report.tcl) || status=1; \
	echo "== $(1): floorplan"; \
	($$($(1)_RUN) CHECKED_ODB=$(abspath build/$(1))/final/$(DESIGN).odb CHECKED_STAGE=final $(7) $$($(1)_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl) || status=1; \
	echo "== $(1): X checks"; \
	($$($(1)_RUN) $$($(1)_ENV) scripts/xcheck.sh synth $(abspath $(5)) && $$($(1)_RUN) $$($(1)_ENV) scripts/xcheck.sh final $(abspath build/$(1))/final/$(DESIGN).v) || status=1; \
	echo "== $(1): SLVT share"; \
	($$($(1)_RUN) SLVT_SOURCE=$(abspath build/$(1))/final/$(DESIGN).odb $$($(1)_ENV) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl) || status=1; \
	echo "== $(1): scan shift"; \
	($$($(1)_RUN) $$($(1)_ENV) scripts/scan_shift.sh $(abspath build/$(1))/final/$(DESIGN).v $(abspath build/$(1))/final/scan_chains.txt) || status=1; \
	echo "== $(1): view check"; \
	($$($(1)_RUN) $$(call view_check,$(abspath build/$(1))/final/$(DESIGN).odb,$(abspath build/$(1))/final,$(3),$(abspath build/$(1))/checks/view-check)) || status=1; \
	echo "== $(1): spare report"; \
	$(MAKE) --no-print-directory fix-spare-report FIX_LEVEL=$(1) FIX_START_ODB=$(2)/final/$(DESIGN).odb || status=1; \
	$(if $(7),echo "== $(1): ECO budgets"; \
	(BUILD_DIR=$(abspath build/$(1)) ECO_ODB=$(abspath build/$(1))/final/$(DESIGN).odb FUNC_CONSTRAINTS=$(3) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -exit scripts/eco_budgets.tcl) || status=1;) \
	exit $$$$status

# Sign-off of the level, then the project's checks on it
$(1)-signoff: $$($(1)_VIEWS) $$($(1)_HANDOFF) $(5) build/$(1)/reports/final/layers.rpt
	@rm -f build/$(1)/signoff.failed
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --out build/signoff/$(1) $(SIGNOFF_FLAGS) || echo signoff >> build/$(1)/signoff.failed
	$(MAKE) --no-print-directory $(1)-checks || echo "project checks" >> build/$(1)/signoff.failed
	@if [ -s build/$(1)/signoff.failed ]; then echo "$(1) failed: $$$$(paste -sd, build/$(1)/signoff.failed)"; exit 1; fi
	@echo "$(1): sign-off and project checks passed"
endef

FIX_BASE_ENV :=
$(eval $(call fix_level,hsc_fix,build/hsc,$(abspath constraints/func.sdc),.,build/fix/synth/$(DESIGN).v,,))
$(eval $(call fix_level,hsc_eco_fix,build/hsc_eco,$(abspath eco/func.sdc),.,build/fix/synth/$(DESIGN).v,,REVISION=eco))
$(eval $(call fix_level,hsc_1g_fix,build/hsc_1g,$(abspath constraints/hsc_1g/func.sdc),$(GRADE_TREE),build/hsc_1g_fix/synth/$(DESIGN).v,,))
$(eval $(call fix_level,hsc_fix_trial,build/hsc,$(abspath constraints/func.sdc),.,build/fix_trial/synth/$(DESIGN).v,FIX_TRIAL=1,))

# Spare report of a level made by the change: every spare in place and of
# its size against the start, the listed spares used, every other one tied
.PHONY: fix-spare-report test-fix-spare-report
fix-spare-report:
	@test -n "$(FIX_LEVEL)" -a -n "$(FIX_START_ODB)" || { echo "FAIL: spare-report names no level"; exit 1; }
	@mkdir -p build/$(FIX_LEVEL)/reports/spares
	@rm -f build/$(FIX_LEVEL)/reports/spares.txt build/$(FIX_LEVEL)/reports/spares/reference.txt
	@status=0; \
	SPARE_ODB=$(FIX_START_ODB) SPARE_LABEL=fix_start SPARE_REFERENCE=build/$(FIX_LEVEL)/reports/spares/reference.txt \
	    SPARE_WRITE_REFERENCE=1 SPARE_SUMMARY=build/$(FIX_LEVEL)/reports/spares.txt \
	    $(SPARE_REPORT) 2>&1 | tee build/$(FIX_LEVEL)/reports/spares/fix_start.log || status=1; \
	SPARE_ODB=build/$(FIX_LEVEL)/final/$(DESIGN).odb SPARE_LABEL=fix_end SPARE_REFERENCE=build/$(FIX_LEVEL)/reports/spares/reference.txt \
	    SPARE_USED=$(or $(FIX_SPARE_LIST),build/$(FIX_LEVEL)/change/spares_used.txt) SPARE_SUMMARY=build/$(FIX_LEVEL)/reports/spares.txt \
	    $(SPARE_REPORT) 2>&1 | tee build/$(FIX_LEVEL)/reports/spares/fix_end.log || status=1; \
	for label in fix_start fix_end; do \
	    if ! grep -q "^$$label " build/$(FIX_LEVEL)/reports/spares.txt 2>/dev/null; then \
	        echo "FAIL: spare-report $$label: no line in build/$(FIX_LEVEL)/reports/spares.txt"; status=1; \
	    fi; \
	done; \
	exit $$status

# The report must fail on hsc_fix's list with its first spare left out
test-fix-spare-report: build/hsc_fix/final/$(DESIGN).odb
	@mkdir -p build/hsc_fix/cases
	grep -v '^#' build/hsc_fix/change/spares_used.txt | tail -n +2 > build/hsc_fix/cases/spares_used_short.txt
	$(call expect_failure,spare-report,SPARE_ODB=build/hsc_fix/final/$(DESIGN).odb SPARE_LABEL=bad_list \
	    SPARE_REFERENCE=build/hsc_fix/reports/spares/reference.txt SPARE_USED=build/hsc_fix/cases/spares_used_short.txt \
	    $(SPARE_REPORT),spare pins connected beyond their tie nets: [0-9]+)

# Laying the patch must fail on copies whose context changed: here a space
# in a line of the dispatch's gather
.PHONY: test-fix-src
test-fix-src:
	@rm -rf build/fix/cases/src
	@mkdir -p build/fix/cases/src
	cp -r rtl tb build/fix/cases/src/
	sed -i 's/^\( *\)gather_active_valid,$$/\1gather_active_valid ,/' build/fix/cases/src/rtl/hsc_dispatch.sv
	@if patch -d build/fix/cases/src -p1 -F0 --no-backup-if-mismatch --dry-run < $(FIX_PATCH) > build/fix/cases/patch.log 2>&1; then \
	    echo "FAIL: fix-src laid the patch onto a copy whose context changed"; exit 1; \
	fi
	@grep -q 'FAILED' build/fix/cases/patch.log || { echo "FAIL: fix-src failed on the changed copy without a failed hunk"; cat build/fix/cases/patch.log; exit 1; }
	@echo "PASS: fix-src refused the patch on a copy whose context changed (failed hunks: $$(grep -c FAILED build/fix/cases/patch.log))"
