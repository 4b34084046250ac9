# OpenROAD-flow-scripts runs of the port partition and the top, through global placement.
# A stage reruns when the content of its inputs changes, not their dates.

FLOW_HOME ?= /opt/orfs/flow
# Placement, the tree and routing repeat exactly only at one thread count; the
# signed-off partition (p8) and the top's runs since t11 ran at 7.
FLOW_THREADS ?= 7
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW_PYTHON := python3

PORT_WORK := $(abspath $(BUILD)/flow/itm_port)
TOP_WORK := $(abspath $(BUILD)/flow/itm_top)
PORT_RESULTS := $(PORT_WORK)/results/asap7/itm_port/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/itm_top/base
PORT_REPORTS := $(PORT_WORK)/reports/asap7/itm_port/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/itm_top/base
PORT_LOGS := $(PORT_WORK)/logs/asap7/itm_port/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/itm_top/base

# the views that later stages and signoff read
PORT_NETLIST := $(PORT_RESULTS)/1_2_yosys.v
PORT_PLACED := $(PORT_RESULTS)/3_3_place_gp.odb
PORT_LEF := $(PORT_RESULTS)/itm_port.lef
PORT_SLOW_LIB := $(PORT_RESULTS)/itm_port_slow.lib
PORT_FAST_LIB := $(PORT_RESULTS)/itm_port_fast.lib
PORT_TYPICAL_LIB := $(PORT_RESULTS)/itm_port_typical.lib
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED := $(TOP_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
ORFS_PORT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/itm_port/config.mk) \
	WORK_HOME=$(PORT_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/itm_top/config.mk) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Outlines are frozen in flow/itm_*/outline.mk. `make outline` prints what
# outline.py gives for the current netlists at these settings (utilization of
# the level's own cells, height over width, core margin in um).
PORT_OUTLINE := --utilization 0.58 --aspect 0.82 --margin 1.08
TOP_OUTLINE := --utilization 0.52 --aspect 1.6 --margin 2.16

# The kit's sequential Liberty with the clock-gate arcs unconditioned, as
# sign-off reads them (flow/scripts/icg_liberty.sh): the top's flow and the
# flat timing check read these copies.
ICG_LIB_DIR := $(abspath $(BUILD)/liberty)
ICG_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(ICG_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(ICG_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/scripts/icg_liberty.sh
	@mkdir -p $(@D)
	flow/scripts/icg_liberty.sh $< $@

PORT_RTL := designs/itm_port.json $(shell $(FLOW_PYTHON) flow/scripts/design_files.py designs/itm_port.json)
TOP_RTL := designs/itm_top.json $(shell $(FLOW_PYTHON) flow/scripts/design_files.py designs/itm_top.json)
SYNTH_SCRIPTS := flow/synth/asap7_wrappers.v flow/synth/wrappers.tcl flow/synth/port.tcl flow/synth/array_names.tcl \
	flow/scripts/design_files.py
PLACE_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/check_place.tcl flow/scripts/report_place.tcl

# Content hash of a stage's inputs and settings. The file is rewritten, and its
# date moves, only when the hash changes. Paths are written relative to the
# checkout, so a build folder copied to another checkout of the same inputs
# is reused there. A missing input stops the stage.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) && echo '$(2)'; } > $@.raw
	@sed 's|$(CURDIR)/||g' $@.raw > $@.new && rm $@.raw
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

outline: $(PORT_WORK)/stamps/synth.done $(TOP_WORK)/stamps/synth.done $(PORT_WORK)/stamps/views.done
	$(FLOW_PYTHON) flow/scripts/outline.py --stat $(PORT_REPORTS)/synth_stat.txt \
		--seq-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		$(PORT_OUTLINE) --out /dev/stdout
	$(FLOW_PYTHON) flow/scripts/outline.py --stat $(TOP_REPORTS)/synth_stat.txt \
		--seq-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		$(TOP_OUTLINE) --partition-lef $(PORT_LEF) --partitions 4 --out /dev/stdout

.PHONY: outline port-synth port-place port-cts port-route port-views top-synth top-place top-cts tree-groups top-route top-eco FORCE
FORCE:

# port partition: synthesis
$(PORT_WORK)/stamps/synth.hash: FORCE
	$(call content_hash,$(PORT_RTL) $(SYNTH_SCRIPTS) flow/itm_port/config.mk flow/sdc/itm_port_func.sdc,$(ORFS_PORT))

$(PORT_WORK)/stamps/synth.done: $(PORT_WORK)/stamps/synth.hash
	$(ORFS_PORT) clean_synth
	$(ORFS_PORT) synth
	$(FLOW_PYTHON) flow/scripts/synth_summary.py $(PORT_REPORTS)/synth_stat.txt | tee $(PORT_REPORTS)/synth_summary.txt
	touch $@

port-synth: $(PORT_WORK)/stamps/synth.done

# port partition: floorplan, scan swap, placement and scan stitching
$(PORT_WORK)/stamps/place.hash: FORCE $(PORT_WORK)/stamps/synth.done
	$(call content_hash,$(PORT_NETLIST) $(PLACE_SCRIPTS) flow/itm_port/config.mk flow/itm_port/outline.mk flow/itm_port/pins.tcl flow/itm_port/pdn.tcl flow/sdc/itm_port_func.sdc,$(ORFS_PORT))

$(PORT_WORK)/stamps/place.done: $(PORT_WORK)/stamps/place.hash
	$(ORFS_PORT) clean_floorplan clean_place
	$(ORFS_PORT) do-floorplan
	$(ORFS_PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=check_place \
		ITM_ODB=$(PORT_PLACED) ITM_SDC_CHECK=$(abspath flow/sdc/itm_port_func.sdc)
	$(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
		ITM_ODB=$(PORT_PLACED) ITM_SDC_CHECK=$(abspath flow/sdc/itm_port_func.sdc) ITM_REPORT=$(PORT_REPORTS)/timing_place.txt
	touch $@

port-place: $(PORT_WORK)/stamps/place.done

# port partition: resizing, detailed placement and clock tree
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/divider_taps.tcl flow/scripts/repair_hold.tcl \
	flow/scripts/report_clocks.tcl
ROUTE_SCRIPTS := flow/scripts/pre_grt.tcl

$(PORT_WORK)/stamps/cts.hash: FORCE $(PORT_WORK)/stamps/place.done
	$(call content_hash,$(PORT_WORK)/stamps/place.hash $(CTS_SCRIPTS) flow/itm_port/backend.mk flow/sdc/itm_port_func.sdc flow/sdc/itm_port_shift.sdc,$(ORFS_PORT))

$(PORT_WORK)/stamps/cts.done: $(PORT_WORK)/stamps/cts.hash
	rm -f $(PORT_RESULTS)/3_4_* $(PORT_RESULTS)/3_5_* $(PORT_RESULTS)/3_place.*
	$(ORFS_PORT) clean_cts
	$(ORFS_PORT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_PORT) do-cts
	$(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/repair_hold.tcl) RUN_LOG_NAME_STEM=4_2_repair_hold \
		ITM_ODB=$(PORT_RESULTS)/4_1_cts.odb ITM_OUT=$(PORT_RESULTS)/4_cts.odb
	$(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/repair_hold.tcl) RUN_LOG_NAME_STEM=4_3_repair_hold_shift \
		ITM_ODB=$(PORT_RESULTS)/4_cts.odb ITM_OUT=$(PORT_RESULTS)/4_cts.odb ITM_SDC=$(abspath flow/sdc/itm_port_shift.sdc)
	$(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/report_clocks.tcl) RUN_LOG_NAME_STEM=report_clocks \
		ITM_ODB=$(PORT_RESULTS)/4_cts.odb ITM_SDC_CHECK=$(abspath flow/sdc/itm_port_func.sdc) ITM_REPORT=$(PORT_REPORTS)/clocks_cts.txt
	touch $@

port-cts: $(PORT_WORK)/stamps/cts.done

# port partition: global and detailed routing, fill and GDS
$(PORT_WORK)/stamps/route.hash: FORCE $(PORT_WORK)/stamps/cts.done
	$(call content_hash,$(PORT_WORK)/stamps/cts.hash $(ROUTE_SCRIPTS) flow/itm_port/backend.mk,$(ORFS_PORT))

$(PORT_WORK)/stamps/route.done: $(PORT_WORK)/stamps/route.hash
	$(ORFS_PORT) clean_route clean_finish
	$(ORFS_PORT) do-route
	$(ORFS_PORT) do-finish
	$(ORFS_PORT) do-gds
	touch $@

port-route: $(PORT_WORK)/stamps/route.done

# port partition views for the top, one session a corner. CI writes them from
# the placed partition (PORT_VIEW_SOURCE = place), which gives the top's early
# checks pin timing under ideal clocks only.
PORT_VIEW_SOURCE ?= final
ifeq ($(PORT_VIEW_SOURCE),final)
PORT_VIEW_STAGE := route
PORT_VIEW_INPUTS := ITM_ODB=$(PORT_RESULTS)/6_final.odb ITM_SPEF=$(PORT_RESULTS)/6_final.spef
else
PORT_VIEW_STAGE := place
PORT_VIEW_INPUTS := ITM_ODB=$(PORT_PLACED)
endif
# The views' pin checks are timed from the partition's own paths over these
# slew budgets (ps), which the views state as their pins' max_transition
# (flow/scripts/view_constraints.tcl). The data budget lies above what a
# short top wire gives and below the 300 ps that the top's repair allows
# elsewhere; the clock budget covers the partitions' clock pins of run t11h
# (91 ps at SS). The late derate is the top's (flow/sdc/itm_top_func.sdc).
PORT_VIEW_SLEWS := ITM_VIEW_DATA_SLEW=80 ITM_VIEW_CLOCK_SLEW=100 ITM_VIEW_LATE_DERATE=1.05
VIEW_SCRIPT = $(ORFS_PORT) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	$(PORT_VIEW_INPUTS) ITM_SDC_CHECK=$(abspath flow/sdc/itm_port_func.sdc) $(PORT_VIEW_SLEWS)

$(PORT_WORK)/stamps/views.hash: FORCE $(PORT_WORK)/stamps/$(PORT_VIEW_STAGE).done
	$(call content_hash,$(PORT_WORK)/stamps/$(PORT_VIEW_STAGE).hash flow/scripts/write_views.tcl flow/scripts/view_constraints.tcl flow/sdc/itm_port_func.sdc,$(VIEW_SCRIPT))

$(PORT_WORK)/stamps/views.done: $(PORT_WORK)/stamps/views.hash
	$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_slow ITM_CORNER=slow ITM_LIB=$(PORT_SLOW_LIB) ITM_LEF=$(PORT_LEF)
	$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_fast ITM_CORNER=fast ITM_LIB=$(PORT_FAST_LIB)
	$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_typical ITM_CORNER=typical ITM_LIB=$(PORT_TYPICAL_LIB)
	touch $@

port-views: $(PORT_WORK)/stamps/views.done

# top: synthesis, with the partition as a hardened block
$(TOP_WORK)/stamps/synth.hash: FORCE
	$(call content_hash,$(TOP_RTL) $(SYNTH_SCRIPTS) flow/synth/blackboxes.tcl flow/itm_top/config.mk flow/sdc/itm_top_func.sdc,$(ORFS_TOP))

$(TOP_WORK)/stamps/synth.done: $(TOP_WORK)/stamps/synth.hash
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) $(TOP_NETLIST)
	$(FLOW_PYTHON) flow/scripts/synth_summary.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_REPORTS)/synth_summary.txt
	touch $@

top-synth: $(TOP_WORK)/stamps/synth.done

# top: floorplan, macros, scan swap, placement and scan stitching
$(TOP_WORK)/stamps/place.hash: FORCE $(TOP_WORK)/stamps/synth.done $(PORT_WORK)/stamps/views.done $(ICG_LIBS)
	$(call content_hash,$(TOP_NETLIST) $(PORT_LEF) $(PORT_SLOW_LIB) $(PORT_FAST_LIB) $(PLACE_SCRIPTS) flow/itm_top/config.mk flow/itm_top/outline.mk flow/itm_top/pins.tcl flow/itm_top/macros.tcl flow/itm_top/pdn.tcl flow/sdc/itm_top_func.sdc $(ICG_LIBS),$(ORFS_TOP))

$(TOP_WORK)/stamps/place.done: $(TOP_WORK)/stamps/place.hash
	$(ORFS_TOP) clean_floorplan clean_place
	$(ORFS_TOP) do-1_synth
	$(ORFS_TOP) do-floorplan
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=check_place \
		ITM_ODB=$(TOP_PLACED) ITM_SDC_CHECK=$(abspath flow/sdc/itm_top_func.sdc)
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
		ITM_ODB=$(TOP_PLACED) ITM_SDC_CHECK=$(abspath flow/sdc/itm_top_func.sdc) ITM_REPORT=$(TOP_REPORTS)/timing_place.txt
	touch $@

top-place: $(TOP_WORK)/stamps/place.done

# top: resizing, detailed placement and clock tree
TOP_CTS_SCRIPTS := $(CTS_SCRIPTS) flow/sdc/itm_top_shift.sdc flow/itm_top/pre_cts.tcl flow/itm_top/post_cts.tcl flow/itm_top/clock_trunk.tcl \
	flow/itm_top/clock_balance.tcl flow/itm_top/divided_align.tcl flow/itm_top/gap_cells.tcl flow/itm_top/gate_tree.tcl

# data gates' settings given on make's command line (flow/itm_top/backend.mk)
TOP_GATE_SETTINGS = $(strip $(foreach name,ITM_GATE_MASTER ITM_GATE_TREE ITM_GATE_DELAY ITM_GATE_SPLIT ITM_GATE_LEAF_SIZE \
	ITM_GATE_BRANCH_SPAN,$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))

$(TOP_WORK)/stamps/cts.hash: FORCE $(TOP_WORK)/stamps/place.done
	$(call content_hash,$(TOP_WORK)/stamps/place.hash $(TOP_CTS_SCRIPTS) flow/itm_top/backend.mk flow/sdc/itm_top_func.sdc,$(strip $(ORFS_TOP) $(TOP_GATE_SETTINGS)))

$(TOP_WORK)/stamps/cts.done: $(TOP_WORK)/stamps/cts.hash
	rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	$(ORFS_TOP) clean_cts
	$(ORFS_TOP) do-3_4_place_resized
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/itm_top/gap_cells.tcl) RUN_LOG_NAME_STEM=3_4_gap_cells \
		ITM_ODB=$(TOP_RESULTS)/3_4_place_resized.odb
	$(ORFS_TOP) do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_TOP) do-cts
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/scripts/repair_hold.tcl) RUN_LOG_NAME_STEM=4_2_repair_hold \
		ITM_ODB=$(TOP_RESULTS)/4_1_cts.odb ITM_OUT=$(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/scripts/repair_hold.tcl) RUN_LOG_NAME_STEM=4_3_repair_hold_shift \
		ITM_ODB=$(TOP_RESULTS)/4_cts.odb ITM_OUT=$(TOP_RESULTS)/4_cts.odb ITM_SDC=$(abspath flow/sdc/itm_top_shift.sdc)
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/scripts/report_clocks.tcl) RUN_LOG_NAME_STEM=report_clocks \
		ITM_ODB=$(TOP_RESULTS)/4_cts.odb ITM_SDC_CHECK=$(abspath flow/sdc/itm_top_func.sdc) ITM_REPORT=$(TOP_REPORTS)/clocks_cts.txt
	touch $@

top-cts: $(TOP_WORK)/stamps/cts.done

# diagnostic: the top's clock arrivals by group and data gate, top alone
# (scripts/tree_groups.tcl), on TREE_ODB with TREE_PARASITICS (placement,
# global_routing, or spef with TREE_SPEF)
TREE_ODB ?= $(TOP_RESULTS)/4_cts.odb
TREE_PARASITICS ?= placement
tree-groups:
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath scripts/tree_groups.tcl) RUN_LOG_NAME_STEM=tree_groups \
		ITM_ODB=$(abspath $(TREE_ODB)) ITM_PARASITICS=$(TREE_PARASITICS) $(if $(TREE_SPEF),ITM_SPEF=$(abspath $(TREE_SPEF)))

# top: global and detailed routing, fill and GDS
$(TOP_WORK)/stamps/route.hash: FORCE $(TOP_WORK)/stamps/cts.done
	$(call content_hash,$(TOP_WORK)/stamps/cts.hash $(ROUTE_SCRIPTS) flow/itm_top/pre_grt.tcl flow/itm_top/layer_rc.tcl flow/itm_top/backend.mk,$(ORFS_TOP))

$(TOP_WORK)/stamps/route.done: $(TOP_WORK)/stamps/route.hash
	rm -f $(TOP_RESULTS)/5_route_pre_eco.odb
	$(ORFS_TOP) clean_route clean_finish
	$(ORFS_TOP) do-route PRE_GLOBAL_ROUTE_TCL=$(abspath flow/itm_top/pre_grt.tcl)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(ORFS_TOP) do-finish
	$(ORFS_TOP) do-gds
	touch $@

top-route: $(TOP_WORK)/stamps/route.done

# top: timing ECO on the routed database (flow/itm_top/eco.tcl), one corner
# and mode a session, each after an extraction of its own, in four phases.
# The first edits the clock tree on the routed wires (eco_clock.tcl) and
# routes its nets; the second repairs slew, capacitance, setup and hold on
# the clock's extracted wires; the third repeats the second on the routes
# that the second's nets got, which its sessions could only estimate (in run
# t11e an SRAM clock net rerouted there came out with 121 ps of wire and left
# 244 hold misses at FF); the fourth (close) repeats the third once more on
# the third's routes (in run t13 the third's last session read setup +2.0 ps
# on estimates of the 21 nets it resized, and the routed database -15.4 ps;
# run t13e, this phase by hand on t13's database). Each phase ends with the
# detailed routing of the nets it changed (in a new session after DRT-1231,
# and in the close phase after violations in the first two; six at most). Fill,
# the final report and GDS follow. It replaces the top's 5_route.odb and
# 6_final files, and make signoff runs it after the top's route.
#   ECO_CLOCK_SETTINGS: the register taps' target mean and tolerance, the clock
#   pin slew above which a leaf is split and the lateness at which a leaf gets
#   a new feed (ps, slow corner, late arrivals with the derate; 575 leaves
#   20 ps to the 595 ps insertion limit); ITM_ECO_SLEW_PS is the slew limit
#   of the sizing in the first repair session, 60 ps below the kit's 320 ps
#   (in run t12 the final phase's reroutes raised a load's slew from under
#   300 ps to 332 ps); a port register's leaf more than ITM_ECO_PORT_EARLY_PS
#   before the clk_core mean at SS is delayed in that session, and one more
#   than ITM_ECO_PORT_EARLY_FF_PS before it at FF in the FF hold session
#   (sign-off's port-skew limit is 55.5 ps). ITM_ECO_LEAF_FLOOR_PS and
#   ITM_ECO_LEAF_CEILING_PS bound the registers around the target (early
#   leaves delayed), ITM_ECO_SRAM_LEAD_PS and ITM_ECO_SRAM_EARLY_PS the SRAM
#   clock pins' lead on their writers (eco_clock.tcl), and the ring and scan
#   inputs' hold is repaired with ITM_ECO_PORT_HOLD_EXTRA_PS more margin
#   (eco.tcl). The target of 555 ps was taken from the fourth structure's
#   global route (top flops 483 to 592 ps, mean 550 ps, estimated): 40 ps
#   below it and 30 ps above leave 95 ps for the registers and SRAM pins.
TOP_ECO_SCRIPTS := flow/itm_top/eco.tcl flow/itm_top/eco_clock.tcl flow/itm_top/layer_rc.tcl \
	flow/sdc/itm_top_func.sdc flow/sdc/itm_top_shift.sdc
ECO_SETTINGS := ITM_ECO_CLOCK_TARGET_PS=555 ITM_ECO_CLOCK_TOLERANCE_PS=10 ITM_ECO_CLOCK_SLEW_PS=65 \
	ITM_ECO_CLOCK_LATE_PS=30 ITM_ECO_LEAF_FLOOR_PS=40 ITM_ECO_LEAF_CEILING_PS=30 \
	ITM_ECO_SRAM_LEAD_PS=20 ITM_ECO_SRAM_EARLY_PS=8 \
	ITM_ECO_SLEW_PS=260 ITM_ECO_PORT_EARLY_PS=15 ITM_ECO_PORT_EARLY_FF_PS=45 ITM_ECO_PORT_HOLD_EXTRA_PS=30
ECO_RUN = $(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/itm_top/eco.tcl) ITM_NETS=$(TOP_RESULTS)/eco_nets.txt $(ECO_SETTINGS)
ECO_CLOCK_STEPS := clock
ECO_STEPS := slow_func fast_func fast_shift slow_shift slow_hold slow_setup

# Each phase is a stage of its own, so that a run stopped in a later phase
# resumes from the last finished one. A phase's hash takes in the hash of the
# phase before it.
ECO_PHASES := clock repair final close patch
ECO_AFTER_clock := route
ECO_AFTER_repair := eco_clock
ECO_AFTER_final := eco_repair
ECO_AFTER_close := eco_final
ECO_AFTER_patch := eco_close
ECO_IN_clock := $(TOP_RESULTS)/5_route_pre_eco.odb
ECO_IN_repair := $(TOP_RESULTS)/5_eco_clock_routed.odb
ECO_IN_final := $(TOP_RESULTS)/5_eco_repair_routed.odb
ECO_IN_close := $(TOP_RESULTS)/5_eco_final_routed.odb
ECO_IN_patch := $(TOP_RESULTS)/5_eco_close_routed.odb
ECO_OUT_clock := $(TOP_RESULTS)/5_eco_clock_routed.odb
ECO_OUT_repair := $(TOP_RESULTS)/5_eco_repair_routed.odb
ECO_OUT_final := $(TOP_RESULTS)/5_eco_final_routed.odb
ECO_OUT_close := $(TOP_RESULTS)/5_eco_close_routed.odb
ECO_OUT_patch := $(TOP_RESULTS)/5_route.odb
ECO_STEPS_clock := $(ECO_CLOCK_STEPS)
ECO_STEPS_repair := $(ECO_STEPS)
ECO_STEPS_final := repeaters $(ECO_STEPS)
ECO_STEPS_close := repeaters $(ECO_STEPS)
ECO_STEPS_patch := wires
# The final and close phases start with a session of eco_repeaters.tcl, which
# spaces the repeaters of a path that misses setup at a partition's input pin
# along the shortest way to it (run t20: u_port3/grant_valid at -44.0 ps after
# the repair phase, 356 um from its register through repeaters placed along
# 470 um). Its script and settings count in those phases' hashes only.
ECO_EXTRA_final := flow/itm_top/eco_repeaters.tcl
ECO_EXTRA_close := flow/itm_top/eco_repeaters.tcl
REPEATER_SETTINGS := RUN_SCRIPT=$(abspath flow/itm_top/eco_repeaters.tcl) ITM_REPEATER_MASTERS=itm_port
# The patch phase after the close phase buffers long wires that gates drive
# on paths that still miss setup (eco_wires.tcl; run t20's close phase left
# -50.4 ps at SS on u_link_ctrl.lr_word, two gates each driving about 27 fF
# of wire with 50 ps of wire delay), and routes them.
ECO_EXTRA_patch := flow/itm_top/eco_wires.tcl
WIRE_SETTINGS := RUN_SCRIPT=$(abspath flow/itm_top/eco_wires.tcl) ITM_WIRE_PATHS=200 ITM_WIRE_SLEW_PS=150 \
	ITM_WIRE_DELAY_PS=20 ITM_WIRE_BUFFER=BUFx12f_ASAP7_75t_SL
ECO_EXTRA_SETTINGS_final := $(REPEATER_SETTINGS)
ECO_EXTRA_SETTINGS_close := $(REPEATER_SETTINGS)
ECO_EXTRA_SETTINGS_patch := $(WIRE_SETTINGS)

define eco_phase_rules
$(TOP_WORK)/stamps/eco_$(1).hash: FORCE $(TOP_WORK)/stamps/$(ECO_AFTER_$(1)).done
	$$(call content_hash,$(TOP_WORK)/stamps/$(ECO_AFTER_$(1)).hash $(TOP_ECO_SCRIPTS) $(ECO_EXTRA_$(1)) flow/itm_top/backend.mk,$(ECO_RUN) $(1): $(ECO_STEPS_$(1))$(if $(ECO_EXTRA_$(1)), $(ECO_EXTRA_SETTINGS_$(1))))

$(TOP_WORK)/stamps/eco_$(1).done: $(TOP_WORK)/stamps/eco_$(1).hash
	test -f $(TOP_RESULTS)/5_route_pre_eco.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	test -f $(ECO_IN_$(1))
	rm -f $(TOP_RESULTS)/eco_nets.txt $(ECO_OUT_$(1)) $(TOP_RESULTS)/5_eco_$(1)_* $(TOP_RESULTS)/5_eco_route_$(1)_* \
		$(TOP_LOGS)/5_4_eco_$(1)_* $(TOP_LOGS)/5_4_eco_route_$(1)_*
	last=$(ECO_IN_$(1)); \
	for step in $(ECO_STEPS_$(1)); do \
		$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$(1)_$$$${step}_extract ITM_ECO_STEP=extract \
			ITM_ODB=$$$$last ITM_SPEF=$(TOP_RESULTS)/5_eco_$(1)_$$$$step.spef || exit 1; \
		extra=; test $$$$step = repeaters && extra="$(REPEATER_SETTINGS)"; \
		test $$$$step = wires && extra="$(WIRE_SETTINGS)"; \
		$(ECO_RUN) $$$$extra RUN_LOG_NAME_STEM=5_4_eco_$(1)_$$$$step ITM_ECO_STEP=$$$$step \
			ITM_SPEF=$(TOP_RESULTS)/5_eco_$(1)_$$$$step.spef \
			ITM_ODB=$$$$last ITM_OUT=$(TOP_RESULTS)/5_eco_$(1)_$$$$step.odb || exit 1; \
		last=$(TOP_RESULTS)/5_eco_$(1)_$$$$step.odb; \
	done; \
	for round in 1 2 3 4 5 6; do \
		$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_route_$(1)_$$$$round ITM_ECO_STEP=route \
			ITM_ECO_DRC=$(TOP_REPORTS)/eco_drc_$(1).rpt ITM_ODB=$$$$last \
			ITM_RETRY=$(TOP_RESULTS)/5_eco_route_$(1)_$$$$round.odb ITM_OUT=$(ECO_OUT_$(1)) && break; \
		test -f $(TOP_RESULTS)/5_eco_route_$(1)_$$$$round.odb || exit 1; \
		last=$(TOP_RESULTS)/5_eco_route_$(1)_$$$$round.odb; \
	done; \
	test -f $(ECO_OUT_$(1))
	touch $$@
endef

$(foreach phase,$(ECO_PHASES),$(eval $(call eco_phase_rules,$(phase))))

$(TOP_WORK)/stamps/eco.done: $(TOP_WORK)/stamps/eco_patch.done
	grep -h '^eco:' $(TOP_LOGS)/5_4_eco_*.log > $(TOP_REPORTS)/eco_summary.txt
	$(ORFS_TOP) do-finish
	$(ORFS_TOP) do-gds
	touch $@

top-eco: $(TOP_WORK)/stamps/eco.done

