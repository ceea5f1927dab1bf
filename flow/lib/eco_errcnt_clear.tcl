# ECO 1: a write clears an ERRCNT word, and ID reads 0x434F4502
# Every change is a gate on the D pin of a register whose next state the patched RTL changes, so no
# 1.0 cell is removed. The gates read register outputs (QN, so the true value is the inverse) and
# the buffered input ports.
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

# register window: ID and the ERRCNT write
site_of u_regs/error_out
foreach pin {hsel htrans[1] hready hwrite hsize[0] hsize[1] hsize[2] hburst[0] hburst[1] hburst[2]} {
  set port($pin) [port_net $pin]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set port(haddr[$bit]) [port_net haddr\[$bit\]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set port(hbase[$bit]) [port_net hbase\[$bit\]]
}

# decode slot of a transfer
set ready_out [gate window_ready INVx1 [list A [inverse_of u_regs/ready_out]]]
set no_error_first [gate window_no_error_first OR2x2 [list A [inverse_of u_regs/error_out] B $ready_out]]
set slot [gate window_slot AND5x2 [list A $port(hsel) B $port(htrans\[1\]) C $port(hready) \
  D [inverse_of u_regs/request_open] E $no_error_first]]

# format: single 32-bit aligned word in this window
set format_zeros_1 [gate window_format_1 NOR3x1 [list A $port(hsize\[2\]) B $port(hsize\[0\]) C $port(haddr\[1\])]]
set format_zeros_2 [gate window_format_2 NOR3x1 [list A $port(haddr\[0\]) B $port(hburst\[0\]) C $port(hburst\[1\])]]
set single [gate window_single INVx1 [list A $port(hburst\[2\])]]
set format [gate window_format AND4x2 [list A $format_zeros_1 B $format_zeros_2 C $single D $port(hsize\[1\])]]
set matches {}
for {set bit 0} {$bit < 16} {incr bit} {
  set high [expr {$bit + 16}]
  lappend matches [gate window_base_$bit XNOR2x1 [list A $port(haddr\[$high\]) B $port(hbase\[$bit\])]]
}
set groups {}
foreach {a b c d} $matches {
  lappend groups [gate window_base_group_[llength $groups] AND4x1 [list A $a B $b C $c D $d]]
}
set base [gate window_base AND4x2 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
set accepted [gate window_accepted AND3x2 [list A $slot B $format C $base]]

# engine region offsets
set high_zero_1 [gate window_high_1 NOR3x1 [list A $port(haddr\[15\]) B $port(haddr\[14\]) C $port(haddr\[13\])]]
set high_zero_2 [gate window_high_2 NOR3x1 [list A $port(haddr\[12\]) B $port(haddr\[11\]) C $port(haddr\[10\])]]
set high_zero_3 [gate window_high_3 NOR3x1 [list A $port(haddr\[9\]) B $port(haddr\[8\]) C $port(haddr\[7\])]]
set engine [gate window_engine AND3x2 [list A $high_zero_1 B $high_zero_2 C $high_zero_3]]

# ERRCNT write: 0x40 to 0x50, outside a core reset; it now opens a core request instead of an ERROR
set counter_offset [gate window_counter_offset AOI221x1 [list A1 $port(haddr\[3\]) A2 $port(haddr\[4\]) \
  B1 $port(haddr\[2\]) B2 $port(haddr\[4\]) C $port(haddr\[5\])]]
# the old next state of error_out is 1 for such a write exactly when hresetn is high, and it lies beside the gates
set old_error_next [[[register u_regs/error_out] findITerm D] getNet]
set write_open [gate window_write_open AND5x2 [list A $accepted B $engine C $port(hwrite) D $old_error_next \
  E [inverse_of u_regs/u_core_reset_sync.stage2]]]
set counter_write [gate window_counter_write AND3x2 [list A $write_open B $counter_offset C $port(haddr\[6\])]]
set no_counter_write [gate window_no_counter_write INVx2 [list A $counter_write]]
splice window_error AND2x2 u_regs/error_out $no_counter_write
splice window_request OR2x2 u_regs/request_open $counter_write

# ID read: the value's two low bits change from 01 to 10
set low_zero_1 [gate window_low_1 NOR3x1 [list A $port(haddr\[6\]) B $port(haddr\[5\]) C $port(haddr\[4\])]]
set low_zero_read [gate window_low_read NOR3x1 [list A $port(haddr\[3\]) B $port(haddr\[2\]) C $port(hwrite)]]
set id_read [gate window_id_read AND4x2 [list A $accepted B $engine C $low_zero_1 D $low_zero_read]]
set no_id_read [gate window_no_id_read INVx2 [list A $id_read]]
splice window_id_0 AND2x2 u_regs/read_data\[0\] $no_id_read
splice window_id_1 OR2x2 u_regs/read_data\[1\] $id_read

# core side: region of the counters in the served address
site_of u_tracker/service_state\[0\]
proc address_inverse {bit} {
  return [inverse_of u_tracker/service_address\[$bit\]]
}
set service_high_1 [gate service_high_1 AND5x2 [list A [address_inverse 15] B [address_inverse 14] \
  C [address_inverse 13] D [address_inverse 12] E [address_inverse 11]]]
set service_high_1 [gate service_high_1_buffer BUFx4 [list A $service_high_1]]
set service_high_2 [gate service_high_2 AND5x2 [list A [address_inverse 10] B [address_inverse 9] \
  C [address_inverse 8] D [address_inverse 7] E [address_inverse 5]]]

# bits 10 to 5 lie together far from the rest, so bit 6 joins them there and one buffer carries the result
site_of u_tracker/service_address\[6\]
set service_middle [gate service_middle AND2x2 [list A $service_high_2 B [value_of u_tracker/service_address\[6\] service_bit_6]]]
set service_middle [gate service_middle_buffer BUFx4 [list A $service_middle]]
site_of u_tracker/service_state\[0\]
set service_word_end [gate service_word_end AO21x2 [list A1 [address_inverse 3] A2 [address_inverse 2] B [address_inverse 4]]]

# decode of a counter write: it now goes to the progress bubble with no error
set decode_state [gate service_decode_state AND4x2 [list A [inverse_of u_tracker/service_state\[1\]] \
  B [inverse_of u_tracker/service_state\[2\]] C [inverse_of u_tracker/service_state\[3\]] \
  D [inverse_of u_tracker/service_state\[4\]]]]
set decode_write [gate service_decode_write NOR2x1 [list A [inverse_of u_tracker/service_state\[0\]] \
  B [inverse_of u_tracker/service_write]]]
set counter_decode [gate service_counter_decode AND5x2 [list A $decode_state B $decode_write C $service_high_1 \
  D $service_middle E $service_word_end]]
set no_counter_decode [gate service_no_counter_decode INVx2 [list A $counter_decode]]
splice service_error AND2x2 u_tracker/service_error $no_counter_decode
foreach bit {0 1 3} {
  splice service_state_$bit AND2x2 u_tracker/service_state\[$bit\] $no_counter_decode
}

# the bubble's progress write is dropped for a counter write
set counter_bubble [gate service_counter_bubble AND4x2 [list A [value_of u_tracker/rd_service_progress service_read_bubble] \
  B $service_high_1 C $service_middle D $service_word_end]]
set no_counter_bubble [gate service_no_counter_bubble INVx2 [list A $counter_bubble]]
splice service_progress_write AND2x2 u_tracker/op_progress_write $no_counter_bubble

# the clear at OP: word n of the counters clears ERRCNT(n+1)
set op_bubble [gate service_op_bubble INVx2 [list A [inverse_of u_tracker/op_service_progress]]]
set clear_any [gate service_clear_any AND3x4 [list A $op_bubble B $service_high_1 C $service_middle]]
site_of u_tracker/errors\[2\].count\[0\]
foreach bit {2 3 4} {
  set word_bit($bit) [value_of u_tracker/service_address\[$bit\] service_word_$bit]
  set word_bit_inverse($bit) [address_inverse $bit]
}
set clear_low [gate service_clear_low AND2x4 [list A $clear_any B $word_bit_inverse(4)]]
set clear_high [gate service_clear_high AND2x2 [list A $clear_any B $word_bit(4)]]
for {set counter 0} {$counter < 5} {incr counter} {
  set select [list A [expr {$counter >= 4 ? $clear_high : $clear_low}]]
  foreach bit {3 2} pin {B C} {
    if {($counter >> ($bit - 2)) & 1} {
      lappend select $pin $word_bit($bit)
    } else {
      lappend select $pin $word_bit_inverse($bit)
    }
  }
  set keep [gate service_keep_$counter NAND3x2 $select]
  for {set bit 0} {$bit < 16} {incr bit} {
    splice count_${counter}_$bit AND2x2 u_tracker/errors\[$counter\].count\[$bit\] $keep
  }
}

puts "eco: [llength $::eco_cells] cells added, [llength $::eco_nets] nets touched"
