set block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}

# registers by the name that synthesis gave them, without the cell type suffix or escapes
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [dict get $::registers $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop cannot drive another long wire within the slew limit, so a gate reads the copy of the
# signal that repair already made nearest the gates' site, through buffers and inverters. A flop
# counts 40 um farther away than it is, and the weakest cells 60 um.
proc nearest_copy {net polarity} {
  lassign $::site x y
  set best {}
  set best_distance -1
  set queue [list $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue candidate sense]
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {$sense != $polarity} {
          continue
        }
        lassign [centre $inst] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {[string match "SDF*" $master]} {
          set distance [expr {$distance + 40000}]
        } elseif {[string match "*xp*" $master]} {
          set distance [expr {$distance + 60000}]
        }
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      } elseif {[string match "BUFx*" $master]} {
        lappend queue [[$inst findITerm Y] getNet] $sense
      } elseif {[string match "INVx*" $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$sense}]
      }
    }
  }
  return $best
}

# inverse of a register's value
proc inverse_of {name} {
  return [nearest_copy [[[register $name] findITerm QN] getNet] 1]
}

# a register's value, from a copy or from a new inverter
proc value_of {name gate_name} {
  set net [nearest_copy [[[register $name] findITerm QN] getNet] 0]
  if {$net eq {}} {
    set net [gate $gate_name INVx2 [list A [inverse_of $name]]]
  }
  return $net
}

# an input port's net as the logic sees it, behind its input buffer (a buffer or delay cell)
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "eco: port $name has no single input buffer"
  }
  return [nearest_copy [[$buffer findITerm Y] getNet] 1]
}

proc site_of {name} {
  set ::site [centre [register $name]]
}

proc track_net {net} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

# a new gate: inputs are pin and net pairs; returns its output net
proc gate {name cell inputs} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master eco1_$name]
  set out [odb::dbNet_create $::block eco1_${name}_y]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    track_net $net
  }
  [$inst findITerm Y] connect $out
  track_net $out
  lappend ::eco_cells $inst
  return $out
}

# put a gate between a register's D pin and its present next-state net
proc splice {name cell register control} {
  set d [[register $register] findITerm D]
  set next [$d getNet]
  $d disconnect
  set out [gate $name $cell [list A $next B $control]]
  $d connect $out
  return $out
}

# a net of the 1.0 netlist, its nearest copy, or with polarity 0 the nearest copy of its inverse
proc existing {name {polarity 1}} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  set copy [nearest_copy $net $polarity]
  if {$copy eq {}} {
    error "eco: no copy of the inverse of $name"
  }
  return $copy
}

# register window: ID and the ERRCNT write
site_of u_regs/error_out

# Decode nets of the routed 1.0 netlist are read by name here and below. Synthesis gives them the same
# names on every rebuild of 1.0; make eco-decode-nets finds each one's function again by simulating that
# netlist with random values and fails if a name moves, and the equivalence proof of the routed ECO
# netlist against the patched RTL checks every use.
# u_regs/_0210_ is the match of haddr[31:20] with hbase[15:4], _0218_ a bad size, burst or low
# address bit or a mismatch of haddr[19:16], _0172_ a transfer in a decode slot, _0180_ the inverse of
# an ERRCNT offset, which has no copy of the offset itself, and _0224_ a fabric register read that
# decode accepts
set format_ok [gate window_format_ok AND2x2 [list A [existing u_regs/_0210_] B [existing u_regs/_0218_ 0]]]

# ERRCNT write: it now opens a core request instead of an ERROR. The old next state of error_out
# is 1 for such a write exactly when hresetn is high, and it lies beside the gates.
set old_error_next [[[register u_regs/error_out] findITerm D] getNet]
set errcnt_offset [gate window_errcnt_offset INVx1 [list A [existing u_regs/_0180_]]]
set write_ok [gate window_write_ok AND5x2 [list A [existing u_regs/_0172_] B $errcnt_offset \
  C [port_net hwrite] D [inverse_of u_regs/u_core_reset_sync.stage2] E $format_ok]]
set no_counter_write [gate window_no_counter_write NAND2x1 [list A $write_ok B $old_error_next]]
set counter_write [gate window_counter_write INVx1 [list A $no_counter_write]]
splice window_error AND2x2 u_regs/error_out $no_counter_write
splice window_request OR2x2 u_regs/request_open $counter_write

# ID read: the value's two low bits change from 01 to 10
set first_word [gate window_first_word NOR2x1 [list A [port_net haddr\[3\]] B [port_net haddr\[2\]]]]
set no_id_read [gate window_no_id_read NAND2x1 [list A [existing u_regs/_0224_] B $first_word]]
set id_read [gate window_id_read INVx1 [list A $no_id_read]]
splice window_id_0 AND2x2 u_regs/read_data\[0\] $no_id_read
splice window_id_1 OR2x2 u_regs/read_data\[1\] $id_read

# core side: u_tracker/_16814_ is region_errors of the served address, _05903_ the decode state;
# region_errors comes from a small inverter, so each group of new loads gets a buffer of its own
site_of u_tracker/service_state\[0\]
set service_region [gate service_region_buffer BUFx4 [list A [existing u_tracker/_16814_]]]
set no_counter_decode [gate service_no_counter_decode NAND3x2 [list A [existing u_tracker/_05903_] \
  B $service_region C [value_of u_tracker/service_write service_write]]]

# the next states come late from small gates, so each AND starts beside its gate and drives the wire
# to the register itself
foreach register {service_error service_state[0] service_state[1] service_state[3]} {
  splice [string map {[ _ ] {}} $register] AND2x2 u_tracker/$register $no_counter_decode
  set and_gate [lindex $::eco_cells end]
  foreach iterm [[[$and_gate findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $and_gate setLocation {*}[centre [$iterm getInst]]
      $and_gate setPlacementStatus PLACED
    }
  }
}

# the bubble's progress write is dropped for a counter write; the copies of the bubble flag are
# loaded to their slew limit, so the gate takes an inverter of its own
set no_counter_bubble [gate service_no_counter_bubble NAND2x1 [list A [gate service_read_bubble INVx2 \
  [list A [inverse_of u_tracker/rd_service_progress]]] B $service_region]]
splice service_progress_write AND2x2 u_tracker/op_progress_write $no_counter_bubble

# the clear at OP: counter n is cleared by word n of the region; service address bits 4 to 2 are
# decoded to words 0, 1, 2 and 4 on nets _05897_, _05893_, _06083_ and _06153_, and to word 3
# inverted on _06121_, which has no inverted copy
set op_bubble [gate service_op_bubble INVx4 [list A [inverse_of u_tracker/op_service_progress]]]
site_of u_tracker/errors\[2\].count\[0\]

# the inverter starts a third of the way from its flop to the counters, which lie 50 um apart,
# since the flop has the weaker drive
set op_flop [centre [register u_tracker/op_service_progress]]
set op_inverter [lindex $::eco_cells end]
$op_inverter setLocation [expr {(2 * [lindex $op_flop 0] + [lindex $::site 0]) / 3}] \
  [expr {(2 * [lindex $op_flop 1] + [lindex $::site 1]) / 3}]
$op_inverter setPlacementStatus PLACED
set counter_region [gate service_counter_region_buffer BUFx4 [list A [existing u_tracker/_16814_]]]
set words [list [existing u_tracker/_05897_] [existing u_tracker/_05893_] [existing u_tracker/_06083_] \
  [gate service_word_3 INVx2 [list A [existing u_tracker/_06121_]]] [existing u_tracker/_06153_]]
foreach counter {0 1 2 3 4} word $words {
  set keep [gate service_keep_$counter NAND3x2 [list A $op_bubble B $counter_region C $word]]
  for {set bit 0} {$bit < 16} {incr bit} {
    splice count_${counter}_$bit AND2x2 u_tracker/errors\[$counter\].count\[$bit\] $keep
  }
}

puts "eco: [llength $::eco_cells] cells added, [llength $::eco_nets] nets touched"
