# Layout settings of the 1.2 GHz speed bin. The bin starts from the settings of releases 1.0 and 1.1 and
# changes below only what a report of the bin gave a reason for.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# clock tree: the balance delay goes ahead of each early gate, so that gates whose enables come from the
# ports take their clock later
export POST_CTS_TCL = $(project_dir)/bin1200/clock.tcl

# timing repair settings, which bin1200/repair.tcl sets for the tree's and global routing's repairs
export PRE_GLOBAL_ROUTE_TCL = $(project_dir)/bin1200/route.tcl

# after detailed routing and the routed repair, the hold trim takes hold buffers off the branches that do not
# need them (bin1200/hold_trim.tcl)
export POST_DETAIL_ROUTE_TCL = $(project_dir)/bin1200/post_route.tcl
# the window of setup ends it reads at the slow corner, and the hold margin it keeps at every corner: the
# flow's hold repair margin and 5 ps more, since with that margin alone a receive port's path read 6.8 ps in
# the flow after its move and 1.5 ps at sign-off (runs/2026-12-25_bin1200.rst, run 7)
export HOLD_TRIM_WINDOW_PS = 100
export HOLD_TRIM_MARGIN_PS = $(shell expr $(HOLD_SLACK_MARGIN) + 5)
