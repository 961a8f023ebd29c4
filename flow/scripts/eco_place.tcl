# ECO legalization

# Record each placed cell's master before the repair
# Cells go by name, since the repair may remove some.
proc eco_record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

# Legalize the new and resized cells only
# Every cell that the repair left as it was is locked while the placer
# runs, so that its wires stay valid. Legalizing everything moved the
# repairs' neighbours, and their routes through the busy north strip took
# the top's setup from -1.452 to -3.351 ns (run top-a1f).
proc eco_legalize {recorded} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $recorded {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco_place: [llength $locked] cells held, [expr {[dict size $recorded] - [llength $locked]}] resized or removed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Delay the data pins that the hold repair left short
# repair_timing -hold can stop with endpoints still under its margin
# (RSZ-0064): in the ECO of run sector-rc it left u_queue/out_data[1] at
# -0.017 ns although its setup slack was 0.61 ns. Each register data pin
# whose hold slack is still under margin gets a chain of delay cells of
# delay_cell in front of it, one cell for each step of step_ns short,
# provided its setup slack exceeds setup_per_cell_ns for each cell. The
# cells stand at the register and are legalized with the repair's cells.
# Returns the number of cells added.
proc eco_hold_cells {margin delay_cell step_ns setup_per_cell_ns} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  if {$master eq "NULL"} {
    error "eco_hold_cells: no master $delay_cell"
  }
  set added 0
  set skipped 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin || abs($hold) > 1e6} continue
    set setup [get_property $pin slack_max]
    set cells [expr {int(ceil(($margin - $hold) / $step_ns))}]
    if {![string is double -strict $setup] || $setup < $cells * $setup_per_cell_ns} {
      puts [format "eco_place: %s left, hold %.3f ns, setup %s ns for %d cells" [get_full_name $pin] $hold $setup $cells]
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $cells} {incr i} {
      set net [$iterm getNet]
      set cell [odb::dbInst_create $block $master eco_hold_[incr ::eco_hold_count]]
      set new_net [odb::dbNet_create $block eco_hold_net_$::eco_hold_count]
      $iterm disconnect
      $iterm connect $new_net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $new_net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco_place: $added delay cells of $delay_cell at data pins under $margin ns of hold, $skipped pins left for want of setup slack"
  return $added
}
set ::eco_hold_count 0
