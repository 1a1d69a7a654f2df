E2: routed hold ECO of the partition, second attempt
====================================================

The partition's routed database (the rebuild of run P7) signs off except hold at FF, at -9.2 ps
on nine ``rx_est_tvalid`` input paths into ``u_intake.u_est_input``. Since flat timing at the top reads
hold inside a partition 4 to 6 ps worse than the partition alone, the ECO aims at +5 ps at FF on
the partition's own sign-off, with setup at SS kept at 0 ps or more (+21.7 ps before).

Cause of run E1's surplus
-------------------------

Run E1 timed hold with both corners loaded, where the constraints pick the input budgets'
reference register for both corners at once. Every step is now timed with one corner loaded and
the level's constraints in functional mode, as sign-off does. On the database that sign-off read,
that session gives exactly sign-off's figures (-9.191 ps hold at FF, +21.707 ps setup at SS) and
32 endpoints below the 5 ps margin, not E1's 49. They come from five inputs:

============================ ========= ========================================================
start point                  endpoints worst hold paths
============================ ========= ========================================================
``rx_est_tvalid``            23        through ``_43462_`` to ``u_est_input.skid_data[*]``
``rx_est_tvalid``            4         through ``_43239_`` to ``u_est_input.out_data[56..58,63]``
``rx_bin_tvalid``            2         through ``_43694_`` to ``u_bin_input.out_data[56,62]``
``rx_bin_tdata[15,17,19]``   3         one path each to ``u_bin_input.out_data[15,17,19]``
============================ ========= ========================================================

Fix
---

The stage (``flow/common/eco.tcl`` and ``flow/eco.mk``) runs in steps of one corner each. An SS
step writes the setup slack through every driver and data pin. The FF step offers, for each
endpoint below the margin, every net on its worst path, takes first the net that covers the most
endpoints and still has setup room at SS for the cell (its FF need times 3), and keeps the
smallest HB cell that lifts every covered endpoint to 5 ps. An SS step then times each inserted
cell, and a net whose cell takes setup below 5 ps is refused and the FF step runs again. The last
SS step inserts the cells, places each at the nearest point where the rows within 3 um are at
most half full, legalizes them with every other cell locked and one free site on both sides,
destroys the wires of the changed nets and of the nets with M1 or M2 shapes over the new cells,
and routes. A DRT-1231 stop or remaining markers make the router's named nets lose their wires
too, and the router runs again; after three such runs every signal wire is destroyed and the
guides are kept. The stage fails on any marker, on a missing result file, and on a final check of
its own extraction at FF and SS (hold below 5 ps at FF, or setup or hold below 0).

The SS step refused five nets before the selection settled, in rounds 1 to 4: one HB1 cell on
``_43239_/Y`` (nine loads) took setup through it from +95.1 ps to -27.3 ps, and cells on the
``rx_bin_tvalid`` chain (``input76/Y``, ``_43687_/Y``, ``_43688_/Y``, ``_43694_/Y``) fell below
5 ps as well. At these loads an HB cell's delay at SS is 1.9 to 5.4 times that at FF. Round 5
kept ten cells:

.. code-block:: text

   ECO: driver    _43462_/Y                                            HB2xp67_ASAP7_75t_R  23 endpoints, hold  -5.43 ->  12.13 ps, SS setup   85.84 ps, room  28.16 ps
   ECO: driver    _43269_/Y                                            HB2xp67_ASAP7_75t_R   1 endpoints, hold  -9.19 ->  10.89 ps, SS setup   66.07 ps, room   0.84 ps
   ECO: eco_hold_11265 HB2xp67_ASAP7_75t_R  at 25.11 73.17 um, 0.00 um from the middle of its pins, rows 43% full, SS setup 53.37 ps
   ECO: eco_hold_11274 HB2xp67_ASAP7_75t_R  at 21.33 83.43 um, 0.54 um from the middle of its pins, rows 49% full, SS setup 10.45 ps
   ECO: 10 delay cells, 83 nets to reroute, 63 of them over the new cells

Detailed routing did not finish. The first run stopped with DRT-1231 on a scan enable pin after
13 minutes, and the second, with that net's wires destroyed too, stopped on the same untouched pin
as run E1's first run after 29 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.u_bin_input.out_data\[4\]$_DFFE_PP_/SE does not have access point
   ECO: attempt 1 stopped after 799 s: DRT-1231
   [INFO DRT-0199]   Number of violations = 381.
   [INFO DRT-0199]   Number of violations = 156.
   [ERROR DRT-1231] Pin _61113_/A does not have access point
   ECO: attempt 2 stopped after 1738 s: DRT-1231
   [INFO DRT-0199]   Number of violations = 425.
   [INFO DRT-0199]   Number of violations = 200.
   ...
   [INFO DRT-0199]   Number of violations = 156.
   ECO: attempt 3 took 1725 s and left 156 markers
   ECO: 42 more nets lose their wires
   ECO: attempt 4 destroys every signal wire and keeps the guides
   [INFO DRT-0199]   Number of violations = 7877.

The third run stayed at 156 markers from its fifth to its eleventh iteration. Of their 156 source
lines, 55 name VDD or VSS and 69 a clock net (``clknet_leaf_26_clk_regs``, ``delaynet_11_clk``,
``delaynet_13_clk`` and others), which the stage does not reroute, and 11 the shared cell's output
net ``_25800_``. Most lie between x = 20 and 30 um over y = 20 to 90 um, the intake's west edge,
where the new cells sit: rows there are at most half full, but the wiring is not, so room by cell
area alone did not keep the router out of trouble. In every run the router's first iteration
worked over the whole die (12 minutes on 2 threads) although 83 nets had lost their wires. The
fallback's first iteration took 19 minutes and left 7,877 markers, where the partition's own
detailed route had taken 12 minutes in all on about seven threads. The run was stopped by hand there, after 102 minutes.

=================================== ===================== =====================================
Figure                              before (sign-off)     after
=================================== ===================== =====================================
hold WNS at FF                      -9.2 ps               +5.9 ps (ECO session, unrouted)
setup WNS at SS                     +21.7 ps              +10.5 ps (ECO session, unrouted)
endpoints below +5 ps hold at FF    32                    0 (ECO session, unrouted)
delay cells                                               10 (6 HB1xp67, 4 HB2xp67)
rerouted nets                                             83, growing to 127, then every one
router markers                                            156 (third run), 7,877 (fallback,
                                                          first iteration)
run time on 2 threads                                     102 min, stopped in the fallback
=================================== ===================== =====================================

The ECO session's figures time the new nets without parasitics and are estimates, and both are
before routing. Not done: the rest of the fallback route, fill, the final report, extraction,
GDS, the stage's own check at FF and SS, and the sign-off runs on the ECO database (its
configuration, a copy of the partition's with the ECO's database and GDS, was written and reads
as valid, but neither the quick nor the full run was started, since the stage wrote no
``6_final.odb``). The selection of the ten cells and their placement is complete and can be
reused. What remains open is the routing: the next attempt reroutes the clock nets named in the
markers as well, or places the cells off the intake's west edge by wiring density rather than cell
area, and gives the fallback route more threads than two.
