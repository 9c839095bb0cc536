# Spare cell reports and their bad case

SPARE_STAGES := place cts grt route repair reroute final
SPARE_SUMMARY := $(BUILD)/reports/spares.txt
SPARE_LOGS := $(BUILD)/reports/spares
SPARE_REPORT = $(OPENROAD) -no_init -exit scripts/spare_report.tcl

.PHONY: spare-report eco-spare-report test-spare-report

PROJECT_CHECKS += spare-report
ECO_PROJECT_CHECKS += eco-spare-report
test-checks: test-spare-report

# Report each stage from place on against the placed database, one line a
# stage in the summary. A stage without its line stopped before reporting.
spare-report: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(SPARE_LOGS)
	@rm -f $(SPARE_SUMMARY) $(SPARE_LOGS)/reference.txt
	@status=0; \
	for stage in $(SPARE_STAGES); do \
	    echo "Checking the spares of $$stage"; \
	    SPARE_ODB=$(BUILD)/$$stage/$(DESIGN).odb SPARE_LABEL=$$stage SPARE_REFERENCE=$(SPARE_LOGS)/reference.txt \
	        SPARE_WRITE_REFERENCE=$$([ $$stage = place ] && echo 1) SPARE_SUMMARY=$(SPARE_SUMMARY) \
	        $(SPARE_REPORT) 2>&1 | tee $(SPARE_LOGS)/$$stage.log || status=1; \
	    if ! grep -q "^$$stage " $(SPARE_SUMMARY) 2>/dev/null; then \
	        echo "FAIL: spare-report $$stage: no line in $(SPARE_SUMMARY)"; status=1; \
	    fi; \
	done; \
	if [ -f $(SPARE_SUMMARY) ]; then cat $(SPARE_SUMMARY); fi; \
	exit $$status

# Report the ECO's final database against the base database it starts from
ECO_SPARE_SUMMARY := $(ECO_BUILD)/reports/spares.txt
ECO_SPARE_LOGS := $(ECO_BUILD)/reports/spares

eco-spare-report: $(ECO_FINAL).odb $(ECO_BASE_ODB)
	@mkdir -p $(ECO_SPARE_LOGS)
	@rm -f $(ECO_SPARE_SUMMARY) $(ECO_SPARE_LOGS)/reference.txt
	@status=0; \
	echo "Checking the spares of the ECO's start"; \
	SPARE_ODB=$(ECO_BASE_ODB) SPARE_LABEL=eco_start SPARE_REFERENCE=$(ECO_SPARE_LOGS)/reference.txt \
	    SPARE_WRITE_REFERENCE=1 SPARE_SUMMARY=$(ECO_SPARE_SUMMARY) \
	    $(SPARE_REPORT) 2>&1 | tee $(ECO_SPARE_LOGS)/eco_start.log || status=1; \
	echo "Checking the spares of the ECO's end"; \
	SPARE_ODB=$(ECO_FINAL).odb SPARE_LABEL=eco_end SPARE_REFERENCE=$(ECO_SPARE_LOGS)/reference.txt \
	    SPARE_SUMMARY=$(ECO_SPARE_SUMMARY) \
	    $(SPARE_REPORT) 2>&1 | tee $(ECO_SPARE_LOGS)/eco_end.log || status=1; \
	for label in eco_start eco_end; do \
	    if ! grep -q "^$$label " $(ECO_SPARE_SUMMARY) 2>/dev/null; then \
	        echo "FAIL: spare-report $$label: no line in $(ECO_SPARE_SUMMARY)"; status=1; \
	    fi; \
	done; \
	if [ -f $(ECO_SPARE_SUMMARY) ]; then cat $(ECO_SPARE_SUMMARY); fi; \
	exit $$status

# The report must fail on a copy of the placed database with one spare
# moved, one resized, one removed and one gate output on a design net. The
# placed database's own findings are spare-report's, so only its reference
# is taken here.
SPARE_BAD_REASON := changed against the reference: 1 resized, 1 moved, 1 removed, 0 added; spare pins connected beyond their tie nets: 1,

test-spare-report: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit tests/cases/spare_report_bad.tcl
	@rm -f $(CHECK_CASES)/spare_reference.txt
	SPARE_ODB=$< SPARE_LABEL=place SPARE_REFERENCE=$(CHECK_CASES)/spare_reference.txt SPARE_WRITE_REFERENCE=1 \
	    $(SPARE_REPORT) > $(CHECK_CASES)/spare_reference.log 2>&1 || true
	@if [ ! -s $(CHECK_CASES)/spare_reference.txt ]; then \
	    echo "FAIL: spare-report wrote no reference, see $(CHECK_CASES)/spare_reference.log"; exit 1; \
	fi
	$(call expect_failure,spare-report,SPARE_ODB=$(CHECK_CASES)/spare_report_bad.odb SPARE_LABEL=bad_case \
	    SPARE_REFERENCE=$(CHECK_CASES)/spare_reference.txt $(SPARE_REPORT),$(SPARE_BAD_REASON))

# Picture of the cells with the spare clusters marked, reduced for runs/
SPARE_IMAGE_FILE := $(BUILD)/reports/final/$(DESIGN)_spares.png
.PHONY: spare-image
spare-image: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(dir $(SPARE_IMAGE_FILE))
	SPARE_IMAGE=1 IMAGE=$(SPARE_IMAGE_FILE) $(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $(SPARE_IMAGE_FILE) -resize 800x -colors 32 PNG8:runs/spares.png
