# Register bridge case without axi_clk

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock core_clk 3.3 [get_ports stub_valid]
set_output_delay -clock core_clk 3.75 [get_ports pair_valid]
