# a copy of the routed layout with one macro unfixed, one signal net unrouted and one supply pin cut
read_db $env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "damage: [$net getName] unrouted"
    break
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
    $iterm disconnect
    puts "damage: [$inst getName]/VDD cut"
    break
  }
}
write_db $env(DAMAGED)
