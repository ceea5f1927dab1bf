read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival of the built tree, which
# the constraints look up once the tree is marked as built. write_sdc then
# gives every budget its reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
