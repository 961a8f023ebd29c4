# spf_top hold repair at the test and reset ports

# Read the constraints' reference-pin helpers
# A session that loaded the flow's written SDC does not have them.
if {[info commands ::at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Repair hold with the test ports free, then hold and removal of shift mode
# Paths from the test and reset ports get port_margin more, by an earlier
# minimum input delay: at 0.05 ns, scan_in[19] to u_axi_reset.stage1 read
# met in the flow and -0.157 ns at sign-off's fast corner (run top-a1f), and
# a margin of 0.25 ns on every path added hold buffers by the hundred. The
# flow's constraints leave the reset ports without a hold relation, as in
# func mode, but shift mode times them through the synchronizers' bypass,
# and their removal at the synchronizers missed by up to 0.43 ns (sign-off
# of run top-a1). The chains shift with both test ports high.
# Paths from the aligner and readout inputs get input_margin more: at the
# hold margin alone, stub_data[12] to u_distributor.input_data[12] read met
# after global routing and -0.017 ns at sign-off's fast corner (8 endpoints,
# run top-r2a), since the input registers' clock arrives 0.37 ns after the
# mean arrival that the input delays refer to.
proc top_repair_test_hold {hold_margin port_margin {input_margin 0.0}} {
  set test_ports [get_ports {scan_en test_mode}]
  set margin_ports [get_ports {scan_en test_mode scan_in* core_rst_n axi_rst_n}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_margin}] $margin_ports
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_margin}] \
    [get_ports {stub_valid* stub_data* stub_window pair_ready}]
  puts "top_test_hold: hold margin $hold_margin ns, $port_margin ns more from the test and reset ports, $input_margin ns more from the aligner and readout inputs"
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Repair shift mode
  set_case_analysis 1 $test_ports
  set reset_ports [get_ports {core_rst_n axi_rst_n}]
  unset_path_exceptions -hold -from $reset_ports
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_margin}] -add_delay $reset_ports
  puts "top_test_hold: shift mode"
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_case_analysis $test_ports
}
