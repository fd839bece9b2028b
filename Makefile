# witney-pwr top level; each area's targets live in mk/*.mk

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= $(shell nproc)

.PHONY: help test
help:
	@echo "make test             unit tests, reduced router end to end, bars and planted faults (what CI runs)"
	@echo "make router-start     full-size router start through the stock flow"
	@echo "make router-recover   the tool on the full-size router start, then sign-off and the bars"
	@echo "make release          both router blocks from committed files: starts, noise, the tool, sign-off and the bars"

-include $(sort $(wildcard mk/*.mk))
