# Sector abstracts

# VIEW is lef for the LEF and the pin order, or slow, typ or fast for one
# corner's Liberty. Each corner is written in a session of its own, because
# with several corners loaded every model gets the slow clock-to-output.
set view $::env(VIEW)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# Read the corner's libraries
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view ne "lef"} {
  lassign [dict get $corners $view] cells banks
  read_liberty $platform/lib/$cells.lib
  read_liberty ${sram}_$banks.lib
}

read_db $::env(ODB)
puts "sector_abstract: read $::env(ODB) for $view"
set block [ord::get_db_block]

if {$view eq "lef"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $results/spf_sector.lef
  puts "sector_abstract: wrote $results/spf_sector.lef"

  # Open the bands to the top
  # The partition routes no signal on Metal5 within a band along its north
  # and south edges, and none on Metal4 within a narrower one, so the top can
  # run its strips' wires over it there. Metal5's supply straps are pins;
  # Metal4's straps and their vias are kept as obstructions. Each bloated
  # obstruction is cut back to the middle, and every signal shape that the
  # router still put on the layer in a band is kept as an obstruction of its
  # own.
  source [file join [file dirname [info script]] .. spf_sector bands.tcl]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spacing [expr {round(0.6 * $dbu)}]
  proc rect {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  set file [open $results/spf_sector.lef]
  set lef [read $file]
  close $file
  foreach {name south north} $sector_bands {
    set low [expr {[$die yMin] + round($south * $dbu)}]
    set high [expr {[$die yMax] - round($north * $dbu)}]
    set layer [[ord::get_db_tech] findLayer $name]
    set kept [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        # Supply straps and vias on the layer, clipped to the bands
        if {$name eq "Metal5"} continue
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
              set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
              if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
            } elseif {[$sbox getTechLayer] ne $layer} {
              continue
            }
            foreach {y1 y2} [list [$die yMin] $low $high [$die yMax]] {
              set b1 [expr {max([$sbox yMin], $y1)}]
              set b2 [expr {min([$sbox yMax], $y2)}]
              if {$b1 < $b2} {
                dict set kept [rect [$sbox xMin] $b1 [$sbox xMax] $b2] 1
              }
            }
          }
        }
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      # Keep each wire segment and via landing on the layer that reaches into
      # a band, grown by the spacing. One box around all of a net's shapes
      # there, as first written, joined landings up to 490 um apart and
      # blocked most of the Metal4 band, where the router had left 1,926
      # landings and segments of 31 um in all (run sector-eco).
      set prev {}
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set prev {}
          continue
        }
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
            lassign $prev x y
            if {$prev ne "" && ($y < $low || $y > $high)} {
              dict set kept [rect [expr {$x - $spacing}] [expr {$y - $spacing}] \
                [expr {$x + $spacing}] [expr {$y + $spacing}]] 1
            }
          }
          continue
        }
        if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} continue
        set point [lrange [$decoder getPoint] 0 1]
        if {[$decoder getLayer] eq $layer} {
          set from [expr {$prev eq "" ? $point : $prev}]
          lassign $from x1 y1
          lassign $point x2 y2
          if {min($y1, $y2) < $low || max($y1, $y2) > $high} {
            dict set kept [rect [expr {min($x1, $x2) - $spacing}] [expr {min($y1, $y2) - $spacing}] \
              [expr {max($x1, $x2) + $spacing}] [expr {max($y1, $y2) + $spacing}]] 1
          }
        }
        set prev $point
      }
    }
    set pattern "(\n    LAYER $name ;\n     RECT  )(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp $pattern $lef match head x1 y1 x2 y2]} {
      error "sector_abstract: no $name obstruction in the abstract"
    }
    set middle [format "%s%s %.3f %s %.3f ;" $head $x1 [expr {$low / double($dbu)}] $x2 [expr {$high / double($dbu)}]]
    if {[dict size $kept] > 0} {
      append middle "\n" [join [dict keys $kept] "\n"]
    }
    set lef [string map [list $match $middle] $lef]
    puts "sector_abstract: $name open within $south um of the south edge and $north um of the north edge, [dict size $kept] shapes kept there"
  }
  set file [open $results/spf_sector.lef w]
  puts -nonewline $file $lef
  close $file

  # Write the pin order
  source [file join [file dirname [info script]] pin_order.tcl]
  set count [write_pin_order $results/spf_sector_pins.txt flow/scripts/sector_abstract.tcl]
  puts "sector_abstract: wrote $results/spf_sector_pins.txt, $count pins"
  exit
}

# Time the cells
# The views use the view mode of the constraints, without a driving cell.
# Before the clock tree the clock is ideal, so clock-to-output and the
# setup and hold checks leave out the tree's latency.
set ::env(SPF_MODE) view
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[string match {[123]_*} [file tail $::env(ODB)]]} {
  estimate_parasitics -placement
} else {
  # Extract the routed wires and propagate the built tree
  # The arcs then carry the partition's clock latency, which the top's
  # tree is balanced against.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $results spf_sector_$view.spef]
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the model
write_timing_model -library_name spf_sector_$view -cell_name spf_sector $results/spf_sector_$view.lib
puts "sector_abstract: wrote $results/spf_sector_$view.lib"

# Write the registers' mean clock arrival
# The partition's port budgets count from its registers' mean arrival
# (the constraints' reference pin), so the top balances its tree to that
# figure. The Liberty arcs give only the earliest and latest sink, and
# their mean, 2.44 ns at the slow corner, lay 0.34 ns under the registers'
# mean of 2.78 ns (run sector-eco).
if {![string match {[123]_*} [file tail $::env(ODB)]]} {
  set latency [mean_clock_arrival core_clk]
  if {$latency <= 0.0} {
    error "sector_abstract: no clock arrival at the partition's registers"
  }
  set file [open $results/spf_sector_${view}_latency.txt w]
  puts $file [format "core_clk %.4f" $latency]
  close $file
  puts [format "sector_abstract: wrote $results/spf_sector_${view}_latency.txt, core_clk %.4f ns" $latency]
}
