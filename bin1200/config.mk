include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# clock tree
# Balance delay is placed ahead of each early gate, so gates enabled from the ports are clocked later.
export POST_CTS_TCL = $(project_dir)/bin1200/clock.tcl

# repair settings
export PRE_GLOBAL_ROUTE_TCL = $(project_dir)/bin1200/route.tcl

# routed repair and hold trim
export POST_DETAIL_ROUTE_TCL = $(project_dir)/bin1200/post_route.tcl
# The trim keeps 5 ps above the hold repair margin, because with that margin alone a moved receive port
# path read 6.8 ps in the flow and 1.5 ps at sign-off (run 7 of the bin's run record).
export HOLD_TRIM_WINDOW_PS = 100
export HOLD_TRIM_MARGIN_PS = $(shell expr $(HOLD_SLACK_MARGIN) + 5)
