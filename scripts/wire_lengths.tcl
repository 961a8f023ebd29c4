# Routed wire lengths by layer

# Write each signal and clock net's routed length on every layer, in um,
# and its via count on every cut layer, as a table for rc_fit.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend routing [$layer getName]
  }
}

set out [open $::env(OUT) w]
puts $out "net type [join $routing { }]"
set decoder [odb::dbWireDecoder]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  foreach name $routing {
    dict set lengths $name 0
  }

  # Walk the wire, adding each segment and via
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      foreach cut [[$decoder getTechVia] getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr lengths [$layer getName]
        }
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set name [[$decoder getLayer] getName]
        dict set lengths $name [expr {[dict get $lengths $name] + $step / double($dbu)}]
      }
      set previous $point
    }
  }
  set row [list [$net getName] [string tolower [$net getSigType]]]
  foreach name $routing {
    lappend row [format %.3f [dict get $lengths $name]]
  }
  puts $out [join $row { }]
  incr count
}
close $out
puts "wire_lengths: wrote $count nets to $::env(OUT)"
