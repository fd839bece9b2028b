# scratchpad: eight SRAM banks, about 25,000 cells
export SCRATCHPAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SCRATCHPAD_FLOW)/flow.mk

# floorplan
# 105 x 103.7 um of core: a column of four SRAMs fits its height with gaps between them, and
# the width brings cells, taps and SRAMs to about 65% of the core after the flow
export DIE_AREA  = 0 0 109.32 108.0
export CORE_AREA = 2.16 2.16 107.16 105.84
export PLACE_DENSITY = 0.60

# global route
# Setup repaired back to 100 ps after power recovery, the middle of the 65 to 130 ps window
# (5 to 10% of 1.3 ns)
export SCRATCHPAD_POST_RECOVERY_SETUP_MARGIN = 100
