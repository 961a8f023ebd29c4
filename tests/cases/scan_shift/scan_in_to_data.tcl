# Scan input on a data pin

# Pick the middle scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]

# Move its data input to the first scan input
set scan [[$block findBTerm {scan_in[0]}] getNet]
[$victim findITerm D] disconnect
[$victim findITerm D] connect $scan
puts "scan_shift: D of [$victim getName] now on [$scan getName]"
