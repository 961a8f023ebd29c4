# Floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok $message"
}

# Read the flow's settings
# Only plain 'export NAME = value' lines are taken, which is how the sizes,
# margins and layers are written in the flow configuration.
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$\\]*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: $name is not set to a plain value in $::env(CONFIG)"
  }
  return [dict get $settings $name]
}

# Load the placed database
read_db $::env(PLACED_ODB)
puts "check_floorplan: read $::env(PLACED_ODB)"
# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - [setting SECTOR_WIDTH]) > 0.01 || abs($height - [setting SECTOR_HEIGHT]) > 0.01} {
  fail "outline is $width x $height um, the flow sets [setting SECTOR_WIDTH] x [setting SECTOR_HEIGHT]"
} else {
  pass "outline $width x $height um"
}

# Sort the instances
set macros {}
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr flops
  }
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit [setting SECTOR_MAX_UTILIZATION]
set summary [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > $limit} {
  fail "utilization $summary is over $limit%"
} else {
  pass "utilization $summary"
}

# Bank column
set channel [setting SECTOR_BANK_CHANNEL]
set halo [setting SECTOR_BANK_HALO]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
if {[llength $banks] != 4} {
  fail "[llength $banks] macros, the partition has 4 banks"
}
foreach inst $banks expected {MX R0 MX R0} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    fail "$name is a [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ne $expected} {
    fail "$name orientation is [$inst getOrient], the column needs $expected"
  }
  if {[[$inst getBBox] xMin] != [$core xMin]} {
    fail "$name is not flush with the west core edge"
  }
}
# Each bank's pin edge is moved by up to half a routing gcell, so a channel
# may differ from the setting by up to one gcell.
set gcell [setting SECTOR_GCELL]
foreach {lower upper} $banks {
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {abs($gap - $channel) > $gcell + 0.01} {
    fail "channel between [$lower getName] and [$upper getName] is $gap um, the flow sets $channel"
  }
}
pass "bank orientations [lmap inst $banks {$inst getOrient}], channels of $channel um"

# Keep-outs
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo * $dbu)}]
  set y1 [expr {[$box yMin] - round($halo * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo * $dbu)}]
  set y2 [expr {[$box yMax] + round($halo * $dbu)}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "row [$row getName] enters the keep-out of [$inst getName]"
      }
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$other getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no row or cell within $halo um of a bank"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more rows and cells lie in keep-outs"
}

# Pin sides
# The distributor strip feeds the north edge, and the readout strip with the
# copy decision and the scan ports faces the south edge.
set north {core_clk rst_n in_window in_commit in_valid* in_data* cfg_*}
set south {out_* in_keep scan_en test_mode scan_in* scan_out*}
set sides [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach pattern $north {
    if {[string match $pattern $name]} {set expected north}
  }
  foreach pattern $south {
    if {[string match $pattern $name]} {set expected south}
  }
  if {$expected eq ""} {
    fail "port $name has no side"
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
  } elseif {$expected eq "north" && [$box yMax] != [$die yMax]} {
    fail "port $name is not on the north edge"
  } elseif {$expected eq "south" && [$box yMin] != [$die yMin]} {
    fail "port $name is not on the south edge"
  } else {
    dict incr sides $expected
  }
}
pass "pins: [dict get $sides north] north, [dict get $sides south] south"

# Scan flops and chains
if {$flops > 0 || $scan_flops == 0} {
  fail "$flops flops have no scan input, $scan_flops have one"
} else {
  pass "$scan_flops scan flops, none without a scan input"
}

# Walk each chain back from scan_out to scan_in
# Port and repair buffers on the way are stepped over.
proc driver_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $driver]
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list other $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  lassign [driver_of [$bterm getNet]] kind object
  if {$kind ne "flop"} continue
  set length 0
  while {$kind eq "flop" && $length <= $scan_flops} {
    incr length
    lassign [driver_of [[$object findITerm SCD] getNet]] kind object
  }
  if {$kind eq "port" && [string match scan_in* $object]} {
    incr chains
    incr chained $length
    pass "chain from $object to [$bterm getName] holds $length flops"
  } else {
    fail "chain ending at [$bterm getName] breaks after $length flops"
  }
}
# The chains are stitched right after global placement, which every database
# checked here has passed, so a partition without chains fails.
if {$chains == 0} {
  fail "no scan chain reaches a scan_out port, 4 chains through all $scan_flops scan flops are expected"
} elseif {$chains != 4 || $chained != $scan_flops} {
  fail "$chains chains hold $chained of $scan_flops scan flops, the partition has 4 chains through all"
} else {
  pass "4 chains hold all $scan_flops scan flops"
}

# Routing layers
set top_signal [setting MAX_ROUTING_LAYER]
set low_signal [setting MIN_ROUTING_LAYER]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $top_signal] getRoutingLevel] != $top_level ||
    [[$tech findLayer $low_signal] getRoutingLevel] < 1} {
  fail "signal layers $low_signal to $top_signal, the partition routes signals on Metal1 to Metal5"
} else {
  pass "signal layers $low_signal to $top_signal"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName], above Metal5"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
  if {$highest != $top_level} {
    fail "grid of $name tops out at routing level $highest, the partition's supply ends on Metal5"
  } else {
    pass "grid of $name ends on Metal5"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
