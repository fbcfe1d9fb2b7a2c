# the level: colusa_rc (four samples a cycle, the default) or colusa_rc_s8 (eight); both have the top colusa_rc
DESIGN ?= colusa_rc
TOP := colusa_rc
BUILD := build/$(DESIGN)
DESIGN_FILE := $(if $(filter colusa_rc,$(DESIGN)),design.json,designs/$(DESIGN).json)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_VT ?= LVT SLVT RVT
SYNTH_VT ?= $(FLOW_VT)
SYNTH_EFFORT ?= medium
EQUIVALENCE_BUDGET_S ?= 1800
PACKAGES := rtl/rc_pkg.sv $(filter-out rtl/rc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null), \
  $(PACKAGES) $(filter-out $(PACKAGES) rtl/$(TOP).sv,$(sort $(wildcard rtl/rc_*.sv))) rtl/$(TOP).sv)
# the level's defines as NAME=VALUE words, from its design description; set here and not taken from the
# environment, since a make called for one level may call make for the other
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(DESIGN_FILE)")).get("defines", {}).items()))')
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SUPPLY_GRID ?= upper

export SUPPLY_GRID DESIGN TOP THREADS RTL_DEFINES PLATFORM_DIR FLOW_VT SYNTH_VT SYNTH_EFFORT RTL_FILES EQUIVALENCE_BUDGET_S

include tools/tools.mk

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
PLACED := $(BUILD)/place/place_detail/$(TOP).odb
SCANNED := $(BUILD)/scan/$(TOP).odb
CLOCKED := $(BUILD)/cts/$(TOP).odb
GLOBAL_ROUTED := $(BUILD)/grt/$(TOP).odb
ROUTED := $(BUILD)/route/$(TOP).odb
ECO := $(BUILD)/eco/$(TOP).odb
LEAKAGE := $(BUILD)/leakage/$(TOP).odb
FINAL := $(BUILD)/final
LOGS := $(BUILD)/logs

CONSTRAINTS := constraints/flow.sdc constraints/func.sdc constraints/clocks.tcl constraints/interface.tcl grade/long_life.tcl
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/levels/$(DESIGN).tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn_$(SUPPLY_GRID).tcl \
  flow/scan_swap.tcl grade/long_life_routing.tcl
STAGE_SCRIPTS := flow/settings.tcl flow/levels/$(DESIGN).tcl flow/stage.tcl flow/repair.tcl $(LAYOUT_HOOKS) $(CONSTRAINTS) grade/long_life_routing.tcl

.PHONY: synth floorplan place check-floorplan regions netlist-def picture equivalence early ci-flow clean \
  scan check-scan cts global-route route eco leakage finish gds views layout equivalence-final picture-final

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
scan: $(SCANNED)
cts: $(CLOCKED)
global-route: $(GLOBAL_ROUTED)
route: $(ROUTED)
eco: $(ECO)
leakage: $(LEAKAGE)
finish: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds
views: handoff
layout: gds views

# stages are redone when the content of their inputs changes, not their dates
STAMPS := $(BUILD)/stamps
.PHONY: FORCE

$(STAMPS)/synth: FORCE
	@sh scripts/stamp.sh $@ $(RTL_FILES) $(DESIGN_FILE) $(CONSTRAINTS) tools/synth.tcl

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@sh scripts/stamp.sh $@ $(NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS)

$(STAMPS)/place: $(FLOORPLAN) FORCE
	@sh scripts/stamp.sh $@ $(FLOORPLAN) flow/place.tcl flow/regions.tcl flow/repair.tcl flow/settings.tcl flow/levels/$(DESIGN).tcl $(CONSTRAINTS) grade/long_life_routing.tcl

$(STAMPS)/scan: $(PLACED) FORCE
	@sh scripts/stamp.sh $@ $(PLACED) flow/scan_stitch.tcl flow/scan_order.tcl $(STAGE_SCRIPTS)

$(STAMPS)/cts: $(SCANNED) FORCE
	@sh scripts/stamp.sh $@ $(SCANNED) flow/cts.tcl flow/scan_order.tcl $(STAGE_SCRIPTS)

$(STAMPS)/global_route: $(CLOCKED) FORCE
	@sh scripts/stamp.sh $@ $(CLOCKED) flow/global_route.tcl $(STAGE_SCRIPTS)

$(STAMPS)/route: $(GLOBAL_ROUTED) FORCE
	@sh scripts/stamp.sh $@ $(GLOBAL_ROUTED) flow/route.tcl $(STAGE_SCRIPTS)

$(STAMPS)/eco: $(ROUTED) FORCE
	@sh scripts/stamp.sh $@ $(ROUTED) flow/eco.tcl flow/masters.tcl flow/extraction.tcl flow/extract_open.tcl $(STAGE_SCRIPTS)

$(STAMPS)/leakage: $(ECO) FORCE
	@sh scripts/stamp.sh $@ $(ECO) flow/leakage.tcl flow/power.tcl flow/masters.tcl flow/extraction.tcl flow/extract_open.tcl $(STAGE_SCRIPTS)

$(STAMPS)/finish: $(LEAKAGE) FORCE
	@sh scripts/stamp.sh $@ $(LEAKAGE) flow/finish.tcl flow/extraction.tcl flow/extract_open.tcl $(STAGE_SCRIPTS)

$(STAMPS)/gds: $(FINAL)/$(TOP).def FORCE
	@sh scripts/stamp.sh $@ $(FINAL)/$(TOP).def flow/stream.py

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS) $(@D)
	SYNTH_DIR=$(@D) SYNTH_SDC=constraints/flow.sdc $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 \
	  || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@cat $(@D)/units.rpt

$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	STAGE_DIR=$(@D) NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -n 30 $(LOGS)/floorplan.log; exit 1; }
	@cat $(@D)/outline.rpt

$(PLACED): $(STAMPS)/place
	@mkdir -p $(LOGS)
	STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(FLOORPLAN) $(LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1 \
	  || { tail -n 30 $(LOGS)/place.log; exit 1; }
	@cat $(BUILD)/place/timing.rpt $(BUILD)/place/utilization.rpt

# stages after placement: each reads the database of the one before and writes its own, with figures.rpt
$(SCANNED): $(STAMPS)/scan
	STAGE_DIR=$(@D) INPUT_DB=$(PLACED) $(LAYOUT) flow/scan_stitch.tcl > $(LOGS)/scan.log 2>&1 \
	  || { tail -n 30 $(LOGS)/scan.log; exit 1; }
	@cat $(@D)/chains.rpt $(@D)/figures.rpt

$(CLOCKED): $(STAMPS)/cts
	STAGE_DIR=$(@D) INPUT_DB=$(SCANNED) $(LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1 \
	  || { tail -n 30 $(LOGS)/cts.log; exit 1; }
	@cat $(@D)/figures.rpt

$(GLOBAL_ROUTED): $(STAMPS)/global_route
	STAGE_DIR=$(@D) INPUT_DB=$(CLOCKED) $(LAYOUT) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 \
	  || { tail -n 30 $(LOGS)/global_route.log; exit 1; }
	@cat $(@D)/figures.rpt

$(ROUTED): $(STAMPS)/route
	STAGE_DIR=$(@D) INPUT_DB=$(GLOBAL_ROUTED) $(LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1 \
	  || { tail -n 30 $(LOGS)/route.log; exit 1; }
	@cat $(@D)/figures.rpt

# repair on the extracted routes where timing or a limit misses; with nothing missed the database passes unchanged
$(ECO): $(STAMPS)/eco
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTED) $(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1 \
	  || { tail -n 30 $(LOGS)/eco.log; exit 1; }
	@cat $(@D)/eco.rpt

# cells with setup slack to a higher threshold, wires kept; power at TT of the input and the result
$(LEAKAGE): $(STAMPS)/leakage
	STAGE_DIR=$(@D) INPUT_DB=$(ECO) $(LAYOUT) flow/leakage.tcl > $(LOGS)/leakage.log 2>&1 \
	  || { tail -n 30 $(LOGS)/leakage.log; exit 1; }
	POWER_DB=$(ECO) POWER_SPEF=$(@D)/$(TOP).spef POWER_FIGURES=$(@D)/power_before.figures \
	  $(LAYOUT) flow/power.tcl > $(LOGS)/power_before.log 2>&1 \
	  || { tail -n 30 $(LOGS)/power_before.log; rm -f $@; exit 1; }
	POWER_DB=$@ POWER_SPEF=$(@D)/$(TOP).spef POWER_FIGURES=$(@D)/power_after.figures \
	  POWER_BEFORE=$(@D)/power_before.figures POWER_BEFORE_DB=$(ECO) POWER_REPORT=$(@D)/power.rpt \
	  $(LAYOUT) flow/power.tcl > $(LOGS)/power_after.log 2>&1 \
	  || { tail -n 30 $(LOGS)/power_after.log; rm -f $@; exit 1; }
	@cat $(@D)/leakage.rpt $(@D)/power.rpt

$(FINAL)/$(TOP).def: $(STAMPS)/finish
	STAGE_DIR=$(FINAL) INPUT_DB=$(LEAKAGE) $(LAYOUT) flow/finish.tcl > $(LOGS)/finish.log 2>&1 \
	  || { tail -n 30 $(LOGS)/finish.log; exit 1; }
	@cat $(FINAL)/figures.rpt

$(FINAL)/$(TOP).gds: $(STAMPS)/gds
	klayout -zz -r flow/stream.py -rd def_file=$(FINAL)/$(TOP).def -rd gds_file=$@ -rd allow_empty='fakeram7_.*' \
	  > $(LOGS)/stream.log 2>&1 || { tail -n 20 $(LOGS)/stream.log; exit 1; }
	@tail -n 2 $(LOGS)/stream.log

check-scan: $(SCANNED)
	SCAN_DB=$(SCANNED) CHECK_REPORT=$(BUILD)/scan/check_scan.rpt CHAIN_LIST=$(BUILD)/scan/chains.txt \
	  $(LAYOUT) scripts/check_scan.tcl > $(LOGS)/check_scan.log 2>&1 || { cat $(BUILD)/scan/check_scan.rpt; exit 1; }
	@cat $(BUILD)/scan/check_scan.rpt

check-floorplan: $(PLACED)
	FLOORPLAN_DEF=$(FLOORPLAN:.odb=.def) PLACED_DB=$(PLACED) ROUTED_DEF=$(wildcard $(FINAL)/$(TOP).def) CHECK_REPORT=$(BUILD)/place/check_floorplan.rpt \
	  $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1 || { cat $(BUILD)/place/check_floorplan.rpt; exit 1; }
	@cat $(BUILD)/place/check_floorplan.rpt

# cell area over free rows by quarter, and each unit's share of each quarter
regions: $(PLACED)
	PLACED_DB=$(PLACED) CHECK_REPORT=$(BUILD)/place/regions.rpt $(LAYOUT) scripts/region_utilization.tcl > $(LOGS)/regions.log 2>&1 \
	  || { tail -n 5 $(LOGS)/regions.log; exit 1; }
	@cat $(BUILD)/place/regions.rpt

# the synthesized netlist linked alone, with no outline, for checks that read only connections
netlist-def: $(NETLIST)
	NETLIST=$(NETLIST) DEF_FILE=$(BUILD)/synth/$(TOP).def $(LAYOUT) scripts/netlist_def.tcl > $(LOGS)/netlist_def.log 2>&1 \
	  || { tail -n 30 $(LOGS)/netlist_def.log; exit 1; }

picture: $(PLACED)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/place/place_detail/$(TOP).def \
	  -rd png_file=$(BUILD)/place/$(TOP).png > $(LOGS)/picture.log 2>&1

equivalence: $(PLACED)
	$(EQUIVALENCE) $(BUILD)/place/place_detail/$(TOP).v $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equivalence \
	  > $(LOGS)/equivalence.log 2>&1 || { tail -n 20 $(LOGS)/equivalence.log; exit 1; }
	@tail -n 1 $(LOGS)/equivalence.log

equivalence-final: $(FINAL)/$(TOP).def
	$(EQUIVALENCE) $(FINAL)/$(TOP).v $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equivalence_final \
	  > $(LOGS)/equivalence_final.log 2>&1 || { tail -n 20 $(LOGS)/equivalence_final.log; exit 1; }
	@tail -n 1 $(LOGS)/equivalence_final.log

picture-final: $(FINAL)/$(TOP).def
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png_file=$(FINAL)/$(TOP).png > $(LOGS)/picture_final.log 2>&1

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/place_detail/$(TOP).def

ci-flow: check-floorplan equivalence early

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/reports.mk
include scripts/handoff.mk

# landing checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-s8 function-signoff

function-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/$(DESIGN)_function

ci: function-signoff check-early-win check-mutant-proof check-lane-order check-win-order ci-flow check-scripts-fail \
  check-netlist-kept check-outline ci-s8

# the eight-sample level: its design and bench, and its flow through placement and early sign-off. Its goals
# include the die area, which only the whole run measures
ci-s8:
	$(MAKE) function-signoff ci-flow DESIGN=colusa_rc_s8 FUNCTION_CHECKS=lock,design,bench

# whole sign-off: every stage to the GDS and views, the command, then the project's own measurements
.PHONY: signoff host-state

host-state:
	@mkdir -p $(BUILD)
	sh scripts/host_state.sh $(BUILD)/reports/host.rpt $(BUILD)

# SIGNOFF_FLAGS=--record writes the level's rows of runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff: host-state layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k checks check-handoff report-setup report-clock-wire report-clock-segments report-scan-enable report-router-markers \
	  report-checker-markers THREADS=$(THREADS) || status=1; \
	exit $$status
