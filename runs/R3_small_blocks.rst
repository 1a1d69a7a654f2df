R3: both levels on the shorter side loop and the partition's FF output hold budget of 51 ps
===========================================================================================

Run
---

R3 is one ``make signoff`` on a fresh clone with ``build/`` linked to an empty cache folder, on
the thread counts of R1 and R2 (8 for the partition, 12 for the top). It lays out both levels once
on the two changes of commit f8d3983: the side flags and the sequencer's start decision each take
one cycle less (1-PRB blocks 7 cycles apart on average, 2-PRB blocks of one set back to back), and
the partition SDC's FF output hold budget on the ``sp_*`` outputs is 51 ps, from its own recipe
(45 ps of spread and 12 ps of derate, less 6 ps of wire; it was 40 ps).

The clone was started at f8d3983 and moved forward six times while it ran. The first three
commits change only files that no stage had read yet when they arrived; the last three change
the routed ECO, which was then run again by hand:

- d45ffc7 (during the partition's placement): the bench's spacing check moves into the ``sets``
  run, since signoff allows twelve bench runs; the partition's and the top's flows do not read
  the bench.
- 5d0ba9f (during the partition's placement): the second round of the top's route repair
  (``flow/sheki_eq/route_repair.tcl``), which the top's route stage reads.
- f2cd9e9: documents only.
- b7f6f0a (after the partition's ECO step had been stopped, see below): the routed ECO also
  reroutes clock nets that its markers name.
- ead4a9a and c4f05e8: the routed ECO takes the clock tree's non-default rules off before its
  route, and the partition's sink window moves registers only within 15 um; both were run by hand
  on R3's partition (reruns 2 and 3 below).

The step log of ``make signoff`` (``build/signoff-logs/``):

.. code-block:: text

   2026-12-25 09:03:55 eq_port-flow started
   2026-12-25 10:06:44 eq_port-flow: pass after 3769 s
   2026-12-25 10:06:44 sheki_eq-flow started
   2026-12-25 10:06:44 eq_port-eco started
   2026-12-25 11:13:20 eq_port-eco: fail after 3996 s (exit 2)
   2026-12-25 13:34:38 sheki_eq-flow: fail after 12474 s (exit 2)
   signoff: the top's ECO, its sign-off and the own checks did not run, since a step that they need failed

The runs by hand (their logs are in the same folder):

.. code-block:: text

   eq_port-eco-rerun rc=2 after 6084 s 12:54:54        (edit step onward, b7f6f0a)
   eq_port-eco-rerun2 rc=2 after 1466 s 13:23:00       (edit step onward, ead4a9a)
   eq_port-eco-r3b rc=0 after 1324 s 14:02:32          (make eq_port-eco-abstract, c4f05e8)
   eq_port-signoff rc=1 after 611 s 14:12:43           (signoff run -j 12: record check only)
   eq_port-signoff-record rc=0 after 611 s 14:24:31    (signoff run -j 14 --record: SIGNOFF PASS)

The partition's flow took twice R2's 30 minutes, since the bench's mutant runs of both levels
shared the machine with it for its first 25 minutes. The ``eq_port-eco`` step failed because its
route attempt 4 was stopped by hand (see "Partition"), so ``make signoff`` goes on with the top's
flow but runs neither the partition's sign-off nor the top's ECO. The partition's ECO was then run
again by hand three times: from its edit step, the step that places and routes the edits, on
b7f6f0a and on ead4a9a, and whole on c4f05e8, followed by the partition's sign-off.

Partition
---------

The flow's final report reads setup +7.94 ps at SS and the detailed route ended with 0
violations after its iterations; utilization by the flow's own count is 52%.

The ECO's first three steps (commit f8d3983):

.. code-block:: text

   ECO: 2853 registers of clk at 483.7 to 553.6 ps at SS, median 509.7 ps, window 471.7 to 550.7 ps
   ECO: 60 registers outside the window, 29 moved
   ECO: setup round 1, 1 endpoints below 5 ps at SS, worst -2.41 ps
   ECO: setup round 1 swapped 8 cells to SLVT
   ECO: setup round 2, 0 endpoints below 5 ps at SS, worst 7.94 ps
   ECO: round 1, 11 endpoints below 0 ps at FF
   ECO: round 2, 1 endpoints below 0 ps at FF
   ECO: 11 delay cells

The tree came out 69.9 ps wide at SS (R2: 54.0 ps), so the sink window moved 29 registers to earlier
leaf nets and 31 stayed outside it. Ten of the eleven delay cells
are on the D and SI inputs of moved registers of the estimate input register and the buffer's hold
registers, which now capture earlier; the eleventh is ``rst_local_n``'s, as in R2. No delay cell
went onto an ``sp_*`` output for the FF output hold budget of 51 ps.

The edit step's route failed. Attempt 1 stopped with DRT-1231 (a pin without an access point),
attempts 2 and 3 left the same 46 markers, and attempt 4, which destroys every signal wire and
keeps the guides, was stopped by hand 6 minutes in, since it could not touch them:

.. code-block:: text

   ECO: 11 new or grown cells, 106 nets to reroute, 70 of them over the new cells
   ECO: attempt 1 stopped after 961 s: DRT-1231
   ECO: attempt 2 took 1068 s and left 46 markers
   ECO: attempt 3 took 1265 s and left 46 markers
   ECO: 0 more nets lose their wires

All 46 markers are spacings and shorts on M1 and M2 between the tree's clock nets (``clknet_0_clk``,
``clknet_0_product_clk``, ``product_clk``, ``clk_regs``, ``delaynet_5_clk`` to ``delaynet_13_clk``),
which carry the tree's non-default rules, and the VSS and VDD rails, spread over the whole block; the
ECO took wires only from signal nets, so three attempts left them as they were. The flow's own route
of the same block had none.

Rerun 1 (commit b7f6f0a: marker nets lose their wires also when they are clock nets, and the last
attempt destroys every signal and clock wire) ended the same way:

.. code-block:: text

   ECO: attempt 1 stopped after 1607 s: DRT-1231
   ECO: attempt 2 took 1325 s and left 46 markers
   ECO: 20 more nets lose their wires
   ECO: attempt 3 took 1001 s and left 46 markers
   ECO: attempt 4 destroys every signal and clock wire and keeps the guides
   ECO: attempt 4 took 2065 s and left 46 markers

So the markers stand wherever the router puts those nets in this database, and they are spacings
of the non-default rule, which the flow's route of the same nets met. Rerun 2 (commit ead4a9a)
takes the rules off the clock nets before the route and keeps their wires:

.. code-block:: text

   ECO: 15 clock nets lose their non-default rule
   ECO: attempt 1 took 1150 s and left 0 markers
   ECO: 106 nets rerouted
   ECO: BC hold -4.78 ps, setup 99.30 ps, 6 endpoints below the 0 ps hold margin
   Error: eco.tcl, 181 ECO: the routed ECO misses timing at BC
   ECO: WC hold 25.78 ps, setup 7.95 ps, 0 endpoints below the 0 ps hold margin

The route is clean in one attempt, so the 46 markers were spacings of the non-default rule. The
routed result misses hold at FF by 4.78 ps on 6 endpoints, so the ECO step fails and the
partition has no views from it and no sign-off run. The WC line comes from the WC check run by
hand on the same result (the make rule stops at the BC check). The worst path is the receive input
``rx_est_tvalid`` into ``u_intake.u_est_input.out_data[26]``, one of the registers that the sink
window moved. The stage of its new leaf net ``clknet_leaf_2_clk_regs`` takes 85.95 ps at FF on the
routed wire, against 17 to 28 ps for every other stage of the path's clocks, where the hold step's
estimate before the route had the path met. The input's
minimum delay is 0 ps at the mean, so a register clocked late captures it early. The ECO's hold
repair works only on estimates before its one route, and nothing repairs hold after it.

Rerun 3 (commit c4f05e8, after the top's flow had ended) is ``make eq_port-eco-abstract`` on
8 threads, the whole ECO from its first step and the partition's views, with the sink window's
reach for the partition cut from 30 to 15 um: the moves of rerun 2 went up to 27.9 um, each for
about 1 ps past the window's end.

.. code-block:: text

   ECO: 60 registers outside the window, 10 moved
   ECO: setup round 1, 0 endpoints below 5 ps at SS, worst 7.94 ps
   ECO: round 1, 2 endpoints below 0 ps at FF
   ECO: 2 delay cells
   ECO: 2 new or grown cells, 30 nets to reroute, 20 of them over the new cells
   ECO: 15 clock nets lose their non-default rule
   ECO: attempt 1 took 846 s and left 0 markers
   ECO: BC hold 0.34 ps, setup 99.29 ps, 0 endpoints below the 0 ps hold margin
   ECO: WC hold 25.76 ps, setup 8.03 ps, 0 endpoints below the 0 ps hold margin

The two delay cells are on ``rst_local_n`` and on one scan input of the buffer's hold registers.
The ECO and the views took 1324 s.

The partition's ``signoff run`` on it (14 threads, ``--record``, since the figures moved with the
RTL: 32,697 synthesized cells against the 33,433 recorded, and the two spacing figures are new):

.. code-block:: text

   figures: bench_block_cycles=480 bench_small_block_cycles_1prb=7 bench_small_block_cycles_2prb=12
     synth_cells=32697 die_area_um2=17468 core_area_um2=17328 cell_area_um2=4609.7
     wire_length_um=2.0791e+05 power_mw=48.893 period_ns=1 setup_slack_ns=0.008028
     hold_slack_ns=0.000343 timed_endpoints=13690 exceptions=4 excepted_endpoints=8 max_delays_ns=5
   SIGNOFF PASS eq_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

An earlier sign-off run on the same result, without ``--record``, failed only its record check for
those figures; every other check passed.

.. image:: eq_port_eco_r3.png
   :width: 420

The picture is the routed result of rerun 2 (``eco/6_final.odb`` at ead4a9a); rerun 3's differs from
it by two delay cells and 10 registers' clock nets, which the picture does not resolve.

Top
---

The top's flow ran on the views of the partition's flow result (``base``), as ``make signoff``
does. Global routing had no overflow (427,880 um of wire) and read setup +13.56 ps at SS. The
detailed route came down to 2 markers at its 9th iteration and kept them through its 25th:

.. code-block:: text

   0th 20453, 1st 5096, 2nd 4866, 3rd 752, 4th 337, 5th 126, 6th 52, 7th 33, 8th 33, 9th 2,
   10th to 25th 2
   violation type: Short  srcs: inst:u_port1 net:net721  bbox = (139.9090, 93.0720) - (139.9680, 93.1040) on Layer M6
   violation type: Short  srcs: net:VDD net:net721       bbox = (139.9090, 93.0720) - (139.9680, 93.1040) on Layer M6

``net721`` joins ``u_port1``'s ``scan_out[0]`` on the partition's east edge to a buffer in the spine
(``place1989``). The short lies in the last 0.06 um inside the partition's outline, against the
partition's VDD pin on M6: the access to a partition pin two M6 tracks from one of its supply
pins, the case that ``PIN_STRAP_CLEARANCE`` was set for after run T9, and the kind of place where
R2 kept two of its five markers (``u_port0``'s east edge). The route repair's first round rerouted
that net and ended with the same 2 markers after 25 iterations; its second round found no movable
cell within 1 um of them (they lie on the partition's edge) and rerouted the 59 nets whose guides
cross their halo:

.. code-block:: text

   [INFO FLW-0932] route repair: 2 markers after the detailed route
   [INFO FLW-0937] route repair: 1 nets rerouted, 0 pins moved
   [INFO FLW-0943] route repair: 2 markers after the reroute, cells beside them move
   [WARNING FLW-0944] route repair: no movable cell beside the 2 markers
   [INFO FLW-0945] route repair: 0 cells moved, 59 nets rerouted

The second round's route ended at its 25th iteration with the same 2 markers, and the stage failed
after 3 h 28 min of the top's flow (FLW-0938):

.. code-block:: text

   0th 42, 1st 6, 2nd 9, 3rd to 25th 2
   [ERROR FLW-0938] route repair: 2 markers remain (5_route_drc.rpt, database 5_2_route_markers.odb)

.. image:: sheki_eq_markers_r3.png
   :width: 600

The second round cannot help a marker on a partition's edge, since no cell of the top lies there;
the pin's place is the partition's. Nothing of the top after its route ran.

Flat timing and the project's own checks
----------------------------------------

The top has no routed result, so R3 has no top ECO, no top sign-off, no flat timing and no own
checks. The ``sp_*`` outputs at FF, which the new output budget is for, are therefore measured only
by the partition's own sign-off (hold +0.34 ps at FF over all its endpoints), not yet in flat
timing.

What R3 leaves open
-------------------

- The top's route keeps a short between a spine net and a partition's VDD pin on M6 at the
  partition's east edge, as R2 did; the partition's pins sit two M6 tracks from its supply pins.
  A wider ``PIN_STRAP_CLEARANCE`` needs a new partition layout. (Run R4's record reads the two
  markers again and finds another cause: a via from an M7 track inside the partition's edge.)
- ``make signoff`` of the current design therefore fails at the top, and there is no top sign-off,
  flat timing or own check of the current design.
- The partition's ECO repairs hold only on estimates before its one route; R3's partition met hold
  at FF by 0.34 ps after the reach was cut.
