# Port partition, hardened once and placed four times at the top

export DESIGN_NAME = itm_port
export DESIGN_NICKNAME = itm_port
export PLATFORM = asap7

export ITM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export ITM_FLOW := $(ITM_ROOT)/flow
export ITM_WORK := $(abspath $(WORK_HOME))

# synthesis
export VERILOG_FILES = $(addprefix $(ITM_ROOT)/,$(shell python3 $(ITM_FLOW)/scripts/design_files.py $(ITM_ROOT)/designs/itm_port.json))
export SDC_FILE = $(ITM_FLOW)/sdc/itm_port_func.sdc
export ITM_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
# Arrays stay registers with their names, so that the netlist can be matched
# with the RTL register by register.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(ITM_FLOW)/synth/port.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC

# LVT gives the flops and the clock buffers, SLVT is for critical paths
export ASAP7_USE_VT = LVT SLVT

# slow and fast corners for every repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
include $(ITM_FLOW)/itm_port/outline.mk
export PRE_IO_PLACEMENT_TCL = $(ITM_FLOW)/itm_port/pins.tcl
export PDN_TCL = $(ITM_FLOW)/itm_port/pdn.tcl
export POST_FLOORPLAN_TCL = $(ITM_FLOW)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(ITM_FLOW)/scripts/scan_stitch.tcl
export ITM_SCAN_CHAINS = 2

# clock tree, routing and finishing
include $(ITM_FLOW)/itm_port/backend.mk
