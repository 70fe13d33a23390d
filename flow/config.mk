# ------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for texel_eta
# ------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = texel_eta
export DESIGN_NICKNAME  = texel_eta
export PLATFORM         = asap7

export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE         = $(PROJECT_DIR)/constraints/texel_eta.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT           ?= LVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ABC_AREA               ?= 1
export SYNTH_ARGS             ?= -noabc
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period
export ADDER_MAP_FILE          =

# Keep every module, so that floorplan regions and reports can find the
# cells of lane_regfile and mac_lane by instance path
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                 $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
