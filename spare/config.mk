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
export SPARE_CLUSTERS = 63

export SPARE_REACH_MAX_UM = 25
export SPARE_REACH_P95_UM = 18
