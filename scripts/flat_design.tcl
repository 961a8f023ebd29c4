# Flat design of both levels

# Name the corner's views
set mode $::env(SPF_MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow {
    set corner_name slow_1p08V_125C
    set libs [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set corner_name fast_1p32V_m40C
    # The SRAM release has no -40 C view, so its -55 C view stands in
    set libs [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    error "flat_design: CORNER must be slow or fast, not $corner"
  }
}
set sector_netlist $::env(SECTOR_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
set sector_spef $::env(SECTOR_OUT)/parasitics/$corner_name.spef
set top_spef $::env(TOP_OUT)/parasitics/$corner_name.spef
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
foreach file [concat $libs $sector_netlist $top_netlist $sector_spef $top_spef] {
  if {![file readable $file]} {
    error "flat_design: $file is missing"
  }
}

# Read the cells and link both netlists
# The partition's abstract Liberty is not read, so spf_sector links to its
# own netlist.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $sector_netlist
read_verilog $top_netlist
link_design spf_top
puts "flat_design: linked $top_netlist with $sector_netlist, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of every level
# Sign-off writes a SPEF whose divider is | where the flat names hold a
# slash, so the top's is read with the divider from its file. The
# partition's names keep its hierarchy as a literal slash, which matches
# the linked partition only when read with the / divider: read with |, the
# nets of 183,972 partition drivers got no parasitics.
proc read_level_spef {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
proc read_parasitics {} {
  global top_spef sector_spef sectors
  read_level_spef $top_spef
  foreach sector $sectors {
    read_spef -path $sector $sector_spef
  }
}
read_parasitics
puts "flat_design: read $top_spef and $sector_spef for [join $sectors {, }]"

# Constrain the mode
# The port delays count from the mean arrival over the registers of both
# levels, which the top's SDC finds once the tree counts as built. The SPEF
# is read again after the SDC, because the timer keeps the reduced nets
# from before a set_load.
set ::clock_tree_built 1
set ::env(SPF_MODE) $mode
source $::env(TOP_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "flat_design: $mode mode at the $corner corner ($corner_name)"
