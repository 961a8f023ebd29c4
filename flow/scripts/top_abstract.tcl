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

# Read sign-off's wires or estimate from placement
# The choice follows the database's content, not its name. A routed top is
# timed on sign-off's extraction of the corner, because the kit's extraction
# rules are nominal and sign-off scales the capacitance per corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(SIGNOFF_PARASITICS)]} {
    error "top_abstract: SIGNOFF_PARASITICS is not set"
  }
  set spef $::env(SIGNOFF_PARASITICS)/$corner.spef
  if {![file readable $spef]} {
    error "top_abstract: no sign-off parasitics $spef"
  }
  puts "top_abstract: reading $spef"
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

# Write the nominal model
# Nothing is timed before this model. A timing report ahead of
# write_timing_model left the output load in the clock-to-output arcs, which
# then counted it twice (0.05 ns on pair_last at the slow corner).
set lib $results/spf_top_$view.lib
write_timing_model -library_name spf_top_$view -cell_name spf_top $lib

# Read the derates of the constraints
set dump $results/spf_top_view_${view}_effective.sdc
write_sdc -no_timestamp -digits 6 $dump
set derates {cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0}
set file [open $dump]
foreach line [split [read $file] "\n"] {
  if {![string match "set_timing_derate *" $line]} continue
  if {![regexp {^set_timing_derate(?: -(cell|net)_delay)? -(early|late) ([0-9.]+)$} $line match type edge factor]} {
    error "top_abstract: derate not carried into the model: $line"
  }
  foreach type [expr {$type eq "" ? {cell net} : $type}] {
    dict set derates $type,$edge $factor
  }
}
close $file
file delete $dump

# Measure the clock latency
# write_timing_model picks the earliest and latest sink by their whole
# latency, but writes only the delay to the sink's pin. For a partition's
# clock pin that leaves out the partition's own tree (3.14 ns at the slow
# corner), so the latest arc fell below the earliest. The arcs are written
# again from report_clock_latency, without derates, like the rest of the
# model.
unset_timing_derate
set latencies [dict create]
foreach clock [all_clocks] {
  set name [get_full_name [get_property $clock sources]]
  with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 5]
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line match from to]} {
      set edges $from,$to
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line match early late]} {
      dict set latencies $name,min_clock_tree_path,$edges $early
      dict set latencies $name,max_clock_tree_path,$edges $late
    }
  }
  if {![dict exists $latencies $name,max_clock_tree_path,rise,rise]} {
    error "top_abstract: no clock latency reported for $name"
  }
  puts "top_abstract: $name latency [dict get $latencies $name,min_clock_tree_path,rise,rise] to [dict get $latencies $name,max_clock_tree_path,rise,rise] ns"
}

# Write the derated model
# write_timing_model sets the derates aside, while sign-off applies them to
# every cell and net delay. The delays are written out, scaled by the
# derates and read back as annotations, which the tool keeps.
proc scale_delays {line early late} {
  set result ""
  set start 0
  foreach {match min max} [regexp -all -inline -indices {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)} $line] {
    append result [string range $line $start [expr {[lindex $match 0] - 1}]]
    append result [format "(%.6f::%.6f)" \
      [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
    set start [expr {[lindex $match 1] + 1}]
  }
  return "$result[string range $line $start end]"
}
set sdf $results/spf_top_view_$view.sdf
write_sdf -digits 6 -no_timestamp -no_version $sdf
set input [open $sdf]
set output [open $sdf.derated w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {\((IOPATH|INTERCONNECT) } $line match kind]} {
    set type [expr {$kind eq "IOPATH" ? "cell" : "net"}]
    set line [scale_delays $line [dict get $derates $type,early] [dict get $derates $type,late]]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {$scaled == 0} {
  error "top_abstract: no delays to derate in $sdf"
}
read_sdf $sdf.derated
set derated $results/spf_top_view_${view}_derated.lib
write_timing_model -library_name spf_top_$view -cell_name spf_top $derated
puts "top_abstract: derated $scaled cell and net delays"

# Merge the two models
# The setup and hold arcs of the inputs come from the derated model, since
# a timer applies no derate to a check arc. The clock-to-output arcs stay
# nominal, because the timer of the chip derates them itself. The clock
# tree arcs take the measured latency.
set file [open $lib]
set nominal_lines [split [read $file] "\n"]
close $file
set file [open $derated]
set derated_lines [split [read $file] "\n"]
close $file
if {[llength $nominal_lines] != [llength $derated_lines]} {
  error "top_abstract: the derated model differs in form from the nominal one"
}
set number {[-+]?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?}
set merged {}
set checks 0
set trees 0
foreach line $nominal_lines other $derated_lines {
  if {[regsub -all $number $line {}] ne [regsub -all $number $other {}]} {
    error "top_abstract: the derated model differs in form: $other"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line match pin] || [regexp {^\s*timing\(\)} $line]} {
    set type ""
    set sense positive_unate
  }
  regexp {timing_sense : (\w+);} $line match sense
  regexp {timing_type : (\w+);} $line match type
  regexp {^\s*(cell_rise|cell_fall)\(} $line match table
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line match head values tail]} {
    lappend merged $line
  } elseif {[regexp {^(setup|hold)_} $type]} {
    lappend merged $other
    incr checks
  } elseif {[regexp {clock_tree_path$} $type]} {
    set to [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set from [expr {$sense eq "negative_unate" ? ($to eq "rise" ? "fall" : "rise") : $to}]
    if {![dict exists $latencies $pin,$type,$from,$to]} {
      error "top_abstract: no latency measured for $type of $pin"
    }
    lappend merged [format {%s%.5f%s} $head [dict get $latencies $pin,$type,$from,$to] $tail]
    incr trees
  } else {
    lappend merged $line
  }
}
set file [open $lib w]
puts -nonewline $file [join $merged "\n"]
close $file
file delete $sdf $sdf.derated $derated
puts "top_abstract: wrote $lib, $checks derated check values, $trees clock tree values"
