flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(patsubst %/,%,$(dir $(flow_dir)))

export PLATFORM        = asap7
export DESIGN_NAME     = coe
export DESIGN_NICKNAME = coe

# design inputs
export VERILOG_FILES = $(wildcard $(project_dir)/rtl/*.v)
export SDC_FILE     ?= $(project_dir)/constraints/coe_flow.sdc

# the flow unsets SDC_FILE before the clock tree, where the constraints are read again
export FLOW_SDC = $(SDC_FILE)

# cells: LVT first, so taps, ties and fill are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

macros = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the macros have a typical view only, which serves both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# kept out: flops without a scan twin, scan flops and clock gates (the netlist brings those), and
# every weak cell but the delay cells (HB*xp67), which hold repair needs on the scan links
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# every stage
export LAYER_PARASITICS_FILE = $(flow_dir)/lib/setup.tcl
export SKIP_REPORT_METRICS   = 1

# floorplan
export PRE_FLOORPLAN_TCL   = $(flow_dir)/lib/floorplan.tcl
export FOOTPRINT_TCL       = $(flow_dir)/lib/pins.tcl
export POST_FLOORPLAN_TCL  = $(flow_dir)/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/lib/macros.tcl
export TAPCELL_TCL         = $(flow_dir)/lib/taps.tcl
export PDN_TCL             = $(flow_dir)/lib/power_grid.tcl
export POST_PDN_TCL        = $(flow_dir)/lib/post_grid.tcl

# macro supply stacks: the specification's powers, current per stack and the band cleared along each pin edge
export MACRO_POWER_MW        = fakeregfile_128x64 4.0 fakeregfile_64x64 4.0 fakeram7_64x256 6.0 fakeram_256x128 6.0
export MACRO_STACK_CURRENT   = 0.065
export MACRO_STACK_CLEARANCE = 2.5

# the die frozen with the RTL of release 1.0, 1.5:1 at 62% starting utilization
export FLOORPLAN_DIE         = 211.410 140.940
export REMOVE_ABC_BUFFERS  = 1

# routing layers; M8 and M9 carry the power grid only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY         = 0.68

# slew repair aims 20% under the grade's limits, since the routed wires come out longer than the estimate
export SLEW_MARGIN           = 20
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# cells swell where trial routes pass 80% of capacity, leaving room at the macros' pin edges and the
# west pins for the buffers that repair adds after the tree
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/lib/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/lib/placement.tcl
export SCAN_CHAIN_MAX        = 600
export SCAN_LAST_CLOCKS      = hclk

# clock tree: a buffered trunk to the root gates, the tree builder below them
export PRE_CTS_TCL            = $(flow_dir)/lib/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_FANOUT     = 4
export CLOCK_BALANCE_BUFFER   = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEP     = 30
# timing repair waits until the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(flow_dir)/lib/clock.tcl
export HOLD_SLACK_MARGIN      = 5

# setup repair removes no buffers, so that every port keeps its own
export SKIP_BUFFER_REMOVAL    = 1

# routing
export PRE_GLOBAL_ROUTE_TCL  = $(flow_dir)/lib/route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(flow_dir)/lib/via_keepout.tcl
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/lib/post_route.tcl
export FLOW_LIB              = $(flow_dir)/lib

# finishing: the fakeregfiles have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
