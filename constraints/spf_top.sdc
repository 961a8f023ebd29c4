# Stub-pair finder top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# SPF_MODE is func or shift in sign-off and flow in the implementation flow,
# which times functional paths and leaves the test ports free.
if {![info exists ::env(SPF_MODE)] || $::env(SPF_MODE) ni {func shift flow}} {
  error "SPF_MODE must be func, shift or flow"
}
set mode $::env(SPF_MODE)

# core_clk and axi_clk
# axi_clk is divided by two from core_clk outside the block and enters on its
# own port. Both are declared at their ports with rising edges together at 0,
# so the timer treats them as synchronous and times every path between them.
if {$mode eq "shift"} {
  create_clock -name core_clk -period 50.0 [get_ports core_clk]
  create_clock -name axi_clk -period 50.0 [get_ports axi_clk]
} else {
  create_clock -name core_clk -period 8.333 [get_ports core_clk]
  create_clock -name axi_clk -period 16.666 -waveform {0.0 8.333} [get_ports axi_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# Alignment of the two clock ports
# The chip keeps the aligned edges of core_clk and axi_clk within 0.2 ns of
# each other, so paths between the clocks carry 0.2 ns more uncertainty.
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0.45
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0.25
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports
if {$mode eq "func"} {
  # Every scan flop takes its data input in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their enables and the reset synchronizers are in use
  # in functional operation
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Every scan flop takes its scan input while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # Clock gates are forced open and the reset synchronizers bypassed while
  # the chains shift
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port groups
set stub_inputs [get_ports {stub_valid* stub_data* stub_window}]
set pair_inputs [get_ports {pair_ready}]
set pair_outputs [get_ports {pair_valid pair_data* pair_last pair_window*}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]

if {$mode eq "shift"} {
  # Shift at 20 MHz
  # The reset ports control every flop through the synchronizer bypass, so
  # they are timed like the other inputs here.
  set_input_delay {*}$core_reference -max 20.0 [concat $stub_inputs $pair_inputs $reset_inputs $test_inputs]
  set_input_delay {*}$core_reference -min 0.0 [concat $stub_inputs $pair_inputs $reset_inputs $test_inputs]
  set_output_delay {*}$core_reference -max 20.0 [concat $pair_outputs $test_outputs]
  set_output_delay {*}$core_reference -min 0.0 [concat $pair_outputs $test_outputs]
  set_input_delay {*}$axi_reference -max 20.0 $axi_inputs
  set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
  set_output_delay {*}$axi_reference -max 20.0 $axi_outputs
  set_output_delay {*}$axi_reference -min 0.0 $axi_outputs
} else {
  # Aligner interface, north edge
  set_input_delay {*}$core_reference -max 3.3 $stub_inputs
  set_input_delay {*}$core_reference -min 0.0 $stub_inputs

  # Readout interface, south edge
  set_input_delay {*}$core_reference -max 3.75 $pair_inputs
  set_input_delay {*}$core_reference -min 0.0 $pair_inputs
  set_output_delay {*}$core_reference -max 3.75 $pair_outputs
  set_output_delay {*}$core_reference -min 0.0 $pair_outputs

  # AXI4-Lite, west edge
  set_input_delay {*}$axi_reference -max 9.0 $axi_inputs
  set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
  set_output_delay {*}$axi_reference -max 9.0 $axi_outputs
  set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

  # Scan and test ports, west edge
  # They carry no function here and get the partition's outside delay.
  set_input_delay {*}$core_reference -max 4.5 $test_inputs
  set_input_delay {*}$core_reference -min 0.0 $test_inputs
  set_output_delay {*}$core_reference -max 4.5 $test_outputs
  set_output_delay {*}$core_reference -min 0.0 $test_outputs

  # Scan inputs of the partitions
  # Inside a partition each scan input reaches only the SCD pins of its
  # chains' first flops, whose SCE follows scan_en, held at 0 here, so the
  # path carries nothing in functional operation. The chain trace of make
  # scan-shift-top proves that structure on the routed netlists. The
  # partition's timing view has no such condition and would time the
  # 5 mm from the west edge to partition 3 against one core_clk period.
  # The hold check stays.
  set_false_path -setup -from [get_ports scan_in*] -through [get_pins u_sector*/scan_in*]

  # Asynchronous resets
  # core_rst_n is asserted asynchronously and released through a two-stage
  # core_clk synchronizer, so it is bounded to one core_clk period
  set_max_delay -ignore_clock_latency 8.333 -from [get_ports core_rst_n]
  # core_rst_n has no hold relation to any clock
  set_false_path -hold -from [get_ports core_rst_n]
  # axi_rst_n is asserted asynchronously and released through a two-stage
  # axi_clk synchronizer, so it is bounded to one axi_clk period
  set_max_delay -ignore_clock_latency 16.666 -from [get_ports axi_rst_n]
  # axi_rst_n has no hold relation to any clock
  set_false_path -hold -from [get_ports axi_rst_n]
}
