# spf_top pin placement

# List port names in bit order
proc top_ports {args} {
  set all {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend all [$bterm getName]
    }
  }
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
  }
  return $names
}

# Place pins in order along one edge, centred on a point of that edge
# North and south pins run west to east on Metal2, west pins north to south on
# the layers given in turn. Pitches are whole tracks (0.48 um across, 0.42 um up).
proc top_pin_line {names edge center pitch layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length 1.0
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {
        set location [list [expr {round($first / 0.48) * 0.48 + $index * $pitch}] \
          [expr {[$die yMax] / double($dbu) - $length / 2.0}]]
        set size [list 0.2 $length]
      }
      south {
        set location [list [expr {round($first / 0.48) * 0.48 + $index * $pitch}] \
          [expr {[$die yMin] / double($dbu) + $length / 2.0}]]
        set size [list 0.2 $length]
      }
      west {
        set top [expr {$center + $pitch * ([llength $names] - 1) / 2.0}]
        set location [list [expr {[$die xMin] / double($dbu) + $length / 2.0}] \
          [expr {round($top / 0.42) * 0.42 - $index * $pitch}]]
        set size [list $length 0.2]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "top_pin_place: %3d pins on the %s edge, %s to %s" [llength $names] $edge \
    [lindex $names 0] [lindex $names end]]
}

# Find the bands from the partitions and readout macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set sector_y {}
set ram_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "spf_sector"} {
    lappend sector_y [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend ram_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set ram_x [lsort -real $ram_x]
set halo $::env(TOP_MACRO_HALO)

# Aligner stubs centred on the north edge
# At 4.8 um the 133 pins span 634 um, about the width of the distributor's
# shared stages. At 2.4 um their input buffers, hold delay cells and input
# registers crowded under 317 um of edge, and the first detailed routing pass
# took 82 minutes there, against 42 at 4.8 um (runs top-hv1 and top-hv3).
set stub_pins [top_ports stub_window stub_valid* stub_data*]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
top_pin_line $stub_pins north $die_center 4.8 Metal2

# Readout pairs spread over the gap between the readout macros
# At 2.4 um the 75 pins span 178 um of the 190 um between the macro halos.
set pair_pins [top_ports pair_valid pair_ready pair_last pair_window* pair_data*]
set gap_x0 [expr {[lindex $ram_x 1] + $halo}]
set gap_x1 [expr {[lindex $ram_x 2] - $halo}]
if {([llength $pair_pins] - 1) * 2.4 > $gap_x1 - $gap_x0} {
  error "top_pin_place: [llength $pair_pins] pair pins do not fit the [expr {$gap_x1 - $gap_x0}] um gap"
}
top_pin_line $pair_pins south [expr {($gap_x0 + $gap_x1) / 2.0}] 2.4 Metal2

# Clocks, resets and AXI at the north end of the west edge
# The 106 pins take 0.84 um each, on Metal3 and Metal5 in turn, and span
# 88 um of the north strip.
set axi_pins [top_ports core_clk axi_clk core_rst_n axi_rst_n \
  s_axi_awvalid s_axi_awready s_axi_awaddr* \
  s_axi_wvalid s_axi_wready s_axi_wdata* \
  s_axi_bvalid s_axi_bready s_axi_bresp* \
  s_axi_arvalid s_axi_arready s_axi_araddr* \
  s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp*]
set north_y0 [expr {[tcl::mathfunc::max {*}$sector_y] + $halo}]
set north_y1 [expr {[$core yMax] / double($dbu)}]
if {([llength $axi_pins] - 1) * 0.84 > $north_y1 - $north_y0} {
  error "top_pin_place: [llength $axi_pins] west pins do not fit the north strip"
}
top_pin_line $axi_pins west [expr {($north_y0 + $north_y1) / 2.0}] 0.84 {Metal3 Metal5}

# Test and scan at the south end of the west edge
# The 42 pins on Metal3 at 2.52 um span 103 um of the south strip.
set test_pins [top_ports test_mode scan_en scan_in* scan_out*]
set south_y0 [expr {[$core yMin] / double($dbu)}]
set south_y1 [expr {[tcl::mathfunc::min {*}$sector_y] - $halo}]
top_pin_line $test_pins west [expr {($south_y0 + $south_y1) / 2.0}] 2.52 Metal3

# Check that every signal port is placed
set placed [llength [concat $stub_pins $pair_pins $axi_pins $test_pins]]
set ports [llength [top_ports *]]
if {$placed != $ports} {
  error "top_pin_place: $placed of $ports ports are placed"
}
puts "top_pin_place: all $ports signal ports placed"
