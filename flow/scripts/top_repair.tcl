# spf_top timing repair at placement

# Connect the supplies of cells added by port buffering
global_connect

# Buffer the readout macros' data outputs at their pins
# The buffers are kept from the repairs' buffer removal.
source [file join [file dirname [info script]] macro_pin_buffers.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
if {[macro_pin_buffers RM_IHPSG13_1P_* {A_DOUT*} 100 $::env(TOP_MACRO_HALO) readout_pin_buffer] > 0} {
  set_dont_touch [get_cells readout_pin_buffer_*]
}
connect_supplies

# Split long wires into repeated segments
# Nets such as the partitions' scan outputs and the lane bus run up to 6 mm,
# and repair left single segments of 3 mm there, 2 ns at the slow corner.
repair_design -max_wire_length 800

# Hold the test ports at their functional values during repair
# The flow's constraints leave scan_en and test_mode free, which times them
# against one core_clk period. They change only between shift and functional
# operation, so repair here sees the functional paths alone. Hold waits for
# the clock tree.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
estimate_parasitics -placement
puts [format "top_repair: functional setup WNS %.3f ns, TNS %.3f ns before repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Repair setup against ideal clocks
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts [format "top_repair: functional setup WNS %.3f ns, TNS %.3f ns after repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
unset_case_analysis $test_ports

# Move the repair buffers out of the channels
source [file join [file dirname [info script]] top_channels.tcl]
top_clear_channels

# Connect the supplies of the repair buffers
connect_supplies
