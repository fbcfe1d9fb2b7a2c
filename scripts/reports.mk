REPORTS ?= $(BUILD)/reports
REPORT_DB ?= $(FINAL)/$(TOP).odb
REPORT_SPEF ?= $(FINAL)/$(TOP).spef
REPORT_DEF ?= $(FINAL)/$(TOP).def
PIN_TABLE ?= doc/pins.rst

.PHONY: reports report-setup report-clock-wire report-scan-enable pin-table

# one layout session at a time
.NOTPARALLEL: reports
reports: report-setup report-clock-wire report-scan-enable pin-table

# setup in function at the slow corner, with the grade's derates and with on-chip variation alone
report-setup:
	@mkdir -p $(REPORTS) $(LOGS)
	SETUP_DB=$(REPORT_DB) SETUP_SPEF=$(REPORT_SPEF) SETUP_REPORT=$(REPORTS)/setup.rpt \
	  $(LAYOUT) scripts/setup_report.tcl > $(LOGS)/report_setup.log 2>&1 || { tail -n 5 $(LOGS)/report_setup.log; exit 1; }
	@sed -n '/^summary with aging/,/^$$/p;/^cost of the aging derate/,$$p' $(REPORTS)/setup.rpt

# routed clock wire by clock, part and layer, from the clock check's wire table of the final layout
report-clock-wire: $(CHECKS)/clocks/wires.tsv
	@mkdir -p $(REPORTS)
	@test "$(CLOCK_DB)" = "$(FINAL)/$(TOP).odb" || { echo "clock wire report could not run: the clock database $(CLOCK_DB) is not the final layout $(FINAL)/$(TOP).odb"; exit 1; }
	python3 scripts/check_clocks.py --database "$(CLOCK_DB)" --report $(REPORTS)/clock_wire.rpt wire --full $< \
	  || { cat $(REPORTS)/clock_wire.rpt; exit 1; }
	@cat $(REPORTS)/clock_wire.rpt

# the block's pins for the integration notes
pin-table:
	python3 scripts/pin_table.py $(REPORT_DEF) --output $(PIN_TABLE)

# the scan enable's tree in shift: its slew and the slack of its paths, at SS and FF
report-scan-enable:
	@mkdir -p $(REPORTS) $(LOGS)
	@for corner in SS FF; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_FILE=$(REPORTS)/scan_enable_$$corner.rpt \
	    $(LAYOUT) scripts/scan_enable_report.tcl > $(LOGS)/report_scan_enable_$$corner.log 2>&1 \
	    || { tail -n 5 $(LOGS)/report_scan_enable_$$corner.log; exit 1; }; \
	  cat $(REPORTS)/scan_enable_$$corner.rpt; \
	done
