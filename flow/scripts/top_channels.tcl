# spf_top channel keep-out

# Give the channels between the partitions, west to east
# Each is x0 y0 x1 y1 over the height that the partition row spans.
proc top_channels {} {
  set block [ord::get_db_block]
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spf_sector"} {
      lappend row [$inst getBBox]
    }
  }
  set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
  set channels {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
  return $channels
}

# Move movable cells off the partitions, the readout macros and the outer channels
# Repair puts buffers along a net's route, and for a net that runs over a
# partition that can be far inside the partition's outline, where
# legalization finds no site within reach (DPL-0036 on a repair buffer over
# partition 1 in the first trials of run top-a1). Each such cell goes
# straight out over the nearer horizontal edge, or the one away from the
# core's edge, and legalization places it in the strip there. The outer
# channels have no rows. The central channel keeps its rows for the clock
# branch and the repeaters of the nets between the strips, and its cells
# stay.
proc top_clear_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(TOP_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set outlines [list [lindex [top_channels] 0] [lindex [top_channels] 2]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y0 <= [$core yMin] || ($y1 < [$core yMax] && $y1 - $y < $y - $y0)} {
        set new_y [expr {$y1 + $halo}]
      } else {
        set new_y [expr {$y0 - $halo - [$box getDY]}]
      }
      $inst setLocation [$box xMin] $new_y
      incr moved
      break
    }
  }
  puts "top_channels: moved $moved cells off the partitions, readout macros and outer channels"
  return $moved
}
