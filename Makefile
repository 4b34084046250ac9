# Leech-ITM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
BUILD := build

help:
	@echo "targets: model bench bench-port early ci signoff port-synth port-place top-synth top-place"

include mk/flow.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# testbench at both levels
bench:
	$(SIGNOFF) run signoff/itm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-port:
	$(SIGNOFF) run signoff/itm_port.toml --only lock,design,bench --out $(BUILD)/signoff/bench_port

ci:
	bash scripts/ci_checks.sh

.PHONY: help model bench bench-port ci
