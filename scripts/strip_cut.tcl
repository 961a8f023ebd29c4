# Nets across the north strip of spf_top, and guide length against half perimeter
#
# Reads ODB (a placed or globally routed spf_top database) and writes REPORT.
# For cuts every STEP um along the north strip (between the partitions' top
# edge and the core's top edge) it counts the signal nets that cross the cut
# there:
#   pins    the net's pins lie on both sides of the cut and at least one pin
#           lies in the north strip (placement view, no routing needed)
#   guides  a global-route guide of the net spans the cut inside the north
#           strip (only when the database has guides)
# At the densest cut, and at each cut of CUTS, it lists the crossing nets
# by the modules they come from and go to. For every net with guides it compares the guides' length with the
# half perimeter of its pins and lists the worst ratios.
# Usage: ODB=... REPORT=... [STEP=50] [GUIDES=1] [CUTS="x_um ..."] openroad -exit strip_cut.tcl
# With GUIDES=1 a database without guides is an error, not a zero.

foreach name {ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "strip_cut: $name is not set"
  }
}
set step_um [expr {[info exists ::env(STEP)] ? $::env(STEP) : 50}]
set want_guides [expr {[info exists ::env(GUIDES)] && $::env(GUIDES)}]
if {![file exists $::env(ODB)]} {
  error "strip_cut: no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spf_sector"} {
    lappend sectors $inst
  }
}
if {[llength $sectors] != 4} {
  error "strip_cut: expected 4 partitions, found [llength $sectors]"
}
set north_y0 [[[lindex $sectors 0] getBBox] yMax]
set north_y1 [$core yMax]

# Where a net's signal comes from and goes to
# The driver side follows single-input cells (buffers, inverters) back to
# the first cell with a hierarchical name, a macro or a port. The load side
# follows the loads forward through unnamed logic, up to four levels, to
# the first named cells. Each side is named by its module: a partition or
# macro instance, g_port[N].u_port, or the top-level u_* instance.
proc strip_name_module {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_port\[\d+\]\.u_port|u_[a-z_]+\d*)\.} $name -> top]} {
    return $top
  }
  return ""
}
proc strip_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return $inputs
}
proc strip_from {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
      }
      return "undriven"
    }
    if {[[$driver getMaster] isBlock]} {
      return [$driver getName]
    }
    set module [strip_name_module [$driver getName]]
    if {$module ne ""} {
      return $module
    }
    set inputs [strip_inputs $driver]
    if {[llength $inputs] != 1} {
      return "top logic"
    }
    set net [lindex $inputs 0]
  }
  return "top logic"
}
proc strip_to {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 5 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
          continue
        }
        set module [strip_name_module [$inst getName]]
        if {$module ne ""} {
          dict set found $module 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
      foreach bterm [$n getBTerms] {
        dict set found "port [regsub {\[\d+\]$} [$bterm getName] {}]" 1
      }
    }
    set frontier [lsort -unique $next]
  }
  if {[dict size $found] == 0} {
    return "top logic"
  }
  set names [lsort [dict keys $found]]
  if {[llength $names] > 3} {
    return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
  }
  return [join $names ", "]
}
proc strip_module {net} {
  return "[strip_from $net] -> [strip_to $net]"
}

set cuts {}
for {set x [expr {[$core xMin] + $step_um * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $step_um * $dbu}]} {
  lappend cuts $x
}
array set pin_count {}
array set guide_count {}
foreach x $cuts {
  set pin_count($x) 0
  set guide_count($x) 0
}
set guide_nets 0
set ratios {}
array set crossers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  set north 0
  foreach iterm [$net getITerms] {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      lassign $found ok px py
    } else {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $px
    lappend ys $py
    if {$py >= $north_y0} {
      set north 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $px
    lappend ys $py
    if {$py >= $north_y0} {
      set north 1
    }
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set hpwl [expr {($x1 - $x0) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$north} {
    foreach x $cuts {
      if {$x0 < $x && $x1 > $x} {
        incr pin_count($x)
      }
    }
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  incr guide_nets
  set length 0
  set crossed {}
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
    if {[$box yMax] <= $north_y0 || [$box yMin] >= $north_y1} continue
    foreach x $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set crossed $x 1
      }
    }
  }
  foreach x [dict keys $crossed] {
    incr guide_count($x)
    lappend crossers($x) $net
  }
  if {$hpwl > 0} {
    lappend ratios [list [$net getName] [expr {double($length) / $hpwl}] [expr {$length / double($dbu)}] [expr {$hpwl / double($dbu)}]]
  }
}
if {$want_guides && $guide_nets == 0} {
  error "strip_cut: GUIDES=1 but $::env(ODB) holds no global-route guides"
}

set out [open $::env(REPORT) w]
puts $out "strip_cut: $::env(ODB)"
puts $out [format "north strip y %.2f to %.2f um, cuts every %s um" [expr {$north_y0 / double($dbu)}] [expr {$north_y1 / double($dbu)}] $step_um]
set densest_pins [lindex $cuts 0]
set densest_guides [lindex $cuts 0]
foreach x $cuts {
  if {$pin_count($x) > $pin_count($densest_pins)} {
    set densest_pins $x
  }
  if {$guide_count($x) > $guide_count($densest_guides)} {
    set densest_guides $x
  }
}
puts $out [format "densest cut by pins: x = %.0f um, %d nets" [expr {$densest_pins / double($dbu)}] $pin_count($densest_pins)]
if {$guide_nets > 0} {
  puts $out [format "densest cut by guides: x = %.0f um, %d nets" [expr {$densest_guides / double($dbu)}] $guide_count($densest_guides)]
}
puts $out "cut_um pin_nets guide_nets"
foreach x $cuts {
  puts $out [format "%6.0f %5d %5s" [expr {$x / double($dbu)}] $pin_count($x) [expr {$guide_nets > 0 ? $guide_count($x) : "-"}]]
}
if {$guide_nets > 0} {
  set listed [list $densest_guides]
  if {[info exists ::env(CUTS)]} {
    foreach x_um $::env(CUTS) {
      set nearest [lindex $cuts 0]
      foreach x $cuts {
        if {abs($x - $x_um * $dbu) < abs($nearest - $x_um * $dbu)} {
          set nearest $x
        }
      }
      lappend listed $nearest
    }
  }
  foreach cut $listed {
  puts $out [format "nets with guides across x = %.0f um, from -> to:" [expr {$cut / double($dbu)}]]
  array unset by_module
  array set by_module {}
  foreach net [expr {[info exists crossers($cut)] ? $crossers($cut) : {}}] {
    set module [strip_module $net]
    if {![info exists by_module($module)]} {
      set by_module($module) 0
    }
    incr by_module($module)
  }
  foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing [array get by_module]] {
    puts $out [format "  %5d %s" $count $module]
  }
  }
  set ratios [lsort -real -decreasing -index 1 [lmap r $ratios {if {[lindex $r 3] < 20} continue; set r}]]
  puts $out "worst guide length against half perimeter (nets of 20 um and more):"
  puts $out "  ratio guides_um hpwl_um net"
  foreach r [lrange $ratios 0 9] {
    lassign $r name ratio length hpwl
    puts $out [format "  %5.1f %9.0f %7.0f %s" $ratio $length $hpwl $name]
  }
}
close $out
puts "strip_cut: wrote $::env(REPORT)"
