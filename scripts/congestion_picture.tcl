proc stop {detail} {
  puts "congestion_picture: FAIL $detail"
  exit 1
}

foreach name {ODB REPORT PICTURE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $env(ODB)] || [file size $env(ODB)] == 0} {
  stop "no database at $env(ODB)"
}
if {![file isfile $env(REPORT)] || ![file readable $env(REPORT)]} {
  stop "no congestion report at $env(REPORT)"
}
set picture $env(PICTURE)
set title "congestion after global routing"
if {[info exists env(TITLE)] && $env(TITLE) ne ""} {
  set title $env(TITLE)
}

# report items
# the router leaves an empty report when no gcell edge is over capacity, so an empty file reads as zero items
set number {-?[0-9]+(?:\.[0-9]+)?}
set bbox_pattern "^\\s+bbox = \\(\\s*($number),\\s*($number)\\s*\\) - \\(\\s*($number),\\s*($number)\\s*\\) on Layer \\S+\$"
set channel [open $env(REPORT)]
set lines [split [read $channel] "\n"]
close $channel

set marks {}
set expect type
set line_number 0
foreach line $lines {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set where "$env(REPORT) line $line_number"
  switch $expect {
    type {
      if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
        stop "$where is not a congestion item: $line"
      }
      set expect srcs
    }
    srcs {
      if {![regexp {^\s+srcs:(\s+net:\S+)*\s*$} $line]} {
        stop "$where is not a source list: $line"
      }
      set expect comment
    }
    comment {
      if {![regexp {^\s+comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} $line -> capacity usage over]} {
        stop "$where is not a capacity line: $line"
      }
      # the printed capacity leaves out region cuts, so the excess can be larger than usage less capacity
      if {$over < 1 || $usage - $capacity > $over} {
        stop "$where does not add up: $line"
      }
      set expect bbox
    }
    bbox {
      if {![regexp $bbox_pattern $line -> x0 y0 x1 y1]} {
        stop "$where is not a bounding box: $line"
      }
      lappend marks [list $direction [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $over]
      set expect type
    }
  }
}
if {$expect ne "type"} {
  stop "$env(REPORT) ends inside an item"
}

# layout
if {[catch {read_db $env(ODB)} message]} {
  stop "cannot read $env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$env(ODB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
if {$die_x1 <= $die_x0 || $die_y1 <= $die_y0} {
  stop "$env(ODB) has no die area"
}

foreach mark $marks {
  lassign $mark direction x y
  if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1} {
    stop "$direction congestion at ($x, $y) lies outside the die, so the report does not belong to $env(ODB)"
  }
}

# canvas: 1200 px wide, the die with a margin, two text lines below
set width 1200
set margin 12
set scale [expr {($width - 2.0 * $margin) / ($die_x1 - $die_x0)}]
set die_height [expr {round(($die_y1 - $die_y0) * $scale)}]
set height [expr {$die_height + 2 * $margin + 48}]

proc box {x0 y0 x1 y1} {
  global margin scale die_x0 die_y1
  format "rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {$margin + ($x0 - $die_x0) * $scale}] [expr {$margin + ($die_y1 - $y1) * $scale}] \
    [expr {$margin + ($x1 - $die_x0) * $scale}] [expr {$margin + ($die_y1 - $y0) * $scale}]
}

set draw [list "viewbox 0 0 $width $height" "fill white" "rectangle 0,0 $width,$height" "stroke none"]

# standard-cell density per 2 um tile, by cell centre
set tile 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set bounds [$inst getBBox]
  set x0 [expr {[$bounds xMin] / $dbu}]
  set y0 [expr {[$bounds yMin] / $dbu}]
  set x1 [expr {[$bounds xMax] / $dbu}]
  set y1 [expr {[$bounds yMax] / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $x0 $y0 $x1 $y1]
    continue
  }
  set key [list [expr {int(floor((($x0 + $x1) / 2.0 - $die_x0) / $tile))}] [expr {int(floor((($y0 + $y1) / 2.0 - $die_y0) / $tile))}]]
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach key [array names cell_area] {
  lassign $key column row
  set share [expr {min(1.0, $cell_area($key) / ($tile * $tile))}]
  set level [expr {255 - round(70 * $share)}]
  set x0 [expr {$die_x0 + $column * $tile}]
  set y0 [expr {$die_y0 + $row * $tile}]
  lappend draw "fill rgb($level,$level,$level)" [box $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]
}

# macros
lappend draw "fill rgb(214,226,242)" "stroke rgb(110,135,170)" "stroke-width 1"
foreach macro $macros {
  lappend draw [box {*}$macro]
}

# die outline
lappend draw "fill none" "stroke black" [box $die_x0 $die_y0 $die_x1 $die_y1] "stroke none"

# overflowed edges, 7 px boxes centred on the gcell
set colour(Horizontal) "rgb(225,0,0)"
set colour(Vertical) "rgb(0,90,230)"
set tracks 0
set count(Horizontal) 0
set count(Vertical) 0
foreach mark $marks {
  lassign $mark direction x y over
  incr tracks $over
  incr count($direction)
  set px [expr {$margin + ($x - $die_x0) * $scale}]
  set py [expr {$margin + ($die_y1 - $y) * $scale}]
  lappend draw "fill $colour($direction)" \
    [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$px - 3}] [expr {$py - 3}] [expr {$px + 3}] [expr {$py + 3}]]
}
set edges [llength $marks]

# picture
set mvg_channel [file tempfile mvg_path]
puts $mvg_channel [join $draw "\n"]
close $mvg_channel
set legend "gcell edges over capacity $edges, tracks over $tracks, horizontal $count(Horizontal) (red),\
  vertical $count(Vertical) (blue)"
set text_x $margin
set title_y [expr {$die_height + 2 * $margin + 16}]
set legend_y [expr {$title_y + 22}]
set status [catch {
  exec convert mvg:$mvg_path -font DejaVu-Sans -pointsize 16 -fill black \
    -annotate +$text_x+$title_y [string map {% %%} $title] -pointsize 14 -annotate +$text_x+$legend_y $legend \
    -depth 8 -strip PNG:$picture 2>@1
} message]
file delete $mvg_path
if {$status != 0} {
  stop "convert could not write $picture: $message"
}
if {![file isfile $picture] || [file size $picture] == 0} {
  stop "convert left no picture at $picture"
}

# overflow by 10 um tile, largest groups first
set groups {}
foreach mark $marks {
  lassign $mark direction x y over
  set key [list [expr {int(floor(($x - $die_x0) / 10.0))}] [expr {int(floor(($y - $die_y0) / 10.0))}]]
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0 0 0}
  }
  lassign [dict get $groups $key] group_edges group_tracks group_horizontal group_vertical
  incr group_edges
  incr group_tracks $over
  if {$direction eq "Horizontal"} {
    incr group_horizontal
  } else {
    incr group_vertical
  }
  dict set groups $key [list $group_edges $group_tracks $group_horizontal $group_vertical]
}
set ranked {}
dict for {key totals} $groups {
  lappend ranked [list {*}$key {*}$totals]
}
set ranked [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 3 $ranked]]
foreach group [lrange $ranked 0 9] {
  lassign $group column row group_edges group_tracks group_horizontal group_vertical
  puts [format "tile x %g-%g y %g-%g um: %d edges, %d tracks over, %d horizontal, %d vertical" \
    [expr {$die_x0 + 10 * $column}] [expr {$die_x0 + 10 * ($column + 1)}] \
    [expr {$die_y0 + 10 * $row}] [expr {$die_y0 + 10 * ($row + 1)}] \
    $group_edges $group_tracks $group_horizontal $group_vertical]
}

puts "congestion picture: $edges edges, $tracks tracks over, $count(Horizontal) horizontal, $count(Vertical) vertical"
