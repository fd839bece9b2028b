# noc_router, reduced configuration for CI: two SRAMs
export ROUTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTER_FLOW)/flow.mk

export VERILOG_DEFINES = -DNOC_REDUCED

# floorplan
export DIE_AREA  = 0 0 58.32 51.84
export CORE_AREA = 2.16 2.16 56.16 49.68
export PLACE_DENSITY = 0.60
