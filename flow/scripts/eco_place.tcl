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
