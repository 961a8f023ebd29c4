# Partition timing ECO on the routed database

# The flow's make runs this script ('make run') in its own variant, whose
# RESULTS_DIR takes the patched database for the final report and GDS.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_ODB)
puts "sector_eco: read $::env(ECO_ODB)"
set block [ord::get_db_block]

# Read the constraints against the built tree
set ::env(SPF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(SECTOR_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Read the final report's extraction
# Extracting in this session would turn the router's pin-access patches
# into diagonal segments, on which detailed_route stops with DRT-1010
# (first ECO run), so the flow's own SPEF of the database is read instead.
# A second round may read sign-off's extraction of each corner instead
# (ECO_SPEF_SLOW, ECO_SPEF_FAST).
set spef [file rootname $::env(ECO_ODB)].spef
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : $spef}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : $spef}]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# Repair on the extracted wires
# Fillers leave no room for new or larger cells, so they go first and come
# back after the router.
remove_fillers
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
set recorded [eco_record_cells]
source [file join [file dirname [info script]] sector_route_layers.tcl]
global_route -start_incremental

# Move registers off wide branch nets of the clock tree
source [file join [file dirname [info script]] clock_sinks.tcl]
rehang_clock_sinks 200 120 8

# Time the repair on the global routes
# Without this the resizer has no wires for the nets that it changes, and
# repairs on wire-load models (EST-0027): the first ECO of run sector-r6 put
# sg13g2_buf_1 cells in front of 0.35 pF bank-pin wires and estimated its
# setup slack at +0.022 ns where sign-off read -3.131 ns.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance on the routed wires
# Buffers placed before routing can end up driving a detour of the router,
# up to 0.32 pF on a sg13g2_buf_1 at the bank arbiters (run sector-r4).
# With SECTOR_ECO_REPAIR = hold only hold is repaired: on a database that
# an ECO had already changed, repair_design stopped on a net whose guides
# no longer reached all its pins (RSZ-0074, second round on sector-pb).
set scope [expr {[info exists ::env(SECTOR_ECO_REPAIR)] ? $::env(SECTOR_ECO_REPAIR) : "all"}]
source [file join [file dirname [info script]] kept_buffers.tcl]
set stubs [free_pin_buffers bank_pin_buffer_*]
if {$scope eq "all"} {
  repair_design -verbose
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
} elseif {$scope ne "hold"} {
  error "sector_eco: SECTOR_ECO_REPAIR must be all or hold, not $scope"
}

# Repair hold on the extracted clock wires
# On the global routes' estimate the hold repair left the queue outputs at
# -0.017 ns, where sign-off read -0.094 ns (run sector-rc): the clock nets'
# routed wires set the skew between the queue's gated branch and the
# register tree. The flow's extraction is read again for every net it
# holds, and the resizer estimates only the nets that it changes.
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05 -verbose
eco_hold_cells 0.05 sg13g2_dlygate4sd1_1 0.07 0.2
report_worst_slack -min -digits 3
keep_pin_buffers bank_pin_buffer_* $stubs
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
puts "sector_eco: $rerouted nets to route again"

# The hold repair on the extracted clock wires added cells at the bin
# writer's slots, and the incremental route of 3,049 nets ended with
# overflow there (GRT-0116, trial of run sector-rc); the detailed router
# clears what is left.
global_route -end_incremental -allow_congestion

# Route and fill again
detailed_route -verbose 1

# Repair antennas on the new wires
# The routed nets are checked again as in the flow's own stage. Without this,
# the first ECO of run sector-r6 left 100 nets over the antenna ratio.
set rounds 1
if {[repair_antennas]} {
  detailed_route -verbose 1
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -verbose 1
  incr rounds
}

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "sector_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
