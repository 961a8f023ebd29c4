# Timing model as sign-off times it

# Scale an SDF line's delays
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

# Give an SDF pin path plain dividers
proc plain_dividers {names pin} {
  if {[regexp {^(.*[^\\])/([^/]+)$} $pin match instance port] && [dict exists $names $instance]} {
    return "[dict get $names $instance]/$port"
  }
  return $pin
}

# Read the wires and the input slews under the constraints' driver
# Call this in place of read_spef, before any constraints are read. A driving
# cell can't be unset and outranks set_input_transition, so once the slews
# are read the timer is cleared, which drops the wires too, and the wires are
# read again.
proc read_wires_with_input_slews {spef sdc tag} {
  if {[llength [all_clocks]] > 0} {
    error "$tag: constraints read before the input slews"
  }
  puts "$tag: reading $spef"
  read_spef $spef

  # Drive every input with the constraints' cell
  set file [open $sdc]
  set drivers [regexp -all -inline -line {^\s*set_driving_cell -lib_cell (\S+) -pin (\S+) } [read $file]]
  close $file
  if {[llength $drivers] != 3} {
    error "$tag: no single set_driving_cell in $sdc"
  }
  lassign $drivers match cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs]

  # Read the slews
  set slews [dict create]
  set missing {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
      lappend missing $name
    } else {
      dict set slews $name [list $rise $fall]
    }
  }
  if {[llength $missing] > 0} {
    error "$tag: no slew from $cell at [llength $missing] inputs: [join $missing {, }]"
  }
  set rises [lsort -real [lmap {name edges} $slews {lindex $edges 0}]]
  set falls [lsort -real [lmap {name edges} $slews {lindex $edges 1}]]
  puts [format "%s: %s slews at %d inputs, rise %.3f to %.3f ns, fall %.3f to %.3f ns" $tag $cell [dict size $slews] \
    [lindex $rises 0] [lindex $rises end] [lindex $falls 0] [lindex $falls end]]

  # Drop the driver and read the wires again
  sta::clear_sta
  read_spef $spef
  return $slews
}

# Give every input its measured slew
proc set_input_slews {slews} {
  foreach port [all_inputs] {
    lassign [dict get $slews [get_full_name $port]] rise fall
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
  }
}

# Write one corner's model of the timed design
# The model of CELL at VIEW goes to LIB, and only once it is whole, so that a
# failed session leaves no model behind. The files on the way go beside it
# under CELL_view_VIEW and are removed again. TAG starts every message.
proc write_signoff_model {lib cell view tag} {
  set work [file dirname $lib]/${cell}_view_$view
  file delete $lib

  # Write the nominal model
  # Nothing is timed under the model's constraints before this model. A
  # timing report ahead of write_timing_model left the output load in the
  # clock-to-output arcs, which then counted it twice (0.05 ns on the top's
  # pair_last at the slow corner).
  set nominal ${work}_nominal.lib
  write_timing_model -library_name ${cell}_$view -cell_name $cell $nominal

  # Read the derates of the constraints
  set dump ${work}_effective.sdc
  write_sdc -no_timestamp -digits 6 $dump
  set derates {cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0}
  set file [open $dump]
  foreach line [split [read $file] "\n"] {
    if {![string match "set_timing_derate *" $line]} continue
    if {![regexp {^set_timing_derate(?: -(cell|net)_delay)? -(early|late) ([0-9.]+)$} $line match type edge factor]} {
      error "$tag: derate not carried into the model: $line"
    }
    foreach type [expr {$type eq "" ? {cell net} : $type}] {
      dict set derates $type,$edge $factor
    }
  }
  close $file
  file delete $dump

  # Measure the clock latency
  # write_timing_model picks the earliest and latest sink by their whole
  # latency, but writes only the delay to the sink's pin. At the top, for a
  # partition's clock pin, that leaves out the partition's own tree (3.14 ns
  # at the slow corner), so the latest arc fell below the earliest. The arcs are written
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
      error "$tag: no clock latency reported for $name"
    }
    puts "$tag: $name latency [dict get $latencies $name,min_clock_tree_path,rise,rise] to [dict get $latencies $name,max_clock_tree_path,rise,rise] ns"
  }

  # Write the derated model
  # write_timing_model sets the derates aside, while sign-off applies them to
  # every cell and net delay. The delays are written out, scaled by the
  # derates and read back as annotations, which the tool keeps.
  set sdf $work.sdf
  write_sdf -digits 6 -no_timestamp -no_version $sdf

  # Name the instances inside modules
  # write_sdf escapes the dividers of a database with modules like any other
  # character, and read_sdf then finds no instance inside a module, so 95% of
  # the partition's delays kept their nominal values. Those names are written
  # again with plain dividers. The top is flat and keeps its names.
  set hierarchical [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set parts [split [string map {"\\/" "\x01"} [$instance getName]] /]
    if {[llength $parts] < 2} continue
    set parts [lmap part $parts {regsub -all {[^A-Za-z0-9_]} [string map {"\\" "" "\x01" "/"} $part] {\\&}}]
    dict set hierarchical [join $parts "\\/"] [join $parts /]
  }

  # Scale the delays
  set input [open $sdf]
  set output [open $sdf.derated w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[dict size $hierarchical] > 0} {
      if {[regexp {^(\s*\(INSTANCE )(\S+)\)$} $line match head instance] && [dict exists $hierarchical $instance]} {
        set line "$head[dict get $hierarchical $instance])"
      } elseif {[regexp {^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$} $line match head from to rest]} {
        set line "$head[plain_dividers $hierarchical $from] [plain_dividers $hierarchical $to]$rest"
      }
    }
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
    error "$tag: no delays to derate in $sdf"
  }
  read_sdf $sdf.derated

  # Require every delay to be read back
  with_output_to_variable report {report_annotated_delay}
  if {![regexp {(\d+)\s+(\d+)\s+(\d+)\s*$} $report match total annotated missing]} {
    error "$tag: no count of annotated delays in:\n$report"
  }
  if {$missing > 0} {
    error "$tag: $missing of $total delays not read back from $sdf.derated"
  }
  set derated ${work}_derated.lib
  write_timing_model -library_name ${cell}_$view -cell_name $cell $derated
  puts "$tag: derated $scaled cell and net delays"

  # Merge the two models
  # The setup and hold arcs of the inputs come from the derated model, since
  # a timer applies no derate to a check arc. The clock-to-output arcs stay
  # nominal, because the timer of the chip derates them itself. The clock
  # tree arcs take the measured latency.
  set file [open $nominal]
  set nominal_lines [split [read $file] "\n"]
  close $file
  set file [open $derated]
  set derated_lines [split [read $file] "\n"]
  close $file
  if {[llength $nominal_lines] != [llength $derated_lines]} {
    error "$tag: the derated model differs in form from the nominal one"
  }
  set number {[-+]?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?}
  set merged {}
  set checks 0
  set trees 0
  foreach line $nominal_lines other $derated_lines {
    if {[regsub -all $number $line {}] ne [regsub -all $number $other {}]} {
      error "$tag: the derated model differs in form: $other"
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
        error "$tag: no latency measured for $type of $pin"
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
  file delete $sdf $sdf.derated $nominal $derated
  puts "$tag: wrote $lib, $checks derated check values, $trees clock tree values"
}
