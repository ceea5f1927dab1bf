include $(dir $(lastword $(MAKEFILE_LIST)))../bin1200/config.mk

# spare cells, placed and fixed with the power grid, ahead of the logic
export POST_PDN_TCL = $(project_dir)/spare/post_grid.tcl
export SPARE_PREFIX = spare
export SPARE_CELLS = NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 XOR2x1 1 INVx1 1 INVx3 1 BUFx2 1 BUFx4 1 \
  DFFHQNx1 2 TIEHIx1 1
export SPARE_PITCH = 24
export SPARE_PITCH_DENSE = 16
export SPARE_EDGE_KEEPOUT = 5
export SPARE_PIN_EDGE_KEEPOUT = 1
export SPARE_CLUSTERS = 77

# the bin's clock tree and repair, with the port nets held
export POST_CTS_TCL = $(project_dir)/spare/clock.tcl
export SPARE_BIN_CLOCK_TCL = $(project_dir)/bin1200/clock.tcl

export SPARE_REACH_MAX_UM = 25
export SPARE_REACH_P95_UM = 18

# after the bin's routed repair and hold trim, the constraints read again and a setup repair on the extracted
# wires: sign-off read the receive intake's slot gate enable 14 ps later than the flow (base layout 1, -4.0 ps)
export POST_DETAIL_ROUTE_TCL = $(project_dir)/spare/post_route.tcl
export ROUTED_SETUP_REPAIR_TCL = $(project_dir)/tools/routed_setup_repair.tcl
export ROUTED_SETUP_MARGIN_PS = 10
