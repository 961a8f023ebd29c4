# Register bridge case with axi_clk late at its source

source [file join [file dirname [info script]] bridge_case.sdc]

# Hold axi_clk 0.3 ns behind core_clk outside the block
set_clock_latency -source 0.3 [get_clocks axi_clk]
