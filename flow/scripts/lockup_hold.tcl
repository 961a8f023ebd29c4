# Lockup latch hold

# Find the lockup latches that miss hold
# repair_timing -hold counted a miss at a lockup latch's data pin as repaired
# without changing a cell, since its estimate of the pin's net replaced
# sign-off's extraction, and sign-off read the miss again after the round
# (scan_lockup_16_0, -0.011 ns at the fast corner, run release-1.0). The
# misses are therefore read before any repair.
# The latches are found by their cell, since an earlier round's delay cell
# shares their name's prefix (scan_lockup_16_0_hold, whose data pin is A:
# the second round of release-1.0's resumed run stopped on it).
proc lockup_hold_misses {hold_margin} {
  set latches [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
  if {[llength $latches] == 0} {
    error "lockup_hold: no lockup latches"
  }
  set misses {}
  foreach latch $latches {
    set pin [get_pins [get_full_name $latch]/D]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "lockup_hold: no hold slack at [get_full_name $pin]"
    }
    if {$slack < $hold_margin} {
      puts [format "lockup_hold: %s hold slack %.4f ns" [get_full_name $pin] $slack]
      lappend misses [get_full_name $latch]
    }
  }
  puts "lockup_hold: [llength $misses] of [llength $latches] lockup latches under $hold_margin ns"
  return $misses
}

# Put a delay cell at each latch's data pin
# The cell stands on the latch and is legalized and routed with the repair's
# cells. It is made in the database after the repair: insert_buffer stopped
# the ECO's session in its legalizer (floating-point exception), and a cell
# made in the database ahead of repair_timing left the estimator
# inconsistent (EST-0104).
proc delay_lockups {names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  foreach name $names {
    set inst [$block findInst $name]
    set data [$inst findITerm D]
    set net [$data getNet]
    # A latch delayed in an earlier round gets its next cell under a new name
    set cell_name ${name}_hold
    for {set n 1} {[$block findInst $cell_name] ne "NULL"} {incr n} {
      set cell_name ${name}_hold$n
    }
    set cell [odb::dbInst_create $block $master $cell_name]
    set delayed_net [odb::dbNet_create $block ${cell_name}_d]
    if {$cell eq "NULL" || $delayed_net eq "NULL"} {
      error "lockup_hold: could not make $cell_name at $name/D"
    }
    $data disconnect
    $data connect $delayed_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed_net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    puts "lockup_hold: delay cell $cell_name at $name/D"
  }
}

# Find the register inputs that miss hold on sign-off's extraction
# The same estimate hides other misses too: the third round of run top-hv1
# read u_bridge's _27880_/D at -0.018 ns on sign-off's extraction, and the
# repair changed no cell and then counted it as met. Each miss is kept with
# its driver and setup slack, read before any repair.
proc register_hold_misses {} {
  set misses {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= 0.0 || abs($hold) > 1e6} continue
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    puts [format "lockup_hold: %s hold slack %.4f ns, setup slack %.3f ns" [get_full_name $pin] $hold $setup]
    lappend misses [list [get_full_name $pin] $driver $setup]
  }
  puts "lockup_hold: [llength $misses] register inputs under 0 ns before the repair"
  return $misses
}

# Put a delay cell at each register input that the repair left as it was
# An input whose net the repair gave a new driver is left to the next round.
# The cell costs about 0.4 ns of setup at the slow corner.
proc delay_register_misses {misses} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set added 0
  foreach miss $misses {
    lassign $miss name driver setup
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set data [$inst findITerm $pin_name]
    set net [$data getNet]
    set now ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set now [[$other getInst] getName]
      }
    }
    if {$now ne $driver} {
      puts "lockup_hold: $name has a new driver $now, left to the next round"
      continue
    }
    if {$setup < 0.6} {
      puts [format "lockup_hold: %s has %.3f ns of setup slack, too little for a delay cell" $name $setup]
      continue
    }
    set cell_name eco_hold_delay
    for {set n 1} {[$block findInst $cell_name] ne "NULL"} {incr n} {
      set cell_name eco_hold_delay$n
    }
    set cell [odb::dbInst_create $block $master $cell_name]
    set delayed_net [odb::dbNet_create $block ${cell_name}_d]
    if {$cell eq "NULL" || $delayed_net eq "NULL"} {
      error "lockup_hold: could not make $cell_name at $name"
    }
    $data disconnect
    $data connect $delayed_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed_net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    puts "lockup_hold: delay cell $cell_name at $name"
    incr added
  }
  return $added
}
