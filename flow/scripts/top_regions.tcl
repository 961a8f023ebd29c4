# spf_top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]

# Size each region for half fill
# The placer's density target is 0.6, and repair and tie cells come on top,
# so a region filled to 70% left cells that legalization could not place.
set ::region_fill 0.50
set ::region_fill_limit 0.70

# Find the partitions and readout macros, west to east
set sectors {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "spf_sector"} {
    lappend sectors [list [[$inst getBBox] xMin] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend rams [list [[$inst getBBox] xMin] $inst]
  }
}
set sectors [lmap entry [lsort -integer -index 0 $sectors] {lindex $entry 1}]
set rams [lmap entry [lsort -integer -index 0 $rams] {lindex $entry 1}]
if {[llength $sectors] != 4 || [llength $rams] != 2} {
  error "top_regions: expected 4 partitions and 2 readout macros, found [llength $sectors] and [llength $rams]"
}

# Derive the strips from the partition row
set row_y0 [[[lindex $sectors 0] getBBox] yMin]
set row_y1 [[[lindex $sectors 0] getBBox] yMax]
set north_y0 [expr {$row_y1 + $halo}]
set north_y1 [$core yMax]
set south_y0 [$core yMin]
set south_y1 [expr {$row_y0 - $halo}]
set ram_top [expr {[[[lindex $rams 0] getBBox] yMax] + $halo}]
set ram_x0 [expr {[[[lindex $rams 0] getBBox] xMin] - $halo}]
set ram_x1 [expr {[[[lindex $rams 1] getBBox] xMax] + $halo}]
set gap_x0 [expr {[[[lindex $rams 0] getBBox] xMax] + $halo}]
set gap_x1 [expr {[[[lindex $rams 1] getBBox] xMin] - $halo}]

# Give the group that a cell's name puts it in
# Each partition's own stages (its port and its distributor stage and lane
# registers) form its group, in the strip on the side of its pins. The
# distributor's second stage has one copy for each pair of partitions,
# which goes between them. The merger's stream buffers stay with the merge
# decision at the centre: the decision is combinational from their outputs,
# and with each buffer under its own partition it missed setup by 2.3 ns.
proc top_region_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_axi|u_axi_reset|u_core_reset)\.} $name]} {
    return west
  }
  if {[regexp {^u_bridge\.} $name]} {
    return bridge
  }
  if {[regexp {^g_port\[(\d+)\]\.u_port\.u_stream\.} $name -> index]} {
    return south$index
  }
  if {[regexp {^g_port\[(\d+)\]\.u_port\.} $name -> index]} {
    return north$index
  }
  if {[regexp {^u_distributor\.g_sector\[(\d+)\]\.} $name -> index]} {
    return north$index
  }
  if {[regexp {^u_distributor\.sector_valid\[(\d+)\]} $name -> index]} {
    return north[expr {$index / 4}]
  }
  if {[regexp {^u_distributor\.sector_(window|commit)\[(\d+)\]} $name -> kind index]} {
    return north$index
  }
  if {[regexp {^u_distributor\.branch_data\[(\d+)\]} $name -> index]} {
    return branch[expr {$index / 128}]
  }
  if {[regexp {^u_distributor\.branch_mask\[(\d+)\]} $name -> index]} {
    return branch[expr {$index / 8}]
  }
  if {[regexp {^u_distributor\.branch_(window|commit)\[(\d+)\]} $name -> kind index]} {
    return branch$index
  }
  if {[regexp {^u_distributor\.} $name]} {
    return distributor
  }
  if {[regexp {^(u_merger|u_readout|u_keep)\.} $name]} {
    return readout
  }
  return ""
}

# Give the group of a cell that drives the configuration bus
# Synthesis names the bridge's bus_wdata and part of its bus_addr registers
# after nothing, and by their loads, the four partitions' port registers,
# they joined the group over partition 3. Their axi_clk paths then crossed
# the block twice and missed setup by 1.36 ns at global routing (run
# top-r1), and their clock came from the far tap, 0.12 ns from axi_clk's
# (run top-a1).
proc top_region_of_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
      [regexp {^(bus_(req|write|addr|wdata)|range_write)\y} [[$iterm getNet] getName]]} {
      return bridge
    }
  }
  return ""
}

# Label the cells by name
set label [dict create]
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
  lappend movable $inst
  set region [top_region_of_name [$inst getName]]
  if {$region eq ""} {
    set region [top_region_of_driver $inst]
  }
  if {$region ne ""} {
    dict set label $inst $region
  }
}

# Give the bus registers' next-state logic to the bridge as well
# The hold term of each bus_wdata bit takes the bus itself as an input,
# and by that net, which reaches every partition, the placer put it over
# partition 3 (run top-r2), so the select from the west end crossed the
# block and came back. The logic in front of the registers' data pins,
# back to the first register, port or fixed block, joins the bridge.
set cone {}
dict for {inst region} $label {
  if {$region eq "bridge" && [string match _* [$inst getName]]} {
    lappend cone $inst
  }
}
set coned 0
while {[llength $cone] > 0} {
  set next {}
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $label $driver] || [[$driver getMaster] isBlock] ||
          [[$driver getMaster] isSequential] || [$driver getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
        dict set label $driver bridge
        lappend next $driver
        incr coned
      }
    }
  }
  set cone $next
}
puts "top_regions: [dict size $label] cells labelled by name and driven net, $coned of them in front of the bus registers"
set named [dict size $label]

# Give the vote of a pin on a fixed block or a port
# A partition pin votes for that partition's group in the strip of its edge,
# a readout macro pin for the readout group, and the stub, pair and AXI
# ports for the groups at their pins.
set sector_index [dict create]
foreach sector $sectors index {0 1 2 3} {
  dict set sector_index $sector $index
}
set row_middle [expr {($row_y0 + $row_y1) / 2}]
proc top_fixed_vote {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::top_sector_index $inst]} {
    set index [dict get $::top_sector_index $inst]
    set box [$iterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $::top_row_middle} {
      return north$index
    }
    return south$index
  }
  return [top_region_of_name [$inst getName]]
}
proc top_port_vote {bterm} {
  set name [$bterm getName]
  if {[string match stub_* $name]} {
    return distributor
  } elseif {[string match pair_* $name]} {
    return readout
  } elseif {[string match s_axi_* $name]} {
    return west
  }
  return ""
}
set ::top_sector_index $sector_index
set ::top_row_middle $row_middle

# Collect each movable cell's neighbours on small signal nets
# Clock, reset and other high-fanout nets say nothing about where a cell
# belongs and are skipped.
set neighbors [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins < 2 || $pins > 16} continue
  set cells {}
  set votes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set vote [top_fixed_vote $iterm]
      if {$vote ne ""} {
        lappend votes $vote
      }
    } else {
      lappend cells $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set vote [top_port_vote $bterm]
    if {$vote ne ""} {
      lappend votes $vote
    }
  }
  foreach cell $cells {
    foreach other $cells {
      if {$other ne $cell} {
        dict lappend neighbors $cell $other
      }
    }
    foreach vote $votes {
      dict lappend neighbors $cell "=$vote"
    }
  }
}

# Label the unnamed logic by the majority of its labelled neighbours
# Each pass labels the cells next to the groups found so far, so a cone of
# synthesized gates joins the group of the registers around it.
for {set pass 0} {$pass < 40} {incr pass} {
  set added {}
  foreach inst $movable {
    if {[dict exists $label $inst] || ![dict exists $neighbors $inst]} continue
    set tally [dict create]
    foreach other [dict get $neighbors $inst] {
      if {[string index $other 0] eq "="} {
        dict incr tally [string range $other 1 end]
      } elseif {[dict exists $label $other]} {
        dict incr tally [dict get $label $other]
      }
    }
    if {[dict size $tally] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    lappend added $inst $best
  }
  if {[llength $added] == 0} break
  foreach {inst best} $added {
    dict set label $inst $best
  }
}
puts "top_regions: [llength $movable] movable cells, $named labelled by name, [expr {[dict size $label] - $named}] by connection in $pass passes"

# Sum the cell area of each group
set area [dict create]
dict for {inst region} $label {
  set master [$inst getMaster]
  if {![dict exists $area $region]} {
    dict set area $region 0.0
  }
  dict set area $region [expr {[dict get $area $region] + [$master getWidth] * double([$master getHeight])}]
}
proc top_area {region} {
  return [expr {[dict exists $::top_area $region] ? [dict get $::top_area $region] : 0.0}]
}
set ::top_area $area

# Size a region that holds its group at the fill target across a strip
proc top_width {region height minimum} {
  set width [expr {round([top_area $region] / $::region_fill / $height)}]
  return [expr {max($width, $minimum)}]
}

# Lay out the north strip
# The AXI slave and the reset synchronizers take the west end, the
# distributor's shared stages sit under the stub pins, its second stages
# straddle the channels between partitions 0 and 1 and between 2 and 3, and
# each partition's group takes the rest of the strip over that partition.
# The bridge goes beside the AXI slave (TOP_BRIDGE_SIDE west, the default)
# or just west of the distributor (centre). At the centre the AXI side's 80
# access wires and the bridge's own logic crowded the strip's centre, where
# about 490 nets crossed at x = 2,400 um (run top-t1), and the access paths
# from the west end missed setup by 11.6 ns on detoured wires. At the west
# end only the configuration bus goes east, with the range writes for the
# sector decode, and the partitions' answers come back on one chained bus.
set north_height [expr {$north_y1 - $north_y0}]
set south_height [expr {$south_y1 - $south_y0}]
set step [expr {round(0.48 * $dbu)}]
set space [expr {10 * $step}]
proc top_snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}
set stub_x {}
foreach bterm [$block getBTerms] {
  if {[string match stub_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend stub_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set stub_center [expr {[llength $stub_x] > 0 ? [tcl::mathop::+ {*}$stub_x] / [llength $stub_x] : ([$core xMin] + [$core xMax]) / 2}]

set boxes [dict create]
set west_x1 [top_snap [expr {[$core xMin] + [top_width west $north_height [expr {100 * $dbu}]]}] $step]
dict set boxes west [list [list [$core xMin] $north_y0 $west_x1 $north_y1]]
set width [top_width distributor $north_height [expr {200 * $dbu}]]
set distributor_x0 [top_snap [expr {$stub_center - $width / 2}] $step]
set distributor_x1 [expr {$distributor_x0 + [top_snap $width $step]}]
dict set boxes distributor [list [list $distributor_x0 $north_y0 $distributor_x1 $north_y1]]
set width [top_snap [top_width bridge $north_height [expr {100 * $dbu}]] $step]
if {![info exists ::env(TOP_BRIDGE_SIDE)] || $::env(TOP_BRIDGE_SIDE) eq "west"} {
  set bridge_x0 [expr {$west_x1 + $space}]
  set bridge_x1 [expr {$bridge_x0 + $width}]
  set west_x1 $bridge_x1
} else {
  set bridge_x1 [expr {$distributor_x0 - $space}]
  set bridge_x0 [expr {$bridge_x1 - $width}]
  set distributor_x0 $bridge_x0
}
dict set boxes bridge [list [list $bridge_x0 $north_y0 $bridge_x1 $north_y1]]
foreach half {0 1} {
  set west_sector [[lindex $sectors [expr {2 * $half}]] getBBox]
  set east_sector [[lindex $sectors [expr {2 * $half + 1}]] getBBox]
  set center [expr {([$west_sector xMax] + [$east_sector xMin]) / 2}]
  set width [top_width branch$half $north_height [expr {60 * $dbu}]]
  set x0 [top_snap [expr {$center - $width / 2}] $step]
  dict set boxes branch$half [list [list $x0 $north_y0 [expr {$x0 + [top_snap $width $step]}] $north_y1]]
}
set limits [list $west_x1 [lindex [dict get $boxes branch0] 0 0] \
  [lindex [dict get $boxes branch0] 0 2] $distributor_x0 \
  $distributor_x1 [lindex [dict get $boxes branch1] 0 0] \
  [lindex [dict get $boxes branch1] 0 2] [$core xMax]]
foreach index {0 1 2 3} {
  set x0 [expr {[lindex $limits [expr {2 * $index}]] + $space}]
  set x1 [expr {[lindex $limits [expr {2 * $index + 1}]] - $space}]
  dict set boxes north$index [list [list $x0 $north_y0 $x1 $north_y1]]
}

# Lay out the south strip
# The global placer takes each region's bounding box as its area and does
# not count the readout macros inside it as fixed, so a region around the
# macros let it fill the band above them to 97%. The merger, the copy
# decision and the readout logic therefore get one box, the band above the
# macros' pin edges, widened about the gap between the macros to the fill
# target. Each partition's port stage takes the strip under that partition
# outside the band, beside the macros where the band covers it.
set band_height [expr {$south_y1 - $ram_top}]
set width [top_snap [top_width readout $band_height 0] $step]
set readout_x0 [top_snap [expr {($gap_x0 + $gap_x1) / 2 - $width / 2}] $step]
set readout_x1 [expr {$readout_x0 + $width}]
dict set boxes readout [list [list $readout_x0 $ram_top $readout_x1 $south_y1]]
foreach sector $sectors index {0 1 2 3} {
  set x0 [expr {max([[$sector getBBox] xMin], [$core xMin])}]
  set x1 [expr {min([[$sector getBBox] xMax], [$core xMax])}]
  set y1 $south_y1
  if {$x0 < $readout_x0 && $x1 > $readout_x0 - 100 * $dbu} {
    set x1 [expr {$readout_x0 - $space}]
  } elseif {$x1 > $readout_x1 && $x0 < $readout_x1 + 100 * $dbu} {
    set x0 [expr {$readout_x1 + $space}]
  } elseif {$x0 >= $readout_x0 - 100 * $dbu && $x1 <= $readout_x1 + 100 * $dbu} {
    set y1 $ram_top
    if {$x1 > $ram_x0 && $x0 < $ram_x0} {
      set x1 [expr {$ram_x0 - $space}]
    }
    if {$x0 < $ram_x1 && $x1 > $ram_x1} {
      set x0 [expr {$ram_x1 + $space}]
    }
  }
  dict set boxes south$index [list [list $x0 $south_y0 $x1 $y1]]
}

# Replace any earlier regions
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Lift the soft placement blockages while the regions stand
# The global placer counts every blockage as fixed area inside each region,
# wherever the blockage lies (the central channel's 41,000 um2 filled a small
# region past 100%). Their boxes are kept in a property of the block, and
# top_ties.tcl puts them back when it releases the regions.
set lifted {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set property [odb::dbStringProperty_find $block top_regions_blockages]
if {$property eq "NULL"} {
  odb::dbStringProperty_create $block top_regions_blockages $lifted
} else {
  $property setValue $lifted
}
puts "top_regions: [llength $lifted] soft blockages lifted for global placement"

# Create the regions and their groups
set groups [dict create]
dict for {name box_list} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set box_area [expr {$box_area + ($x1 - $x0) * double($y1 - $y0)}]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
  set fill [expr {[top_area $name] / $box_area}]
  set outline [lindex $box_list 0]
  puts [format "top_regions: %-11s x %7.1f to %7.1f um, %5.1f um tall, %6.0f um2 of cells, fill %4.1f%%" \
    $name [expr {[lindex $outline 0] / double($dbu)}] [expr {[lindex $outline 2] / double($dbu)}] \
    [expr {([lindex $outline 3] - [lindex $outline 1]) / double($dbu)}] [expr {[top_area $name] / $dbu / $dbu}] \
    [expr {100 * $fill}]]
  if {$fill > $::region_fill_limit} {
    error "top_regions: region $name is filled to [format %.0f [expr {100 * $fill}]]%"
  }
}
dict for {inst name} $label {
  [dict get $groups $name] addInst $inst
}
