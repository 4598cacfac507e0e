# Top cesena_ulf with four hardened ulf_group partitions

ULF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ULF_RTL_FILES ?= $(sort $(wildcard $(ULF_ROOT)/rtl/*.sv))
ULF_FLOOR_DIR ?= $(WORK_HOME)/floorplan
ULF_GROUP_VIEWS ?= $(WORK_HOME)/../ulf_group/views

export ULF_ROOT
export DESIGN_NAME = cesena_ulf
export PLATFORM = ihp-sg13g2
export ULF_FLOW_SDC = $(ULF_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc
export ULF_CONSTRAINTS = $(ULF_ROOT)/constraints

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Synthesize the ID cells' tie pairs in place of their model
export VERILOG_FILES = $(filter-out %/ulf_id_cell.sv,$(ULF_RTL_FILES)) $(ULF_ROOT)/flow/cesena_ulf/ulf_id_cell.sv
export SYNTH_BLACKBOXES = ulf_group
export SYNTH_SCRIPT = $(ULF_ROOT)/flow/cesena_ulf/synth.tcl
export SDC_FILE = $(ULF_FLOW_SDC)
export LOAD_ADDITIONAL_FILES = 0
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CORNERS = slow fast
include $(ULF_ROOT)/flow/common/sram.mk

# Floorplan
-include $(ULF_FLOOR_DIR)/outline.mk
# Hold the ID cells from the first step, ahead of the floorplan's tie repair
export PRE_FLOORPLAN_TCL = $(ULF_ROOT)/flow/cesena_ulf/id_cells.tcl
export FOOTPRINT_TCL = $(ULF_FLOOR_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(ULF_ROOT)/flow/common/scan_replace.tcl
export MAKE_TRACKS = $(ULF_ROOT)/flow/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(ULF_ROOT)/flow/common/fastroute.tcl
# Give Metal3 a little more of its capacity than in the partition, for the same three cells over
export ULF_METAL3_ADJUSTMENT = 0.4
export PDN_TCL = $(ULF_ROOT)/flow/cesena_ulf/pdn.tcl
export POST_PDN_TCL = $(ULF_ROOT)/flow/cesena_ulf/supply_pins.tcl
export TAPCELL_TCL = $(ULF_ROOT)/flow/common/tapcell.tcl

# Read the partition views, one timing view a corner, once they exist
ifneq ($(wildcard $(ULF_GROUP_VIEWS)/ulf_group.lef),)
export ADDITIONAL_LEFS += $(ULF_GROUP_VIEWS)/ulf_group.lef
export ADDITIONAL_SLOW_LIBS += $(ULF_GROUP_VIEWS)/ulf_group_slow.lib
export ADDITIONAL_FAST_LIBS += $(ULF_GROUP_VIEWS)/ulf_group_fast.lib
endif

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ULF_ROOT)/flow/common/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ULF_ROOT)/flow/cesena_ulf/place_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(ULF_ROOT)/flow/cesena_ulf/place_ties.tcl
export POST_RESIZE_TCL = $(ULF_ROOT)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(ULF_ROOT)/flow/common/connect_supplies.tcl
export ULF_SCAN_EDGE = east
export PLACE_DENSITY = 0.60
# Repair slew and capacitance with 20% in hand, since routed wires came out longer than the estimates and sign-off's
# slow extraction reads them above the flow's
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Trunk of the word clock along the band: a spine fed at the band's centre, which gave less insertion, fewer delay
# cells and fewer hold buffers than a serial trunk from the west pin
export ULF_CLOCK_TRUNK ?= spine
export PRE_CTS_TCL = $(ULF_ROOT)/flow/cesena_ulf/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ULF_ROOT)/flow/cesena_ulf/post_cts.tcl
export ULF_GROUP_LIB_SLOW = $(ULF_GROUP_VIEWS)/ulf_group_slow.lib
# Repair hold to 0.05 ns here, since the ECO repairs it again on sign-off's parasitics and 0.1 ns doubled the hold
# buffers on scan paths between taps
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Repair setup to 0.3 ns after the tree and at global route, since sign-off's extraction read paths up to 0.9 ns
# slower than the flow's estimates
export SETUP_SLACK_MARGIN = 0.3

# Routing
# Give the global router more rounds, since the buffered band left three cells one track over after 30 rounds, in
# the channel between the SRAM rows
# Resistance-aware routing is left off: with it, the incremental routing of repair_design stopped on GRT-0183 (heap
# underflow in 3D maze routing, a known fault of this OpenROAD release)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ULF_ROOT)/flow/cesena_ulf/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Fix the spare cells again after the antenna repairs of global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(ULF_ROOT)/flow/common/fix_spares.tcl
export POST_DETAIL_ROUTE_TCL = $(ULF_ROOT)/flow/common/fix_spares.tcl

# Final
# Merge the routed partition's layout into the top's GDS once it exists
ULF_GROUP_GDS ?= $(WORK_HOME)/../ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.gds
ifneq ($(wildcard $(ULF_GROUP_GDS)),)
export ADDITIONAL_GDS += $(ULF_GROUP_GDS)
endif

# ECO
# Leave 0.05 ns of hold
export ULF_ECO_HOLD_MARGIN = 0.05
# Give the detailed router as many passes as the flow's own routing, since 12 passes left 77 violations on the
# nets that the ECO splits or rebuilds across the interleaver SRAMs, still falling
export ULF_ECO_ROUTE_PASSES = 64
# Keep the ECO's global routing off the SRAMs on every layer above them, so that a net that the ECO splits
# crosses the SRAM rows in the channels, as the flow's own routing does. With Metal4 alone kept off, the net from
# a long-wire buffer below interleaver SRAM 3 to a gate above it was routed across the SRAM and left three shorts
# on Metal5 to the SRAM's supply straps after 64 passes and a second route.
export ULF_ECO_SRAM_KEEPOUT = Metal4 Metal5 TopMetal1
