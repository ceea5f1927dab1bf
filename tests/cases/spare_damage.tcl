read_db $env(ODB)
set block [ord::get_db_block]
set prefix [expr {[info exists env(SPARE_PREFIX)] ? $env(SPARE_PREFIX) : "spare"}]
set cluster ${prefix}_00
set net [$block findNet ${cluster}_tie]
$net setDoNotTouch 0

# the first input on the tie net, by name
set inputs [lsort [lmap iterm [$net getITerms] {
  expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" : [continue]}
}]]
lassign [lindex $inputs 0] name pin
set inst [$block findInst $name]
$inst setDoNotTouch 0
[$inst findITerm $pin] disconnect
puts "damage: $name/$pin off ${cluster}_tie"
write_db $env(OUT_FLOATING)

foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $net
puts "damage: cluster $cluster deleted"
write_db $env(OUT_MISSING)
