# ORFS settings for synthesis of motion_estimator (make through 1_synth)

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM    = asap7
export DESIGN_NAME = motion_estimator

# Sources
# design.json names the RTL once it exists; until then RTL_FILES gives the list.
# Simulation models of the macros are left out, since synthesis takes the macros
# as black boxes from their Liberty views.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  override RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
  override RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
endif
export VERILOG_FILES        = $(abspath $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/models/%,$(RTL_FILES))))
export VERILOG_INCLUDE_DIRS = $(abspath $(addprefix $(PROJECT_ROOT)/,$(RTL_INCLUDES)))
export SYNTH_HDL_FRONTEND   = slang

export SDC_FILE               = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Libraries
# LVT comes first, so flops, ties and the minimum buffer are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Macros
MACROS                = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Synthesis
# flow/synth.tcl keeps every register under its RTL name, for the rtl check.
# It leaves out the kit's adder map (FAx1, HAxp5) and the generic ABC pass in
# synth, which give slow arithmetic at 1 GHz, so ABC maps for speed alone.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA     = 0

# The script is hierarchical. Every module is kept, small ones too, so cell names
# carry the column, synchronizer and wrapper instances for region guides and
# scan stitching.
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
