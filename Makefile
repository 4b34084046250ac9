# Leech-ITM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
BUILD := build

help:
	@echo "targets: model formal bench bench-port coverage early ci signoff port-synth port-place top-synth top-place"

include mk/flow.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# proofs of the free list, one task a bank and a cover run, outside CI
FORMAL_TASKS := bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 cover

formal:
	mkdir -p $(BUILD)/formal
	cd formal && for task in $(FORMAL_TASKS); do \
	  sby -f -d $(abspath $(BUILD))/formal/free_list_$$task free_list.sby $$task || exit 1; \
	done

# testbench at both levels
bench:
	$(SIGNOFF) run signoff/itm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-port:
	$(SIGNOFF) run signoff/itm_port.toml --only lock,design,bench --out $(BUILD)/signoff/bench_port

# coverage of all bench runs together, at both levels
coverage:
	$(SIGNOFF) run signoff/itm_top.toml --only lock,design,coverage --out $(BUILD)/signoff/coverage_top
	$(SIGNOFF) run signoff/itm_port.toml --only lock,design,coverage --out $(BUILD)/signoff/coverage_port

ci:
	bash scripts/ci_checks.sh

# sign-off before routing: constraints and taps of each level
early-port: port-place
	$(SIGNOFF) run signoff/itm_port.toml --early $(PORT_PLACED) --out $(BUILD)/signoff/early_port

early-top: top-synth
	$(SIGNOFF) run signoff/itm_top.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/early_top

early-top-placed: top-place
	$(SIGNOFF) run signoff/itm_top.toml --early $(TOP_PLACED) --out $(BUILD)/signoff/early_top_placed

# floorplan and scan targets of the placed levels
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py

check-floorplan-port: port-place
	$(FLOORPLAN_CHECK) --level port --odb $(PORT_PLACED) --config flow/itm_port/config.mk

check-floorplan-top: top-place
	$(FLOORPLAN_CHECK) --level top --odb $(TOP_PLACED) --config flow/itm_top/config.mk

# the check must refuse a partition whose top layer is M7
check-floorplan-refuses: port-place
	! $(FLOORPLAN_CHECK) --level port --odb $(PORT_PLACED) --config tests/cases/port_config_wrong_layer.mk

# own simulations
sim-divider:
	bash scripts/sim_divider.sh

sim-fourstate:
	bash scripts/sim_fourstate.sh

sim-link-worst:
	bash scripts/sim_link_worst.sh

sim-free-list:
	bash scripts/sim_free_list.sh

.PHONY: help model bench bench-port coverage ci early-port early-top early-top-placed check-floorplan-port \
	check-floorplan-top check-floorplan-refuses sim-divider sim-fourstate sim-link-worst sim-free-list formal
