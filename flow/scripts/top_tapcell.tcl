# spf_top rows

# Cut the rows around the partitions and readout macros
# Slivers under 10 um beside the halos could hold no useful cell and would get
# no supply strap, so they are dropped.
cut_rows -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO) -row_min_width 10

# Find the channels between the partitions, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spf_sector"} {
    set box [$inst getBBox]
    lappend sectors [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set sectors [lsort -integer -index 0 $sectors]
set channels {}
foreach west [lrange $sectors 0 end-1] east [lrange $sectors 1 end] {
  lappend channels [list [lindex $west 1] [lindex $west 2] [lindex $east 0] [lindex $west 3]]
}

# Remove the rows of the outer channels
# They stay plain routing channels, so no cell, buffer or filler can go there.
# A row segment between two halos that reaches into a channel's height from a
# strip goes too, in every channel: cells in such segments stood in the
# channels (run top-t1).
lassign [lindex $channels 1] central_x0 central_y0 central_x1 central_y1
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set in_channel [expr {[$box xMin] >= $x0 - 10 * $dbu && [$box xMax] <= $x1 + 10 * $dbu}]
    set overlaps [expr {[$box yMax] > $y0 && [$box yMin] < $y1}]
    set inside [expr {[$box yMin] >= $y0 && [$box yMax] <= $y1}]
    set central [expr {$x0 == $central_x0}]
    if {$in_channel && $overlaps && !($central && $inside)} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "top_tapcell: removed $removed row segments from the channels"

# Keep logic out of the central channel
# Its rows are kept for the clock branch down to the south strip and for the
# repeaters of the few nets between the strips, for which the channel is the
# only way across the partition row. The blockage is soft, so global
# placement puts no cell there while legalization can still place those
# buffers.
create_blockage -soft -region [list [expr {$central_x0 / double($dbu)}] [expr {$central_y0 / double($dbu)}] \
  [expr {$central_x1 / double($dbu)}] [expr {$central_y1 / double($dbu)}]]
puts [format "top_tapcell: soft placement blockage over the central channel, x %.2f to %.2f um" \
  [expr {$central_x0 / double($dbu)}] [expr {$central_x1 / double($dbu)}]]
