# Timing views against the flat timing of their own level

STA ?= sta
VIEW_CHECK_CORNERS := slow fast
VIEW_CASE = $(CHECK_CASES)/view_check_driver

.PHONY: view-check eco-view-check test-view-check

PROJECT_CHECKS += view-check
ECO_PROJECT_CHECKS += eco-view-check
eco-checks: eco-view-check
test-checks: test-view-check

# Time a database at each corner, then its views as one cell in sta:
# 1 database, 2 folder of the views, 3 constraints, 4 folder of the results.
# A missing file fails the check, so that it never builds a view itself.
define view_check
( mkdir -p $(4) && for corner in $(VIEW_CHECK_CORNERS); do \
    CORNER=$$corner VIEW_ODB=$(1) VIEW_SDC=$(3) VIEW_TIMES=$(4)/flat_$$corner.txt THREADS=$(THREADS) \
        $(OPENROAD) -no_init -exit scripts/view_check_flat.tcl || exit 1; \
done && VIEW_DIR=$(2) VIEW_SDC=$(3) VIEW_TIMES=$(4) THREADS=$(THREADS) $(STA) -no_init -exit scripts/view_check.tcl )
endef

view-check:
	$(call view_check,$(BUILD)/final/$(DESIGN).odb,$(BUILD)/final,constraints/func.sdc,$(CHECK_LOGS)/view-check)

eco-view-check:
	$(call view_check,$(ECO_BUILD)/final/$(DESIGN).odb,$(ECO_BUILD)/final,eco/func.sdc,$(ECO_BUILD)/checks/view-check)

# The check must fail on late and early views written by views.tcl with
# the outside driver kept, which shifts the clock tree's insertion in every arc
test-view-check:
	@mkdir -p $(VIEW_CASE)/final
	@if [ ! -e $(BUILD)/final/$(DESIGN).odb ]; then echo "FAIL: test-view-check no database at $(BUILD)/final/$(DESIGN).odb"; exit 1; fi
	ln -sfn $(abspath $(BUILD)/final/$(DESIGN).odb) $(VIEW_CASE)/final/$(DESIGN).odb
	@for corner in $(VIEW_CHECK_CORNERS); do for side in late early; do \
	    echo "test-view-check: $$side view with the outside driver at $$corner, log in $(VIEW_CASE)/views_$${corner}_$$side.log"; \
	    CORNER=$$corner VIEW_SIDE=$$side PYTHON_EXE=$(PYTHON_EXE) BUILD_DIR=$(abspath $(VIEW_CASE)) \
	        FUNC_CONSTRAINTS=$(abspath tests/cases/view_check_driver.sdc) \
	        $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEW_CASE)/views_$${corner}_$$side.log 2>&1 || exit 1; \
	done; done
	$(call expect_failure,view-check,$(call view_check,$(BUILD)/final/$(DESIGN).odb,$(VIEW_CASE)/final,constraints/func.sdc,$(VIEW_CASE)/check),clock insertion early \+)
