read_db $env(ODB)
set block [ord::get_db_block]

# one macro unfixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}

# one signal net unrouted
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "damage: [$net getName] unrouted"
    break
  }
}

# one supply pin cut
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
    $iterm disconnect
    puts "damage: [$inst getName]/VDD cut"
    break
  }
}
write_db $env(DAMAGED)
