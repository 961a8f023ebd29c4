# Undo the scan stitching

set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_unstitched_tie]
set low [odb::dbNet_create $block scan_unstitched_low]
[$tie findITerm L_LO] connect $low

# Tie every scan input and scan_out port low, as before stitching
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] connect $low
  }
}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    $port connect $low
  }
}
