# Synthesis settings for the ORFS asap7 platform
export DESIGN_NAME = witham_ite
export DESIGN_NICKNAME = witham_ite
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/witham_ite.func.sdc

# Macros as black boxes, by their kit views
MACROS = fakeram7_64x256 fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping
# The stock adder map and the area script both left the 1 ns stages short at the slow corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# Synthesis keeps the RTL's state encodings and its registers ahead of constant tables, so that every register
# of the netlist has its RTL name: recoded state machines and registers moved behind tables left 62 registers
# of the first full pass without an RTL partner in the check against the RTL.
export SYNTH_ARGS = -noabc -nofsm -nordff
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
