export DESIGN_NAME = kokanee_vpu
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partitions come in as their timing views' cells, so their own top modules stay out
export VERILOG_FILES = $(filter-out %/vpu_lane.sv %/vpu_vmem.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export FUNC_SDC = $(PROJECT_DIR)/constraints/kokanee_vpu_func.sdc
export SDC_FILE = $(FUNC_SDC)

# Placed partitions, as abstracts and one timing view a corner
lane_views = $(PROJECT_DIR)/build/flow/vpu_lane/results/asap7/vpu_lane/$(FLOW_VARIANT)/views
vmem_views = $(PROJECT_DIR)/build/flow/vpu_vmem/results/asap7/vpu_vmem/$(FLOW_VARIANT)/views
export ADDITIONAL_LEFS = $(lane_views)/vpu_lane.lef $(vmem_views)/vpu_vmem.lef
export ADDITIONAL_LIBS = $(lane_views)/vpu_lane_WC.lib $(vmem_views)/vpu_vmem_WC.lib

# Synthesis parses the partitions' submodules too, so it needs the SRAM cells' names
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(lane_views)/vpu_lane_WC.lib $(vmem_views)/vpu_vmem_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(lane_views)/vpu_lane_BC.lib $(vmem_views)/vpu_vmem_BC.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(lane_views)/vpu_lane_TC.lib $(vmem_views)/vpu_vmem_TC.lib

# Floorplan
export OUTLINE_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export PARTITION_ROW = u_lane0 u_lane1 u_vmem u_lane2 u_lane3
export CHANNEL_WIDTH = 12
export SOUTH_STRIP = 24
export NORTH_STRIP = 12
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MESH_CHANNELS = u_mesh_stage1 u_lane0 u_lane1 u_mesh_stage2 u_lane2 u_lane3
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export MAX_ROUTING_LAYER = M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PINS_NORTH = l2_* ring_*
export RING_PINS = ring_*
export RING_SPAN = 30
export RING_FENCE_CELLS = u_ring_node/* u_ring_reset_sync/*
export PINS_WEST = mesh_in_*
export PINS_EAST = mesh_out_*
export MESH_PIN_SPAN = 150
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export PLACE_MAX_WIRE_LENGTH = 100

# Repair buffers that land over a partition must reach a row in a channel or a strip, which can be
# two partitions away across the fenced mesh channels and half the row's height up or down (microns)
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 100}

# Clock tree
# The partition clock pins are held back from the tree builder and hung on the tree afterwards. Timing
# repair follows in our own hook, once the SDC has set the port budgets from the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(FUNC_SDC)
export CLOCK_WIRE_LENGTH = 60
export CLOCK_TRIM_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_TRIM_TOLERANCE = 10
export CLOCK_TRIM_ROUNDS = 5
export PARTITION_BRANCH_CELL = BUFx12f_ASAP7_75t_L

# Late leaves
# A leaf whose registers arrive more than CLOCK_LATE_LEAF_PS after the registers' mean at any corner gets
# a branch of its own from the root (top_late_leaves.tcl). Routed arrivals came 10 to 15 ps from the tree
# step's estimate in clean-f, so 35 ps keeps such leaves 20 ps inside sign-off's 55.6 ps on the top's port
# paths. A tail's first trial takes each added buffer as CLOCK_LATE_STAGE_PS.
export CLOCK_LATE_LEAF_PS = 35
export CLOCK_LATE_STAGE_PS = 12

# Broadcast trees to the lanes, built ahead of the tree's repair, and the span (um) of their wires,
# beyond half of which a weak inverter is resized
export BROADCAST_PARTITIONS = u_lane*
export BROADCAST_PINS = bcast_*
export BROADCAST_BUFFER = BUFx4f_ASAP7_75t_L
export BROADCAST_SPAN = 80

# Longest wire between two partition branch buffers (um). At 60 the branches to the row's ends needed
# four buffers over 208 and 223 um, and lanes 0 and 3 arrived 32 and 37 ps late with no shorter choice.
export PARTITION_BRANCH_SPAN = 80

export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Repair passes after the tree and after global route. A path that repair can't mend (a partition pin
# whose view asks for more than the top wire allows) would otherwise hold it for hundreds of passes.
export TOP_REPAIR_PASSES = 300

# Hold repair counts every endpoint it visits as a pass. With the limit above it made one sweep over
# 2,822 endpoints and left scan links 67 ps short at the fast corner; with this one it met its margin.
export TOP_HOLD_REPAIR_PASSES = 100000

# Legalization after the tree and after routing repair, as far as placement's (microns)
export TOP_MAX_DISPLACEMENT = 200 100

# Global route
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl

# With the partitions on their pin grid and the mesh pins spread, the first pass has no overflow, so any
# overflow left after the congestion iterations stops the step.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
# Repair runs in our own hook, whose legalization reaches the strips from over the partitions
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_repair.tcl

# -setup leaves hold after global route for later
export ROUTE_REPAIR_ARGS =

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# GDS
# The routed partitions' own GDS is merged into ours
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/vpu_lane/results/asap7/vpu_lane/$(FLOW_VARIANT)/6_final.gds \
  $(PROJECT_DIR)/build/flow/vpu_vmem/results/asap7/vpu_vmem/$(FLOW_VARIANT)/6_final.gds
