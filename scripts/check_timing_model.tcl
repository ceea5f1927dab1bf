set script [file normalize [info script]]
set corners {SS FF}

proc fail {detail} {
  puts "check_timing_model: FAIL $detail"
  exit 1
}

foreach name {VIEWS WORK LIBS_SS LIBS_FF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
set views [file normalize $env(VIEWS)]
set work [file normalize $env(WORK)]

# port groups, each with the name patterns of its ports
set groups {
  rx_ {rx_*}
  lc_ {lc_*}
  wr_ {wr_*}
  tx_ {tx_*}
  cpl_ {cpl_*}
  ahb {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hresetn hrdata* hreadyout hresp}
  hbase {hbase*}
  scan {scan_in* scan_out*}
  test {scan_en test_mode}
  reset {core_rst_n}
}

# differences allowed between the model and flat timing, in ps, by corner and
# port direction, as derived in the integration notes
set tolerance {SS {input 6.8 output 8.3} FF {input 6.6 output 8.3}}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# clock of every port, from the port delays of the standalone constraints
proc port_clocks {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set clocks {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> direction clock port]} {
      dict set clocks $port $clock
    }
  }
  return $clocks
}

if {![info exists env(TIMING_MODEL_SIDE)]} {
  if {![info exists env(ANALYZE)] || $env(ANALYZE) eq ""} {
    fail "ANALYZE, the command that runs a timing script, is not set"
  }
  foreach corner $corners {
    foreach path [list coe.v coe_func.sdc coe_$corner.spef coe_$corner.lib] {
      if {![file readable [file join $views $path]]} {
        fail "cannot read [file join $views $path]"
      }
    }
  }
  file mkdir $work

  # one timing session for each side and corner
  foreach corner $corners {
    foreach side {flat model} {
      set log [file join $work $side-$corner.log]
      set env(TIMING_MODEL_SIDE) $side
      set env(TIMING_MODEL_CORNER) $corner
      set status [catch {exec {*}$env(ANALYZE) $script > $log 2>@1}]
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {$status || ![regexp -line {^check_timing_model: session done$} $text]} {
        foreach line [split $text \n] {
          if {[string match "check_timing_model: FAIL*" $line]} {
            puts $line
          }
        }
        fail "the $side session at $corner did not finish, see $log"
      }
      foreach line [split $text \n] {
        if {[regexp {^port (\S+) (input|output) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port direction clock a b c d]} {
          dict set figures $corner $side $port [list $direction $clock $a $b $c $d]
        }
      }
      if {![dict exists $figures $corner $side]} {
        fail "no port figures in $log"
      }
    }
  }

  # per port: setup and hold required times of an input, latest and earliest
  # arrival of an output, each the worse of rise and fall
  proc worst {direction values} {
    lassign $values max_rise max_fall min_rise min_fall
    set result {}
    if {$direction eq "input"} {
      set pairs [list [list $max_rise $max_fall] min [list $min_rise $min_fall] max]
    } else {
      set pairs [list [list $max_rise $max_fall] max [list $min_rise $min_fall] min]
    }
    foreach {pair pick} $pairs {
      set known {}
      foreach value $pair {
        if {$value ne "none"} {
          lappend known $value
        }
      }
      if {[llength $known] == 0} {
        lappend result none
      } else {
        lappend result [tcl::mathfunc::$pick {*}$known]
      }
    }
    return $result
  }

  set faults {}
  set lines {}
  set format "%-6s %-6s %-14s %5s %9s %9s %8s  %s"
  lappend lines [format $format corner group quantity ports model flat diff "worst port"]
  foreach corner $corners {
    set rows {}
    set counts {}
    set missing {}
    dict for {port flat} [dict get $figures $corner flat] {
      set group [group_of $port]
      if {$group eq ""} {
        continue
      }
      set seen($corner,$group) 1
      if {![dict exists $figures $corner model $port]} {
        lappend faults "$corner: port $port is not in the model"
        continue
      }
      set model [dict get $figures $corner model $port]
      set direction [lindex $flat 0]
      if {$direction ne [lindex $model 0]} {
        lappend faults "$corner: port $port is an $direction flat and an [lindex $model 0] in the model"
        continue
      }
      if {$direction eq "input"} {
        set quantities {setup hold}
      } else {
        set quantities {"late output" "early output"}
      }
      foreach quantity $quantities flat_value [worst $direction [lrange $flat 2 end]] \
        model_value [worst $direction [lrange $model 2 end]] {
        if {$flat_value eq "none" && $model_value eq "none"} {
          continue
        }
        if {$flat_value eq "none" || $model_value eq "none"} {
          lappend missing "$port $quantity (flat $flat_value, model $model_value)"
          set difference inf
        } else {
          set difference [expr {$model_value - $flat_value}]
        }
        set key [list $group $quantity]
        if {![dict exists $rows $key] || $difference eq "inf" ||
            ([dict get $rows $key difference] ne "inf" && abs($difference) > abs([dict get $rows $key difference]))} {
          dict set rows $key [dict create difference $difference model $model_value flat $flat_value port $port]
        }
        dict incr counts $key
      }
    }
    foreach {group patterns} $groups {
      foreach quantity {setup hold "late output" "early output"} {
        set key [list $group $quantity]
        if {![dict exists $rows $key]} {
          continue
        }
        set row [dict get $rows $key]
        set difference [dict get $row difference]
        set shown [expr {$difference eq "inf" ? "none" : [format %+.1f $difference]}]
        set model_value [dict get $row model]
        set flat_value [dict get $row flat]
        if {$model_value ne "none"} {
          set model_value [format %.1f $model_value]
        }
        if {$flat_value ne "none"} {
          set flat_value [format %.1f $flat_value]
        }
        set limit [dict get $tolerance $corner [expr {$quantity in {setup hold} ? "input" : "output"}]]
        set note [dict get $row port]
        if {$difference eq "inf" || abs($difference) > $limit} {
          append note ", over $limit ps"
          lappend faults "$corner $group $quantity: model $model_value ps, flat $flat_value ps at [dict get $row port]"
        }
        lappend lines [format $format $corner $group $quantity [dict get $counts $key] $model_value $flat_value $shown $note]
        set compared($corner,$group) 1
      }
      if {![info exists seen($corner,$group)]} {
        lappend lines [format "%-6s %-6s %s" $corner $group "no port delay in the func constraints, not compared"]
      } elseif {![info exists compared($corner,$group)]} {
        lappend lines [format "%-6s %-6s %s" $corner $group "no path timed in func, in the model or flat"]
      }
    }
    foreach item $missing {
      lappend faults "$corner: only one side times $item"
    }
  }

  set report [file join $work timing_model.txt]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "check_timing_model: $fault"
    }
    fail "[llength $faults] differences over the tolerance or ports timed on one side only"
  }
  puts "check_timing_model: PASS"
  exit 0
}

# one side at one corner
set side $env(TIMING_MODEL_SIDE)
set corner $env(TIMING_MODEL_CORNER)

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$command: $message"
  }
  return $text
}

foreach library $env(LIBS_$corner) {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
set netlist [file join $views coe.v]
if {$side eq "flat"} {
  read_verilog $netlist
  link_design coe

  # A parasitics file of another layout names nets that this netlist lacks,
  # and the reader only warns of each, so any warning stops the run.
  set text [captured [list read_spef [file join $views coe_$corner.spef]]]
  if {[regexp -nocase -line {^.*warning.*$} $text first]} {
    fail "parasitics do not match the netlist: $first"
  }
} else {
  captured [list read_liberty [file join $views coe_$corner.lib]]
  if {[get_lib_cells -quiet */coe] eq ""} {
    fail "no cell coe in [file join $views coe_$corner.lib]"
  }

  # a top with one instance of the model and the block's own ports
  set channel [open $netlist]
  set header {}
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations $line
    } elseif {[llength $declarations]} {
      break
    } else {
      append header $line \n
    }
  }
  close $channel
  if {![regexp {module\s+coe\s*\(([^;]*)\);} $header -> names]} {
    fail "no header of module coe in $netlist"
  }
  set connections {}
  foreach name [split $names ,] {
    set name [string trim $name]
    lappend connections ".$name\($name\)"
  }
  set top [file join $work top-$corner.v]
  set channel [open $top w]
  puts $channel "module coe_top ([join [lmap name [split $names ,] {string trim $name}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  coe u_coe ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design coe_top
}

# constraints
# The standalone constraints are read without their port delays, whose
# reference pins lie inside the block. The model carries the grade's derates
# in its arcs, so its side is read without set_timing_derate.
set sdc [file join $views coe_func.sdc]
set clocks [port_clocks $sdc]
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|current_design)\s} $line]} {
    continue
  }
  if {$side eq "model" && [regexp {^\s*set_timing_derate\s} $line]} {
    continue
  }
  lappend kept $line
}
set probe_sdc [file join $work $side-$corner.sdc]
set channel [open $probe_sdc w]
puts $channel [join $kept \n]
close $channel
captured [list read_sdc $probe_sdc]

# Every port gets a delay of 0 on its own clock, so that each required time
# and arrival counts from the clock edge at the clock pin, as the model does.
dict for {port clock} $clocks {
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    fail "port $port of the constraints is not in the design"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}
if {[dict size $clocks] == 0} {
  fail "no port delays in $sdc"
}

# figures in ps, or none where no path is timed
proc figure {object property} {
  set value [get_property $object $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

foreach object [get_ports *] {
  set port [get_full_name $object]
  if {![dict exists $clocks $port]} {
    continue
  }
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set properties {required_max_rise required_max_fall required_min_rise required_min_fall}
  } else {
    set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
  }
  set values [lmap property $properties {figure $object $property}]
  puts "port $port $direction [dict get $clocks $port] [join $values]"
}
puts "check_timing_model: session done"
