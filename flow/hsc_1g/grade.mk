# The 1.0 GHz speed grade, level hsc_1g, in build/hsc_1g
#
# The grade runs the base flow (flow/flow.mk and its scripts) unchanged, from
# a copy laid in build/hsc_1g/tree by flow/hsc_1g/tree.sh, whose settings are
# the base's followed by flow/hsc_1g/settings.tcl and whose functional
# constraints are constraints/hsc_1g/func.sdc. No input of the released
# levels' stages changes, so make redoes none of them for the grade.
#
#   make 1g-STAGE       a stage or target of the base flow for the grade:
#                       1g-synth ... 1g-final, 1g-gds, 1g-views, 1g-checks
#   make 1g-signoff     the grade's GDS and views, sign-off with --record,
#                       the project's own checks on the grade, and the
#                       ECO budgets on the grade as information

GRADE := hsc_1g
GRADE_BUILD := build/$(GRADE)
GRADE_TREE := $(GRADE_BUILD)/tree
GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE)
GRADE_FAILED := $(GRADE_BUILD)/signoff.failed
GRADE_CHECKS := clock-report check_floorplan scan-enable-report xcheck slvt-share scan-shift spare-report view-check
# The ECO revision's budgets (580 ps ingress inputs, 610 ps dispatch
# outputs) are reported on the grade as information, by the ECO budget
# check: the grade's ECO revision is not built, so they are no bar here
GRADE_ECO_BUDGETS := $(GRADE_BUILD)/reports/final/eco_budgets.txt

GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) -f flow/flow.mk -f scripts/checks.mk -f scripts/spares.mk -f scripts/views.mk \
	BUILD=$(abspath $(GRADE_BUILD)) THREADS=$(THREADS)

.PHONY: grade-tree grade-derived test-grade-derived 1g-signoff 1g-views 1g-layout-image

# Lay the grade's copy of the flow, where its content changed
grade-tree:
	@mkdir -p "$$(readlink -m $(GRADE_BUILD))"
	@flow/hsc_1g/tree.sh $(GRADE_TREE)

# The grade's design description and constraints (those under
# GRADE_DERIVED_ROOT) must be those that flow/hsc_1g/derive.sh writes from
# the base's
GRADE_DERIVED := designs/hsc_1g.json constraints/hsc_1g/func.sdc
GRADE_DERIVED_ROOT ?= .

grade-derived:
	@rm -rf $(GRADE_BUILD)/derived
	@flow/hsc_1g/derive.sh $(GRADE_BUILD)/derived >/dev/null
	@for file in $(GRADE_DERIVED); do \
	    if ! cmp -s $(GRADE_DERIVED_ROOT)/$$file $(GRADE_BUILD)/derived/$$file; then \
	        echo "FAIL: grade-derived $$file differs from what flow/hsc_1g/derive.sh writes"; exit 1; \
	    fi; \
	done; echo "PASS: grade-derived the grade's description and constraints are derived from the base's"

# The check must fail on a description left at the base's period
test-grade-derived: CHECK_LOGS := $(GRADE_BUILD)/checks
test-grade-derived:
	@rm -rf $(GRADE_BUILD)/cases/derived; mkdir -p $(GRADE_BUILD)/cases/derived
	@cp --parents $(GRADE_DERIVED) $(GRADE_BUILD)/cases/derived/
	@sed -i 's/"period_ns": 1.0, "target_ns": 1.0/"period_ns": 1.111, "target_ns": 1.111/' $(GRADE_BUILD)/cases/derived/designs/hsc_1g.json
	$(call expect_failure,grade-derived,$(MAKE) --no-print-directory grade-derived GRADE_DERIVED_ROOT=$(GRADE_BUILD)/cases/derived,designs/hsc_1g.json differs)

1g-views: grade-tree
	$(GRADE_MAKE) gds base-views

# The grade's routed layout picture, reduced for runs/ (the base flow's
# target writes it to the copy's runs/)
1g-layout-image: grade-tree
	@mkdir -p $(GRADE_TREE)/runs
	$(GRADE_MAKE) layout-image
	cp $(GRADE_TREE)/runs/layout.png runs/layout-1g.png

1g-%: grade-tree
	$(GRADE_MAKE) $*

# Sign-off of the grade, then its own checks
1g-signoff: grade-tree
	@rm -f $(GRADE_FAILED)
	$(GRADE_MAKE) gds base-views
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || echo signoff >> $(GRADE_FAILED)
	$(GRADE_MAKE) -k $(GRADE_CHECKS) || echo "project checks" >> $(GRADE_FAILED)
	@$(GRADE_MAKE) eco-budgets > $(GRADE_ECO_BUDGETS) 2>&1; \
	if grep -q '^\(PASS\|FAIL\): eco-budgets' $(GRADE_ECO_BUDGETS); then \
	    grep '^eco-budgets: .*slack\|^\(PASS\|FAIL\): eco-budgets' $(GRADE_ECO_BUDGETS) | sed 's/^/information, ECO budgets: /'; \
	else echo "ECO budget report (no verdict in $(GRADE_ECO_BUDGETS))" >> $(GRADE_FAILED); fi
	@if [ -s $(GRADE_FAILED) ]; then echo "failed: $$(paste -sd, $(GRADE_FAILED))"; exit 1; fi
	@echo "sign-off and project checks of $(GRADE) passed"

views: 1g-views
