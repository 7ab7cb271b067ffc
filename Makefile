
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

-include tools/tools.mk
-include tools/mcast_top.mk
-include tb/tb.mk
-include model/model.mk
-include tools/checks.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make model        protocol model checks (outside CI)"
	@echo "make tile         tile level through the flow"
	@echo "make top          top level through the flow"
	@echo "make signoff      every level to GDS, then the sign-off command and own checks"
