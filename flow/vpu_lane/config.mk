export DESIGN_NAME = vpu_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The RTL files that the design file lists, so that a change to the top's own files leaves the
# partition's synthesis stamp as it is
export VERILOG_FILES = $(sort $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/vpu_lane.json'))['files']))")))
export FUNC_SDC = $(PROJECT_DIR)/constraints/vpu_lane_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Synthesis
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl

# Register banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export OUTLINE_TCL = $(FLOW_SCRIPTS)/partition_outline.tcl
export PARTITION_HEIGHT = 200
# Core width at RTL freeze
export PARTITION_WIDTH = 82.458
export UTILIZATION_TOLERANCE = 3
export UTILIZATION_TARGET = 46
# 4,477 um2 of synthesized cells came to 4,625 after the tree and global routing
export CELL_GROWTH_PCT = 4
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export MACRO_PIN_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_PIN_HALO)
export MACRO_ROWS_HALO_Y = 1.1
export HOLD_STRIP_WIDTH = 4.0
export HOLD_STRIP_DENSITY = 30
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export PINS_NORTH = mreq_* mrsp_*
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Four M5 tracks between pins, so that the top can reach each one from M6 without end-of-line conflicts
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/partition_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Without dummy loads, which balance the tree with buffers that drive nothing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CLOCK_BALANCE_PS = 10
export CLOCK_BALANCE_CELL = BUFx4f_ASAP7_75t_L
# The banks are clocked with the flops. A 25 ps offset gave the select-and-grant loop more room but put
# the lane's skew over all sinks at 49 ps against 30, and the loop keeps more than its 50 ps without it.
export SRAM_CLOCK_OFFSET_PS = 0
# 33 ps of clock uncertainty and the 50 ps that the select-and-grant loop keeps for the first later change
export BANK_SETUP_UNCERTAINTY = 83
# The clock's hold uncertainty, repeated for the bank pins while the setup reserve stands on them
export BANK_HOLD_UNCERTAINTY = 8
export SETUP_SLACK_MARGIN = 10
# The bank pins closed hold at +0.1 ps, and flat timing reads hold 4 to 6 ps worse inside the partition
export HOLD_SLACK_MARGIN = 12

# Global route
export ROUTING_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.3 M5 0.25
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Final report and GDS
# The kit's fakeram macros have no layout, so their cells stay empty in the merged GDS.
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
export GDS_ALLOW_EMPTY = fakeram.*
