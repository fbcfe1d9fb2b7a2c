HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/views
HANDOFF_REPORTS := $(BUILD)/checks
HANDOFF_MODES := func shift
# sign-off's corners SS, TT and FF, by role
HANDOFF_CORNERS := slow typical fast
# the grade's timing rules go to the timer and its clock layers to the router, so it is handed over as both scripts
HANDOFF_GRADE := long_life.tcl long_life_routing.tcl
MODEL_SDC := $(HANDOFF_WORK)/$(TOP)_model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .def .v $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef)) $(addprefix $(HANDOFF)/,$(HANDOFF_GRADE))

# the level file's clk edge (settings' default west), and the flow's extraction rules
CLOCK_PIN_EDGE := $(or $(shell awk '$$1 == "set" && $$2 == "clock_pin_edge" {print $$3}' flow/levels/$(DESIGN).tcl),west)
EXTRACTION_RULES := $(subst $$platform,$(PLATFORM_DIR),$(shell awk '$$1 == "set" && $$2 == "extraction_rules" {print $$3}' flow/settings.tcl))
CHECK_VIEWS = python3 scripts/check_handoff.py $(1) --top $(TOP) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
  --rules $(or $(3),$(EXTRACTION_RULES)) --grade $(HANDOFF_GRADE) --report $(2)

.PHONY: handoff check-handoff check-views check-abstract check-liberty check-handoff-fail check-liberty-fail

# views of an older set are removed, so that the folder holds the set alone
handoff: $(HANDOFF_VIEWS)
	@for file in $(HANDOFF)/*; do \
	  case " $(HANDOFF_VIEWS) " in *" $$file "*) ;; *) echo "removed $$file, not in the set"; rm -rf $$file ;; esac; \
	done
	@mkdir -p $(HANDOFF_REPORTS)
	@$(call CHECK_VIEWS,$(HANDOFF),$(HANDOFF_REPORTS)/views.rpt) > /dev/null || { cat $(HANDOFF_REPORTS)/views.rpt; exit 1; }
	@ls -l $(HANDOFF_VIEWS)

# timing views are redone when the content of the database, the constraints or the script changes
$(STAMPS)/handoff: $(FINAL)/$(TOP).def FORCE
	@sh scripts/stamp.sh $@ $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef flow/views.tcl flow/settings.tcl flow/corners.tcl \
	  $(HANDOFF_MODES:%=constraints/%.sdc) constraints/clocks.tcl constraints/interface.tcl grade/long_life.tcl

# layout, netlist and parasitics as the final stage wrote them
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).v: $(FINAL)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL)/$(notdir $@) $@

# the kit has one set of extraction rules, so the final stage's one extraction stands for every corner;
# check-views holds the rules to one model and the files to one content
$(HANDOFF)/$(TOP)_%.spef: $(FINAL)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL)/$(TOP).spef $@

$(addprefix $(HANDOFF)/,$(HANDOFF_GRADE)): $(HANDOFF)/%: grade/%
	@mkdir -p $(@D)
	cp $< $@

# the abstract writer blocks the whole die box, the notch too, so its obstructions are redrawn over the L; the
# pins must be the DEF's, with clk on the level's edge
ABSTRACT_CHECK = python3 scripts/check_abstract.py $(1) --def $(FINAL)/$(TOP).def --clock-edge $(CLOCK_PIN_EDGE)
$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).def flow/abstract.py scripts/check_abstract.py scripts/pin_table.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 flow/abstract.py --lef $(FINAL)/$(TOP).lef --def $(FINAL)/$(TOP).def --output $@.part
	$(call ABSTRACT_CHECK,$@.part) --report $(HANDOFF_REPORTS)/abstract.rpt > /dev/null \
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

# checks of the views as they stand; check-views builds nothing, so that a missing view fails
check-handoff: check-views check-abstract check-liberty

check-views:
	@mkdir -p $(HANDOFF_REPORTS)
	$(call CHECK_VIEWS,$(HANDOFF),$(HANDOFF_REPORTS)/views.rpt)

check-abstract: $(HANDOFF)/$(TOP).lef
	$(call ABSTRACT_CHECK,$<) --pin-table $(PIN_TABLE) --report $(HANDOFF_REPORTS)/abstract.rpt

# each corner's view against the timer at that corner
LIBERTY_CHECK = CORNER=$(1) FINAL_DIR=$(2) LIBERTY=$(3) MODEL_SDC=$(4) CHECK_REPORT=$(5) $(LAYOUT) scripts/compare_liberty.tcl
check-liberty: $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.lib)
	@mkdir -p $(HANDOFF_REPORTS)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_REPORTS)/liberty_$$corner.rpt; \
	  $(call LIBERTY_CHECK,$$corner,$(FINAL),$(HANDOFF)/$(TOP)_$$corner.lib,$(MODEL_SDC),$(HANDOFF_REPORTS)/liberty_$$corner.rpt) \
	    > $(LOGS)/check_liberty_$$corner.log 2>&1 || status=1; \
	  cat $(HANDOFF_REPORTS)/liberty_$$corner.rpt 2> /dev/null || { tail -n 5 $(LOGS)/check_liberty_$$corner.log; status=1; }; \
	done; exit $$status

# the abstract, set and Liberty checks on their bad inputs, for check-scripts-fail
ABSTRACT_CASE := tests/cases/abstract
VIEWS_CASE := tests/cases/views
LIBERTY_SMALL := tests/cases/liberty
define handoff_cases
	$(call expect_failure,abstract_notch,shapes in the notch,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/notch_blocked.lef --def $(ABSTRACT_CASE)/notch_case.def --report $(CASES)/abstract_notch.rpt)
	$(call expect_failure,abstract_unreadable,could not run,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/notch_unreadable.lef --def $(ABSTRACT_CASE)/notch_case.def --report $(CASES)/abstract_unreadable.rpt)
	$(call expect_failure,abstract_pin_def,differ from the DEF,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/pins_moved.lef --def $(ABSTRACT_CASE)/pins_case.def --clock-edge notch --report $(CASES)/abstract_pin_def.rpt)
	$(call expect_failure,abstract_pin_table,differ from the pin table,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/pins_moved.lef --def $(ABSTRACT_CASE)/pins_moved.def --clock-edge notch --pin-table $(ABSTRACT_CASE)/pins_case.rst --report $(CASES)/abstract_pin_table.rpt)
	$(call expect_failure,abstract_clock_edge,clk is not on the west edge,python3 scripts/check_abstract.py $(ABSTRACT_CASE)/pins_case.lef --def $(ABSTRACT_CASE)/pins_case.def --clock-edge west --pin-table $(ABSTRACT_CASE)/pins_case.rst --report $(CASES)/abstract_clock_edge.rpt)
	$(call expect_failure,views_missing,missing: $(TOP)_typical.lib,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_missing.rpt))
	$(call expect_failure,views_empty,empty: $(TOP)_shift.sdc,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_empty.rpt))
	$(call expect_failure,views_kind,$(TOP).gds is not a GDS stream,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_kind.rpt))
	$(call expect_failure,views_extra,not in the set: $(TOP).spef,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_extra.rpt))
	$(call expect_failure,views_spef,not one RC corner,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_spef.rpt))
	$(call expect_failure,views_rules,extraction models,$(call CHECK_VIEWS,$(VIEWS_CASE)/set,$(CASES)/views_rules.rpt,$(VIEWS_CASE)/two_models.rules))
	$(grade_cases)
	@rm -rf $(CASES)/liberty && mkdir -p $(CASES)/liberty && cp $(LIBERTY_SMALL)/case.sdc $(CASES)/liberty/
	@DEF_FILE=$(CLOCK_CASE)/clock_case.def CASE_DIR=$(CASES)/liberty $(LAYOUT) $(LIBERTY_SMALL)/case_db.tcl > $(CASES)/liberty/case_db.log 2>&1 \
	  || { tail -n 20 $(CASES)/liberty/case_db.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_small_cases,$(corner)))
endef

# a set that is whole but for its grade; the GDS is written here, as the cases hold text alone. The set with
# the whole grade must pass, so that each case below fails on the grade and nothing else
GRADE_CASE := $(CASES)/views_grade
define grade_cases
	@rm -rf $(GRADE_CASE) && mkdir -p $(GRADE_CASE) && cp $(VIEWS_CASE)/whole/* $(GRADE_CASE)/
	@printf '\000\006\000\002' > $(GRADE_CASE)/$(TOP).gds
	@cp grade/long_life.tcl grade/long_life_routing.tcl $(GRADE_CASE)/
	@$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_whole.rpt) > $(CASES)/views_grade_whole.log 2>&1 \
	  || { echo "views_grade_whole: failed on the whole grade"; cat $(CASES)/views_grade_whole.log; exit 1; }
	@echo "views_grade_whole: $$(tail -n 1 $(CASES)/views_grade_whole.log)"
	@rm $(GRADE_CASE)/long_life_routing.tcl
	$(call expect_failure,views_grade_routing,the grade sets no clock routing layers,$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_routing.rpt))
	@sed 's/M5-M6/M3-M4/' grade/long_life_routing.tcl > $(GRADE_CASE)/long_life_routing.tcl
	$(call expect_failure,views_grade_layers,clock routing layers M3-M4,$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_layers.rpt))
	@cp grade/long_life_routing.tcl $(GRADE_CASE)/
	@grep -v -- '-net_delay' grade/long_life.tcl > $(GRADE_CASE)/long_life.tcl
	$(call expect_failure,views_grade_derate,the grade sets no late net derate,$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_derate.rpt))
	@grep -v -- '-clock_path' grade/long_life.tcl > $(GRADE_CASE)/long_life.tcl
	$(call expect_failure,views_grade_transition,the grade sets no maximum transition on the clock paths,$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_transition.rpt))
	@{ cat grade/long_life.tcl; echo 'set_timing_derate -late -cell_delay 1.113 [get_cells u_*]'; } > $(GRADE_CASE)/long_life.tcl
	$(call expect_failure,views_grade_unread,could not run: long_life.tcl not read,$(call CHECK_VIEWS,$(GRADE_CASE),$(CASES)/views_grade_unread.rpt))
endef

# a view written from constraints without derates, against the timer with the grade and with a grade that
# has lost its derates
define liberty_small_cases
	@VIEW=$(1) FINAL_DIR=$(CASES)/liberty VIEW_DIR=$(CASES)/liberty MODEL_SDC=$(CASES)/liberty/case.sdc $(LAYOUT) flow/views.tcl \
	  > $(CASES)/liberty/views_$(1).log 2>&1 || { tail -n 20 $(CASES)/liberty/views_$(1).log; exit 1; }
	$(call expect_failure,liberty_case_$(1),differ from the derated timer,INPUT_PORT=d OUTPUT_PORT=q CLOCK_PORT=pclk $(call LIBERTY_CHECK,$(1),$(CASES)/liberty,$(CASES)/liberty/$(TOP)_$(1).lib,$(CASES)/liberty/case.sdc,$(CASES)/liberty/liberty_$(1).rpt))
	$(call expect_failure,liberty_case_grade_$(1),the derates are not seen,GRADE=$(LIBERTY_SMALL)/no_derates.tcl INPUT_PORT=d OUTPUT_PORT=q CLOCK_PORT=pclk $(call LIBERTY_CHECK,$(1),$(CASES)/liberty,$(CASES)/liberty/$(TOP)_$(1).lib,$(CASES)/liberty/case.sdc,$(CASES)/liberty/grade_$(1).rpt))

endef

check-handoff-fail:
	@mkdir -p $(CASES)
	$(handoff_cases)

# the comparison on the final layout, on a view written without the grade's derates
LIBERTY_CASE := $(CASES)/liberty_final
LIBERTY_CASE_CORNER ?= slow
check-liberty-fail: $(HANDOFF)/$(TOP)_func.sdc
	@mkdir -p $(LIBERTY_CASE)
	@grep -v '^set_timing_derate' $(MODEL_SDC) > $(LIBERTY_CASE)/$(TOP)_model.sdc
	@VIEW=$(LIBERTY_CASE_CORNER) FINAL_DIR=$(FINAL) VIEW_DIR=$(LIBERTY_CASE) MODEL_SDC=$(LIBERTY_CASE)/$(TOP)_model.sdc $(LAYOUT) flow/views.tcl \
	  > $(LIBERTY_CASE)/views.log 2>&1 || { tail -n 30 $(LIBERTY_CASE)/views.log; exit 1; }
	$(call expect_failure,liberty_plain,differ from the derated timer,$(call LIBERTY_CHECK,$(LIBERTY_CASE_CORNER),$(FINAL),$(LIBERTY_CASE)/$(TOP)_$(LIBERTY_CASE_CORNER).lib,$(MODEL_SDC),$(LIBERTY_CASE)/liberty.rpt))
	@cat $(LIBERTY_CASE)/liberty.rpt
	$(call expect_failure,liberty_grade,the derates are not seen,GRADE=$(LIBERTY_SMALL)/no_derates.tcl $(call LIBERTY_CHECK,$(LIBERTY_CASE_CORNER),$(FINAL),$(LIBERTY_CASE)/$(TOP)_$(LIBERTY_CASE_CORNER).lib,$(MODEL_SDC),$(LIBERTY_CASE)/grade.rpt))
	@cat $(LIBERTY_CASE)/grade.rpt
