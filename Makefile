# Leech-ITM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
BUILD := build

help:
	@echo "targets: model formal bench bench-port coverage early ci signoff port-synth port-place top-synth top-place sim-divider-netlist"

include mk/flow.mk
include mk/checks.mk
include mk/handoff.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# proofs of the free list, one task a bank and a cover run, of the link
# queue's lookup (design review DR-23 and DR-27) and of the allocator's count
# of cells in use per bank
FORMAL_TASKS := bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 cover
LINK_QUEUE_TASKS := prove cover

formal: formal-link-queue-refuses formal-wr-alloc-refuses
	mkdir -p $(BUILD)/formal
	cd formal && for task in $(FORMAL_TASKS); do \
	  sby -f -d $(abspath $(BUILD))/formal/free_list_$$task free_list.sby $$task || exit 1; \
	done
	cd formal && for task in $(LINK_QUEUE_TASKS); do \
	  sby -f -d $(abspath $(BUILD))/formal/link_queue_$$task link_queue.sby $$task || exit 1; \
	done
	cd formal && sby -f -d $(abspath $(BUILD))/formal/wr_alloc_count wr_alloc_count.sby

# The link-queue proof must fail on a copy whose lookup takes the oldest match.
LINK_QUEUE_BAD := $(BUILD)/formal/link_queue_bad
formal-link-queue-refuses:
	rm -rf $(LINK_QUEUE_BAD) && mkdir -p $(LINK_QUEUE_BAD)
	sed 's/(matching \& newer\[k\]) == .0;/(matching \& ~newer[k] \& ~(DEPTH'"'"'(1) << k)) == '"'"'0;/' \
	  rtl/top_link_queue.sv > $(LINK_QUEUE_BAD)/top_link_queue.sv
	! cmp -s rtl/top_link_queue.sv $(LINK_QUEUE_BAD)/top_link_queue.sv
	cp formal/link_queue_props.sv $(LINK_QUEUE_BAD)/
	sed 's|^\.\./rtl/top_link_queue.sv|top_link_queue.sv|' formal/link_queue.sby > $(LINK_QUEUE_BAD)/link_queue.sby
	cd $(LINK_QUEUE_BAD) && ! sby -f -d run link_queue.sby prove
	grep -q "Assert failed" $(LINK_QUEUE_BAD)/run/logfile.txt

# The count proof must fail on a copy that inverts bit 0 of bank 6's count as
# it enters the update.
WR_ALLOC_BAD := $(BUILD)/formal/wr_alloc_bad
formal-wr-alloc-refuses:
	rm -rf $(WR_ALLOC_BAD) && mkdir -p $(WR_ALLOC_BAD)
	sed 's/bank_cells\[b\] <= bank_cells\[b\] + /bank_cells[b] <= (b == 6 ? bank_cells[b] ^ 9'"'"'d1 : bank_cells[b]) + /' \
	  rtl/top_wr_alloc.sv > $(WR_ALLOC_BAD)/top_wr_alloc.sv
	! cmp -s rtl/top_wr_alloc.sv $(WR_ALLOC_BAD)/top_wr_alloc.sv
	cp formal/wr_alloc_count_props.sv $(WR_ALLOC_BAD)/
	sed 's|^\.\./rtl/top_wr_alloc.sv|top_wr_alloc.sv|' formal/wr_alloc_count.sby > $(WR_ALLOC_BAD)/wr_alloc_count.sby
	cd $(WR_ALLOC_BAD) && ! sby -f -d run wr_alloc_count.sby
	grep -q "Assert failed" $(WR_ALLOC_BAD)/run/logfile.txt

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
	$(FLOORPLAN_CHECK) --level port --odb $(PORT_PLACED) --config flow/itm_port/config.mk --pending signoff/pending

check-floorplan-top: top-place
	$(FLOORPLAN_CHECK) --level top --odb $(TOP_PLACED) --config flow/itm_top/config.mk --pending signoff/pending

# the check must refuse a partition whose top layer is M7
check-floorplan-refuses: port-place
	! $(FLOORPLAN_CHECK) --level port --odb $(PORT_PLACED) --config tests/cases/port_config_wrong_layer.mk

# own simulations
sim-divider:
	bash scripts/sim_divider.sh

sim-fourstate:
	bash scripts/sim_fourstate.sh

# divider start on the routed netlists, both levels
sim-divider-netlist:
	bash scripts/sim_divider_netlist.sh --top $(FINAL_TOP_NETLIST) --port $(FINAL_PORT_NETLIST)

# scan shift through every chain of both routed levels
sim-scan: sim-scan-port sim-scan-top

sim-scan-port:
	bash scripts/sim_scan.sh port

sim-scan-top:
	bash scripts/sim_scan.sh top

# CI: the placed partition's chains, and a refusal of a chain with two
# registers swapped, seen on the failing chain only
sim-scan-placed: port-place
	bash scripts/sim_scan.sh --odb $(PORT_PLACED) --out $(BUILD)/scan/placed port

sim-scan-refuses: port-place
	@mkdir -p $(BUILD)/scan
	! bash scripts/sim_scan.sh --odb $(PORT_PLACED) --out $(BUILD)/scan/refuses --break tests/cases/scan_break_port.txt port > $(BUILD)/scan/refuses.log 2>&1
	grep -q '^chain 1, reset low: FAIL' $(BUILD)/scan/refuses.log
	! grep -q '^chain 0, .*FAIL' $(BUILD)/scan/refuses.log

# both levels to GDS, then signoff and the own checks (scripts/make_signoff.sh)
signoff:
	bash scripts/make_signoff.sh

# bump feed points for the top's IR-drop analysis, from its floorplan
power-sources: top-place
	ITM_ODB=$(TOP_RESULTS)/2_floorplan.odb ITM_OUT=$(abspath $(BUILD))/power_sources.toml \
		openroad -no_init -no_splash -exit flow/scripts/power_sources.tcl
	python3 scripts/splice_power.py $(BUILD)/power_sources.toml signoff/itm_top.toml

sim-link-worst: sim-link-worst-refuses
	LINK_WORST_OUT=$(BUILD)/link_worst bash scripts/sim_link_worst.sh

# The worst case must fail on a copy whose forecast never sets the hold and
# on one whose forecast leaves out the spill queue's move (a bank queue
# overflows in the directed case), and on copies whose refills skip the lane
# history or only its first register (a refill reads a stale word while
# writes spill).
LINK_WORST_BAD := $(BUILD)/link_worst_bad
sim-link-worst-refuses:
	rm -rf $(LINK_WORST_BAD) && mkdir -p $(LINK_WORST_BAD)
	sed 's/assign crowded\[b\] = forecast > .*;/assign crowded[b] = 1'"'"'b0;/' \
	  rtl/top_link_ctrl.sv > $(LINK_WORST_BAD)/no_forecast.sv
	! cmp -s rtl/top_link_ctrl.sv $(LINK_WORST_BAD)/no_forecast.sv
	! LINK_CTRL_RTL=$(LINK_WORST_BAD)/no_forecast.sv LINK_WORST_OUT=$(LINK_WORST_BAD)/no_forecast \
	  bash scripts/sim_link_worst.sh > $(LINK_WORST_BAD)/no_forecast.log 2>&1
	grep -q 'Assertion failed in .*no_overflow' $(LINK_WORST_BAD)/no_forecast.log
	sed 's/recent_valid\[2 \* a + 3 - l\] = history_valid\[l\]\[a\];/recent_valid[2 * a + 3 - l] = 1'"'"'b0;/' \
	  rtl/top_link_ctrl.sv > $(LINK_WORST_BAD)/no_history.sv
	! cmp -s rtl/top_link_ctrl.sv $(LINK_WORST_BAD)/no_history.sv
	! LINK_CTRL_RTL=$(LINK_WORST_BAD)/no_history.sv LINK_WORST_OUT=$(LINK_WORST_BAD)/no_history \
	  bash scripts/sim_link_worst.sh > $(LINK_WORST_BAD)/no_history.log 2>&1
	grep -q 'stale word' $(LINK_WORST_BAD)/no_history.log
	sed 's/assign entering = 2'"'"'(push_valid\[0\])/assign entering = 2'"'"'(push_valid[0] \&\& !hold)/' \
	  rtl/top_link_ctrl.sv > $(LINK_WORST_BAD)/no_move.sv
	! cmp -s rtl/top_link_ctrl.sv $(LINK_WORST_BAD)/no_move.sv
	! LINK_CTRL_RTL=$(LINK_WORST_BAD)/no_move.sv LINK_WORST_OUT=$(LINK_WORST_BAD)/no_move \
	  bash scripts/sim_link_worst.sh > $(LINK_WORST_BAD)/no_move.log 2>&1
	grep -q 'Assertion failed in .*no_overflow' $(LINK_WORST_BAD)/no_move.log
	sed 's/recent_valid\[2 \* a + 3 - l\] = history_valid\[l\]\[a\];/recent_valid[2 * a + 3 - l] = history_valid[l][a] \&\& a != 0;/' \
	  rtl/top_link_ctrl.sv > $(LINK_WORST_BAD)/no_history_first.sv
	! cmp -s rtl/top_link_ctrl.sv $(LINK_WORST_BAD)/no_history_first.sv
	! LINK_CTRL_RTL=$(LINK_WORST_BAD)/no_history_first.sv LINK_WORST_OUT=$(LINK_WORST_BAD)/no_history_first \
	  bash scripts/sim_link_worst.sh > $(LINK_WORST_BAD)/no_history_first.log 2>&1
	grep -q 'stale word' $(LINK_WORST_BAD)/no_history_first.log

sim-free-list:
	bash scripts/sim_free_list.sh

# the partition scheduler alone, against the interface's turn order
sim-sched:
	bash scripts/sim_sched.sh

# The scheduler check must fail on a copy that never charges a granted cell
# and on one that credits a passed-over queue twice, both on the turn order.
SCHED_BAD := $(BUILD)/sched_bad
sim-sched-refuses:
	rm -rf $(SCHED_BAD) && mkdir -p $(SCHED_BAD)
	sed 's/held\[1\]\[q\] = offered_onehot\[q\] ? .*;/held[1][q] = held[0][q];/' \
	  rtl/port_sched.sv > $(SCHED_BAD)/no_charge.sv
	! cmp -s rtl/port_sched.sv $(SCHED_BAD)/no_charge.sv
	! SCHED_RTL=$(SCHED_BAD)/no_charge.sv SCHED_OUT=$(SCHED_BAD)/no_charge \
	  bash scripts/sim_sched.sh > $(SCHED_BAD)/no_charge.log 2>&1
	grep -q '^SCHED FAIL: .*order in ' $(SCHED_BAD)/no_charge.log
	sed 's/? held\[s\]\[q\] - \(\$$signed({3.b0, scaled\[s\]\[q\]})\) :/? held[s][q] - \1 - (turn_next[s][q] ? 0 : \1) :/' \
	  rtl/port_sched.sv > $(SCHED_BAD)/twice.sv
	! cmp -s rtl/port_sched.sv $(SCHED_BAD)/twice.sv
	! SCHED_RTL=$(SCHED_BAD)/twice.sv SCHED_OUT=$(SCHED_BAD)/twice \
	  bash scripts/sim_sched.sh > $(SCHED_BAD)/twice.log 2>&1
	grep -q '^SCHED FAIL: .*order in ' $(SCHED_BAD)/twice.log

# the correction of the partition's timing views on a small view, and its
# refusals of requests the view cannot serve (flow/scripts/view_constraints.tcl)
test-view-constraints:
	tclsh scripts/test_view_constraints.tcl

.PHONY: help model bench bench-port coverage ci early-port early-top early-top-placed check-floorplan-port \
	check-floorplan-top check-floorplan-refuses sim-divider sim-divider-netlist sim-fourstate sim-link-worst sim-link-worst-refuses \
	sim-free-list sim-sched sim-sched-refuses test-view-constraints formal formal-link-queue-refuses formal-wr-alloc-refuses \
	sim-scan sim-scan-port sim-scan-top sim-scan-placed sim-scan-refuses signoff power-sources
