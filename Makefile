TOP := colusa_rc
BUILD := build/$(TOP)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_VT ?= LVT SLVT RVT
SYNTH_VT ?= $(FLOW_VT)
SYNTH_EFFORT ?= medium
EQUIVALENCE_BUDGET_S ?= 1800
PACKAGES := rtl/rc_pkg.sv $(filter-out rtl/rc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
  $(PACKAGES) $(filter-out $(PACKAGES) rtl/$(TOP).sv,$(sort $(wildcard rtl/rc_*.sv))) rtl/$(TOP).sv)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

export TOP THREADS PLATFORM_DIR FLOW_VT SYNTH_VT SYNTH_EFFORT RTL_FILES EQUIVALENCE_BUDGET_S

include tools/tools.mk

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
PLACED := $(BUILD)/place/place_detail/$(TOP).odb
LOGS := $(BUILD)/logs

CONSTRAINTS := constraints/flow.sdc constraints/func.sdc constraints/interface.tcl grade/long_life.tcl
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl grade/long_life_routing.tcl

.PHONY: synth floorplan place check-floorplan picture equivalence early ci-flow clean

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# stages are redone when the content of their inputs changes, not their dates
STAMPS := $(BUILD)/stamps
.PHONY: FORCE

$(STAMPS)/synth: FORCE
	@sh scripts/stamp.sh $@ $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@sh scripts/stamp.sh $@ $(NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS)

$(STAMPS)/place: $(FLOORPLAN) FORCE
	@sh scripts/stamp.sh $@ $(FLOORPLAN) flow/place.tcl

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

check-floorplan: $(PLACED)
	PLACED_DB=$(PLACED) CHECK_REPORT=$(BUILD)/place/check_floorplan.rpt $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1 || { cat $(BUILD)/place/check_floorplan.rpt; exit 1; }
	@cat $(BUILD)/place/check_floorplan.rpt

picture: $(PLACED)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/place/place_detail/$(TOP).def \
	  -rd png_file=$(BUILD)/place/$(TOP).png > $(LOGS)/picture.log 2>&1

equivalence: $(PLACED)
	$(EQUIVALENCE) $(BUILD)/place/place_detail/$(TOP).v $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equivalence \
	  > $(LOGS)/equivalence.log 2>&1 || { tail -n 20 $(LOGS)/equivalence.log; exit 1; }
	@tail -n 1 $(LOGS)/equivalence.log

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/place_detail/$(TOP).def

ci-flow: check-floorplan equivalence early

clean:
	rm -rf $(BUILD)

include scripts/checks.mk

# landing checks
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci function-signoff

function-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

ci: function-signoff ci-flow check-scripts-fail
