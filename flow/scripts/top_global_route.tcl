# spf_top global routing preparation

source [file join [file dirname [info script]] top_route_layers.tcl]

# Take the non-default rules off the clock nets
# Their double spacing has no room in the strips, and the router would
# otherwise drop them one net at a time, each after another full set of
# rounds.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "top_global_route: non-default rules taken off $rules clock nets"

# Put antenna diodes at the partitions' pins
# The partition's abstract carries no antenna areas, so the router's checks
# can't see a long top wire that ends on a partition input or starts at a
# partition output. A diode goes beside each partition input pin and beside
# each top gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
set diodes 0
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "partition_diode_[incr ::partition_diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::partition_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spf_sector"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the halo of the partition's edge
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$outline yMin] > [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMax] + $halo}]
      } else {
        set y [expr {[$outline yMin] - $halo - [$diode_master getHeight]}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[$load getInst] getMaster] eq $diode_master} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "top_global_route: $::partition_diodes antenna diodes at the partitions' pins"

# Legalize the diodes and connect their supplies
global_connect
source [file join [file dirname [info script]] top_channels.tcl]
top_clear_channels
detailed_placement
check_placement

# Hold the test ports at their functional values for the router's repair
# The flow's constraints leave scan_en and test_mode free, which times shift
# paths against the functional period. Hold on those paths was repaired
# after the clock tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]
