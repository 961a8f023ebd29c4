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
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view ne "lef"} {
  lassign [dict get $corners $view] corner readout
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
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

# Find whether the top is routed
# The choice follows the database's content, not its name.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read sign-off's wires and the input slews under its driver
# A routed top is timed on sign-off's extraction of the corner, because the
# kit's extraction rules are nominal and sign-off scales the capacitance per
# corner. The inputs get the slews that the driving cell gives them there.
source [file join [file dirname [info script]] signoff_model.tcl]
if {$routed} {
  if {![info exists ::env(SIGNOFF_PARASITICS)]} {
    error "top_abstract: SIGNOFF_PARASITICS is not set"
  }
  set spef $::env(SIGNOFF_PARASITICS)/$corner.spef
  if {![file readable $spef]} {
    error "top_abstract: no sign-off parasitics $spef"
  }
  set slews [read_wires_with_input_slews $spef $::env(SDC_FILE) top_abstract]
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
if {$routed} {
  set_input_slews $slews
} else {
  # Estimate the wires from placement
  # Without wires the inputs keep ideal edges.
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
write_signoff_model $results/spf_top_$view.lib spf_top $view top_abstract
