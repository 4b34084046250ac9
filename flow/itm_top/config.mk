# Leech-ITM top level, with the port partition as a hardened block placed four times

export DESIGN_NAME = itm_top
export DESIGN_NICKNAME = itm_top
export PLATFORM = asap7

export ITM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export ITM_FLOW := $(ITM_ROOT)/flow
export ITM_WORK := $(abspath $(WORK_HOME))
export ITM_PORT_RESULTS := $(ITM_ROOT)/build/flow/itm_port/results/asap7/itm_port/base

# synthesis, with the partition as a black box
export VERILOG_FILES = $(addprefix $(ITM_ROOT)/,$(shell python3 $(ITM_FLOW)/scripts/design_files.py $(ITM_ROOT)/designs/itm_top.json))
export SDC_FILE = $(ITM_FLOW)/sdc/itm_top_func.sdc
export ITM_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
# Arrays stay registers with their names, so that the netlist can be matched
# with the RTL register by register.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(ITM_FLOW)/synth/blackboxes.tcl
export SYNTH_BLACKBOXES = itm_port
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC

# LVT gives the flops and the clock buffers, SLVT is for critical paths
export ASAP7_USE_VT = LVT SLVT

# SRAMs and the partition's abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(ITM_PORT_RESULTS)/itm_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS = $(ITM_PORT_RESULTS)/6_final.gds

# Slow and fast corners for every repair, with the macros' views in both. The
# sequential Liberty comes from build/liberty, where the clock gates' output
# arcs carry no `when` (flow/scripts/icg_liberty.sh), so that the registers
# behind them are timed in shift mode as sign-off times them.
export ITM_LIBERTY := $(ITM_ROOT)/build/liberty
itm_icg_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ITM_LIBERTY)/$(notdir $(lib)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call itm_icg_libs,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS) $(ITM_PORT_RESULTS)/itm_port_slow.lib
export FAST_LIB_FILES = $(call itm_icg_libs,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS) $(ITM_PORT_RESULTS)/itm_port_fast.lib

# floorplan
include $(ITM_FLOW)/itm_top/outline.mk
export MACRO_PLACEMENT_TCL = $(ITM_FLOW)/itm_top/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PRE_IO_PLACEMENT_TCL = $(ITM_FLOW)/itm_top/pins.tcl
export PDN_TCL = $(ITM_FLOW)/itm_top/pdn.tcl
export POST_FLOORPLAN_TCL = $(ITM_FLOW)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ITM_FLOW)/scripts/scan_stitch.tcl
export ITM_SCAN_CHAINS = 8

# clock tree, routing and finishing
include $(ITM_FLOW)/itm_top/backend.mk
