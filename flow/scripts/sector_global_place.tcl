# Partition steps after global placement

# Share tie cells by location
source [file join [file dirname [info script]] tie_share.tcl]

# Open the bank channels to repair buffers
# The hard blockages of the macro placement kept the placer's cells out of
# the channels, whose pockets have no way across the back-to-back banks
# (run sector-c1). Once every cell has its place they are removed, so that
# repair can buffer the banks' pin nets along the channel and legalise the
# buffers there. With the channels closed to the end, each bank pin drove
# its whole channel wire, up to 494 fF and 1.35 ns of slew, and repair could
# put no buffer on it (run sector-r3).
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
  odb::dbBlockage_destroy $blockage
  incr opened
}
if {$opened != 2} {
  error "sector_global_place: found $opened channel blockages, expected 2"
}
puts "sector_global_place: $opened bank channels opened"
