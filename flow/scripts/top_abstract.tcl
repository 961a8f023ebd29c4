# Top abstracts

# VIEW is lef for the LEF and the pin order, or slow, typ or fast for one
# corner's Liberty. Each corner is written in a session of its own, because
# with several corners loaded every model gets the slow clock-to-output.
set view $::env(VIEW)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist

# Read the corner's libraries
# The partition's master comes with the database, which replaces anything
# read before it, so only its Liberty view is read here.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view ne "lef"} {
  lassign [dict get $corners $view] cells readout
  read_liberty $platform/lib/$cells.lib
  read_liberty ${sram}_$readout.lib
  read_liberty $::env(SECTOR_VIEWS)/spf_sector_$view.lib
}

read_db $::env(ODB)
puts "top_abstract: read $::env(ODB) for $view"
set block [ord::get_db_block]

if {$view eq "lef"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $results/spf_top.lef
  puts "top_abstract: wrote $results/spf_top.lef"

  # Write the pin order
  source [file join [file dirname [info script]] pin_order.tcl]
  set count [write_pin_order $results/spf_top_pins.txt flow/scripts/top_abstract.tcl]
  puts "top_abstract: wrote $results/spf_top_pins.txt, $count pins"
  exit
}

# Copy the constraints without the driving cell
# The top's SDC has no view mode, so the views use func mode. The driving
# cell is taken out of a copy, because write_timing_model would count its
# delay into every input arc.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$removed == 0} {
  error "top_abstract: no set_driving_cell in $::env(SDC_FILE)"
}
set sdc $results/spf_top_view_$view.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
puts "top_abstract: $::env(SDC_FILE) without its driving cell in $sdc"

# Time the top
set ::env(SPF_MODE) func
read_sdc $sdc
source $platform/setRC.tcl

# Extract the routed wires or estimate from placement
# The choice follows the database's content, not its name, because RCX finds
# nothing to extract in a database without detailed wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "top_abstract: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $results spf_top_$view.spef]
  write_spef $spef
  read_spef $spef
} else {
  puts "top_abstract: no detailed wires, estimating from placement"
  estimate_parasitics -placement
}

# Propagate the built tree
# The arcs then carry the top's own clock latency to its port registers.
if {![string match {[123]_*} [file tail $::env(ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the model
write_timing_model -library_name spf_top_$view -cell_name spf_top $results/spf_top_$view.lib
puts "top_abstract: wrote $results/spf_top_$view.lib"
