# ORFS configuration of the small test block
SMALL_CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM     = asap7
export DESIGN_NAME  = small_block
export VERILOG_FILES = $(SMALL_CASE_DIR)/small_block.v
export SDC_FILE     = $(SMALL_CASE_DIR)/func.sdc

# An all-LVT start. The tool's configuration adds the RVT views, so the
# flow loads one Vt set per corner and each stage starts faster.
export ASAP7_USE_VT = LVT
export CORNER       = WC

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export MACRO_PLACEMENT_TCL = $(SMALL_CASE_DIR)/flow/macro.tcl
export MACRO_PLACE_HALO    = 2 2

# Both corners are repaired. The SRAM has one Liberty file, listed in each.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA      = 0 0 20 18.5
export CORE_AREA     = 1.08 1.08 18.92 17.28
export PLACE_DENSITY = 0.60

# A hold margin, so that the flow leaves hold buffers for the tool to judge
export HOLD_SLACK_MARGIN = 15

# The timing-driven placer strips every buffer first, the SRAM read path's
# hold buffers in the RTL among them
export GPL_TIMING_DRIVEN = 0

export SKIP_LAST_GASP     = 1
export SKIP_REPORT_METRICS = 1
