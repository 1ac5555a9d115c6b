SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: model vectors sim synth place signoff handoff (see README.rst)"

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/lane.mk
-include flow/top.mk
-include flow/handoff.mk
-include scripts/checks.mk

# pin order tables, written by the pin scripts at each floorplan, over the committed copies
.PHONY: pin-tables
pin-tables: $(LANE)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(LANE)/fma_lane_pins.csv views/fma_lane/fma_lane_pins.csv
	cp $(TOP_RESULTS)/fma_pipe_pins.csv views/fma_pipe/fma_pipe_pins.csv

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: signoff
signoff:
	scripts/signoff.sh
