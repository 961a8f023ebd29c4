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
