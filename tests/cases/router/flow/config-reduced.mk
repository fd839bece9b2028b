# noc_router, reduced configuration for CI: two SRAMs
export ROUTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTER_FLOW)/flow.mk

export VERILOG_DEFINES = -DNOC_REDUCED

# floorplan
# 51.3 x 47.5 um of core: one SRAM high, and about 65% of it used after the flow
export DIE_AREA  = 0 0 55.62 51.84
export CORE_AREA = 2.16 2.16 53.46 49.68
export PLACE_DENSITY = 0.60
