# afc_engine build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
# Pin the thread count: a stage repeats exactly only at a fixed count, so a THREADS given on the command line is
# overridden. The detailed routes (flow/route_detail.tcl, flow/eco.tcl, flow/eco_route.tcl) set 12 in their scripts.
override THREADS := 8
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

SCAN_INPUTS = flow/common.tcl flow/scan.tcl
SCAN_STAMP := $(BUILD)/stamps/scan-$(call digest,$(PDN_STAMP),$(SCAN_INPUTS))

GLOBAL_PLACE_INPUTS = flow/common.tcl flow/global_place_stage.tcl flow/global_place.tcl flow/scan_stitch.tcl
GLOBAL_PLACE_STAMP := $(BUILD)/stamps/global_place-$(call digest,$(SCAN_STAMP),$(GLOBAL_PLACE_INPUTS))
PLACE_INPUTS = flow/common.tcl flow/place.tcl flow/global_place.tcl flow/scan_stitch.tcl
PLACE_STAMP := $(BUILD)/stamps/place-$(call digest,$(SCAN_STAMP),$(PLACE_INPUTS))

CTS_INPUTS = flow/common.tcl flow/corners.tcl flow/cts.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/scan_order.py
CTS_STAMP := $(BUILD)/stamps/cts-$(call digest,$(PLACE_STAMP),$(CTS_INPUTS))

ROUTE_GLOBAL_INPUTS = flow/common.tcl flow/corners.tcl flow/route_split.tcl flow/route_global.tcl
ROUTE_GLOBAL_STAMP := $(BUILD)/stamps/route_global-$(call digest,$(CTS_STAMP),$(ROUTE_GLOBAL_INPUTS))

# Detailed routing stops after iteration 22 at most, or earlier once it is clean.
# route-11, capped at iteration 11, left 130 markers, still falling over its last rounds (555, 380, 327, 206, 130 after
# iterations 7 to 11, 2 to 10 minutes each). The detailed router cannot resume on a routed database: run again on
# route-11's result it starts over from the guides and stops with DRT-1231 on a pin that nothing touched (route-12
# trial), so the rounds that are needed run here.
DETAIL_ROUTE_ROUNDS ?= 22
ROUTE_INPUTS = flow/common.tcl flow/corners.tcl flow/route_detail.tcl
ROUTE_STAMP := $(BUILD)/stamps/route-$(call digest,$(ROUTE_GLOBAL_STAMP) $(DETAIL_ROUTE_ROUNDS),$(ROUTE_INPUTS))

FINISH_INPUTS = flow/common.tcl flow/corners.tcl flow/finish.tcl
FINISH_STAMP := $(BUILD)/stamps/finish-$(call digest,$(ROUTE_STAMP),$(FINISH_INPUTS))

# The ECO, after its flavour swaps, buffers the far ends of clock leaves whose register clock pins see a slow edge, adds
# delay buffers on the hold misses and buffers the nets over their slew limit at their drivers; ECO_CELLS=0 stops after
# the swaps
# Its earlier cell edits (clock leaf splits, buffers sized up, a general hold repair) did not route: on route-10 the
# route stalled at about 5,600 markers, and on route-14 (eco-15) at 1,704, after two stops on DRT-1231 in one session.
# The delay buffers alone, each attempt in its own session, routed clean on route-14 (eco-17).
ECO_CELLS ?= 1
# Rounds of the ECO's detailed route at most
ECO_ROUTE_ROUNDS ?= 22
# Passes at most: each reads the last one's routed and extracted result, and a pass that buffers clock leaves leaves
# its hold misses to the next
ECO_PASSES ?= 4
ECO_INPUTS = flow/common.tcl flow/corners.tcl flow/eco_vt.tcl flow/eco.tcl flow/eco_route.tcl
ECO_STAMP := $(BUILD)/stamps/eco-$(call digest,$(FINISH_STAMP) $(ECO_CELLS) $(ECO_ROUTE_ROUNDS) $(ECO_PASSES),$(ECO_INPUTS))

VIEWS_INPUTS = flow/common.tcl flow/corners.tcl flow/views.tcl flow/views_sdc.tcl scripts/check_handoff.py constraints/afc_engine.sdc
VIEWS_STAMP := $(BUILD)/stamps/views-$(call digest,$(ECO_STAMP),$(VIEWS_INPUTS))

.PHONY: cell-list synth floorplan pins pdn scan place-global place cts route-global route finish eco gds views signoff south-pins
.PHONY: check-masters check-slvt check-pins check-floorplan

cell-list: $(CELL_LIST_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pins: $(PINS_STAMP)
pdn: $(PDN_STAMP)
scan: $(SCAN_STAMP)
place-global: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route-global: $(ROUTE_GLOBAL_STAMP)
route: $(ROUTE_STAMP)
finish: $(FINISH_STAMP)
eco gds: $(ECO_STAMP)
views: $(VIEWS_STAMP)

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

# Floorplan, pins, power grid, scan flops and placement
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

$(SCAN_STAMP): | $(PDN_STAMP)
	$(call logged,$(BUILD)/logs/2_4_scan.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/scan.tcl)
	rm -f $(BUILD)/stamps/scan-*
	touch $@

$(GLOBAL_PLACE_STAMP): | $(SCAN_STAMP)
	$(call logged,$(BUILD)/logs/3_1_global_place.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/global_place_stage.tcl)
	rm -f $(BUILD)/stamps/global_place-*
	touch $@

$(PLACE_STAMP): | $(SCAN_STAMP)
	$(call logged,$(BUILD)/logs/3_place.log,BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)
	rm -f $(BUILD)/stamps/place-*
	touch $@

# Clock tree, routing, fill and the timing ECO
$(CTS_STAMP): | $(PLACE_STAMP)
	$(call logged,$(BUILD)/logs/4_cts.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl)
	$(call logged,$(BUILD)/logs/4_cts_repair.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts_repair.tcl)
	rm -f $(BUILD)/stamps/cts-*
	touch $@

$(ROUTE_GLOBAL_STAMP): | $(CTS_STAMP)
	$(call logged,$(BUILD)/logs/5_0_route_split.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_split.tcl)
	$(call logged,$(BUILD)/logs/5_1_route_global.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_global.tcl)
	rm -f $(BUILD)/stamps/route_global-*
	touch $@

$(ROUTE_STAMP): | $(ROUTE_GLOBAL_STAMP)
	$(call logged,$(BUILD)/logs/5_2_route_detail.log,BUILD_DIR=$(BUILD) DETAIL_ROUTE_ROUNDS=$(DETAIL_ROUTE_ROUNDS) \
	    $(OPENROAD) flow/route_detail.tcl)
	rm -f $(BUILD)/stamps/route-*
	touch $@

$(FINISH_STAMP): | $(ROUTE_STAMP)
	$(call logged,$(BUILD)/logs/6_finish.log,BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)
	$(call stream_gds,6_finish)
	rm -f $(BUILD)/stamps/finish-*
	touch $@

# The ECO swaps flavours first, which needs no routing, and then, with ECO_CELLS=1, in passes: each buffers slow clock
# leaf ends and slow nets or adds delay buffers on the hold misses and routes them in detail, and the last pass is one that finds
# nothing to mend, or the ECO_PASSES-th. Each attempt of that route runs in a session of its own; an attempt that stops
# on a pin without access (exit status 3) notes the pin, and the next one routes its net again too.
$(ECO_STAMP): | $(FINISH_STAMP)
	$(call logged,$(BUILD)/logs/7_1_eco_vt.log,BUILD_DIR=$(BUILD) $(OPENROAD) flow/eco_vt.tcl)
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	    BUILD_DIR=$(BUILD) ECO_CELLS=$(ECO_CELLS) ECO_PASS=$$pass $(OPENROAD) flow/eco.tcl \
	        > $(BUILD)/logs/7_eco_$$pass.log 2>&1 || { tail -n 30 $(BUILD)/logs/7_eco_$$pass.log; exit 1; }; \
	    if [ ! -f $(BUILD)/results/7_eco_nets.txt ]; then break; fi; \
	    for attempt in 1 2 3 4; do \
	        status=0; \
	        BUILD_DIR=$(BUILD) ECO_PASS=$$pass ECO_ATTEMPT=$$attempt ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	            $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/7_2_eco_route_$${pass}_$$attempt.log 2>&1 || status=$$?; \
	        if [ $$status = 0 ]; then break; fi; \
	        if [ $$status != 3 ] || [ $$attempt = 4 ]; then tail -n 30 $(BUILD)/logs/7_2_eco_route_$${pass}_$$attempt.log; exit 1; fi; \
	    done; \
	done
	$(call stream_gds,7_eco)
	rm -f $(BUILD)/stamps/eco-*
	touch $@

# Stream the final DEF to GDS with the platform's layer map
# The technology file sits beside the DEF, because KLayout finds its LEFs relative to the DEF's folder. The register
# file has no layout and stays an empty cell.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL = $(BUILD)/final
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL)/afc_engine.lyt --reference-dir $(FINAL) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO).lef
	$(call logged,$(BUILD)/logs/$(1)_gds.log,GDS_ALLOW_EMPTY='$(MACRO)' klayout -zz -rd design_name=afc_engine \
	    -rd in_def=$(FINAL)/afc_engine.def -rd out_file=$(FINAL)/afc_engine.gds \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd tech_file=$(FINAL)/afc_engine.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
endef

# Hand-off set, from the final database of the same run: GDS (the register files as empty cells), LEF abstract,
# Liberty for each mode at each corner (each in a session of its own), final netlist and SPEF, one resolved SDC per
# mode, the scan chain order (chain, position, flop, whether the flop inverts), and the cell-list script with the lists
# it built and the command that built them
HANDOFF = build/handoff
$(VIEWS_STAMP): | $(ECO_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for mode in func shift; do \
	    for corner in slow typical fast; do \
	        $(call logged,$(BUILD)/logs/8_views_$${mode}_$$corner.log,BUILD_DIR=$(BUILD) MODE=$$mode CORNER=$$corner \
	            $(OPENROAD) flow/views.tcl); \
	    done; \
	    $(call logged,$(BUILD)/logs/8_views_$${mode}_sdc.log,BUILD_DIR=$(BUILD) MODE=$$mode $(OPENROAD) flow/views_sdc.tcl); \
	done
	cp $(FINAL)/afc_engine.gds $(FINAL)/afc_engine.v $(FINAL)/afc_engine.spef $(HANDOFF)/
	cp $(BUILD)/reports/scan_chains_cts.txt $(HANDOFF)/afc_engine_scan_chains.txt
	cp scripts/make_cell_list.py build/celllist/approved.txt build/celllist/dont_use.txt build/celllist/removed.tsv \
	    $(HANDOFF)/
	echo "python3 make_cell_list.py --platform $(PLATFORM_DIR) --out ." > $(HANDOFF)/cell_list_command.txt
	python3 scripts/check_handoff.py $(HANDOFF)
	rm -f $(BUILD)/stamps/views-*
	touch $@

# Sign-off and the project checks on the final layout
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff: $(VIEWS_STAMP)
	@# Run every check even after one fails, then fail if any did
	status=0; \
	python3 scripts/check_masters.py --approved build/celllist/approved.txt --macro $(MACRO) \
	    $(BUILD)/results/1_synth.v $(FINAL)/afc_engine.v $(FINAL)/afc_engine.odb || status=1; \
	python3 scripts/check_slvt.py $(BUILD)/results/1_synth.v $(FINAL)/afc_engine.odb || status=1; \
	DATABASE=$(FINAL)/afc_engine.odb $(OPENROAD) scripts/check_south_pins.tcl || status=1; \
	BUILD_DIR=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	scripts/four_state.sh || status=1; \
	python3 scripts/scan_shift.py --netlist $(FINAL)/afc_engine.v --chains $(BUILD)/reports/scan_chains_cts.txt \
	    --work build/ownchecks/scan_final || status=1; \
	python3 scripts/check_handoff.py $(HANDOFF) || status=1; \
	signoff run signoff/afc_engine.toml $(SIGNOFF_ARGS) || status=1; \
	if [ $$status != 0 ]; then echo "make signoff: a check failed, see above"; fi; \
	exit $$status

# South pin order, regenerated from the interface list
south-pins:
	tclsh flow/make_south_pins.tcl

# Project checks
# They judge the placed database, or with CHECK_STAGE=place-global the globally placed one, as CI builds it.
CHECK_STAGE ?= place
CHECK_DATABASE = $(BUILD)/results/$(if $(filter place-global,$(CHECK_STAGE)),3_1_global_place,3_place).odb

check-masters: synth $(CHECK_STAGE)
	python3 scripts/check_masters.py --approved build/celllist/approved.txt --macro $(MACRO) \
	    $(BUILD)/results/1_synth.v $(CHECK_DATABASE)

check-slvt: synth $(CHECK_STAGE)
	python3 scripts/check_slvt.py $(BUILD)/results/1_synth.v $(CHECK_DATABASE)

check-pins: $(CHECK_STAGE)
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) scripts/check_south_pins.tcl

check-floorplan: $(CHECK_STAGE)
	BUILD_DIR=$(BUILD) DATABASE=$(CHECK_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl

# Four-state reset simulation of the RTL, and a scan shift through every chain of the placed netlist
.PHONY: check-four-state check-scan

check-four-state:
	scripts/four_state.sh

check-scan: $(CHECK_STAGE)
	python3 scripts/scan_shift.py --database $(CHECK_DATABASE)
