# Sector hand-off views

# VIEW is slow, typ or fast. Each corner is written in a session of its own,
# because with several corners loaded every model gets the slow
# clock-to-output.
set view $::env(VIEW)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# Find sign-off's parasitics of the corner
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $view]} {
  error "sector_handoff_views: VIEW must be slow, typ or fast, not $view"
}
lassign [dict get $corners $view] corner banks
if {![info exists ::env(SIGNOFF_PARASITICS)]} {
  error "sector_handoff_views: SIGNOFF_PARASITICS is not set"
}
set spef $::env(SIGNOFF_PARASITICS)/$corner.spef
if {![file readable $spef]} {
  error "sector_handoff_views: no sign-off parasitics $spef"
}

# Read the corner's libraries and the partition
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty ${sram}_$banks.lib
read_db $::env(ODB)
puts "sector_handoff_views: read $::env(ODB) for $view"
file mkdir $results

# Read sign-off's wires and the input slews under its driver
# The views have no driving cell, because write_timing_model would count its
# delay into every arc. The inputs get the driver's slews instead, since the
# 0.33 ns edge that it gives the clock pin at the slow corner slows the first
# clock buffer. Sign-off scales the capacitance of its extraction per corner.
source [file join [file dirname [info script]] signoff_model.tcl]
set slews [read_wires_with_input_slews $spef $::env(SDC_FILE) sector_handoff_views]

# Time the partition in view mode
# Propagating the built tree puts the partition's clock latency in the arcs.
set ::env(SPF_MODE) view
read_sdc $::env(SDC_FILE)
set_input_slews $slews
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the model
write_signoff_model $results/spf_sector_$view.lib spf_sector $view sector_handoff_views

# Write the registers' mean clock arrival against the clock pin's slew
# The top balances its tree to this figure, counted from the clock pin,
# because its own tap buffer drives that pin. The figure grows with the slew
# at the pin (2.42 ns at none and 2.66 ns at the driving cell's 0.33 ns, at
# the slow corner of run release-1.0), and the top's taps give about 0.1 ns,
# so the top reads it at its own slew. The model leaves its derated delays
# annotated, which hold whatever the slew, so they are removed and the
# constraints' derates set again.
sta::remove_delay_slew_annotations
set file [open $::env(SDC_FILE)]
set derates [regexp -all -inline -line {^\s*set_timing_derate .*$} [read $file]]
close $file
if {[llength $derates] == 0} {
  error "sector_handoff_views: no set_timing_derate in $::env(SDC_FILE)"
}
foreach line $derates {
  eval [string trim $line]
}
set clock_port [get_ports core_clk]
set file [open $results/spf_sector_${view}_latency.txt w]
foreach slew {0.025 0.05 0.1 0.15 0.2 0.3 0.33 0.4} {
  set_input_transition $slew $clock_port
  set latency [mean_clock_arrival core_clk]
  if {$latency <= 0.0} {
    error "sector_handoff_views: no clock arrival at the partition's registers"
  }
  puts $file [format "core_clk %.3f %.4f" $slew $latency]
  puts [format "sector_handoff_views: core_clk %.4f ns from the pin at a slew of %.3f ns" $latency $slew]
}
close $file
puts "sector_handoff_views: wrote $results/spf_sector_${view}_latency.txt"
