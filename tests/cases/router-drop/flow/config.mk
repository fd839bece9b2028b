# noc_router after the netlist drop: the router's frozen full configuration, with the
# drop's own modules in place of the router's files of the same name
export ROUTER_DROP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROUTER_DROP_HOME)/../router/flow/config.mk

# synthesis
ROUTER_DROP_RTL := $(sort $(wildcard $(ROUTER_DROP_HOME)/rtl/*.sv))
export VERILOG_FILES = $(sort $(filter-out $(addprefix $(ROUTER_HOME)/rtl/,$(notdir $(ROUTER_DROP_RTL))), \
    $(wildcard $(ROUTER_HOME)/rtl/*.sv)) $(ROUTER_DROP_RTL))
