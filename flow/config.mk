# ORFS synthesis settings for afc_engine

export DESIGN_NAME = afc_engine
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/afc_engine_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1142.8

# Register files, as black boxes with their own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner with LVT flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map all logic, adders included, in one ABC pass for delay
# The kit's half adder is below x1 and off the approved list, so the platform's adder map is left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
