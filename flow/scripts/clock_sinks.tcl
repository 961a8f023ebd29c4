# Registers hung on a wide branch of the clock tree

# The tree builder may hang a register on a net of an upper level, beside
# the leaf buffers that it drives. Once the leaf buffers stand at their
# registers, such a net spans their boxes: u_regs/answer_data[23] sat on a
# level-7 net of 400 um with four leaf buffers and saw 164 ps of clock slew
# at typical, against 150 ps (sign-off of run sector-pb-eco2), 139 um from
# the net's driver. Each register on a clock net that also drives clock
# buffers, whose pins span more than span_um (half perimeter), and that
# stands more than reach_um from the net's driver, moves to the output net
# of the nearest of those buffers that drives fewer than max_loads pins.
# Returns the number of registers moved.
proc rehang_clock_sinks {span_um reach_um max_loads} {
  set block [ord::get_db_block]
  set span_limit [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set reach_limit [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set moves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set buffers {}
    set registers {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] == 0 || [llength $registers] == 0} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach_limit} continue
      set best ""
      set best_distance 0
      foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] - 1 >= $max_loads} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $output
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        lappend moves [[$iterm getInst] getName]
      }
    }
  }
  puts "clock_sinks: [llength $moves] registers moved from wide branch nets to leaf nets"
  return [llength $moves]
}
