# Kept macro pin buffers during an ECO's repair

# The buffers at the macro pins are kept (dont_touch) so that no repair
# removes them or moves them off their pins. repair_design stops with
# RSZ-3006 (ODB-1211) when it buffers a net whose load is a kept cell: the
# partition's ECO stopped so on the net that drives bank_pin_buffer_312, on
# the partition built by make from a clean checkout. While an ECO repairs,
# each kept buffer is freed and the net between it and its macro pin is kept
# instead, so that the repair may size the buffer and buffer the net on its
# far side, but neither split the stub to the pin nor remove the buffer.

# free_pin_buffers PATTERN: frees the buffers whose names match PATTERN and
# keeps their stub nets; returns the stub nets for keep_pin_buffers.
proc free_pin_buffers {pattern} {
  set block [ord::get_db_block]
  set buffers [get_cells -quiet $pattern]
  set stubs {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          lappend stubs [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
          break
        }
      }
    }
  }
  if {[llength $buffers] != [llength $stubs]} {
    error "kept_buffers: [llength $buffers] buffers match $pattern but [llength $stubs] stub nets reach a macro"
  }
  if {[llength $buffers] > 0} {
    unset_dont_touch $buffers
    set_dont_touch $stubs
  }
  puts "kept_buffers: freed [llength $buffers] buffers matching $pattern, kept their stub nets"
  return $stubs
}

# keep_pin_buffers PATTERN STUBS: keeps the buffers again and frees the stubs.
proc keep_pin_buffers {pattern stubs} {
  set buffers [get_cells -quiet $pattern]
  if {[llength $buffers] > 0} {
    unset_dont_touch $stubs
    set_dont_touch $buffers
  }
  puts "kept_buffers: kept [llength $buffers] buffers matching $pattern again"
}
