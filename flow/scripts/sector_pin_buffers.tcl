# Partition buffers at the bank pins, before the placement's repair

# The repair left the last buffer before a bank pin up to a few hundred um
# from it: at sign-off of run sector-rc, three A_DIN pins saw up to 0.668 ns
# of slew (limit 0.595 ns) and ten B_DOUT pins drove up to 77.9 fF (limit
# 64 fF); in sector-eco2 an A_ADDR pin saw 1.101 ns. Each read-data output
# and each write-data and address input whose other end lies more than
# 100 um away gets a buffer at the pin's edge in the bank channel, before the
# repair sizes the rest of the net.
source [file join [file dirname [info script]] macro_pin_buffers.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
set count [macro_pin_buffers RM_IHPSG13_2P_* {B_DOUT* A_DIN* A_ADDR* B_ADDR*} 100 $::env(SECTOR_BANK_HALO) bank_pin_buffer]
if {$count > 0} {
  set_dont_touch [get_cells bank_pin_buffer_*]
}
connect_supplies
