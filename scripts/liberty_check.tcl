# Liberty view against sign-off

# Run in sta, one corner a session. SIGNOFF_OUT is the folder of sign-off's
# run on the database that the view LIB was written from, and PORT_SLACK the
# port figures that signoff_port_slack.tcl timed on that run's layout.
foreach name {LEVEL LIB CORNER SIGNOFF_OUT WORK PORT_SLACK} {
  if {![info exists ::env($name)]} {
    puts "liberty_check: FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set timing $::env(SIGNOFF_OUT)/timing/$mode/$corner
set report $::env(SIGNOFF_OUT)/report.json
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib

# A port's slack from the model may differ from sign-off's by this much
set tolerance 0.05
# The layout's figures may differ from sign-off's listed ones by rounding only
set agreement 0.001

foreach file [list $::env(LIB) $cells $report $timing/sta.tsv $timing/effective.sdc $::env(PORT_SLACK)] {
  if {![file readable $file]} {
    puts "liberty_check: FAIL $file is missing"
    exit 1
  }
}
file mkdir $::env(WORK)

# Read the kit's cells for the driver and the level's model
read_liberty $cells
read_liberty $::env(LIB)
set model [get_lib_cells -quiet */$level]
if {[llength $model] != 1} {
  puts "liberty_check: FAIL $::env(LIB) holds no cell $level"
  exit 1
}
set model_name [get_full_name $model]
puts "liberty_check: $level $mode $corner, model $::env(LIB)"

# Wrap the model in a netlist of its own
set declarations {}
set connections {}
foreach port [get_lib_pins $model_name/*] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [string match {*\[*} $name]} continue
  set bits [get_lib_pins -quiet "$model_name/$name\[*\]"]
  set range ""
  if {[llength $bits] > 0} {
    set indices [lmap bit $bits {regsub {.*\[(\d+)\]$} [get_name $bit] {\1}}]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set ports [lmap line $declarations {lindex [string trimright $line ";"] end}]
set wrapper $::env(WORK)/${level}_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module ${level}_wrapper ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_model (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${level}_wrapper

# Read sign-off's figures
# The reference rows give the arrival at each clock's reference register,
# from which sign-off's port delays count. The slack rows give the worst path
# at each endpoint with its startpoint.
set references [dict create]
set signoff_slack [dict create]
set file [open $timing/sta.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    reference {
      dict set references [lindex $fields 1] [lindex $fields 3]
    }
    slack {
      lassign $fields kind minmax check output value end start
      set check [string map {"output " ""} $check]
      if {$check ni {setup hold}} continue
      # Take an output port as the endpoint, an input port as the startpoint
      if {$output == 1} {
        set port $end
      } elseif {$start ne "" && ![string match */* $start]} {
        set port $start
      } else {
        continue
      }
      set key [list $port $check]
      if {![dict exists $signoff_slack $key] || $value < [lindex [dict get $signoff_slack $key] 0]} {
        dict set signoff_slack $key [list $value $start]
      }
    }
  }
}
close $file
if {[dict size $references] == 0 || [dict size $signoff_slack] == 0} {
  puts "liberty_check: FAIL $timing/sta.tsv holds no reference or port slack"
  exit 1
}

# Read the figures timed on sign-off's layout
# Each port check gets its worst path there. Where sign-off lists the same
# check, the two must agree: an output's path exactly, an input's worst no
# higher than the listed path.
set file [open $::env(PORT_SLACK)]
set lines [split [string trim [read $file]] "\n"]
close $file
set header "# $level $mode $corner [file normalize $::env(SIGNOFF_OUT)]"
if {[lindex $lines 0] ne $header || [lindex $lines end] ne "# end"} {
  puts "liberty_check: FAIL $::env(PORT_SLACK) is not a whole listing of $level $mode $corner on $::env(SIGNOFF_OUT)"
  exit 1
}
set layout_slack [dict create]
foreach line [lrange $lines 1 end-1] {
  set fields [split $line "\t"]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 3]]} {
    puts "liberty_check: FAIL unparsed line in $::env(PORT_SLACK): $line"
    exit 1
  }
  lassign $fields port direction check value role start end
  dict set layout_slack [list $port $check] [list $value $direction $start]
}
set over 0
set agreed 0
foreach key [lsort -dictionary [dict keys $signoff_slack]] {
  lassign [dict get $signoff_slack $key] listed listed_start
  if {![dict exists $layout_slack $key]} {
    puts [format "liberty_check: FAIL %s %s has no path on the layout, sign-off lists %.3f ns" {*}$key $listed]
    incr over
    continue
  }
  lassign [dict get $layout_slack $key] value direction start
  if {$direction eq "output"} {
    set failed [expr {abs($value - $listed) > $agreement || $start ne $listed_start}]
  } else {
    set failed [expr {$value > $listed + $agreement}]
  }
  if {$failed} {
    puts [format "liberty_check: FAIL %s %s on the layout %.3f ns from %s, sign-off lists %.3f ns from %s" \
      {*}$key $value $start $listed $listed_start]
    incr over
  } else {
    incr agreed
  }
}
puts "liberty_check: $agreed of [dict size $signoff_slack] port checks that sign-off lists agree with the layout's, [dict size $layout_slack] timed there"

# Constrain the wrapper as sign-off constrained the block
# Sign-off's port delays count from a register's clock pin inside the block,
# whose arrival it derates late for every maximum delay and early for every
# minimum delay (6.49 and 5.87 ns for a mean of 6.18 ns on the top at the
# slow corner). The model has no such pin, so that derated arrival is added
# to each input delay and taken from each output delay. Ports that sign-off
# bounds by set_max_delay alone are left out, because a timing model turns
# them into clocked checks.
set file [open $timing/effective.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set derates {early 1.0 late 1.0}
foreach edge {early late} {
  if {[regexp "set_timing_derate -$edge (\[0-9.\]+)" $text match factor]} {
    dict set derates $edge $factor
  }
}
set bounded {}
foreach {match port} [regexp -all -inline {set_max_delay [^\n]*-from \[get_ports \{([^\}]+)\}\]} $text] {
  lappend bounded $port
}
set constraints {}
foreach line [split $text "\n"] {
  set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
  if {[regexp $pattern $line match command direction value clock limit middle rest]} {
    if {![dict exists $references $clock]} {
      puts "liberty_check: FAIL no reference arrival for $clock in $timing/sta.tsv"
      exit 1
    }
    set late [expr {$limit eq "-max"}]
    set arrival [expr {[dict get $references $clock] * [dict get $derates [expr {$late ? "late" : "early"}]]}]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set line "$command $value -clock \[get_clocks {$clock}\] $limit $middle$rest"
  } elseif {[string match "current_design *" $line]} {
    continue
  } elseif {[regexp {^set_false_path( -setup| -hold)? +-from (.*) -through (.*)$} $line match only from through]
    && ![regexp {get_(pins|cells|nets)|-to} $from] && ![regexp {get_(ports|cells|nets)|-to} $through]} {
    # A false path from ports through the block's inside pins has no
    # counterpart in the model, which has no inside pins. The layout is timed
    # with it, so a model check that it should have removed still fails.
    set count [llength [regexp -all -inline {get_ports \{[^\}]+\}} $from]]
    puts "liberty_check: left out of the wrapper, false path$only from $count ports through inside pins"
    continue
  } elseif {[regexp {get_(pins|cells|nets)} $line]} {
    puts "liberty_check: FAIL effective constraint on an inside object: $line"
    exit 1
  }
  lappend constraints $line
}
set sdc $::env(WORK)/${level}_${mode}_$corner.sdc
set file [open $sdc w]
puts $file [join $constraints "\n"]
close $file
# Sign-off writes its constraints in fF, the kit's Liberty counts in pF
set_cmd_units -time ns -capacitance fF
read_sdc $sdc

# Compare each port's slack
# Every check that the model times or the layout has a path for is compared
# with the layout's worst path, in both directions. Each port is listed in the
# details file, and each bus and check is summed up here.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set checks [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $bounded} continue
  foreach check {setup hold} {
    dict set checks [list $name $check] 1
  }
}
foreach key [dict keys $layout_slack] {
  if {[lindex $key 0] ni $bounded} {
    dict set checks $key 1
  }
}
set details $::env(WORK)/${level}_${mode}_${corner}_ports.txt
set listing [open $details w]
puts $listing [format "%-18s %-5s %9s %9s %9s %10s" port check model layout listed difference]
set groups [dict create]
set compared 0
set largest {0 {}}
foreach key [lsort -dictionary [dict keys $checks]] {
  lassign $key port check
  set object [get_ports -quiet $port]
  if {[llength $object] == 0} {
    puts "liberty_check: FAIL the model has no port $port"
    incr over
    continue
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set side [expr {[get_property $object direction] eq "output" ? "-to" : "-from"}]
  set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set layout [expr {[dict exists $layout_slack $key] ? [lindex [dict get $layout_slack $key] 0] : ""}]
  if {[llength $paths] == 0 && $layout eq ""} continue
  if {[llength $paths] == 0} {
    puts [format "liberty_check: FAIL %s %s has no path in the model, the layout %.3f ns" $port $check $layout]
    incr over
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  if {$layout eq ""} {
    puts [format "liberty_check: FAIL %s %s has no path on the layout, the model %.3f ns" $port $check $slack]
    incr over
    continue
  }
  set listed [expr {[dict exists $signoff_slack $key] ? [format %.3f [lindex [dict get $signoff_slack $key] 0]] : "-"}]
  set difference [expr {$slack - $layout}]
  set failed [expr {abs($difference) > $tolerance}]
  if {$failed} {
    puts [format "liberty_check: FAIL %s %s model %.3f ns, layout %.3f ns" $port $check $slack $layout]
  }
  puts $listing [format "%-18s %-5s %9.3f %9.3f %9s %+10.3f%s" $port $check $slack $layout $listed $difference [expr {$failed ? " over" : ""}]]
  if {abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference "$port $check"]
  }
  incr compared
  incr over $failed
  dict lappend groups [list [regsub {\[\d+\]$} $port ""] $check] [list $difference $failed]
}
close $listing

foreach group [lsort [dict keys $groups]] {
  set results [dict get $groups $group]
  set differences [lsort -real [lmap result $results {lindex $result 0}]]
  set failures [tcl::mathop::+ 0 {*}[lmap result $results {lindex $result 1}]]
  puts [format "liberty_check: %s %-16s %-5s %4d ports, model minus layout %+.3f to %+.3f ns%s" \
    [expr {$failures > 0 ? "FAIL" : "pass"}] {*}$group [llength $results] [lindex $differences 0] [lindex $differences end] \
    [expr {$failures > 0 ? ", $failures over $tolerance ns" : ""}]]
}
puts [format "liberty_check: %d port checks compared, largest difference %+.3f ns at %s, each in %s" \
  $compared {*}$largest $details]
if {[llength $bounded] > 0} {
  puts "liberty_check: not compared, bounded by set_max_delay: [join $bounded {, }]"
}

# Compare the clock latency
# Sign-off gives the mean arrival over the level's own registers. The model's
# clock tree arcs give the earliest and latest, so the mean must lie between.
set file [open $report]
set json [read $file]
close $file
set file [open $::env(LIB)]
set library [read $file]
close $file
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set figure clock_arrival_${clock}_${mode}_${corner}_ns
  if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $json match mean]} {
    puts "liberty_check: FAIL no $figure in $report"
    incr over
    continue
  }
  set start [string first "pin(\"$clock\")" $library]
  set body [string range $library $start [expr {$start + 2000}]]
  set latency {}
  foreach role {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $role;\[^\"\]*values\\(\"(\[-0-9.\]+)\""
    if {$start < 0 || ![regexp $pattern $body match value]} {
      puts "liberty_check: FAIL no $role on $clock in $::env(LIB)"
      incr over
      set value ""
    }
    lappend latency $value
  }
  lassign $latency earliest latest
  if {$earliest eq "" || $latest eq ""} continue
  set line [format "%s clock tree %.3f to %.3f ns, sign-off mean arrival %.3f ns" $clock $earliest $latest $mean]
  if {$earliest > $latest + $tolerance || $mean < $earliest - $tolerance || $mean > $latest + $tolerance} {
    puts "liberty_check: FAIL $line"
    incr over
  } else {
    puts "liberty_check: $line"
  }
}

if {$compared == 0} {
  puts "liberty_check: FAIL $level $corner, no port check compared"
  exit 1
}
if {$over > 0} {
  puts "liberty_check: FAIL $level $corner, $over checks failed"
  exit 1
}
puts "liberty_check: pass $level $corner, every figure within $tolerance ns"
