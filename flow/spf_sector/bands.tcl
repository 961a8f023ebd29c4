# Partition bands left to the top

# Each entry gives a layer and the widths (um) along the south and north
# edges in which the partition routes no signal on it, so that the top's
# strips can route over the partition there. Metal4 is left free too, so
# that the top's wires can step down from the north strip into the Metal5
# band: without it the top's global route overflowed on Metal4 at the
# partition's north edge (run top-r1), with 100 um it kept 178 overflow
# there, and with 200 um 4. The south strip needs no Metal4 band of that
# width, and the partition's own wires keep the rest.
set sector_bands {
  Metal5 200 200
  Metal4 100 200
}
