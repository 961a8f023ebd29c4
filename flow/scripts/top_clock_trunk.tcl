# spf_top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
# The kit's strongest buffer drives each partition clock pin, whose load in
# a view written before the partition's tree is its whole clock net (8.3 pF).
set pin_master [[ord::get_db] findMaster sg13g2_buf_16]

# Find the partitions, west to east, and the strips around them
set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spf_sector"} {
    lappend sectors [list [[$inst getBBox] xMin] $inst]
  }
}
set sectors [lmap entry [lsort -integer -index 0 $sectors] {lindex $entry 1}]
set row_y0 [[[lindex $sectors 0] getBBox] yMin]
set row_y1 [[[lindex $sectors 0] getBBox] yMax]
set row_middle [expr {($row_y0 + $row_y1) / 2}]
set trunk_y [expr {($row_y1 + [$core yMax]) / 2}]
set west_end [expr {round($::env(TOP_WEST_END) * $dbu)}]
set step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]

# Place a buffer on a net and give it a new output net
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Find the core_clk side of the register bridge
# These are the registers with a path to or from an axi_clk register. On
# the west tap their clock arrivals spread over 0.15 ns, and 50 pairs
# across the bridge ended 0.10 to 0.12 ns apart (run top-a1), so they get
# a small tap of their own, which the balancing hook matches to axi_clk.
set axi_registers [all_registers -clock axi_clk]
set core_registers [all_registers -clock core_clk]
set bridge_registers {}
foreach path_end [find_timing_paths -from $axi_registers -to $core_registers -group_path_count 1000 -endpoint_path_count 1] {
  lappend bridge_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]] getName]
}
foreach path_end [find_timing_paths -from $core_registers -to $axi_registers -group_path_count 1000 -endpoint_path_count 1] {
  lappend bridge_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]] getName]
}
set bridge_registers [lsort -unique $bridge_registers]
if {[llength $bridge_registers] == 0} {
  error "top_clock_trunk: no core_clk register has a path to or from axi_clk"
}
puts "top_clock_trunk: [llength $bridge_registers] core_clk registers at the register bridge"

# Take the clock sinks off the port's net
set root [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
puts "top_clock_trunk: [llength $sinks] sinks on core_clk"

# Sort the sinks into taps
# Partition clock pins get a branch of their own. The top's sinks go to the
# bridge tap, the west end, the north strip over each partition, or the
# south trunk.
set sector_x {}
foreach sector $sectors {
  set box [$sector getBBox]
  lappend sector_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set taps [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set index [lsearch -exact $sectors $inst]
  if {$index >= 0} {
    dict set taps sector$index [list $iterm]
    continue
  }
  if {[lsearch -exact -sorted $bridge_registers [$inst getName]] >= 0} {
    dict lappend taps bridge $iterm
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  foreach center $sector_x index {0 1 2 3} {
    if {abs($x - $center) < abs($x - [lindex $sector_x $nearest])} {
      set nearest $index
    }
  }
  if {$y < $row_middle} {
    dict lappend taps south$nearest $iterm
  } elseif {$x < $west_end} {
    dict lappend taps west $iterm
  } else {
    dict lappend taps north$nearest $iterm
  }
}
dict for {tap members} $taps {
  puts "top_clock_trunk: tap $tap has [llength $members] sinks"
}

# Lay the trunk east along the north strip
# A buffer sits near the port, at each tap point and every TOP_TRUNK_STEP
# between them. The tap points are the west end, each partition's clock
# pin and the central channel, which takes the branch to the south trunk.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set points [dict create west [expr {[$core xMin] + $west_end / 2}]]
foreach sector $sectors index {0 1 2 3} {
  set pin [$sector findITerm core_clk]
  set box [$pin getBBox]
  dict set points sector$index [expr {([$box xMin] + [$box xMax]) / 2}]
}
set channel_x [expr {([[[lindex $sectors 1] getBBox] xMax] + [[[lindex $sectors 2] getBBox] xMin]) / 2}]
dict set points center $channel_x
set points [lsort -integer -stride 2 -index 1 $points]

set net [clock_buffer $trunk_master clock_trunk_root [expr {[$core xMin] + 2 * $dbu}] $port_y $root]
set x [expr {[$core xMin] + 2 * $dbu}]
set count 0
set trunk_nets [dict create]
dict for {point point_x} $points {
  while {$point_x - $x > $step} {
    set x [expr {$x + $step}]
    set net [clock_buffer $trunk_master clock_trunk_$count $x $trunk_y $net]
    incr count
  }
  set x $point_x
  set net [clock_buffer $trunk_master clock_trunk_$point $x $trunk_y $net]
  dict set trunk_nets $point $net
  incr count
}
puts "top_clock_trunk: $count trunk buffers from the port to x [format %.1f [expr {$x / double($dbu)}]] um"

# Run the south trunk down the central channel and along the south strip
# From the foot of the channel it runs west and east, with a point below
# each partition's centre, so that the south strip is fed like the north.
set south_x [expr {$channel_x - [$tap_master getWidth] / 2}]
set south_y [expr {$row_y0 - $halo - 10 * $dbu}]
set net [dict get $trunk_nets center]
set y $trunk_y
while {$y - $south_y > $step} {
  set y [expr {$y - $step}]
  set net [clock_buffer $trunk_master clock_trunk_$count $south_x $y $net]
  incr count
}
set south_root [clock_buffer $trunk_master clock_trunk_south $south_x $south_y $net]
incr count
foreach side {{1 0} {2 3}} {
  set net $south_root
  set x $south_x
  foreach index $side {
    set point_x [lindex $sector_x $index]
    set direction [expr {$point_x > $x ? 1 : -1}]
    while {abs($point_x - $x) > $step} {
      set x [expr {$x + $direction * $step}]
      set net [clock_buffer $trunk_master clock_trunk_$count $x $south_y $net]
      incr count
    }
    set x $point_x
    set net [clock_buffer $trunk_master clock_trunk_south$index $x $south_y $net]
    dict set trunk_nets south$index $net
    incr count
  }
}

# Hang each tap from its trunk point
# A tap buffer at the centre of its sinks drives the net from which the
# tree builder starts. Its input is where the balancing hook adds delay.
set tap_nets {}
dict for {tap members} $taps {
  if {[string match sector* $tap]} {
    set box [[lindex $members 0] getBBox]
    set x [expr {[$box xMin] - [$pin_master getWidth] / 2}]
    set y [expr {$row_y1 + $halo}]
    set source [dict get $trunk_nets $tap]
  } else {
    set xs {}
    set ys {}
    foreach iterm $members {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set source [dict get $trunk_nets [regsub {^north} [regsub {^bridge$} $tap west] sector]]
  }
  set master [expr {[string match sector* $tap] ? $pin_master : $tap_master}]
  set net [clock_buffer $master clock_tap_$tap $x $y $source]
  foreach iterm $members {
    $iterm connect $net
  }
  if {![string match sector* $tap]} {
    lappend tap_nets [$net getName]
  }
}

# Give axi_clk the trunk's first stages
# Its tap hangs from a root buffer at its port and a second buffer beside
# the trunk's west point, as the west tap of core_clk does, so that the two
# sides of the register bridge see the same cells and about the same wire
# at every corner. Balanced by delay cells alone at the slow corner, axi_clk
# arrived 0.148 ns early at the fast one (run top-t1).
set axi_root [[$block findBTerm axi_clk] getNet]
set axi_sinks [lsearch -all -inline -not [lmap iterm [$axi_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
foreach iterm $axi_sinks {
  $iterm disconnect
}
set axi_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set net [clock_buffer $trunk_master clock_trunk_axi_root [expr {[$core xMin] + 2 * $dbu}] [$axi_box yMin] $axi_root]
set net [clock_buffer $trunk_master clock_trunk_axi_west [dict get $points west] \
  [expr {$trunk_y - 2 * [$trunk_master getHeight]}] $net]
set xs {}
set ys {}
foreach iterm $axi_sinks {
  set box [$iterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set net [clock_buffer $tap_master clock_tap_axi [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $net]
foreach iterm $axi_sinks {
  $iterm connect $net
}
lappend tap_nets [$net getName]

# List the gated clocks, which the tree builder only follows when named
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees below the taps only
# The trunk above them is kept as placed. Leaf clusters take at most 8
# sinks, the kit's fanout limit. The tree builder splits its net list at
# spaces and looks each name up as it stands in the database, so the names
# go as one plain string rather than a Tcl list.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tap_nets " "]]
puts "top_clock_trunk: trees below [llength $tap_nets] nets"
global_connect
