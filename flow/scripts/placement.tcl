# Supply connections after placement steps

# Connect the supplies of cells added by port buffering and repair
source [file join [file dirname [info script]] connect_supplies.tcl]
connect_supplies
puts "placement: supplies connected"
