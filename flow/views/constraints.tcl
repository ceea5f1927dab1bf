read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_spef $::env(SPEF)

# port budgets count from the built tree's mean clock arrival, and write_sdc gives each its reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
