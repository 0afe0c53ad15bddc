# afc_engine build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
THREADS = 8
OPENROAD = openroad -no_init -exit -threads $(THREADS)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO = fakeregfile_128x64

# Run a command into a log, and show the end of the log when it fails
logged = $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# Name each stage's stamp after a digest of its inputs' content, so that a stage reruns only when they change
digest = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

CELL_LIST_INPUTS = scripts/make_cell_list.py
CELL_LIST_STAMP := build/celllist/stamp-$(call digest,,$(CELL_LIST_INPUTS))

SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk constraints/afc_engine.sdc constraints/afc_engine_flow.sdc
SYNTH_STAMP := $(BUILD)/stamps/synth-$(call digest,$(CELL_LIST_STAMP),$(SYNTH_INPUTS))

FLOORPLAN_INPUTS = flow/common.tcl flow/floorplan.tcl
FLOORPLAN_STAMP := $(BUILD)/stamps/floorplan-$(call digest,$(SYNTH_STAMP),$(FLOORPLAN_INPUTS))

PINS_INPUTS = flow/common.tcl flow/pins.tcl flow/south_pins.txt
PINS_STAMP := $(BUILD)/stamps/pins-$(call digest,$(FLOORPLAN_STAMP),$(PINS_INPUTS))

PDN_INPUTS = flow/common.tcl flow/pdn.tcl
PDN_STAMP := $(BUILD)/stamps/pdn-$(call digest,$(PINS_STAMP),$(PDN_INPUTS))

PLACE_INPUTS = flow/common.tcl flow/place.tcl
PLACE_STAMP := $(BUILD)/stamps/place-$(call digest,$(PDN_STAMP),$(PLACE_INPUTS))

.PHONY: cell-list synth floorplan pins pdn place south-pins
.PHONY: check-masters check-slvt check-pins check-floorplan

cell-list: $(CELL_LIST_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pins: $(PINS_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)

# Approved cell list
$(CELL_LIST_STAMP):
	python3 scripts/make_cell_list.py --out build/celllist
	rm -f build/celllist/stamp-*
	touch $@

# Synthesis in ORFS, with the approved list in force
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/afc_engine/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/afc_engine/base

$(SYNTH_STAMP): | $(CELL_LIST_STAMP)
	mkdir -p $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps
	$(call logged,$(BUILD)/logs/1_synth.log,$(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) \
	    VERILOG_FILES="$(RTL_FILES)" DONT_USE_CELLS="$$(tr '\n' ' ' < build/celllist/dont_use.txt)" \
	    do-yosys-canonicalize do-yosys)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/results/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	rm -f $(BUILD)/stamps/synth-*
	touch $@

# Floorplan, pins, power grid and placement
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call logged,$(BUILD)/logs/2_1_floorplan.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/floorplan.tcl)
	rm -f $(BUILD)/stamps/floorplan-*
	touch $@

$(PINS_STAMP): | $(FLOORPLAN_STAMP)
	$(call logged,$(BUILD)/logs/2_2_pins.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/pins.tcl)
	rm -f $(BUILD)/stamps/pins-*
	touch $@

$(PDN_STAMP): | $(PINS_STAMP)
	$(call logged,$(BUILD)/logs/2_3_pdn.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/pdn.tcl)
	rm -f $(BUILD)/stamps/pdn-*
	touch $@

$(PLACE_STAMP): | $(PDN_STAMP)
	$(call logged,$(BUILD)/logs/3_place.log,BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)
	rm -f $(BUILD)/stamps/place-*
	touch $@

# South pin order, regenerated from the interface list
south-pins:
	tclsh flow/make_south_pins.tcl

# Project checks
check-masters: synth place
	python3 scripts/check_masters.py --approved build/celllist/approved.txt --macro $(MACRO) \
	    $(BUILD)/results/1_synth.v $(BUILD)/results/3_place.odb

check-slvt: synth place
	python3 scripts/check_slvt.py $(BUILD)/results/1_synth.v $(BUILD)/results/3_place.odb

check-pins: place
	DATABASE=$(BUILD)/results/3_place.odb $(OPENROAD) scripts/check_south_pins.tcl

check-floorplan: place
	BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl
