# Lockup latch hold

# Delay the data of lockup latches that miss hold
# repair_timing -hold counted a miss at a lockup latch's data pin as repaired
# without changing a cell, since its estimate of the pin's net replaced
# sign-off's extraction, and sign-off read the miss again after the round
# (scan_lockup_16_0, -0.011 ns at the fast corner, run release-1.0). A delay
# cell at the pin is placed and routed like the repair's own hold cells.
proc delay_lockup_hold_misses {hold_margin} {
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
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name [get_full_name $latch]_hold -net_name [get_full_name $latch]_hold_d
      incr delayed
    }
  }
  puts "lockup_hold: $delayed of [llength $latches] lockup latches delayed"
}
