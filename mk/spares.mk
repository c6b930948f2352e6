# ============================================================================
# spares.mk
# Spare cell report and its negative run
# ============================================================================

# Included by the Makefile after mk/own_checks.mk, which sets PLACED_DEF,
# FINAL_DEF and OWN_WORK.
SPARE_DISTANCE_MAX ?= 30
SPARE_CUT_GROUP    ?= g03
SPARE_OPENROAD      = openroad -exit -no_init -threads 4
SPARE_WORK          = $(OWN_WORK)/spares
SPARE_CUT_DIR       = $(abspath $(BUILD_ROOT))/faults/spare_cut

.PHONY: spare-report spare-report-negative

# Groups, counts by master at placement and in the final layout, and the
# largest distance from each lane, shared unit and port strip to a group.
# Only a last line of PASS passes, so a crash of the run fails as well.
spare-report:
	mkdir -p $(SPARE_WORK) $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/spare_report.rpt
	SPARE_PLACED_DEF=$(PLACED_DEF) SPARE_FINAL_DEF=$(FINAL_DEF) SPARE_DISTANCE_MAX=$(SPARE_DISTANCE_MAX) \
	SPARE_REPORT=$(FLOW_REPORTS)/spare_report.rpt $(SPARE_OPENROAD) scripts/spare_report.tcl \
	    > $(SPARE_WORK)/report.log 2>&1; \
	    status=$$?; grep -h '^spare_report:' $(SPARE_WORK)/report.log \
	    || tail -20 $(SPARE_WORK)/report.log; \
	    test $$status -eq 0 && test "$$(tail -1 $(FLOW_REPORTS)/spare_report.rpt)" = "spare_report: PASS"

# A copy of the final DEF without group SPARE_CUT_GROUP, its cells and its
# tie net. The report on the copy must fail on the count, and it shows any
# distance that the loss of the group puts over the bound.
spare-report-negative:
	mkdir -p $(SPARE_CUT_DIR)
	rm -f $(SPARE_CUT_DIR)/6_final.def $(SPARE_CUT_DIR)/spare_report.rpt
	SPARE_FINAL_DEF=$(FINAL_DEF) SPARE_CUT_GROUP=$(SPARE_CUT_GROUP) SPARE_CUT_DEF=$(SPARE_CUT_DIR)/6_final.def \
	    $(SPARE_OPENROAD) scripts/spare_report.tcl > $(SPARE_CUT_DIR)/cut.log 2>&1 \
	    || (tail -20 $(SPARE_CUT_DIR)/cut.log; exit 1)
	grep -h '^spare_report: cut' $(SPARE_CUT_DIR)/cut.log
	! SPARE_PLACED_DEF=$(PLACED_DEF) SPARE_FINAL_DEF=$(SPARE_CUT_DIR)/6_final.def \
	  SPARE_DISTANCE_MAX=$(SPARE_DISTANCE_MAX) SPARE_REPORT=$(SPARE_CUT_DIR)/spare_report.rpt \
	  $(SPARE_OPENROAD) scripts/spare_report.tcl > $(SPARE_CUT_DIR)/report.log 2>&1
	grep -h '^spare_report: \(FAIL\|PASS\)' $(SPARE_CUT_DIR)/spare_report.rpt
	grep -q '^spare_report: FAIL count *total .*groups only placed: \([^,]* \)\?$(SPARE_CUT_GROUP)\($$\|[ ,]\)' \
	    $(SPARE_CUT_DIR)/spare_report.rpt
	grep -q '^spare_report: FAIL, [0-9]* items$$' $(SPARE_CUT_DIR)/spare_report.rpt
