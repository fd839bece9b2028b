# noc_router, full configuration: twelve SRAMs
export ROUTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTER_FLOW)/flow.mk

# floorplan
# 111 x 136 um of core: three SRAMs stacked at a 43.2 um pitch fill 129.6 um of its height,
# and the width brings cells, taps and SRAMs to about 65% of the core after the flow
export DIE_AREA  = 0 0 115.32 140.4
export CORE_AREA = 2.16 2.16 113.16 138.24
export PLACE_DENSITY = 0.60

# global route
# Setup repaired back to 100 ps after power recovery, the middle of the 65 to 130 ps window
# less what detailed routing lost on the first full-size start (runs/router-start.md)
export ROUTER_POST_RECOVERY_SETUP_MARGIN = 100
