# Partition ulf_group

ULF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ULF_RTL_FILES ?= $(sort $(wildcard $(ULF_ROOT)/rtl/*.sv))
ULF_FLOOR_DIR ?= $(WORK_HOME)/floorplan

export ULF_ROOT
export DESIGN_NAME = ulf_group
export PLATFORM = ihp-sg13g2
export ULF_FLOW_SDC = $(ULF_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc
export ULF_CONSTRAINTS = $(ULF_ROOT)/constraints

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ULF_RTL_FILES)
export SDC_FILE = $(ULF_FLOW_SDC)
export LOAD_ADDITIONAL_FILES = 0
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CORNERS = slow fast
include $(ULF_ROOT)/flow/common/sram.mk

# Floorplan
-include $(ULF_FLOOR_DIR)/outline.mk
export FOOTPRINT_TCL = $(ULF_FLOOR_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(ULF_ROOT)/flow/common/scan_replace.tcl
export MAKE_TRACKS = $(ULF_ROOT)/flow/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(ULF_ROOT)/flow/common/fastroute.tcl
export PDN_TCL = $(ULF_ROOT)/flow/ulf_group/pdn.tcl
export TAPCELL_TCL = $(ULF_ROOT)/flow/common/tapcell.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ULF_ROOT)/flow/common/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ULF_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ULF_ROOT)/flow/ulf_group/place_ties.tcl
export POST_RESIZE_TCL = $(ULF_ROOT)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(ULF_ROOT)/flow/common/connect_supplies.tcl
export ULF_SCAN_EDGE = north
export PLACE_DENSITY = 0.60
# Repair slew and capacitance with 20% in hand, since routed wires came out longer than the estimates and sign-off's
# slow extraction reads them above the flow's
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Keep leaf clusters of 8, the largest that the library's fanout limit allows: clusters of 6 added 14 leaf buffers and
# 1.4% of clock power and left the spread of the registers' clock arrival as it was
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Build the tree from sg13g2_buf_8. Left to choose, the tree builder sizes every buffer for a wire the height of the
# core and takes sg13g2_buf_16 throughout; sg13g2_buf_8 gave 38% less clock power and half the tree's area at the same
# insertion delay, with clock pins at 103 ps at typical in the estimate
export CTS_BUF_LIST = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ULF_ROOT)/flow/ulf_group/pre_cts.tcl
export POST_CTS_TCL = $(ULF_ROOT)/flow/ulf_group/post_cts.tcl
# Repair hold to 0.05 ns, since the SRAM clock lead covers the SRAM pins and 0.1 ns doubled the hold buffers on scan paths
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Repair setup to 0.5 ns after the tree and at global route, since routed and extracted paths read up to 0.45 ns
# slower than at global route. On the release 1.2 placement the worst path had 0.65 ns there, so no margin up to
# 0.5 ns changed a cell.
export SETUP_SLACK_MARGIN = 0.5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(ULF_ROOT)/flow/ulf_group/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Fix the spare cells again after the antenna repairs of global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(ULF_ROOT)/flow/common/fix_spares.tcl
export POST_DETAIL_ROUTE_TCL = $(ULF_ROOT)/flow/common/fix_spares.tcl

# Views
export ABSTRACT_SOURCE ?= 6_views
# Clock transition at the clk_word pins of the routed top, where an sg13g2_buf_8 beside each pin drives only the
# partition's pin buffer: the fastest of the four pins (0.039 to 0.042 ns at slow, 0.025 to 0.028 at typical, 0.017
# to 0.019 at fast, scripts/partition_context.tcl on release 1.3), since a faster clock gives earlier outputs, the
# case of hold at the top. The 0.078 ns at fast that release 1.0's pins gave put the outputs 23 ps later.
export ULF_VIEW_CLOCK_TRANSITIONS = slow 0.039 typ 0.025 fast 0.017
# Transition limit at each input pin: the smaller of the rising and falling transitions that the partition's own
# constraints give there (sg13g2_buf_4 into 0.18 pF at clk_word and 0.30 pF at the data inputs, with the pin's own
# net), times 0.95. The 5% was set while the views were written from the flow's extraction, against which sign-off's
# fast extraction gave transitions at the inputs up to 3.6% lower (release 1.3). The views now read sign-off's
# extraction of their corner, and the 5% stays as a margin, so that no limit rises above the partition's own figure.
export ULF_VIEW_LIMIT_SCALE = 0.95

# ECO
# Leave 0.04 ns of hold. The margin was set while the flat sessions read a later revision of the cell library than
# sign-off, and it is kept so that the partition's layout stays as signed off. On sign-off's library, hold inside a
# partition reads the same flat as alone, within 1 ps.
export ULF_ECO_HOLD_MARGIN = 0.04
export ULF_ECO_ROUTE_PASSES = 8
