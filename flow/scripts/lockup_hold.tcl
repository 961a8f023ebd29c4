# Lockup latch hold

# Delay the data of lockup latches that miss hold
# repair_timing -hold counted a miss at a lockup latch's data pin as repaired
# without changing a cell, since its estimate of the pin's net replaced
# sign-off's extraction, and sign-off read the miss again after the round
# (scan_lockup_16_0, -0.011 ns at the fast corner, run release-1.0). A delay
# cell at the pin is placed on the latch and legalized and routed like the
# repair's own hold cells. It is made in the database, because insert_buffer
# stopped the ECO's session with a floating-point exception in its
# legalizer.
proc delay_lockup_hold_misses {hold_margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set delayed 0
  set latches [get_cells -quiet scan_lockup_*]
  if {[llength $latches] == 0} {
    error "lockup_hold: no lockup latches"
  }
  foreach latch $latches {
    set pin [get_pins [get_full_name $latch]/D]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "lockup_hold: no hold slack at [get_full_name $pin]"
    }
    if {$slack < $hold_margin} {
      puts [format "lockup_hold: %s hold slack %.4f ns, delay cell added" [get_full_name $pin] $slack]
      set name [get_full_name $latch]
      set inst [$block findInst $name]
      set data [$inst findITerm D]
      set net [$data getNet]
      set cell [odb::dbInst_create $block $master ${name}_hold]
      set delayed_net [odb::dbNet_create $block ${name}_hold_d]
      $data disconnect
      $data connect $delayed_net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $delayed_net
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      incr delayed
    }
  }
  puts "lockup_hold: $delayed of [llength $latches] lockup latches delayed"
}
