# Supply connections of every cell, kept ones too

# global_connect skips a cell marked do-not-touch (ODB-0383), so the kept
# pin buffers of run sector-pb and top-t2 went to sign-off with their VDD
# and VSS pins on no net (sign-off's grid check: 626 pins in the
# partition). Each kept cell is released for the connection and kept again.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "connect_supplies: supplies connected, [llength $kept] kept cells among them"
}

# Run on its own: connect the supplies of ODB and write it back
# A database that a run wrote before this step was part of its flow gets it
# by hand, as sign-off reads it.
if {[info exists ::env(CONNECT_ODB)]} {
  read_db $::env(CONNECT_ODB)
  connect_supplies
  write_db $::env(CONNECT_ODB)
  puts "connect_supplies: wrote $::env(CONNECT_ODB)"
}
