# M7 keep-out along the partitions' side edges
#
# A partition's signal pins and the ends of its supply straps lie on M6 at its west and east edges,
# and its abstract obstructs M6 everywhere else. M7, the top's upper layer, is free over the
# partition. The detailed router may therefore reach an edge pin from above: a via from the pin up
# to an M7 track that runs along the edge just inside the outline. That track can only come down
# to M6 again on another hole in the obstruction, and the only ones near it are the supply straps'
# ends. In run R3 the net of u_port1's scan_out[0] did so: its via down from the M7 track 32 nm
# inside the east edge landed on the end of a VDD or VSS strap in every iteration from the 9th to
# the 25th, and both rounds of the route repair kept the short. Run R2's two M6 markers also lay
# at a partition's east edge (u_port0's), and run T9's short at sp_m_lo_re[59] touched a strap just
# inside the outline; neither was read for an M7 via. Reached on M6 from outside, as every other
# edge pin of run R3 was, a pin needs no M7 there.
#
# A routing obstruction on M7 covers every partition's west and east edges, EDGE_M7_KEEPOUT
# gives its reach into the partition and out of it in um: 0.2 covers the three M7 tracks inside
# the edge, and 0.1 the tracks outside it whose via would bring M6 within 0.08 um of the
# partition's own M6. The power grid is built before this stage and is not affected.
proc partition_edge_keepout { } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  if { $layer == "NULL" } {
    utl::error FLW 951 "edge_keepout.tcl: no layer M7"
  }
  lassign $::env(EDGE_M7_KEEPOUT) inside outside
  set inside [ord::microns_to_dbu $inside]
  set outside [ord::microns_to_dbu $outside]
  set made 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "eq_port" } {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      set west [expr { $edge == [$box xMin] ? $edge - $outside : $edge - $inside }]
      set east [expr { $edge == [$box xMin] ? $edge + $inside : $edge + $outside }]
      odb::dbObstruction_create $block $layer $west [$box yMin] $east [$box yMax]
      incr made
    }
  }
  if { $made != 8 } {
    utl::error FLW 952 "edge_keepout.tcl: $made M7 keep-outs made, where four partitions need 8"
  }
  utl::info FLW 953 "edge_keepout.tcl: M7 kept free along the side edges of the four partitions"
}
