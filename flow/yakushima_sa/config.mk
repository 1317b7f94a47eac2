# Yakushima-SA top: ORFS settings, by stage

export DESIGN_NAME = yakushima_sa
export PLATFORM = asap7
export NUM_CORES ?= 4

LEVEL_DIR = flow/yakushima_sa
COMMON_DIR = flow/common
RTL_DIR ?= rtl

# Partition views from the partition flow's abstract
PARTITION_VIEWS ?= build/pe_partition/results/asap7/pe_partition/base
export PARTITION_LEF ?= $(PARTITION_VIEWS)/pe_partition.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/pe_partition_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/pe_partition_fast.lib

# Sources and constraints
# The partition is a black box here, timed by its Liberty view and placed by its abstract.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv)) \
                       $(RTL_DIR)/cells/reset_sync.sv $(RTL_DIR)/cells/sync_2ff.sv \
                       $(COMMON_DIR)/clock_gate_asap7.v
export SYNTH_BLACKBOXES = pe_partition
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_canonicalize.tcl
export SDC_FILE = constraints/yakushima_sa/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1

# Libraries: slow corner for synthesis, slow and fast for repair
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# outline.mk is generated once from the partition size and frozen with the RTL.
include $(LEVEL_DIR)/outline.mk
export PIN_ORDER_FILE = doc/pin_order.txt
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1.728 2.16
export MACRO_ROWS_HALO_X = 1.728
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_EXCLUDE_MODULES = sync_2ff* reset_sync*

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
# Repair buffers on nets that cross the partitions land over them, where there are no rows, and the
# legalizer's default reach (27 um across, 100 rows) did not find a site for one of them.
export DETAIL_PLACEMENT_ARGS = -max_displacement {250 150}

# Clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# Hold margin: the shift from the global-route estimate to the routed extraction in T12, at FF,
# lost 7 to 22 ps at the 5th percentile of each path class, and the placement estimate after the
# tree lost 6 to 19 ps on the shift registers and scan links. At 15 ps, T13's worst endpoint lost
# 14 ps and ended at +1.0 ps once routed. Slew margin: 170 pins were over the limit at SS with none.
# T15: with the trunk of the clock plan, 12 ps, and the classes that shifted more get theirs as
# hold uncertainty on their capture pins (post_cts.tcl).
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# Global routing: M7 keeps its tracks for the palette trunks, and the palette leaf nets get the
# guides of a straight trunk
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/palette_guides.tcl

# Final stage
# The hold repair after the tree runs on estimated wires, so the routed top gets a timing ECO on
# its extracted wires. The stage clears the flow's own fill list, which the ECO passes on.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
# Its hold margin is set in final.tcl.
export ECO_FILL_CELLS = $(FILL_CELLS)
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
