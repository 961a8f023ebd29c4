# Buffers at SRAM macro pins

# An SRAM's outputs may drive 64 fF and its inputs take at most 0.595 ns of
# slew at the slow corner. Where the logic that a pin talks to lies far from
# it, the flow's repeaters stood up to 230 um from the pin: the top's readout
# outputs drove up to 74.3 fF at sign-off (run top-r2a) and the partition's
# bank pins up to 77.9 fF and 0.668 ns (run sector-rc), where the flow's
# estimates had been under the limits. Each such pin gets a buffer of its
# own just outside the macro's edge beside the pin, on the side the pin
# faces: an output's buffer drives all of its loads, an input's buffer is
# driven by the net's driver and drives the pin alone. The buffers are
# placed at the pin's row and left to the next legalization.
#
# macro_pattern  glob on the macro masters' names
# pin_patterns   globs on the macro pins' names, such as A_DOUT*
# far_um         the pin's farthest other pin must lie further than this
# halo_um        distance of the buffer from the macro's edge
# prefix         name prefix of the new cells and nets
# Returns the number of buffers added.
proc macro_pin_buffers {macro_pattern pin_patterns far_um halo_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set far_limit [expr {round($far_um * $dbu)}]
  set halo [expr {round($halo_um * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $macro_pattern [[$inst getMaster] getName]]} continue
    set macro [$inst getBBox]
    set middle [expr {([$macro yMin] + [$macro yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set direction output
      } elseif {[$iterm isInputSignal]} {
        set direction input
      } else {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $pin_patterns {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {!$wanted} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? [$macro yMax] + $halo : [$macro yMin] - $halo}]
      # The pins that the buffer would serve: an output's loads, or an
      # input's driver
      set others {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {$direction eq "output" || [$other isOutputSignal]} {
          lappend others $other
        }
      }
      set far 0
      foreach other $others {
        set ob [$other getBBox]
        set far [expr {max($far, abs(([$ob xMin] + [$ob xMax]) / 2 - $x) + abs(([$ob yMin] + [$ob yMax]) / 2 - $y))}]
      }
      if {$far <= $far_limit} continue
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set new_net [odb::dbNet_create $block ${prefix}_net_$count]
      if {$direction eq "output"} {
        # The macro drives the buffer; the buffer drives the old loads
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            $load disconnect
            $load connect $new_net
          }
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
      } else {
        # The old driver feeds the buffer; the buffer drives the macro pin
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
      }
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {$x - $width / 2}] [expr {$y > $middle ? $y : $y - [[$buffer getMaster] getHeight]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "macro_pin_buffers: $count buffers at $macro_pattern pins $pin_patterns with a pin beyond $far_um um"
  return $count
}
