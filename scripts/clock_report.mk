# clock insertion delay and skew at the port registers, by interface, at both corners in both modes
ODB ?= $(BUILD_DIR)/final.odb
SPEF ?=
CLOCK_REPORT_THREADS ?= 3
CLOCK_REPORT_SPEF = $(if $(SPEF),$(SPEF),$(BUILD_DIR)/clock_report.spef)
# clock_report: a session of scripts/clock_report.tcl on the parasitics $(1)
clock_report = CLOCK_REPORT_ODB=$(ODB) CLOCK_REPORT_SPEF=$(1) THREADS=$(CLOCK_REPORT_THREADS) \
  nice -n 10 openroad -no_init -exit -threads $(CLOCK_REPORT_THREADS) scripts/clock_report.tcl

.PHONY: clock-report clock-report-bad-input

# The database is hashed rather than made a prerequisite, so that a report on a finished layout never
# starts the flow stages behind it.
$(BUILD_DIR)/clock_report.hash: FORCE
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@sha256sum $(abspath $(ODB)) $(KIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/clock_report.spef: $(BUILD_DIR)/clock_report.hash
	CLOCK_REPORT_EXTRACT=1 $(call clock_report,$@.new) > $(BUILD_DIR)/logs/clock_report_extract.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/logs/clock_report_extract.log; exit 1)
	mv $@.new $@

clock-report: $(CLOCK_REPORT_SPEF)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/reports/clock_report.txt $(BUILD_DIR)/reports/clock_report.*.txt
	for corner in SS FF; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode CLOCK_REPORT_OUT=$(BUILD_DIR)/reports/clock_report.$$corner.$$mode.txt $(call clock_report,$(CLOCK_REPORT_SPEF)) \
	      > $(BUILD_DIR)/logs/clock_report_$${corner}_$$mode.log 2>&1 || \
	      { tail -20 $(BUILD_DIR)/logs/clock_report_$${corner}_$$mode.log; exit 1; }; \
	  done; \
	done
	for part in SS.func SS.shift FF.func FF.shift; do \
	  cat $(BUILD_DIR)/reports/clock_report.$$part.txt || exit 1; \
	  echo; \
	done > $(BUILD_DIR)/reports/clock_report.txt.new
	mv $(BUILD_DIR)/reports/clock_report.txt.new $(BUILD_DIR)/reports/clock_report.txt
	cat $(BUILD_DIR)/reports/clock_report.txt

# constraints without hclk must stop the report
clock-report-bad-input: $(CLOCK_REPORT_SPEF)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/reports/clock_report_bad_input.txt
	! CORNER=SS MODE=func CLOCK_REPORT_SDC=tests/cases/clock_report_no_hclk.sdc \
	  CLOCK_REPORT_OUT=$(BUILD_DIR)/reports/clock_report_bad_input.txt $(call clock_report,$(CLOCK_REPORT_SPEF)) \
	  > $(BUILD_DIR)/logs/clock_report_bad_input.log 2>&1
	grep 'defines no clock hclk' $(BUILD_DIR)/logs/clock_report_bad_input.log
	test ! -e $(BUILD_DIR)/reports/clock_report_bad_input.txt
