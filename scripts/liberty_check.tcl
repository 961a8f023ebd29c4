# Liberty view against sign-off

# Run in sta, one corner a session. SIGNOFF_OUT is the folder of sign-off's
# run on the database that the view LIB was written from.
foreach name {LEVEL LIB CORNER SIGNOFF_OUT WORK} {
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

foreach file [list $::env(LIB) $cells $report $timing/sta.tsv $timing/effective.sdc] {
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
      if {![dict exists $signoff_slack $key] || $value < [dict get $signoff_slack $key]} {
        dict set signoff_slack $key $value
      }
    }
  }
}
close $file
if {[dict size $references] == 0 || [dict size $signoff_slack] == 0} {
  puts "liberty_check: FAIL $timing/sta.tsv holds no reference or port slack"
  exit 1
}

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
    # counterpart in the model, which has no inside pins. Sign-off lists no
    # slack of that check on the paths it covers, and an input fails only on
    # a model slack above sign-off's, so leaving it out of the wrapper hides
    # no difference.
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
# Each port is listed in the details file, and each bus and check is summed
# up here. An input's paths into registers that sign-off lists under another
# startpoint can make the model's worst lower than sign-off's listed one, so
# only a higher slack fails for an input.
set details $::env(WORK)/${level}_${mode}_${corner}_ports.txt
set listing [open $details w]
puts $listing [format "%-18s %-5s %9s %9s %9s" port check model sign-off difference]
set groups [dict create]
set compared 0
set over 0
foreach key [lsort -dictionary [dict keys $signoff_slack]] {
  lassign $key port check
  if {$port in $bounded} continue
  set expected [dict get $signoff_slack $key]
  set object [get_ports -quiet $port]
  if {[llength $object] == 0} {
    puts "liberty_check: FAIL the model has no port $port"
    incr over
    continue
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [get_property $object direction]
  if {$direction eq "output"} {
    set paths [find_timing_paths -to $object -path_delay $delay]
  } else {
    set paths [find_timing_paths -from $object -path_delay $delay]
  }
  if {[llength $paths] == 0} {
    puts [format "liberty_check: FAIL %s %s has no path in the model, sign-off %.3f ns" $port $check $expected]
    incr over
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set difference [expr {$slack - $expected}]
  set failed [expr {$difference > $tolerance || ($direction eq "output" && $difference < -$tolerance)}]
  puts $listing [format "%-18s %-5s %9.3f %9.3f %+9.3f%s" $port $check $slack $expected $difference [expr {$failed ? " over" : ""}]]
  incr compared
  incr over $failed
  dict lappend groups [list [regsub {\[\d+\]$} $port ""] $check] [list $difference $failed]
}
close $listing

foreach group [lsort [dict keys $groups]] {
  set results [dict get $groups $group]
  set differences [lsort -real [lmap result $results {lindex $result 0}]]
  set failures [tcl::mathop::+ 0 {*}[lmap result $results {lindex $result 1}]]
  puts [format "liberty_check: %s %-16s %-5s %4d ports, model minus sign-off %+.3f to %+.3f ns%s" \
    [expr {$failures > 0 ? "FAIL" : "pass"}] {*}$group [llength $results] [lindex $differences 0] [lindex $differences end] \
    [expr {$failures > 0 ? ", $failures over $tolerance ns" : ""}]]
}
puts "liberty_check: $compared port checks compared, each in $details"

# Name the model's checks that sign-off lists no path for
# Sign-off lists one path for each endpoint, so a port whose endpoints all
# have a worse path from elsewhere has no figure of its own (s_axi_arvalid
# hold at the fast corner, run release-1.0). Those checks are not compared.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set unlisted {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $bounded} continue
  foreach check {setup hold} {
    if {[dict exists $signoff_slack [list $name $check]]} continue
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {[get_property $port direction] eq "output"} {
      set paths [find_timing_paths -to $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -from $port -path_delay $delay]
    }
    if {[llength $paths] > 0} {
      lappend unlisted "$name $check"
    }
  }
}
if {[llength $unlisted] > 0} {
  puts "liberty_check: not compared, the model times them and sign-off lists no path: [join $unlisted {, }]"
}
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

if {$over > 0} {
  puts "liberty_check: FAIL $level $corner, $over figures differ by more than $tolerance ns"
  exit 1
}
puts "liberty_check: pass $level $corner, every figure within $tolerance ns"
