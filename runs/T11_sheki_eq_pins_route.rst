T11: top on run P8, pins off fixed shapes, router end and repair
================================================================

The build folder was empty at the start, so the top was built again from synthesis on run P8's
partition, on 12 threads throughout. Against run T9 it changes the pins and the route stage:

- the spine's south-edge pins end ``PIN_EDGE_CLEARANCE`` (0.5 um) short of each partition, where
  T9 left two pins on the last M5 tracks beside a partition (``flow/sheki_eq/pins.tcl``)
- the partition's signal pins keep two M6 tracks from its supply pins (run P8)
- the router's own iterations end at 25 (``DETAILED_ROUTE_END_ITERATION``), and the route
  repair (``flow/sheki_eq/route_repair.tcl``) takes what they leave

Three starts failed before global routing passed
------------------------------------------------

The first configuration also gave the top the partition's 20% slew and capacitance margins and a
flow-mode fanout limit of 32. In CI's trial placement of that commit, timing-driven global
placement kept thousands of buffers (names up to ``place4709``) that belong to no placement group,
and twelve cells landed in the notch:

.. code-block:: text

   FAIL notch 55.296 x 45.0 um keep-out on M1 to M9: instance place3775 enters it
   FAIL notch 55.296 x 45.0 um keep-out on M1 to M9: instance input552 enters it

Without the fanout limit the same trial placement passed every floorplan check, so it was taken
out. With the margins, the repair after global routing inserted 82 buffers on 52 nets for slew and
163 for setup, and the legalization after it failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [ERROR DPL-0036] Detailed placement failed.

Without the margins (run T9's repair settings) it still failed, on 8 cells below the notch
(x = 180 to 194 um, y = 209 to 213 um). Global placement packs the spine's region to 91%, since
its target density of 0.62 is below what the region's free area allows (GPL-0302), and the
spine's north end (y = 150 to 210 um) stood at 54 to 94%, mostly 75 to 90%, of its row area in
5 um squares after the tree, before the
one free site that detailed placement keeps on each side of a cell. The legalization after the
repairs of global routing now runs without that padding (``flow/sheki_eq/grt_layers.tcl``), so
the new cells may fill one-site gaps; the cells placed before keep theirs unless they must move.

Global routing
--------------

========================================= ================ ================
After global routing and its repair       T9               T11
========================================= ================ ================
overflow                                  0                0
setup worst slack (SS)                    +2.5 ps          +2.5 ps
hold worst slack                          +10.0 ps         +10.0 ps
wirelength                                428,423 um       433,759 um
buffers added by the stage's repair                        17 slew, 140 setup, 158 hold
========================================= ================ ================

Detailed routing
----------------

The router's markers by iteration, on 12 threads:

.. code-block:: text

   T11  22582 6460 5742 1259 645 490 426 350 255 203 135 49 33 33 22 22 17 17 17 14 14
        2 2 2 2 2 (iteration 25, 58 min 43 s)
   T9   26616 9725 9258 3080 1830 1371 1179 945 766 640 433 311 237 128 114 70 56 56 55 55 55
        19 18 18 18 16 (iteration 25) ... 6 (iteration 45)

After iteration five, 161 of 490 markers lay in a 12 um square at x = 156 to 168 um, y = 24 to
36 um, 127 in the spine's north-west corner (x = 144 to 156 um, y = 180 to 192 um) and 96 beside
the south-west partition at y = 96 to 108 um; all of them cleared. The two markers left from
iteration 21 on are one place on the south-west partition's spine edge:

.. code-block:: text

   violation type: Short
           srcs: inst:u_port1 net:sp_set_prb\[9\]
           bbox = (139.9090, 119.0560) - (139.9680, 119.0880) on Layer M6
   violation type: Short
           srcs: net:VDD net:sp_set_prb\[9\]
           bbox = (139.9090, 119.0560) - (139.9680, 119.0880) on Layer M6

A shape of the net, 59 nm inside the partition's outline, touches the partition's VDD supply pin
(its M6 strap end at local y = 10.256 to 10.544 um in the mirrored copy), far from the net's own
partition pin (``sp_set_prb[2]`` at local y = 22.8 um). Run T9 left the same kind of marker at the
same edge (``sp_m_lo_re[59]``). The partition's pin clearance of run P8 does not reach it, since
the shape is not at a signal pin.

The route repair then stopped on its first marker:

.. code-block:: text

   [INFO FLW-0932] route repair: 2 markers after the detailed route
   [ERROR FLW-0936] route repair: no net sp_set_prb[9]

The database holds the netlist's bus bits with escaped brackets (``sp_set_prb\[9\]``), as the
report writes them, and the repair looked the name up without them. The stage failed before it
wrote a database, so the route was lost. The repair now writes the router's result first
(``5_2_route_main.odb``) and looks a name up as written, then without escapes (checked on the
global-routing database for a bus-bit net, a top port and a partition). The route was run again
from the same global routing.

The second route repeated the first exactly, marker for marker, to the same two markers at
iteration 25 (56 min 15 s), and the repair stopped again on the same name, now because it read
the report's sources as a Tcl list, which drops the escapes. It splits them on blanks since. The
repair was then run on the router's saved result (``5_2_route_main.odb``) with a script that does
what the rest of the stage does (the hook, ``check_antennas``, the check for unrouted nets and
the database). A clean build runs the same steps inside the route stage, which has not yet been
run end to end with the split sources:

.. code-block:: text

   [INFO FLW-0932] route repair: 2 markers after the detailed route
   [INFO FLW-0937] route repair: 1 nets rerouted, 0 pins moved
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0939] route repair: no markers left

The repair's route took 9 min 9 s on 12 threads. This is the first top route with no markers.

.. image:: sheki_eq_markers_t11.png

Sign-off
--------

``signoff run signoff/sheki_eq.toml`` on the finished top (partition run P8):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 197 pins over; worst _50279_/B 0.4057 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.053157 ns (at least 0), u_spine.u_sum.b_re[12]$_DFF_P_/QN to u_spine.u_solve.mirror_hi[34]$_DFF_P_/D; 36 of 12967 endpoints miss
           fail hold/func/FF: -0.004169 ns (at least 0), scan_in[17] to u_spine.u_sum.m_lo_im_in[1][27]$_DFF_P_/SI; 1 of 12960 endpoints miss
   OPEN  routing      5 of 6 items passed
           fail shorts: 12 shorts: VSS to rx1_est_tdata[41] on M6 at 0.020 66.448 um, VDD to rx1_est_tdata[40] on M6 at 0.020 66.832 um, ...
   OPEN  lvs          6 of 7 items passed
           fail shorts: 2 shorts: VDD to rx0_est_tdata[32] to rx1_bin_tdata[43] to rx1_est_tdata[40], VSS to rx0_est_tdata[45] to rx1_bin_tdata[18] to rx1_bin_tdata[41]
   OPEN  drc          3 of 4 items passed
           fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (335.16, 57.52) in sheki_eq, (335.16, 57.90) in sheki_eq, (335.16, 66.45) in sheki_eq and 3 more; stock blocks have none

The routing shorts, the LVS shorts and the DRC markers have one cause. Twelve receive pins (on
M6, 32 nm tall) were placed on the tracks that abut the ends of the grid's M6 straps in the edge
channels, at both the west and the east edge. The router reports no marker for them. ``pins.tcl``
now keeps each strap's end, widened by ``PIN_STRAP_CLEARANCE`` (0.128 um), free of pins. A
placement of that commit (ef495ac) to pin placement has no pin against a strap, where T11 has 12,
but it has not been routed.

The setup miss is clock skew more than logic. The launching register hangs on the spine's
register branch behind three balance buffers (clock at 478 ps), the capturing one behind the
solve's clock gate (393 ps), and the path's 933 ps of logic leaves 53 ps short. The flow's estimate
at global routing was +2.5 ps, timed with the same tree, so the 85 ps between the branches grew
with extraction. The hold miss is one scan input, 4.2 ps at FF. The 197 slew violations come from
repairs without a margin, since the partition's margins made legalization fail at global routing.
The first sign-off run of T11 also failed ``levels``, since it ran while the partition's own run
was rewriting its folder, and ``record``. The second, with ``--record``, gave the same figures and
``SIGNOFF OPEN sheki_eq (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical,
levels``, where ``levels`` stays open because the partition's run is open on its IR drop.

========================================= ===================== =====================
Figure (sign-off)                         T5                    T11
========================================= ===================== =====================
router markers                            784                   0
routing shorts                                                  12
LVS shorts                                54                    2
DRC markers beyond a stock block's        95                    6
setup WNS, SS                             -81.8 ps (34)         -53.2 ps (36)
hold WNS, FF                              -4.3 ps (5)           -4.2 ps (1)
slew, pins over at SS                     36, up to 89 ps       197, up to 85.7 ps
IR drop                                   1.31%                 1.33%
wire length                               248,850 um            352,450 um
cell area                                 6,329 um2             6,554 um2
========================================= ===================== =====================

.. image:: sheki_eq_routed.png

Probe T12: the pin fix at global routing
----------------------------------------

Commit ef495ac's top was built in a scratch folder to global routing (pin placement on 4 threads,
the rest on 12), to judge the pin fix before a route. None of its 733 pins touches a strap, global
routing ended without overflow and the legalization after its repairs passed, but setup after the
stage's repair is -27.8 ps (TNS -54.5 ps, T11 +2.5 ps), on the feedthrough from ``rst_n`` on the
south edge through the north-west partition to ``rx0_bin_tready`` on the west edge, which T11
signed off at +16.9 ps. Hold is +10.0 ps and the wirelength 440,909 um. It has not been routed.

Flat timing
-----------

``flow/checks/flat_timing.sh`` on both sign-off runs' netlists and parasitics (T11 on P8) meets hold
at both corners (+4.5 ps at SS, +2.1 ps at FF, T5 on P5 -5.8 ps) and insertion (510.7 ps at SS,
345.5 ps at FF), and misses setup at SS in func by 63.4 ps (40 endpoints, TNS -817.8 ps) and core
skew at SS (113.8 ps, the spine's flops at 417.4 to 510.7 ps, the partitions' from 396.9 ps; 96.3 ps
at FF). Hold buffers are 1.79% of the top's cell area and 6.67% of the partition's.
