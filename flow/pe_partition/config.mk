# PE partition: ORFS settings, by stage

export DESIGN_NAME = pe_partition
export PLATFORM = asap7
export NUM_CORES = 8

LEVEL_DIR = flow/pe_partition
COMMON_DIR = flow/common
RTL_DIR ?= rtl

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,yakushima_pkg.sv pe_partition.sv pe.sv fp16_mul.sv fp32_add.sv) \
                       $(COMMON_DIR)/clock_gate_asap7.v
export SDC_FILE = constraints/pe_partition/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1

# Libraries: slow corner for synthesis, slow and fast for repair
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# Adders are left to ABC, and the generic ABC pass is skipped. At placement this gave 130 ps of
# setup slack at SS, against -44 ps with the kit's adder map (FAx1, HAxp5), for 5% more area.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline is frozen in outline.mk. floorplan.py writes the synthesized area into floorplan.json
# with the outline that 58% would give, and check_floorplan.py holds the start near 58%.
export FLOORPLAN_ROWS = 96
export FLOORPLAN_UTILIZATION = 0.58
export FLOORPLAN_GRID_UM = 0.432
export FLOORPLAN_MARGIN_UM = 0.432 0.27
include $(LEVEL_DIR)/outline.mk
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_EXCLUDE_MODULES = sync_2ff* reset_sync*

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
# Port buffers, repair and hold buffers join the supply nets after each step that adds them.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export SCAN_CHAINS = 4
export PALETTE_PIN_SPAN_UM = 30
export SPINE_PINS_PER_RUN = 20

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold inside a block reads a few ps worse in flat timing than alone, so a small margin is kept.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 10
# Routed slews came out up to 60% over the estimate on the scan enable tree (508 ps at FF against
# the 320 ps limit, run P3), so repair_design aims 30% under the limit.
export SLEW_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/supply_connect.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/supply_connect.tcl
export OR_SEED = 7

# Finishing
# The SLVT share must stay at or below 25%, so the routed block is brought under 24%.
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/vt_recover.tcl
export SLVT_SHARE_TARGET = 0.24
export SLVT_SWAP_SLACK_PS = 60
