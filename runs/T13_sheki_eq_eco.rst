T13, E4 and E5: top on partition run P9, receive pins off the straps, closed by the routed ECO
===============================================================================================

Run T13
-------

The top was rebuilt from synthesis on 12 threads for every stage, on the views of partition run
P9 (``make sheki_eq-final FLOW_CORES=12``, commit 75dc915). Against run T11 it changes two things:

- The pin constraints keep receive pins PIN_STRAP_CLEARANCE (0.128 um) from the ends of the grid's
  M6 straps at the west and east edges (commit ef495ac, first probed to global routing in run T12).
  In run T11 twelve such pins caused every one of sign-off's 12 shorts, 2 LVS shorts and 6 DRC
  markers.
- The repair after global routing keeps a 20% slew margin (``flow/sheki_eq/grt_layers.tcl``). Run
  T11's global-route estimates read at most 330.6 ps on loads that its extraction put at 405.7 ps.

Global routing ended without overflow (28.5% of the resources used, 443,190 um) and with
setup at +9.0 ps on its own estimate; its repair found 69 slew misses and inserted 101 buffers
in 66 nets, then 153 buffers and 161 hold buffers for timing, and legalized them. The rst_n
feedthrough that run T12 left at -27.8 ps read +15.2 ps at the final report.

Detailed routing took 56 minutes and reached 0 markers at iteration 22, so the route stage's
repair had nothing to do:

.. code-block:: text

   23237 7487 7011 1264 638 478 336 272 217 210 94 57 9 8 8 8 3 3 3 3 1 1 0
   [INFO FLW-0932] route repair: 0 markers after the detailed route

The flow's final report on the routed top read setup at -73.45 ps (38 endpoints, TNS -879.6 ps)
on paths in the sums, 7 pins over the slew limit (T11: 197) and no hold miss.

Run E4: the top's routed ECO
----------------------------

``make sheki_eq-eco FLOW_CORES=12`` read the flow's own extraction of T13 and the views of the
partition's ECO E3:

.. code-block:: text

   ECO: slew round 1, 58 pins over 305 ps at SS
   ECO: place3127 BUFx5_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L for 39 loads, 0 still over
   ECO: place3212 BUFx10_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L for 19 loads, 0 still over
   ECO: slew round 2, 0 pins over 305 ps at SS
   ECO: setup round 1, 42 endpoints below 5 ps at SS, worst -73.45 ps
   ECO: setup round 1 swapped 162 cells to SLVT
   ECO: setup round 2, 4 endpoints below 5 ps at SS, worst -16.34 ps
   ECO: setup round 2 swapped 9 cells to SLVT
   ECO: setup round 3, 0 endpoints below 5 ps at SS, worst 7.28 ps
   ECO: round 1, 3 endpoints below 5 ps at FF
   ECO: 5 new or grown cells, 59 nets to reroute, 49 of them over the new cells
   ECO: attempt 1 stopped after 85 s: DRT-1231
   ECO: 1 more nets lose their wires
   ECO: attempt 2 took 1008 s and left 0 markers
   ECO: BC hold 5.11 ps, setup 146.55 ps, 0 endpoints below the 5 ps hold margin
   ECO: WC hold 24.10 ps, setup 1.85 ps, 0 endpoints below the 5 ps hold margin

Two drivers grew for slew, 171 cells took their SLVT twin for setup and three HB1 delay cells went
in front of the pins below the 5 ps hold margin at FF (a scan input of the AHB slave's handshake and
two sums). The first route attempt stopped on a pin without an access point (DRT-1231) on a net
that the edit had not touched; the stage took that net's wires out too, and the second attempt
routed clean in 17 minutes. The check on the ECO's own extraction read +1.85 ps of setup at SS
where the resize step had estimated +7.28 ps, so the reroute and the new cells cost about 5 ps.

A trial of the stage before T13 was routed, on a copy of run T11 with P8's views and 2 threads,
stopped twice on script faults (a lookup of masters through the block, and brackets in padding
names; both fixed) and showed that a delay cell after a driver, or in front of a pin, drops the
net's wire delay from the session's estimate (4.93 ps of hold read 0.88 ps after an HB4). Hold
cells therefore stand in front of their pins and are chosen on their own delay. The trial was
stopped in its reroute after the first iteration (3,416 violations in 24 minutes on 2 threads),
so it gave no routed result.

Sign-off of E4
~~~~~~~~~~~~~~

``signoff/sheki_eq.toml`` names the ECO's database and GDS and the views of the partition's ECO.
``signoff run signoff/sheki_eq.toml -j 12 --record``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 81 s
           fail slew/func/SS: 34 pins over; worst _45784_/A1 0.3378 ns (at most 0.32), _46125_/B 0.3378 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed, 350 s
           fail port_skew/func/SS/clk: 0.054484 ns (at most 0.05), u_spine.meta_delay[140]$_DFF_P_/CLK at 0.4799, mean 0.4255; 2 of 72 port registers over
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.001849 hold_slack_ns=0.005106 ...
   SIGNOFF FAIL sheki_eq (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks; open: electrical

Routing, DRC and LVS fail only on their pending rows, which no longer have anything under them:
the top routes, draws and connects clean for the first time, with the receive pins off the
straps. Setup (+1.8 ps at SS) and hold (+5.1 ps at FF) meet, so the slack rows went too. Two
misses remain:

- Slew: all 34 pins are loads of ``net3126``, whose driver ``place3127`` the ECO had grown from
  BUFx5 to BUFx6f, the smallest size that cleared 305 ps on T13's extraction. A grown cell is
  legalized and its net routed anew, and the new route of these 80 loads read 337.8 ps.
- Port skew: two registers on port paths, ``u_spine.meta_delay[140]`` and ``[83]``, hang on leaf
  nets of the register tree that arrive 54.5 ps after the mean of the 72 port registers at SS
  (limit 5% of the period). Run T11 met this check; the tree's leaves moved with the placement.

Run E5: the top's ECO again, from T13
-------------------------------------

The ECO took two changes (commit 7e2d2de) and ran again from T13's routed database:

- A driver that grows is sized to clear 50 ps under the slew limit where a size does
  (``sheki_eq_ECO_SLEW_FIX_MARGIN``); nets are still chosen at 15 ps under it, so no more nets are
  touched than in E4.
- Registers on port paths whose clock arrives more than 35 ps from their mean at SS move their
  clock pin to the nearest leaf net of the same branch (within 20 um) whose sinks arrive nearest
  the mean; the hold and verify steps then time them, and the edit step reroutes both clock nets.

.. code-block:: text

   ECO: place3127 BUFx5_ASAP7_75t_L -> BUFx10_ASAP7_75t_L for 39 loads, 0 still over
   ECO: place3212 BUFx10_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L for 19 loads, 0 still over
   ECO: 73 registers on clk port paths, arrivals 435.6 to 518.4 ps, mean 442.4 ps
   ECO: u_spine.meta_delay\[140\]$_DFF_P_ moves from clknet_leaf_34_clk_spine_regs (518.4 ps) to clknet_leaf_40_clk_spine_regs (478.3 ps), mean 442.4 ps
   ECO: u_spine.meta_delay\[83\]$_DFF_P_ moves from clknet_leaf_27_clk_spine_regs (513.9 ps) to clknet_leaf_40_clk_spine_regs (476.9 ps), mean 442.4 ps
   ECO: setup round 3, 0 endpoints below 5 ps at SS, worst 7.28 ps
   ECO: 5 new or grown cells, 60 nets to reroute, 47 of them over the new cells

The ECO session finds 73 registers on clk port paths where sign-off counts 72, and reads their
arrivals with its own constraints' latencies, so its figures are larger than sign-off's; the
two registers it moves are the two that sign-off named.

.. code-block:: text

   ECO: attempt 1 stopped after 92 s: DRT-1231
   ECO: attempt 2 took 1218 s and left 0 markers
   ECO: 61 nets rerouted
   ECO: BC hold 5.21 ps, setup 146.64 ps, 0 endpoints below the 5 ps hold margin
   ECO: WC hold 24.10 ps, setup 1.90 ps, 0 endpoints below the 5 ps hold margin

The hold step chose the same three delay cells as in E4; the moved clock pins needed none. The
partition's ECO was not run again after these script changes, since none of them touches a step
that it takes (no slew repair, port skew off); its resize step, run again as a check, made the
same four swaps to the same +6.23 ps.

Sign-off of E5
~~~~~~~~~~~~~~

``signoff run signoff/sheki_eq.toml -j 14 --record``, with the pending rows of routing, DRC, LVS,
slack and slew removed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 103 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_block_cycles=480 synth_cells=41619 die_area_um2=86892 core_area_um2=86892 cell_area_um2=6572.4 wire_length_um=3.6222e+05 power_mw=222.02 period_ns=1 setup_slack_ns=0.001899 hold_slack_ns=0.005206 timed_endpoints=26189 exceptions=11 excepted_endpoints=518 max_delays_ns=6.35
   SIGNOFF PASS sheki_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first pass, and with partition run P9/E3 both levels pass. The level check found the
partition's sign-off (P9 with E3) passing. IR drop at the bumps: 1.30% on VDD and 1.33% on VSS
(share 2.25%). Mutants 30 of 30 and 19 of 20 (control).

========================================= ===================== =====================
Figure                                    T11 (sign-off)        T13 with E5 (sign-off)
========================================= ===================== =====================
setup WNS, SS                             -53.2 ps              +1.9 ps
hold WNS, FF                              -4.2 ps               +5.2 ps
slew, pins over 320 ps at SS              197                   0
routing shorts / DRC markers / LVS shorts 12 / 6 / 2            0 / 0 / 0
cell area                                 6,553.6 um2           6,572.4 um2
wire length                                                     362,220 um
IR drop, worst rail                       1.33%                 1.33% (VSS)
========================================= ===================== =====================

What stays open is in the project's own checks: flat timing across both levels and the
partition's utilization (README, open items). No clean ``make signoff`` has yet run from an empty
build folder with this flow; the results here come from stage-by-stage runs of its targets.

.. image:: sheki_eq_routed.png
