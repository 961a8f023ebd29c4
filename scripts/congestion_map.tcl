# Congestion map from global-route guides

proc fail {message} {
  puts stderr "congestion_map: FAIL $message"
  exit 1
}

foreach name {ODB CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
if {![file exists $::env(ODB)]} {
  fail "$::env(ODB) is missing"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "congestion_map: read $::env(ODB)"

# Collect the guides
set guides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $guides] == 0} {
  fail "$::env(ODB) holds no global-route guides"
}
puts "congestion_map: [llength $guides] guides"

# Take the gcell grid
# Without a stored grid the gcell size is the most common guide edge, and
# the grid starts at the die corner with its last gcell stretched to the
# die edge, as the global router lays it.
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1 && [llength [$grid getGridY]] > 1} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  puts "congestion_map: gcell grid from the database"
} else {
  foreach guide $guides {
    lassign $guide -> x0 y0 x1 y1
    incr edges([expr {$x1 - $x0}])
    incr edges([expr {$y1 - $y0}])
  }
  set size 0
  set most 0
  foreach {edge count} [array get edges] {
    if {$count > $most || ($count == $most && $edge < $size)} {
      set size $edge
      set most $count
    }
  }
  if {$size <= 0} {
    fail "no gcell size in the guides"
  }
  set grid_x {}
  for {set x [$die xMin]} {$x + $size <= [$die xMax]} {incr x $size} {
    lappend grid_x $x
  }
  set grid_y {}
  for {set y [$die yMin]} {$y + $size <= [$die yMax]} {incr y $size} {
    lappend grid_y $y
  }
  puts [format "congestion_map: gcell grid from the guides, %.2f um" [expr {$size / double($dbu)}]]
}
set grid_x [lsort -integer -unique [lappend grid_x [$die xMax]]]
set grid_y [lsort -integer -unique [lappend grid_y [$die yMax]]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts "congestion_map: $columns x $rows gcells"

# Return the gcell that holds a coordinate
proc gcell_index {lines value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  return [expr {max(0, min($index, [llength $lines] - 2))}]
}

# Read the layers and their tracks
set layers {Metal2 Metal3 Metal4 Metal5}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name"
  }
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    fail "no track grid on $name"
  }
  if {$horizontal($name)} {
    set patterns [$track_grid getNumGridPatternsY]
  } else {
    set patterns [$track_grid getNumGridPatternsX]
  }
  if {$patterns != 1} {
    fail "$name has $patterns track patterns, only one is handled"
  }
  if {$horizontal($name)} {
    set tracks($name) [$track_grid getGridPatternY 0]
  } else {
    set tracks($name) [$track_grid getGridPatternX 0]
  }
  lassign $tracks($name) origin count step
  puts [format "congestion_map: %s %s, %d tracks at %.2f um" $name \
    [expr {$horizontal($name) ? "horizontal" : "vertical"}] $count [expr {$step / double($dbu)}]]
}

# Return the first and last track index within low..high
proc track_range {name low high} {
  global tracks
  lassign $tracks($name) origin count step
  set first [expr {max(0, -(($origin - $low) / $step))}]
  set last [expr {min($count - 1, ($high - $origin) / $step)}]
  return [list $first $last]
}

# Count the tracks of each gcell row or column
foreach name $layers {
  if {$horizontal($name)} {
    set lines $grid_y
  } else {
    set lines $grid_x
  }
  set band_tracks($name) {}
  foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
    lappend band_tracks($name) [track_range $name $low [expr {$high - 1}]]
  }
}

# Collect what blocks the tracks
# Three kinds of shape are counted: the obstructions and pins of every block
# master (partitions and SRAMs) placed at the top, the block's own routing
# obstructions, and the supply wires with the layers of their via stacks.
# Standard cells are left out, because their pins and obstructions lie on
# Metal1 in this library (but for one scan flip-flop).
set blocks {}
foreach name $layers {
  set shapes($name) {}
}
proc add_shape {name x0 y0 x1 y1} {
  global shapes
  if {[info exists shapes($name)]} {
    lappend shapes($name) [list $x0 $y0 $x1 $y1]
  }
}

# Place each master shape by the instance orientation
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  lappend blocks [list [$inst getName] [$master getName] \
    [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, which is not handled"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set origin_x [$outline xMin]
  set origin_y [$outline yMin]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    add_shape [$layer getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        add_shape [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        add_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
}

# Mark the blocked tracks of each gcell
# Capacity is approximated as the free track length in a gcell, in units of
# the gcell's length. A track is lost where a wire on it would come closer
# than the layer's spacing to a counted shape, so the shapes are grown across
# the tracks by half the wire width plus the spacing, and not along them.
# Overlapping shapes are merged. A short shape thus removes only part of a
# track, which keeps pin rows at a macro's edge from reading as blocked, but
# a wire that must cross the gcell on that track is still stopped by it.
foreach name $layers {
  set grow $clearance($name)
  foreach shape $shapes($name) {
    lassign $shape x0 y0 x1 y1
    if {$x1 <= [$die xMin] || $x0 >= [$die xMax] || $y1 <= [$die yMin] || $y0 >= [$die yMax]} continue
    if {$horizontal($name)} {
      lassign [track_range $name [expr {$y0 - $grow + 1}] [expr {$y1 + $grow - 1}]] first last
      set along0 $x0
      set along1 $x1
      set lines $grid_x
      set start [gcell_index $grid_x $x0]
      set stop [gcell_index $grid_x [expr {$x1 - 1}]]
      set across0 [gcell_index $grid_y [expr {$y0 - $grow + 1}]]
      set across1 [gcell_index $grid_y [expr {$y1 + $grow - 1}]]
    } else {
      lassign [track_range $name [expr {$x0 - $grow + 1}] [expr {$x1 + $grow - 1}]] first last
      set along0 $y0
      set along1 $y1
      set lines $grid_y
      set start [gcell_index $grid_y $y0]
      set stop [gcell_index $grid_y [expr {$y1 - 1}]]
      set across0 [gcell_index $grid_x [expr {$x0 - $grow + 1}]]
      set across1 [gcell_index $grid_x [expr {$x1 + $grow - 1}]]
    }
    if {$first > $last} continue
    for {set across $across0} {$across <= $across1} {incr across} {
      lassign [lindex $band_tracks($name) $across] band_first band_last
      set low [expr {max($first, $band_first)}]
      set high [expr {min($last, $band_last)}]
      if {$low > $high} continue
      for {set position $start} {$position <= $stop} {incr position} {
        if {$horizontal($name)} {
          set key "$name,$position,$across"
        } else {
          set key "$name,$across,$position"
        }
        if {[info exists full($key)]} continue
        set cell0 [lindex $lines $position]
        set cell1 [lindex $lines $position+1]
        set from [expr {max($along0, $cell0)}]
        set to [expr {min($along1, $cell1)}]
        if {$low == $band_first && $high == $band_last && $from == $cell0 && $to == $cell1} {
          set full($key) 1
          unset -nocomplain blocked($key)
        } else {
          lappend blocked($key) [list $low $high [expr {$from - $cell0}] [expr {$to - $cell0}]]
        }
      }
    }
  }
  puts "congestion_map: $name [llength $shapes($name)] blocking shapes"
}

# Return the blocked track length that merged pieces cover
# Each piece is a track range and a span along the tracks.
proc covered {pieces} {
  set bounds {}
  foreach piece $pieces {
    lassign $piece low high
    lappend bounds $low [expr {$high + 1}]
  }
  set bounds [lsort -integer -unique $bounds]
  set total 0
  foreach track [lrange $bounds 0 end-1] next [lrange $bounds 1 end] {
    set spans {}
    foreach piece $pieces {
      lassign $piece low high from to
      if {$low <= $track && $high >= $track} {
        lappend spans [list $from $to]
      }
    }
    set length 0
    set end -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$to <= $end} continue
      incr length [expr {$to - max($from, $end)}]
      set end $to
    }
    incr total [expr {($next - $track) * $length}]
  }
  return $total
}

# Add the guides' demand
# A guide that spans two or more gcells along its layer's direction adds one
# track to every gcell that it crosses and half a track to the gcells at its
# ends, where the wire stops about halfway on average. Counting a whole track
# there would double the demand of gcells crowded with pins. A guide of one
# gcell in that direction is a via or pin landing and adds none. The sum over
# a layer then equals the count of gcell edges that the guides use. Demand is
# held in half tracks until it is written.
foreach name $layers {
  set guide_count($name) 0
}
set other_layers 0
foreach guide $guides {
  lassign $guide name x0 y0 x1 y1
  if {$name ni $layers} {
    incr other_layers
    continue
  }
  incr guide_count($name)
  set column0 [gcell_index $grid_x $x0]
  set column1 [gcell_index $grid_x [expr {$x1 - 1}]]
  set row0 [gcell_index $grid_y $y0]
  set row1 [gcell_index $grid_y [expr {$y1 - 1}]]
  if {$horizontal($name)} {
    if {$column1 == $column0} continue
  } else {
    if {$row1 == $row0} continue
  }
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set row $row0} {$row <= $row1} {incr row} {
      if {$horizontal($name)} {
        set end [expr {$column == $column0 || $column == $column1}]
      } else {
        set end [expr {$row == $row0 || $row == $row1}]
      }
      incr demand($name,$column,$row) [expr {$end ? 1 : 2}]
    }
  }
}
puts "congestion_map: $other_layers guides on Metal1 or TopMetal1 left out"

# Derate the capacity if asked
# ADJUST takes layer and fraction pairs (for example "Metal2 0.3"), which
# scale each gcell's capacity like the router's layer adjustment.
foreach name $layers {
  set keep($name) 1.0
}
if {[info exists ::env(ADJUST)] && $::env(ADJUST) ne ""} {
  foreach {name fraction} $::env(ADJUST) {
    if {$name ni $layers || ![string is double -strict $fraction] || $fraction < 0 || $fraction > 1} {
      fail "ADJUST: cannot use \"$name $fraction\""
    }
    set keep($name) [expr {1.0 - $fraction}]
  }
  puts "congestion_map: capacity derated by ADJUST ($::env(ADJUST))"
}

# Write one row per gcell
# The router's own table counts gcell edges, so each edge between two gcells
# along the layer's direction is also given the smaller capacity of the two.
set csv [open $::env(CSV) w]
set header {x0 y0 x1 y1 h_demand h_capacity v_demand v_capacity}
foreach name $layers {
  lappend header ${name}_demand ${name}_capacity
}
puts $csv [join $header ,]
foreach name $layers {
  set total_demand($name) 0.0
  set total_capacity($name) 0.0
  set edge_capacity($name) 0.0
  set previous($name) [lrepeat $columns -1]
}
for {set row 0} {$row < $rows} {incr row} {
  set y0 [lindex $grid_y $row]
  set y1 [lindex $grid_y $row+1]
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [lindex $grid_x $column]
    set x1 [lindex $grid_x $column+1]
    set totals {0.0 0.0 0.0 0.0}
    set fields {}
    foreach name $layers {
      set key "$name,$column,$row"
      if {[info exists full($key)]} {
        set capacity 0.0
      } else {
        if {$horizontal($name)} {
          lassign [lindex $band_tracks($name) $row] first last
        } else {
          lassign [lindex $band_tracks($name) $column] first last
        }
        set capacity [expr {double($last - $first + 1)}]
        if {[info exists blocked($key)]} {
          if {$horizontal($name)} {
            set length [expr {$x1 - $x0}]
          } else {
            set length [expr {$y1 - $y0}]
          }
          set capacity [expr {max(0.0, $capacity - [covered $blocked($key)] / double($length))}]
        }
        set capacity [expr {round(10.0 * $capacity * $keep($name)) / 10.0}]
      }
      set load [expr {[info exists demand($key)] ? $demand($key) / 2.0 : 0.0}]
      set total_demand($name) [expr {$total_demand($name) + $load}]
      set total_capacity($name) [expr {$total_capacity($name) + $capacity}]

      # Pair with the gcell to the west or south
      if {$horizontal($name)} {
        set neighbour [expr {$column > 0 ? $west($name) : -1}]
        set west($name) $capacity
      } else {
        set neighbour [lindex $previous($name) $column]
        lset previous($name) $column $capacity
      }
      if {$neighbour >= 0} {
        set edge_capacity($name) [expr {$edge_capacity($name) + min($neighbour, $capacity)}]
      }

      set offset [expr {$horizontal($name) ? 0 : 2}]
      lset totals $offset [expr {[lindex $totals $offset] + $load}]
      lset totals $offset+1 [expr {[lindex $totals $offset+1] + $capacity}]
      lappend fields [format %g $load] [format %g $capacity]
    }
    set corners [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($dbu)}]}]
    set totals [lmap value $totals {format %g $value}]
    puts $csv [join [concat $corners $totals $fields] ,]
  }
}
close $csv
puts "congestion_map: wrote $::env(CSV)"

# Report the totals per layer
puts [format "congestion_map: %-7s %8s %10s %10s %10s %7s" layer guides demand capacity edge_cap usage]
foreach name $layers {
  set usage [expr {$edge_capacity($name) > 0 ? 100.0 * $total_demand($name) / $edge_capacity($name) : 0.0}]
  puts [format "congestion_map: %-7s %8d %10.0f %10.0f %10.0f %6.2f%%" $name $guide_count($name) \
    $total_demand($name) $total_capacity($name) $edge_capacity($name) $usage]
}

# Write the outlines of the blocks
if {[info exists ::env(OUTLINES)] && $::env(OUTLINES) ne ""} {
  set file [open $::env(OUTLINES) w]
  puts $file "name,master,x0,y0,x1,y1"
  foreach entry $blocks {
    lassign $entry instance master x0 y0 x1 y1
    set corners [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($dbu)}]}]
    puts $file [join [concat [list $instance $master] $corners] ,]
  }
  close $file
  puts "congestion_map: wrote [llength $blocks] outlines to $::env(OUTLINES)"
}
