SIMULATE ?= sh tools/simulate.sh
ELABORATE ?= sh tools/elaborate.sh
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MODES := func shift
CORNERS := SS TT FF

# latest layout products
latest = $(firstword $(wildcard $(foreach stage,$(1),$(BUILD)/$(stage)/$(TOP).$(2))))
CLOCK_DB ?= $(call latest,final eco route cts,odb)
SCAN_NETLIST ?= $(call latest,final eco route cts scan,v)
FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
CLOCK_SPEF ?= $(wildcard $(BUILD)/final/$(TOP).spef)

CLOCK_TABLES := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS)/clocks/$(mode)_$(corner).tsv))

.PHONY: checks check-clock-skew check-clock-slew check-clock-wire check-slvt check-scan-shift check-xreset check-early-win check-mutant-proof check-lane-order check-win-order check-scripts-fail

# colusa_rc's synthesized netlist, byte for byte the released one, whichever level is being built
.PHONY: check-netlist-kept check-outline outline
check-netlist-kept:
	$(MAKE) synth DESIGN=colusa_rc
	@sh scripts/check_digest.sh runs/colusa_rc_netlist.sha256 build/colusa_rc/synth/$(TOP).v

# each level's outline settings against the outline rules, from the cell area recorded in them
OUTLINE_LEFS = --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
check-outline:
	@for file in flow/levels/*.tcl; do \
	  level=$$(basename $$file .tcl); \
	  cells=$$(awk '$$1 == "set" && $$2 == "outline_cell_area" {print $$3}' $$file); \
	  test -n "$$cells" || { echo "outline check could not run: $$file records no cell area"; exit 1; }; \
	  python3 scripts/outline.py $$level $(OUTLINE_LEFS) --cells $$cells --compare --output $$file || exit 1; \
	done

# writes the level's outline settings from its synthesized netlist; done once, at the level's frozen netlist
OUTLINE_SOURCE ?= synthesized netlist of commit $(shell git rev-parse --short HEAD)
outline: $(NETLIST)
	python3 scripts/outline.py $(DESIGN) $(OUTLINE_LEFS) --netlist $(NETLIST) --source "$(OUTLINE_SOURCE)" --output flow/levels/$(DESIGN).tcl

checks: check-floorplan check-clock-skew check-clock-slew check-clock-wire check-slvt check-scan-shift check-xreset check-early-win \
  check-mutant-proof check-lane-order check-win-order

# clock pins by mode and corner
$(CHECKS)/clocks/%.tsv: $(CLOCK_DB) scripts/measure_clocks.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc \
  constraints/interface.tcl grade/long_life.tcl
	@mkdir -p $(@D) $(LOGS)
	@test -n "$(CLOCK_DB)" || { echo "clock checks could not run: no clock tree database under $(BUILD) (or name one with CLOCK_DB=)"; exit 1; }
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CHECK_TABLE=$@.part \
	  $(if $(filter func_SS,$*),CHECK_WIRES=$(@D)/wires.tsv) \
	  $(LAYOUT) scripts/measure_clocks.tcl > $(LOGS)/clocks_$*.log 2>&1 || { tail -n 5 $(LOGS)/clocks_$*.log; exit 1; }
	@mv $@.part $@

$(CHECKS)/clocks/wires.tsv: $(CHECKS)/clocks/func_SS.tsv ;

check-clock-skew: $(CHECKS)/clocks/func_SS.tsv $(CHECKS)/clocks/func_FF.tsv
	python3 scripts/check_clocks.py --database "$(CLOCK_DB)" --report $(CHECKS)/clock_skew.rpt skew $^ || { cat $(CHECKS)/clock_skew.rpt; exit 1; }
	@cat $(CHECKS)/clock_skew.rpt

check-clock-slew: $(CLOCK_TABLES)
	python3 scripts/check_clocks.py --database "$(CLOCK_DB)" --report $(CHECKS)/clock_slew.rpt slew $^ || { head -n 40 $(CHECKS)/clock_slew.rpt; exit 1; }
	@cat $(CHECKS)/clock_slew.rpt

check-clock-wire: $(CHECKS)/clocks/wires.tsv
	python3 scripts/check_clocks.py --database "$(CLOCK_DB)" --report $(CHECKS)/clock_wire.rpt wire $< || { cat $(CHECKS)/clock_wire.rpt; exit 1; }
	@cat $(CHECKS)/clock_wire.rpt

# SLVT cells over the logic cells of the final netlist, the cells whose views give them a logic function
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef
check-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/check_slvt_share.py $(FINAL_NETLIST) --top $(TOP) --lef '$(CELL_LEF)' --report $(CHECKS)/slvt_share.rpt
	@cat $(CHECKS)/slvt_share.rpt

check-scan-shift:
	@mkdir -p $(CHECKS)
	@test -n "$(SCAN_NETLIST)" || { echo "scan shift check could not run: no stitched netlist under $(BUILD) (or name one with SCAN_NETLIST=)"; exit 1; }
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) --top $(TOP) --work $(CHECKS)/scan_shift --report $(CHECKS)/scan_shift.rpt \
	  --simulate "$(SIMULATE)" --cells $(CELL_MODELS) --macro-model models/fakeram7_128x64.sv \
	  || { cat $(CHECKS)/scan_shift.rpt; exit 1; }
	@cat $(CHECKS)/scan_shift.rpt

check-xreset:
	python3 scripts/run_xreset.py --design $(DESIGN_FILE) --work $(CHECKS)/xreset --simulate "$(SIMULATE)" --elaborate "$(ELABORATE)"

# every bench run with checks bound into the level buffers, the residual buffer's park, the table builder and the
# decision units' stage valids, and a check of the rules that the win order proof assumes of the lanes bound into the
# top, at both accepted settings of S.
# No first beat waits in the park in the twelve runs at S = 8, so a run of stalls that parks one (lambda 0) is added
BOUND_RUNS := +test=stalls +seed=154

check-early-win:
	python3 scripts/run_early_win.py --work $(CHECKS)/early_win --simulate "$(SIMULATE)" --samples 4 --samples 8 \
	  --extra-runs "$(BOUND_RUNS)"

# sequential equivalence of a surviving mutant to the design, on the one unit that it changes; undefined
# values are 0 in both copies, so that the two copies make the same choice
TABLE_PROOF = python3 scripts/prove.py --proof tb/proof/rc_table_miter.sv --top rc_table_miter --undefined zero \
  --files rtl/rc_pkg.sv rtl/rc_clock_gate.sv rtl/rc_table.sv

# the TS lane's deskew at S = 8 alone, and with the sums that mask its descriptors by their valids
DESKEW_FILES = rtl/rc_pkg.sv rtl/rc_lane_pkg.sv rtl/rc_clock_gate.sv rtl/rc_lane_deskew.sv
DESKEW_PROOF = python3 scripts/prove.py --proof tb/proof/rc_deskew_miter.sv --top rc_deskew_miter --samples 8 \
  --undefined zero --timeout 900 --files $(DESKEW_FILES)
DESKEW_SUMS_PROOF = python3 scripts/prove.py --proof tb/proof/rc_deskew_sums_miter.sv --top rc_deskew_sums_miter \
  --samples 8 --undefined zero --engine pdr --clocks enables --timeout 900 --files $(DESKEW_FILES) rtl/rc_lane_sums.sv

check-mutant-proof:
	@mkdir -p $(CHECKS)
	$(TABLE_PROOF) --patch tests/mutants/table_exponent_reset.patch --work $(CHECKS)/mutant_proof \
	  --report $(CHECKS)/mutant_proof.rpt
	$(DESKEW_PROOF) --patch tests/mutants/deskew_pair_reset.patch --work $(CHECKS)/mutant_proof_pair \
	  --report $(CHECKS)/mutant_proof_pair.rpt
	$(DESKEW_SUMS_PROOF) --patch tests/mutants/deskew_line_reset.patch --work $(CHECKS)/mutant_proof_line \
	  --report $(CHECKS)/mutant_proof_line.rpt

# each lane at both settings of S sends a block's first word no later than its sums, and the next block's
# first word at least four cycles after them, for every block shape of the specification and every pattern
# of stops
LANE_ORDER_FILES := $(filter rtl/rc_pkg.sv rtl/rc_lane_pkg.sv rtl/rc_clock_gate.sv rtl/rc_decision_%.sv rtl/rc_lane%.sv, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LANE_PROOF = python3 scripts/prove.py --proof tb/proof/rc_lane_order.sv --top rc_lane_order --engine reach --clocks enables \
  --timeout 900 --files $(LANE_ORDER_FILES)

check-lane-order:
	@mkdir -p $(CHECKS)
	@status=0; jobs=""; for samples in 4 8; do for lane in 0 1 2; do \
	  $(LANE_PROOF) --samples $$samples --parameter LANE=$$lane --work $(CHECKS)/lane_order_$${samples}_$$lane \
	    --report $(CHECKS)/lane_order_$${samples}_$$lane.rpt > /dev/null & jobs="$$jobs $$!"; \
	done; done; for job in $$jobs; do wait $$job || status=1; done; \
	for samples in 4 8; do for lane in 0 1 2; do cat $(CHECKS)/lane_order_$${samples}_$$lane.rpt || status=1; done; done; \
	exit $$status

# the lanes' sum pulses coincide at both settings of S, and the cost unit with the level buffers never wins a
# lane that took part in the block before its first word, while the lanes keep to the order proved above
WIN_ORDER_FILES := $(filter rtl/rc_pkg.sv rtl/rc_clock_gate.sv rtl/rc_cost.sv rtl/rc_lvl_buf.sv rtl/rc_lvl_skid.sv, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) tb/proof/rc_sram_free.sv
WIN_PROOF = python3 scripts/prove.py --proof tb/proof/rc_win_order.sv --top rc_win_order --engine pdr --clocks enables \
  --timeout 900 --files $(WIN_ORDER_FILES)
ALIGN_PROOF = python3 scripts/prove.py --proof tb/proof/rc_lane_sum_align.sv --top rc_lane_sum_align --timeout 900 \
  --files $(LANE_ORDER_FILES)

check-win-order:
	@mkdir -p $(CHECKS)
	@status=0; jobs=""; for samples in 4 8; do \
	  $(ALIGN_PROOF) --samples $$samples --work $(CHECKS)/sum_align_$$samples --report $(CHECKS)/sum_align_$$samples.rpt \
	    > /dev/null & jobs="$$jobs $$!"; \
	done; \
	$(WIN_PROOF) --work $(CHECKS)/win_order --report $(CHECKS)/win_order.rpt > /dev/null || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for report in sum_align_4 sum_align_8 win_order; do cat $(CHECKS)/$$report.rpt || status=1; done; exit $$status

# each check on its bad inputs in tests/cases: it must fail, and for the reason named
CASES := $(CHECKS)/cases
CLOCK_CASE := tests/cases/clock_tree
CHECKER_CASE := tests/cases/checker_markers
CHECKER_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

define expect_failure
	@$(3) > $(CASES)/$(1).log 2>&1 && { echo "$(1): passed on a bad input"; exit 1; } || true
	@grep -q "$(2)" $(CASES)/$(1).log || { echo "$(1): failed, but not for the expected reason:"; tail -n 5 $(CASES)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -m 1 "$(2)" $(CASES)/$(1).log)"
endef

check-scripts-fail: $(PLACED)
	@rm -rf $(CASES)
	@mkdir -p $(CASES)/clock_tree $(CASES)/xreset $(CASES)/xreset_apb
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  CHECK_DB=$(CLOCK_CASE)/clock_case.def CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(CLOCK_CASE)/$$mode.sdc \
	    CHECK_TABLE=$(CASES)/clock_tree/$${mode}_$$corner.tsv CHECK_WIRES=$(CASES)/clock_tree/wires.tsv \
	    $(LAYOUT) scripts/measure_clocks.tcl > $(CASES)/clock_tree/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(CASES)/clock_tree/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call expect_failure,clock_skew,skew.*over 80,python3 scripts/check_clocks.py --database $(CLOCK_CASE)/clock_case.def --report $(CASES)/clock_skew.rpt skew $(CASES)/clock_tree/func_SS.tsv $(CASES)/clock_tree/func_FF.tsv)
	$(call expect_failure,clock_slew,slews over 60 ps,python3 scripts/check_clocks.py --database $(CLOCK_CASE)/clock_case.def --report $(CASES)/clock_slew.rpt slew $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CASES)/clock_tree/$(mode)_$(corner).tsv)))
	$(call expect_failure,clock_wire,lies below M5,python3 scripts/check_clocks.py --database $(CLOCK_CASE)/clock_case.def --report $(CASES)/clock_wire.rpt wire $(CASES)/clock_tree/wires.tsv)
	$(call expect_failure,clock_table,ends early,python3 scripts/check_clocks.py --database $(CLOCK_CASE)/clock_case.def --report $(CASES)/clock_table.rpt slew $(CLOCK_CASE)/truncated_table.tsv)
	@DEF_FILE=$(CLOCK_CASE)/clock_case.def DB_FILE=$(CASES)/clock_tree/clock_case.odb $(LAYOUT) scripts/def_to_db.tcl > $(CASES)/clock_tree/odb.log 2>&1
	$(call expect_failure,floorplan,FAIL the die is not an L,(PLACED_DB=$(CASES)/clock_tree/clock_case.odb CHECK_REPORT=$(CASES)/floorplan.rpt $(LAYOUT) scripts/check_floorplan.tcl; status=$$?; cat $(CASES)/floorplan.rpt; exit $$status))
	@python3 tests/cases/floorplan/old_outline.py $(FLOORPLAN:.odb=.def) > $(CASES)/old_outline.def
	$(call expect_failure,floorplan_start,FAIL starting utilization of the L,(FLOORPLAN_DEF=$(CASES)/old_outline.def PLACED_DB=$(PLACED) CHECK_REPORT=$(CASES)/floorplan_start.rpt $(LAYOUT) scripts/check_floorplan.tcl; status=$$?; cat $(CASES)/floorplan_start.rpt; exit $$status))
	$(call expect_failure,slvt_share,SLVT share check failed,python3 scripts/check_slvt_share.py tests/cases/slvt_share/slvt_heavy.v --lef '$(CELL_LEF)' --report $(CASES)/slvt_share.rpt)
	$(call expect_failure,slvt_netlist,could not run,python3 scripts/check_slvt_share.py tests/cases/slvt_share/missing_comma.v --lef '$(CELL_LEF)' --report $(CASES)/slvt_netlist.rpt)
	$(call expect_failure,cell_classes,instances fit no class,CLASS_DB=$(PLACED) CLASS_NETLIST=$(NETLIST) CLASS_LIMITS=signoff/$(DESIGN).limits.toml CLASS_REPORT=$(CASES)/cell_classes.rpt LAYOUT_HOOKS=tests/cases/cell_classes/no_names.tcl $(LAYOUT) scripts/cell_classes.tcl)
	$(call expect_failure,router_markers,not parsed,python3 scripts/router_markers.py tests/cases/router_markers/bbox_missing.rpt $(FLOORPLAN:.odb=.def) --output $(CASES)/router_markers.rpt)
	$(call expect_failure,checker_truncated,not parsed,python3 scripts/checker_markers.py $(CHECKER_CASE)/truncated.rpt $(CHECKER_CASE)/shapes.txt --def $(CHECKER_CASE)/case.def --lef $(CHECKER_LEF) --output $(CASES)/checker_truncated.rpt)
	$(call expect_failure,checker_unexplained,checker markers not explained,python3 scripts/checker_markers.py $(CHECKER_CASE)/foreign_metal.rpt $(CHECKER_CASE)/shapes.txt --def $(CHECKER_CASE)/case.def --lef $(CHECKER_LEF) --output $(CASES)/checker_unexplained.rpt)
	$(call expect_failure,scan_shift,scan shift check failed: chain 3,python3 scripts/check_scan_shift.py tests/cases/scan_shift/scan_case_gate_off.v --top scan_case --work $(CASES)/scan_shift --report $(CASES)/scan_shift.rpt --simulate "$(SIMULATE)" --cells $(CELL_MODELS) --macro-model models/fakeram7_128x64.sv)
	@cp -r rtl $(CASES)/xreset/
	@patch -s -d $(CASES)/xreset -p1 --fuzz=0 < tests/cases/xreset/lvl_valid_without_reset.patch
	$(call expect_failure,xreset,XRESET FAIL,python3 scripts/run_xreset.py --rtl-root $(CASES)/xreset --work $(CASES)/xreset/work --simulate "$(SIMULATE)" --elaborate "$(ELABORATE)")
	@cp -r rtl $(CASES)/xreset_apb/
	@patch -s -d $(CASES)/xreset_apb -p1 --fuzz=0 < tests/cases/xreset/apb_ready_without_reset.patch
	$(call expect_failure,xreset_apb,XRESET FAIL,python3 scripts/run_xreset.py --rtl-root $(CASES)/xreset_apb --work $(CASES)/xreset_apb/work --simulate "$(SIMULATE)" --elaborate "$(ELABORATE)")
	@rm -rf $(CASES)/table_bound && mkdir -p $(CASES)/table_bound
	@cp -r rtl $(CASES)/table_bound/
	@patch -s -d $(CASES)/table_bound -p1 --fuzz=0 < tests/cases/table_bound/table_wait_late.patch
	@{ echo +test=contexts; echo +seed=9; echo models/fakeram7_128x64.sv; echo tb/cells/ICGx2_ASAP7_75t_R.sv; \
	  python3 -c 'import json; print("\n".join("$(CASES)/table_bound/" + name for name in json.load(open("design.json"))["files"]))'; \
	  echo tb/rc_model_pkg.sv; echo tb/rc_tb_pkg.sv; echo tb/colusa_rc_tb.sv; } > $(CASES)/table_bound/files.f
	$(call expect_failure,table_bound,table bound: ctx_ready,($(SIMULATE) $(CASES)/table_bound/files.f colusa_rc_tb > $(CASES)/table_bound/simulation.log 2>&1; cat $(CASES)/table_bound/simulation.log; grep -q "^BENCH PASS" $(CASES)/table_bound/simulation.log))
	@{ echo +test=random; echo +seed=1; sed 1,2d $(CASES)/table_bound/files.f; } > $(CASES)/table_bound/random.f
	$(call expect_failure,table_bound_cost,table bound: first cost beat,($(SIMULATE) $(CASES)/table_bound/random.f colusa_rc_tb > $(CASES)/table_bound/random.log 2>&1; cat $(CASES)/table_bound/random.log; grep -q "^BENCH PASS" $(CASES)/table_bound/random.log))
	@rm -rf $(CASES)/table_draining && mkdir -p $(CASES)/table_draining
	@cp -r rtl $(CASES)/table_draining/
	@patch -s -d $(CASES)/table_draining -p1 --fuzz=0 < tests/cases/table_bound/table_wait_draining.patch
	@{ echo +test=lambda; echo +seed=4; echo models/fakeram7_128x64.sv; echo tb/cells/ICGx2_ASAP7_75t_R.sv; \
	  python3 -c 'import json; print("\n".join("$(CASES)/table_draining/" + name for name in json.load(open("design.json"))["files"]))'; \
	  echo tb/rc_model_pkg.sv; echo tb/rc_tb_pkg.sv; echo tb/colusa_rc_tb.sv; } > $(CASES)/table_draining/files.f
	$(call expect_failure,table_bound_draining,table bound: first cost beat,($(SIMULATE) $(CASES)/table_draining/files.f colusa_rc_tb > $(CASES)/table_draining/simulation.log 2>&1; cat $(CASES)/table_draining/simulation.log; grep -q "^BENCH PASS" $(CASES)/table_draining/simulation.log))
	@rm -rf $(CASES)/table_run_end && mkdir -p $(CASES)/table_run_end
	@cp -r rtl $(CASES)/table_run_end/
	@patch -s -d $(CASES)/table_run_end -p1 --fuzz=0 < tests/cases/table_bound/table_wait_run_end.patch
	@{ echo +test=minreset; echo +seed=8; echo models/fakeram7_128x64.sv; echo tb/cells/ICGx2_ASAP7_75t_R.sv; \
	  python3 -c 'import json; print("\n".join("$(CASES)/table_run_end/" + name for name in json.load(open("design.json"))["files"]))'; \
	  echo tb/rc_model_pkg.sv; echo tb/rc_tb_pkg.sv; echo tb/colusa_rc_tb.sv; } > $(CASES)/table_run_end/files.f
# block tag 77 ends the run with two beats, so only the first cost beat of the second whole block ahead bounds its take
	$(call expect_failure,table_bound_run_end,table bound: first cost beat of block tag 77,($(SIMULATE) $(CASES)/table_run_end/files.f colusa_rc_tb > $(CASES)/table_run_end/simulation.log 2>&1; cat $(CASES)/table_run_end/simulation.log; grep -q "^BENCH PASS" $(CASES)/table_run_end/simulation.log))
	@rm -rf $(CASES)/early_win && mkdir -p $(CASES)/early_win
	@cp -r rtl $(CASES)/early_win/
	@patch -s -d $(CASES)/early_win -p1 --fuzz=0 < tests/cases/early_win/started_never_set.patch
	@rm -rf $(CASES)/win_contract && mkdir -p $(CASES)/win_contract
	@cp -r rtl $(CASES)/win_contract/
	@patch -s -d $(CASES)/win_contract -p1 --fuzz=0 < tests/cases/lane_sum_align/vertical_sums_ignore_stop.patch
	$(call expect_failure,win_contract,WIN CONTRACT,python3 scripts/run_early_win.py --rtl-root $(CASES)/win_contract --work $(CASES)/win_contract/work --simulate "$(SIMULATE)" --samples 4 --runs "+test=stalls +seed=3")
	$(call expect_failure,early_win,EARLY WIN,python3 scripts/run_early_win.py --rtl-root $(CASES)/early_win --work $(CASES)/early_win/work --simulate "$(SIMULATE)" --samples 4 --runs "+test=mixed +seed=10")
	@rm -rf $(CASES)/park && mkdir -p $(CASES)/park
	@cp -r rtl $(CASES)/park/
	@patch -s -d $(CASES)/park -p1 --fuzz=0 < tests/mutants/park_lambda_bit.patch
	$(call expect_failure,park,PARK:,python3 scripts/run_early_win.py --rtl-root $(CASES)/park --work $(CASES)/park/work --simulate "$(SIMULATE)" --samples 8 --runs "$(BOUND_RUNS)")
	@rm -rf $(CASES)/table_half && mkdir -p $(CASES)/table_half
	@cp -r rtl $(CASES)/table_half/
	@patch -s -d $(CASES)/table_half -p1 --fuzz=0 < tests/mutants/table_half_bank1.patch
	$(call expect_failure,table_half,HALF: the builder still waits,python3 scripts/run_early_win.py --rtl-root $(CASES)/table_half --work $(CASES)/table_half/work --simulate "$(SIMULATE)" --samples 8 --runs "+test=stalls +seed=11")
	@rm -rf $(CASES)/table_lock && mkdir -p $(CASES)/table_lock
	@cp -r rtl $(CASES)/table_lock/
	@patch -s -d $(CASES)/table_lock -p1 --fuzz=0 < tests/cases/table_half/lock_ignored.patch
	$(call expect_failure,table_lock,HALF: a build of half,python3 scripts/run_early_win.py --rtl-root $(CASES)/table_lock --work $(CASES)/table_lock/work --simulate "$(SIMULATE)" --samples 8 --runs "+test=stalls +seed=11")
	@rm -rf $(CASES)/stage_valid && mkdir -p $(CASES)/stage_valid
	@cp -r rtl $(CASES)/stage_valid/
	@patch -s -d $(CASES)/stage_valid -p1 --fuzz=0 < tests/mutants/stage_valid_reset.patch
	$(call expect_failure,stage_valid,STAGE:,python3 scripts/run_early_win.py --rtl-root $(CASES)/stage_valid --work $(CASES)/stage_valid/work --simulate "$(SIMULATE)" --samples 8 --runs "+test=workload")
	$(call expect_failure,lane_order,FAILED: the property fails,$(LANE_PROOF) --samples 8 --parameter LANE=0 --patch tests/cases/lane_order/two_step_blocks.patch --work $(CASES)/lane_order --report $(CASES)/lane_order.rpt)
	$(call expect_failure,win_order,FAILED: the property fails,$(WIN_PROOF) --replace --patch tests/cases/early_win/started_never_set.patch --work $(CASES)/win_order --report $(CASES)/win_order.rpt)
	$(call expect_failure,sum_align,FAILED: the property fails,$(ALIGN_PROOF) --replace --patch tests/cases/lane_sum_align/vertical_sums_ignore_stop.patch --work $(CASES)/sum_align --report $(CASES)/sum_align.rpt)
	$(call expect_failure,mutant_proof,FAILED: the mutant differs,$(TABLE_PROOF) --patch tests/cases/mutant_proof/dirty_clear_at_reset.patch --work $(CASES)/mutant_proof --report $(CASES)/mutant_proof.rpt)
	$(call expect_failure,mutant_proof_pair,FAILED: the mutant differs,$(DESKEW_PROOF) --patch tests/cases/mutant_proof/deskew_word_reset.patch --work $(CASES)/mutant_proof_pair --report $(CASES)/mutant_proof_pair.rpt)
	$(call expect_failure,mutant_proof_line,FAILED: the mutant differs,$(DESKEW_SUMS_PROOF) --patch tests/cases/mutant_proof/deskew_line_valid_reset.patch --work $(CASES)/mutant_proof_line --report $(CASES)/mutant_proof_line.rpt)
	$(call expect_failure,host_state,could not be read,sh scripts/host_state.sh $(CASES)/host.rpt $(CASES)/no_such_folder)
	$(handoff_cases)
	@sed '1a // changed' build/colusa_rc/synth/$(TOP).v > $(CASES)/netlist_changed.v
	$(call expect_failure,netlist_kept,digest check failed,sh scripts/check_digest.sh runs/colusa_rc_netlist.sha256 $(CASES)/netlist_changed.v)
	@sed 's/^set core_width .*/set core_width 290.0/' flow/levels/colusa_rc.tcl > $(CASES)/outline_moved.tcl
	$(call expect_failure,outline,does not follow the outline rules,python3 scripts/outline.py colusa_rc $(OUTLINE_LEFS) --cells 16359.2 --compare --output $(CASES)/outline_moved.tcl)
	@echo "every check failed on its bad input"
