# Stock ORFS flow for scratchpad on asap7.
# Each section below holds the settings that its stage is the first to read, so that
# scripts/flow/run_flow.sh can rerun a stage when its own settings change.

export PLATFORM    = asap7
export DESIGN_NAME = scratchpad
export SCRATCHPAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SCRATCHPAD_HOME := $(abspath $(SCRATCHPAD_FLOW)/..)

# The SRAM's simulation model stays out of synthesis, which takes the macro from Liberty
export VERILOG_FILES = $(filter-out %/fakeram7_128x64_model.sv,$(sort $(wildcard $(SCRATCHPAD_HOME)/rtl/*.sv)))
export SDC_FILE      = $(SCRATCHPAD_FLOW)/func.sdc
# SDC_FILE is unset by the time the hooks run, so they take each mode's constraints from these
export SCRATCHPAD_FUNC_SDC = $(SCRATCHPAD_FLOW)/func.sdc
export SCRATCHPAD_TEST_SDC = $(SCRATCHPAD_FLOW)/test.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# LVT comes first, so flops, tie cells and clock buffers are LVT and repair starts from LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis and the default scene use the slow corner. CORNERS stays unset because
# define_corners in OpenROAD 26Q2 leaves a second mode without paths. modes.tcl defines
# the slow and fast scenes of both modes instead, and runs where setRC.tcl would.
export CORNER = WC
export SCRATCHPAD_SLOW_LIBS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SCRATCHPAD_FAST_LIBS = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SCRATCHPAD_FLOW)/modes.tcl
# The platform sets PLATFORM_TCL after this file, so the setting is an override
override export PLATFORM_TCL = $(SCRATCHPAD_FLOW)/libraries.tcl

# report_checks -from never ends where an input selects the clock ahead of a -reference_pin
export SKIP_REPORT_METRICS = 1

# The kit's RVT fast-corner SIMPLE library is a later revision whose XOR and XNOR arcs have
# other conditions than the slow corner's, and OpenSTA keeps one set of arcs for both corners
# of a session (STA-1111). Those cells are kept out. The platform sets DONT_USE_CELLS after
# this file, so the setting is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# synthesis
export SYNTH_HDL_FRONTEND = slang
# Synthesis maps to LVT alone, so that the start is mostly LVT, and the resizer keeps RVT
# and SLVT for its own Vt swaps and power recovery. ABC given every flavour left the router
# mostly RVT.
do-yosys do-yosys-canonicalize: override export DONT_USE_CELLS += *_ASAP7_75t_R *_ASAP7_75t_SL
# The stock adder map gives FAx1 and HAxp5, which the resizer may not size
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set clk_period \([0-9.]*\).*/\1/p' $(SCRATCHPAD_FLOW)/func.sdc)

# floorplan
export MACRO_PLACEMENT_TCL = $(SCRATCHPAD_FLOW)/macro_place.tcl
# The macro placer still runs after macro_place.tcl and stops on any SRAM whose platform
# halo (10 um) does not fit the core. The halo is brought down to the row and grid halos.
export MACRO_PLACE_HALO = 2 2
# Every repair stops once slack reaches its margin, so without a setup margin the critical
# path grows to fill any period, and power recovery later spends half of what is left. The
# setup margin keeps a reserve through the stages.
export SETUP_SLACK_MARGIN = 140
export HOLD_SLACK_MARGIN = 5

# placement

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(SCRATCHPAD_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SCRATCHPAD_FLOW)/post_cts.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL  = $(SCRATCHPAD_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRATCHPAD_FLOW)/post_grt.tcl
export RECOVER_POWER = 100

# detailed route

# finishing
export POST_FINAL_REPORT_TCL = $(SCRATCHPAD_FLOW)/final_report.tcl
