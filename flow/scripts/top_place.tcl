# spf_top global placement fix-up

# Check that the partitions and readout macros stayed fixed
set block [ord::get_db_block]
set sector_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "top_place: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getMaster] getName] eq "spf_sector"} {
      lappend sector_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
}
set south_top [tcl::mathfunc::min {*}$sector_y]
set north_bottom [tcl::mathfunc::max {*}$sector_y]
set core [$block getCoreArea]

# Give the strip of an object's centre
proc top_side {object middle} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
}

# Tell whether a net is followed when grouping cells
# Nets of more than 16 pins and the reset tree are left out, but a tie cell's
# net to its flop's reset pin is kept.
proc top_follow_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins > 16} {
    return 0
  }
  if {$pins > 2} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        return 0
      }
    }
  }
  return 1
}

# Sort the movable cells by strip
set middle [expr {($south_top + $north_bottom) / 2}]
set side [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set side $inst [top_side $inst $middle]
  }
}

# Move groups of cells stranded on the wrong side of the partitions
# The placer starts every cell at the centre of the die, inside the partition
# row, and a short chain of cells can be pushed out on the side away from all
# its connections. A group of cells joined by such nets, with no connection to
# its own strip and some to the other, is moved straight across, and detailed
# placement legalizes it there.
set seen [dict create]
set moved 0
set groups 0
dict for {start start_side} $side {
  if {[dict exists $seen $start]} continue
  dict set seen $start 1
  set queue [list $start]
  set group {}
  set same 0
  set other 0
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend group $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![top_follow_net $net]} continue
      foreach neighbor [$net getITerms] {
        set neighbor_inst [$neighbor getInst]
        if {$neighbor_inst eq $inst} continue
        if {[dict exists $side $neighbor_inst]} {
          if {[dict get $side $neighbor_inst] ne $start_side} {
            incr other
          } elseif {![dict exists $seen $neighbor_inst]} {
            dict set seen $neighbor_inst 1
            lappend queue $neighbor_inst
          }
        } elseif {[top_side $neighbor $middle] eq $start_side} {
          incr same
        } else {
          incr other
        }
      }
      foreach port [$net getBTerms] {
        if {[top_side $port $middle] eq $start_side} {
          incr same
        } else {
          incr other
        }
      }
    }
  }
  if {$same == 0 && $other > 0} {
    if {$start_side eq "south"} {
      set y [expr {$north_bottom + ([$core yMax] - $north_bottom) / 2}]
    } else {
      set y [expr {$south_top - ($south_top - [$core yMin]) / 4}]
    }
    foreach inst $group {
      $inst setLocation [[$inst getBBox] xMin] $y
    }
    incr moved [llength $group]
    incr groups
  }
}
puts "top_place: moved $moved cells in $groups groups across the partition row"

# Move single cells whose connections lie mostly across the partition row
# A cell between a stranded gate and its own strip is left behind by the
# group move above. Each pass moves such cells by majority of their pins.
set singles 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  dict for {inst inst_side} $side {
    set same 0
    set other 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![top_follow_net $net]} continue
      foreach neighbor [$net getITerms] {
        set neighbor_inst [$neighbor getInst]
        if {$neighbor_inst eq $inst} continue
        if {[dict exists $side $neighbor_inst]} {
          set neighbor_side [dict get $side $neighbor_inst]
        } else {
          set neighbor_side [top_side $neighbor $middle]
        }
        if {$neighbor_side eq $inst_side} {
          incr same
        } else {
          incr other
        }
      }
      foreach port [$net getBTerms] {
        if {[top_side $port $middle] eq $inst_side} {
          incr same
        } else {
          incr other
        }
      }
    }
    if {$other > $same} {
      if {$inst_side eq "south"} {
        set y [expr {$north_bottom + ([$core yMax] - $north_bottom) / 2}]
        dict set side $inst north
      } else {
        set y [expr {$south_top - ($south_top - [$core yMin]) / 4}]
        dict set side $inst south
      }
      $inst setLocation [[$inst getBBox] xMin] $y
      incr changed
    }
  }
  incr singles $changed
  if {$changed == 0} break
}
puts "top_place: moved $singles single cells across the partition row"

# Move cells off the partitions, the readout macros and the channels
# Global placement leaves some cells up to 250 um inside a block's outline,
# next to its pins, and some in the channels, whose blockage is lifted while
# the regions stand. Moved out now, they show repair the wire that they will
# really drive, and legalization moves them little.
source [file join [file dirname [info script]] top_channels.tcl]
top_clear_channels

# Connect the supplies of cells added by port buffering
global_connect

# Stitch the top's scan chains by location
source [file join [file dirname [info script]] top_scan_stitch.tcl]
