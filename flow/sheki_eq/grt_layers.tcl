# Global routing capacity
# The platform keeps a quarter of every layer's tracks for the detailed router. Run T7 then ended
# global routing with seven tracks over, all on the north edge of the filter table, and the
# incremental routes after repair did not finish around them (runs T6 and T7). The top uses about
# a third of its tracks, so it keeps 15% instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# M7 stays free along the partitions' side edges (edge_keepout.tcl).
source [file join [file dirname [info script]] edge_keepout.tcl]
partition_edge_keepout

# The legalization after the repairs of this stage keeps the table's apron padded (apron.tcl).
source [file join [file dirname [info script]] apron.tcl]
pad_table_apron

# Padding of this stage's legalization
# The repairs below add a few hundred buffers to a spine whose north half placement has filled to
# 80 to 90%. With one free site kept on each side of every cell, legalization found no site for 8
# of them below the notch (DPL-0036, run T11). The cells placed earlier are legal already and keep
# their gaps unless legalization must move them, so mostly the new cells fill one-site gaps. The
# apron keeps its own padding.
set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) 0

# Slew margin of this stage's repair
# Global-route estimates read slews short of the extracted layout's: run T11 ended global routing
# with its worst load at 330.6 ps, and its final report and sign-off read 405.7 ps on ten nets of
# 10 to 79 loads (197 pins over the 320 ps limit at SS). This stage's repair_design therefore
# keeps 20% from the limit. Placement keeps none, since the margins at every stage added enough
# buffers to a spine that global placement packs to 91% that legalization failed (DPL-0036).
set ::env(SLEW_MARGIN) 20
