# Top timing ECO on the routed database

# The flow's make runs this script ('make run') in its own variant, whose
# RESULTS_DIR takes the patched database for the final report and GDS. The
# global-routing stage skips repair (see the configuration), so this stage
# repairs slew, capacitance, setup and hold on the routed database, in the
# form of the partition's ECO.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(SECTOR_ABSTRACT_DIR)

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/spf_sector_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/spf_sector_fast.lib
read_db $::env(ECO_ODB)
puts "top_eco: read $::env(ECO_ODB)"
set block [ord::get_db_block]

# Read the constraints against the built tree
set ::env(SPF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Write the constraints before the hold repair changes port delays and
# exceptions in this session
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Record every net's pins, their places and whether it has a wire
# A hold repair that changed no cell still left three nets of run top-hv1
# without their wires, which no pin change showed, so a lost wire counts as
# a change too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
      [[$iterm getInst] getOrient]
  }
  return [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

# Time the repair on the global routes
# The layer adjustments are the global-routing stage's. The routes keep the
# overflow that the stage handed on, so the incremental routes allow it too.
remove_fillers
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
set recorded [eco_record_cells]
source [file join [file dirname [info script]] top_route_layers.tcl]
# The router takes its routes from the database's guides, so the clock
# trunk keeps the straight guides of its own first route (see the
# global-routing stage) and the repair times it on them.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "top_eco: $::env(ECO_ODB) holds no global-routing guides"
}
puts "top_eco: $guided nets with guides"
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Time the unchanged nets on sign-off's extraction
# On the global routes' estimate the ECO of run top-t2 saw no hold miss,
# where sign-off read -0.057 ns at four bridge-to-AXI endpoints and
# -0.036 ns of setup at one. With ECO_SPEF_SLOW and ECO_SPEF_FAST, each
# corner reads sign-off's extraction of the routed database, and the
# resizer estimates only the nets that it changes.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  puts "top_eco: read $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Find the lockup latches that miss hold, before any repair
# The repair's estimates replace sign-off's extraction on the nets it visits.
set hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 0.05}]
source [file join [file dirname [info script]] lockup_hold.tcl]
set lockups [lockup_hold_misses $hold_margin]
set register_misses [register_hold_misses]

# Repair slew and capacitance, then setup with the test ports at their
# functional values, then hold with them free, as the tree's stage does
# With TOP_ECO_REPAIR = hold only hold and removal are repaired. The full
# repair rebuffered the distributor's nets, and their incremental routes
# through the busy north strip took setup from -1.452 to -3.351 ns (run
# top-a1f on top-a1), while the hold cells at the west end route short.
# With TOP_ECO_REPAIR = timing setup and hold are repaired, without
# repair_design: run top-t2 passed the electrical checks at sign-off and
# missed setup at one endpoint and hold at four.
set test_ports [get_ports {scan_en test_mode}]
set scope [expr {[info exists ::env(TOP_ECO_REPAIR)] ? $::env(TOP_ECO_REPAIR) : "all"}]
if {$scope ni {all timing hold}} {
  error "top_eco: TOP_ECO_REPAIR must be all, timing or hold, not $scope"
}
source [file join [file dirname [info script]] kept_buffers.tcl]
set stubs [free_pin_buffers readout_pin_buffer_*]
if {$scope eq "all"} {
  repair_design -verbose
}
if {$scope in {all timing}} {
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  unset_case_analysis $test_ports
}

# Repair hold, with more margin at the test and reset ports
set port_margin [expr {[info exists ::env(TOP_PORT_HOLD_MARGIN)] ? $::env(TOP_PORT_HOLD_MARGIN) : 0.0}]
source [file join [file dirname [info script]] top_test_hold.tcl]
puts "top_eco: repairing $scope"
set input_margin [expr {[info exists ::env(TOP_INPUT_HOLD_MARGIN)] ? $::env(TOP_INPUT_HOLD_MARGIN) : 0.0}]
top_repair_test_hold $hold_margin $port_margin $input_margin
keep_pin_buffers readout_pin_buffer_* $stubs

set_case_analysis 0 $test_ports
report_worst_slack -max -digits 3
unset_case_analysis $test_ports
report_worst_slack -min -digits 3
delay_lockups $lockups
delay_register_misses $register_misses

# Buffer the readout macros' outputs at their pins
# The flow buffers them at placement; this catches any output whose loads
# the repairs moved away. The buffers come after the repairs, which stopped
# on database edits (EST-0104), and are timed at sign-off.
source [file join [file dirname [info script]] macro_pin_buffers.tcl]
macro_pin_buffers RM_IHPSG13_1P_* {A_DOUT*} 100 $::env(TOP_MACRO_HALO) readout_eco_buffer
connect_supplies

# Legalize
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] top_channels.tcl]
top_clear_channels
eco_legalize $recorded

# Strip the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# The nets of the router's last violations are not stripped
# Stripping the four nets of the two shorts in the router's report of run
# top-t3 took the round's first pass to 484 violations, and its rounds
# after the antenna repair ran 52 minutes on one thread (run top-t3e1);
# the same hold repair without them routed in 45 minutes, and sign-off's
# DRC and LVS passed on it (run top-t3h).
puts "top_eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations 10

# Route on Metal2 to Metal5, repair antennas, fill
# A round that changed no net leaves the routes as they are.
set_routing_layers -signal Metal2-Metal5
if {$rerouted > 0} {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Repair antennas on the new wires
# The diodes' incremental global route runs with the overflow that this
# stage allows, and marks the guides through it as congested, on which the
# detailed router stops (DRT-0352, first run of top-e1). The guides are kept,
# without the mark, and the detailed router clears what is left.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set box [$guide getBox]
        lappend marked [list $guide [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach entry $marked {
      lassign $entry guide layer via_layer x0 y0 x1 y1
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr count
    }
  }
  puts "top_eco: $count guides unmarked as congested"
}
set rounds 1
if {$rerouted == 0} {
  puts "top_eco: no net changed, the routes are kept"
} elseif {[repair_antennas]} {
  unmark_congested_guides
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
while {$rerouted > 0 && [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  unmark_congested_guides
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "top_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
