T9: top with the table's north edge and east gap kept free of cells, stopped early in routing
=============================================================================================

Run T8 left 5,565 of its 6,261 markers in one 12 um square on the filter table's north edge,
beside the south-east partition, at a cell density that routes clean elsewhere. Below M5 the
table blocks every wire there, so the cells on its north edge and in the 4.32 um gap between the
table and the partition can route only north and west. Run T9 kept every change of run T8 and
cut the rows out of, and blocked for placement:

- a 4.32 um band along the table's north edge, from the escape band's west side to the partition
- the gap between the table's east edge and the partition, over the table's height

It was built from run T8's synthesis, on 4 threads to placement and 12 after it. Placement put
no cell in either area, the apron's densest 5 um window came out at 74.0% (T8 77.6%), and global
routing ended without overflow, with better timing after its repair than run T8:

========================================= ================ ================
After global routing and its repair       T8               T9
========================================= ================ ================
overflow                                  0                0
setup WNS (SS)                            -4.2 ps          +2.5 ps
hold WNS (worst corner)                   +7.7 ps          +10.0 ps
hold buffers, tree and global route       964 + 136        993 + 140
========================================= ================ ================

Detailed routing began above run T8 and stood below it after its second and third passes:

.. code-block:: text

   T9  26616  9725  9258
   T8  24763 11275 11038 6859 6519 6261

The run was stopped after iteration two to keep the session's end, before the router's first
report of marker positions (after iteration five), so whether the square on the table's north
edge has cleared was not seen. The next session continues the route from this floorplan.

Detailed route resumed
----------------------

The detailed route was started again from T9's global-routing database, on 12 threads, with the
router's marker report written after every iteration (``-drc_report_iter_step 1``, which changes
only the reports). Its first three iterations repeated the stopped run's counts exactly, and it
then fell far below run T8:

.. code-block:: text

   T9  26616 9725 9258 3080 1830 1371 1179 945 766 640 433 311 237 128 114 70 56 56 55 55 55
       19 18 18 18 16 16 16 15 15 10 ... 7 8 8 (iteration 42) 8 7 6 (iteration 45)
   T8  24763 11275 11038 6859 6519 6261

The square on the table's north edge cleared: after iteration three no 12 um square there held
more than 190 markers, and after iteration five 1,215 of the 1,371 markers lay in the spine's
north-west corner instead (x = 144 to 168 um, y = 180 to 204 um, ``runs/sheki_eq_markers_t9.png``),
in front of the north-west partition's top spine pins and 10 to 34 um south of the notch. There
the sums' adders and the solve's reciprocal stood at 71 to 83% in 6 um squares, with up to 6.3
cells a square micron, and the notch closes every layer to the north.

From iteration 22 on, 15 to 18 markers stayed put, at iteration 42 there were 8 and at
iteration 45 six. Five of the eight at iteration 42, one of each place and kind:

.. code-block:: text

   Metal Spacing  M3  (148.4250,188.4430)  net:net3051 net:VSS
   Short          M4  (152.8400,198.4380)  net:_05950_ net:VDD
   Metal Spacing  M4  (139.9680,0.0480)    net:scan_out[4] inst:u_port1
   Metal Spacing  M4  (195.2150,0.0480)    net:scan_in[11] inst:u_port3
   Short          M6  (139.9090,121.4240)  inst:u_port1 net:sp_m_lo_re\[59\]

They are of three kinds. Spacings and shorts to the grid's M2 to M5 via stacks in the north-west
corner (the straps' x positions, 2.16 um apart). Two spine pins that the pin placer set on the
last M5 tracks of the spine's south edge, 12 nm and 60 nm from a partition's edge, where the
router's M4 access touches the partition. And one access to a partition pin beside the
partition's own M6 strap. The last two kinds are fixed shapes that no iteration can move.

The stubborn-tile iterations then slowed to 26 minutes each, so the remaining 18 iterations
would have taken hours more, and the route was stopped in iteration 46. The route
stage now carries a repair for what its iterations leave (``flow/sheki_eq/route_repair.tcl``):
it moves such pins to a free track at least 0.5 um off the partition, reroutes the marker nets
and the nets of the cells within 1 um of each marker, and fails when markers remain. The route
was started once more from T9's global-routing database with the router's end at iteration 25
(16 markers in the first route) and this repair after it; its first iteration again gave 26,616
markers, and its result was not in at this stop. The repair has no result on the top yet. On the
partition, with one invented marker as input, it rerouted 15 nets, went past two DRT-1231 stops by
taking out the named nets' wires, and stood at 59 markers after two iterations when it was
stopped, so the partition's routed ECO trouble (runs E1 and E2) can meet it too. It fails on an
unparsed line of the marker report, as seen on a report with one bad line.
