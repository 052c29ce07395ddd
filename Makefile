# Galop-OCU build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

help:
	@echo "make model | make check | make synth-part | make place-part | make synth-top | make place-top | make signoff | make handoff"

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/own_checks.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/scan_map.mk

.PHONY: help
