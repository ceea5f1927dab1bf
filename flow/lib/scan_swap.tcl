set db [ord::get_db]
set block [ord::get_db_block]

# scan twin of each plain flop; SDFH and SDFL have QN only, so flops with Q get an inverter behind
set twins {
  DFFHQNx1 {SDFHx1 QN} DFFHQNx2 {SDFHx2 QN} DFFHQNx3 {SDFHx3 QN} DFFHQx4 {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN} DFFLQNx2 {SDFLx2 QN} DFFLQNx3 {SDFLx3 QN} DFFLQx4 {SDFLx4 Q}
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> kind vt]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    error "scan swap: $master of [$inst getName] has no scan twin"
  }
  lassign [dict get $twins $kind] twin output
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster ${twin}_ASAP7_75t_$vt] "${name}.scan"]

  [$scan findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan findITerm D] connect [[$inst findITerm D] getNet]
  set out [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name

  if {$output eq "QN"} {
    if {$out ne "NULL"} {
      [$scan findITerm QN] connect $out
    }
  } elseif {$out ne "NULL"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}.q"]
    set complement [odb::dbNet_create $block "${name}.qn"]
    [$scan findITerm QN] connect $complement
    [$inverter findITerm A] connect $complement
    [$inverter findITerm Y] connect $out
    incr inverted
  }
  incr swapped
}

# the stitch connects SE and SI once cells have places
puts "scan swap: $swapped flops swapped, $inverted of them with an inverter for Q"
