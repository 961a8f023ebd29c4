# Register bridge case constraints

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name axi_clk -period 16.666 -waveform {0.0 8.333} [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock core_clk 3.3 [get_ports stub_valid]
set_output_delay -clock core_clk 3.75 [get_ports pair_valid]
set_input_delay -clock axi_clk 9.0 [get_ports s_axi_awvalid]
set_output_delay -clock axi_clk 9.0 [get_ports s_axi_bvalid]
