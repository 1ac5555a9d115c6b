SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: model vectors sim synth place signoff (see README.rst)"

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/lane.mk
-include flow/top.mk
-include scripts/checks.mk

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: signoff
signoff:
	scripts/signoff.sh
