export DESIGN_NAME = vpu_vmem
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The RTL files that the design file lists, so that a change to the top's own files leaves the
# partition's synthesis stamp as it is
export VERILOG_FILES = $(sort $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/vpu_vmem.json'))['files']))")))
export FUNC_SDC = $(PROJECT_DIR)/constraints/vpu_vmem_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Vector memory banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export OUTLINE_TCL = $(FLOW_SCRIPTS)/partition_outline.tcl
export PARTITION_HEIGHT = 200
export UTILIZATION_TOLERANCE = 3
export UTILIZATION_TARGET = 44
# 2,973 um2 of synthesized cells came to 3,525 after the tree, most of it hold buffers at the banks
export CELL_GROWTH_PCT = 18
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export MACRO_PIN_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_PIN_HALO)
export MACRO_ROWS_HALO_Y = 1.1
export HOLD_STRIP_WIDTH = 4.0
export HOLD_STRIP_DENSITY = 30
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export PINS_NORTH = l2_* mreq* mrsp*
export IO_PLACER_H = M4
# The 200 um outline leaves a 64 um band for 681 north pins, which M5 alone can't hold at two tracks a pin
export IO_PLACER_V = M3 M5

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/partition_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Without dummy loads, which balance the tree with buffers that drive nothing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# Clock gates are cloned to at most this many registers each, beside them. With one gate ahead of up to 171
# registers, the queue's held gate saw the clock about 100 ps before its registers and missed setup.
export CLOCK_GATE_FANOUT = 24
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CLOCK_BALANCE_PS = 10
export CLOCK_BALANCE_CELL = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_OFFSET_PS = 0
export BANK_SETUP_UNCERTAINTY =
export SETUP_SLACK_MARGIN = 10
# Flat timing reads hold 4 to 6 ps worse inside the partition. At 14 ps, repair after the tree ran out of
# buffers (RSZ-0060) at 5,092, most of them at the registered ports.
export HOLD_SLACK_MARGIN = 10
# A long net on an AOI21x1, the smallest size allowed, came out 5.8 ps over the slew limit after routing
# with no margin at global routing
export SLEW_MARGIN = 15
# Hold buffer chains of the registered inputs are spread from their pins towards their registers when
# any of their cells lies within this many um of the outline: repair put up to six at the north pins
# (vmem-route-j), where the detailed route left its markers
export PORT_BUFFER_BAND = 10

# Timing ECO by threshold-voltage swaps only, with every wire kept: the full ECO stage's router pass did
# not converge here (vmem-route-j, vmem-route-k)
export ECO_FOOTPRINT_ONLY = 1

# Global route
# The 681 north pins crowd the band's north edge, which overflowed by one track in 12 cells at
# M2 0.5, M3 0.3, M4 0.3 and M5 0.25 with 30% of the capacity used overall
export ROUTING_LAYER_ADJUSTMENTS = M2 0.3 M3 0.15 M4 0.2 M5 0.15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Final report and GDS
# The kit's fakeram macros have no layout, so their cells stay empty in the merged GDS.
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
export GDS_ALLOW_EMPTY = fakeram.*
