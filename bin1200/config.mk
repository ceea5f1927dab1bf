# Layout settings of the 1.2 GHz speed bin. The bin starts from the settings of releases 1.0 and 1.1 and
# changes below only what a report of the bin gave a reason for.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# clock tree: the balance delay goes ahead of each early gate, so that gates whose enables come from the
# ports take their clock later
export POST_CTS_TCL = $(project_dir)/bin1200/clock.tcl

# timing repair settings, which bin1200/repair.tcl sets for the tree's and global routing's repairs
export PRE_GLOBAL_ROUTE_TCL = $(project_dir)/bin1200/route.tcl
