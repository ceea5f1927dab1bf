# one round of a metal and placement change on a routed database; the change itself is the
# script named by ECO_CHANGE_TCL, which edits cells and nets and lists in ::eco_nets the nets it touched
remove_fillers
global_route -start_incremental
source $::env(ECO_CHANGE_TCL)
detailed_placement

# the router keeps wires that still end on the old pins, so the touched nets lose theirs first
foreach name $::eco_nets {
  odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
}
global_route -end_incremental
detailed_route
filler_placement $::env(FILL_CELLS)
global_connect
