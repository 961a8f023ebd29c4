# Port slack on sign-off's layout

# Run in sta, one corner a session. PORT_SLACK receives the worst setup and
# hold slack of every port over all its paths, timed on the netlist, Liberty
# files, parasitics and effective constraints of sign-off's run in SIGNOFF_OUT.
foreach name {LEVEL CORNER SIGNOFF_OUT PORT_SLACK} {
  if {![info exists ::env($name)]} {
    puts "signoff_port_slack: FAIL $name is not set"
    exit 1
  }
}
set started [clock seconds]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out [file normalize $::env(SIGNOFF_OUT)]
set timing $out/timing/$mode/$corner
set netlist $out/layout/final.v
set report $out/report.json
set session $timing/sta.tcl
file delete $::env(PORT_SLACK)

proc fail {message} {
  puts "signoff_port_slack: FAIL $message"
  exit 1
}

foreach file [list $netlist $report $session $timing/effective.sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Take the Liberty files and parasitics from sign-off's own session script
set file [open $session]
set text [read $file]
close $file
set setting {}
foreach name {root libs spef} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text match value]} {
    fail "$session sets no ::so::$name"
  }
  dict set setting $name [string map {{[list } {} {]} {}} $value]
}
set root [lindex [dict get $setting root] 0]
set libs [dict get $setting libs]
set spef [lindex [dict get $setting spef] 0]
if {[llength $libs] == 0 || $spef eq ""} {
  fail "$session names no Liberty or no parasitics"
}

# Hold each file of the project's build to the hash that sign-off recorded
# A partition's views lie outside sign-off's run folder and can be rewritten
# after sign-off read them.
set file [open $report]
set json [read $file]
close $file
foreach input [concat $libs [list $spef]] {
  if {![file readable $input]} {
    fail "$input is missing"
  }
  if {[string first $root/ $input] != 0 || [string first $out/ $input] == 0} continue
  set relative [string range $input [string length $root/] end]
  if {![regexp "\"[string map {. \\.} $relative]\": \"(\[0-9a-f\]+)\"" $json match recorded]} {
    fail "$report records no hash of $relative"
  }
  if {[lindex [exec sha256sum $input] 0] ne $recorded} {
    fail "$input has changed since sign-off read it"
  }
}
puts "signoff_port_slack: $level $mode $corner, Liberty as in $session"

# Read the netlist that sign-off wrote from its database
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
  puts "signoff_port_slack: Liberty $lib"
}
read_verilog $netlist
link_design $level

# Set the analysis as sign-off does
# Sign-off writes its constraints in fF, the kit's Liberty counts in pF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics after the loads
# The partition's parasitics use | as divider, so that a flattened name keeps
# its /. The reader takes the divider from the file's header. Setting the
# timer's divider to | as well, as sign-off does for its database, loses
# every such name here, so any warning of the reader fails the session.
sta::redirect_string_begin
read_spef $spef
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [sta::redirect_string_end]]
if {[llength $messages] > 0} {
  puts [join [lrange $messages 0 4] "\n"]
  fail "[llength $messages] messages reading $spef"
}
puts "signoff_port_slack: parasitics $spef, divider [lindex [exec grep -m1 DIVIDER $spef] 1]"

# Fail on a driver without parasitics whose net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [lrange [split [sta::redirect_string_end] "\n"] 1 end]
set open 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not in the netlist"
  }
  set net [$pin net]
  set count 0
  if {$net ne "NULL"} {
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr count
    }
    $iterator finish
  }
  if {$count > 1} {
    fail "driver $name has loads and no parasitics"
  }
  incr open
}
puts "signoff_port_slack: every loaded net annotated, $open drivers without a load left out"

# Find each port's worst path
# One path per clock group comes back, and the worst of them is taken.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set listing [open $::env(PORT_SLACK) w]
puts $listing "# $level $mode $corner $out"
set counted 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set side [expr {$direction eq "output" ? "-to" : "-from"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $listing [join [list $name $direction $check [format %.6f [get_property $worst slack]] [$worst check_role] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] "\t"]
    incr counted
  }
}
puts $listing "# end"
close $listing
puts "signoff_port_slack: $counted port checks in $::env(PORT_SLACK), [expr {[clock seconds] - $started}] s"
