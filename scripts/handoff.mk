HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/views
HANDOFF_REPORTS := $(BUILD)/checks
HANDOFF_MODES := func shift
MODEL_SDC := $(HANDOFF_WORK)/$(TOP)_model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .spef $(HANDOFF_MODES:%=_%.sdc) _slow.lib _fast.lib) \
  $(HANDOFF)/long_life.tcl

.PHONY: handoff check-abstract check-abstract-fail check-liberty check-liberty-fail

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# timing views are redone when the content of the database, the constraints or the script changes
$(STAMPS)/handoff: $(FINAL)/$(TOP).def FORCE
	@sh scripts/stamp.sh $@ $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef flow/views.tcl flow/settings.tcl \
	  $(HANDOFF_MODES:%=constraints/%.sdc) constraints/clocks.tcl constraints/interface.tcl grade/long_life.tcl

# layout, netlist and parasitics as the final stage wrote them
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef: $(FINAL)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL)/$(notdir $@) $@

$(HANDOFF)/long_life.tcl: grade/long_life.tcl
	@mkdir -p $(@D)
	cp $< $@

# the abstract writer blocks the whole die box, the notch too, so its obstructions are redrawn over the L
$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).def flow/abstract.py scripts/check_abstract.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 flow/abstract.py --lef $(FINAL)/$(TOP).lef --def $(FINAL)/$(TOP).def --output $@.part
	python3 scripts/check_abstract.py $@.part --def $(FINAL)/$(TOP).def --report $(HANDOFF_REPORTS)/abstract.rpt > /dev/null \
	  || { cat $(HANDOFF_REPORTS)/abstract.rpt; exit 1; }
	@mv $@.part $@

# constraints by mode; the function's session also writes the timing views' copy without driving cells
$(HANDOFF)/$(TOP)_%.sdc: $(STAMPS)/handoff
	@mkdir -p $(@D) $(LOGS)
	VIEW=sdc MODE=$* FINAL_DIR=$(FINAL) VIEW_DIR=$(@D) MODEL_SDC=$(MODEL_SDC) $(LAYOUT) flow/views.tcl \
	  > $(LOGS)/handoff_sdc_$*.log 2>&1 || { tail -n 30 $(LOGS)/handoff_sdc_$*.log; exit 1; }

# liberty of each corner in a session of its own
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_func.sdc
	VIEW=$* FINAL_DIR=$(FINAL) VIEW_DIR=$(@D) MODEL_SDC=$(MODEL_SDC) $(LAYOUT) flow/views.tcl \
	  > $(LOGS)/handoff_$*.log 2>&1 || { tail -n 30 $(LOGS)/handoff_$*.log; exit 1; }
	@tail -n 1 $(LOGS)/handoff_$*.log

check-abstract: $(HANDOFF)/$(TOP).lef
	python3 scripts/check_abstract.py $< --def $(FINAL)/$(TOP).def --report $(HANDOFF_REPORTS)/abstract.rpt

check-liberty: $(HANDOFF)/$(TOP)_slow.lib
	@mkdir -p $(HANDOFF_REPORTS)
	FINAL_DIR=$(FINAL) LIBERTY=$< MODEL_SDC=$(MODEL_SDC) CHECK_REPORT=$(HANDOFF_REPORTS)/liberty.rpt \
	  $(LAYOUT) scripts/compare_liberty.tcl > $(LOGS)/check_liberty.log 2>&1; status=$$?; \
	  cat $(HANDOFF_REPORTS)/liberty.rpt 2> /dev/null || tail -n 5 $(LOGS)/check_liberty.log; exit $$status

# the abstract check on its bad inputs, for check-scripts-fail
ABSTRACT_CASE := tests/cases/abstract
define abstract_cases
	$(call expect_failure,abstract_notch,shapes in the notch,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/notch_blocked.lef --def $(ABSTRACT_CASE)/notch_case.def --report $(CASES)/abstract_notch.rpt)
	$(call expect_failure,abstract_unreadable,could not run,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/notch_unreadable.lef --def $(ABSTRACT_CASE)/notch_case.def --report $(CASES)/abstract_unreadable.rpt)
endef

check-abstract-fail:
	@mkdir -p $(CASES)
	$(abstract_cases)

# the comparison on a slow view written without the grade's derates
LIBERTY_CASE := $(CASES)/liberty
check-liberty-fail: $(HANDOFF)/$(TOP)_func.sdc
	@mkdir -p $(LIBERTY_CASE)
	@grep -v '^set_timing_derate' $(MODEL_SDC) > $(LIBERTY_CASE)/$(TOP)_model.sdc
	@VIEW=slow FINAL_DIR=$(FINAL) VIEW_DIR=$(LIBERTY_CASE) MODEL_SDC=$(LIBERTY_CASE)/$(TOP)_model.sdc $(LAYOUT) flow/views.tcl \
	  > $(LIBERTY_CASE)/views.log 2>&1 || { tail -n 30 $(LIBERTY_CASE)/views.log; exit 1; }
	$(call expect_failure,liberty_plain,differ from the derated timer,FINAL_DIR=$(FINAL) LIBERTY=$(LIBERTY_CASE)/$(TOP)_slow.lib MODEL_SDC=$(MODEL_SDC) CHECK_REPORT=$(LIBERTY_CASE)/liberty.rpt $(LAYOUT) scripts/compare_liberty.tcl)
	@cat $(LIBERTY_CASE)/liberty.rpt
