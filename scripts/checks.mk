# Project checks beside sign-off, and their bad cases

CHECK_CASES := $(BUILD)/cases
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

# Newest database of the base design, routed once it exists
ODB_CANDIDATES = $(wildcard $(BUILD)/final/$(DESIGN).odb $(BUILD)/route/*.odb $(BUILD)/cts/*.odb $(BUILD)/place/$(DESIGN).odb)
LATEST_ODB = $(if $(ODB_CANDIDATES),$(shell ls -t $(ODB_CANDIDATES) | head -1))

# Stitched netlist and the stitching step's chain report
STITCHED_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/final/scan_chains.txt

.PHONY: pin-table checks test-checks xcheck test-xcheck eco-budgets test-eco-budgets slvt-share test-slvt-share scan-shift test-scan-shift

PROJECT_CHECKS += xcheck eco-budgets slvt-share scan-shift

checks: xcheck eco-budgets slvt-share scan-shift
test-checks: test-xcheck test-eco-budgets test-slvt-share test-scan-shift test-clock-report

# Run a check on its bad case. It must fail, and for the expected reason.
CHECK_LOGS := $(BUILD)/checks

define expect_failure
	@mkdir -p $(CHECK_LOGS); set -o pipefail; \
	if $(2) 2>&1 | tee $(CHECK_LOGS)/test-$(1).log; then \
	    echo "FAIL: $(1) passed its bad case"; exit 1; \
	elif ! grep -q -E '^FAIL: $(1) .*$(3)' $(CHECK_LOGS)/test-$(1).log; then \
	    echo "FAIL: $(1) failed on its bad case, but not for the expected reason"; exit 1; \
	else \
	    echo "PASS: $(1) failed on its bad case, as it must"; \
	fi
endef

# No unknown control output after reset, in four-state simulation, on the
# synthesized and the stitched netlist. scan_out is left out: in functional
# mode it shows the last register of its chain, which holds data.
xcheck: $(SYNTH_NETLIST) $(STITCHED_NETLIST)
	@status=0; \
	scripts/xcheck.sh synth $(SYNTH_NETLIST) || status=1; \
	scripts/xcheck.sh final $(STITCHED_NETLIST) || status=1; \
	exit $$status

# The check must fail on a netlist whose credit counters have no reset
test-xcheck:
	tests/cases/xcheck_lost_reset.sh
	$(call expect_failure,xcheck,scripts/xcheck.sh lost_reset $(CHECK_CASES)/xcheck_lost_reset/synth/$(DESIGN).v,unknown output samples)

# Port paths at SS under the ECO revision's budgets
eco-budgets:
	ECO_ODB="$(LATEST_ODB)" THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/eco_budgets.tcl

# The check must fail on budgets that leave no time inside the block
test-eco-budgets:
	$(call expect_failure,eco-budgets,ECO_ODB="$(LATEST_ODB)" ECO_BUDGETS=tests/cases/eco_budgets_tight.tcl \
	    THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/eco_budgets.tcl,ingress inputs -[0-9.]+ ps)

# SLVT share of the synthesized netlist and of the newest database
slvt-share: $(SYNTH_NETLIST)
	SLVT_SOURCE=$(SYNTH_NETLIST) THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl
	@if [ -z "$(LATEST_ODB)" ]; then echo "FAIL: slvt-share found no database"; exit 1; fi
	SLVT_SOURCE=$(LATEST_ODB) THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

# The check must fail on a fragment with two SLVT cells in five
test-slvt-share:
	$(call expect_failure,slvt-share,SLVT_SOURCE=tests/cases/slvt_share_bad.v SLVT_TOP=slvt_share_bad \
	    THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl,standard cells are SLVT)

# Shift a pattern through every chain of the stitched netlist
scan-shift: $(STITCHED_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift.sh $(STITCHED_NETLIST) "$(SCAN_CHAINS)"

# The check must fail on a copy with one chain cut
test-scan-shift: $(STITCHED_NETLIST) $(SCAN_CHAINS)
	tclsh tests/cases/scan_shift_broken.tcl $(STITCHED_NETLIST) $(CHECK_CASES)/scan_shift_broken.v
	$(call expect_failure,scan-shift,scripts/scan_shift.sh $(CHECK_CASES)/scan_shift_broken.v "$(SCAN_CHAINS)",1 of 8 chains fail)

# Pin and macro tables of the plan, from the final database
pin-table: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/reports/final
	$(OPENROAD) -no_init -exit scripts/pin_table.tcl > $(BUILD)/reports/final/pin_table.rst
	@cat $(BUILD)/reports/final/pin_table.rst

# Worst setup paths at SS by class, at a stage's database (a report for the
# run records, not a check): CLASS_STAGE=place, cts, grt or final; the final
# database is timed on its extracted wires
CLASS_STAGE ?= place
.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD)/reports/$(CLASS_STAGE)
	CLASS_ODB=$(BUILD)/$(CLASS_STAGE)/$(DESIGN).odb CLASS_REPORT=$(BUILD)/reports/$(CLASS_STAGE)/classes.txt \
	    CLASS_PROPAGATED=$(if $(filter place,$(CLASS_STAGE)),0,1) \
	    $(if $(filter final,$(CLASS_STAGE)),CLASS_SPEF=$(BUILD)/final/$(DESIGN)_slow.spef) \
	    THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/path_classes.tcl
