P9 and E3: partition with a VSS strap at the row ends, closed by the routed ECO
===============================================================================

Run P9
------

The partition was rebuilt from its power grid on (synthesis and floorplan unchanged from run P8),
on 8 threads, from commit 6a3f54d. Against run P8 it changes one thing: one more VSS strap on M5
just east of the latest row start beside the second SRAM column, where run P8's sign-off read its
worst drop (``flow/eq_port/pdn.tcl``):

.. code-block:: text

   pdn: VSS strap at x = 50.424 um beside row starts up to 50.112 um

The stages from the grid to the views took 28 minutes; detailed routing ended with no marker.
The routed partition then went through a full ``signoff run signoff/eq_port.toml -j 3``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 467 s
           fail output_setup/func/SS: -0.011405 ns (at least 0), u_intake.u_bin_input.in_ready$_SDFF_PN0_/QN to rx_bin_tready; 1 of 266 endpoints miss, by 0.01141 ns in all
   FAIL  ir           2 of 3 items passed, 923 s
           fail pending/drop/VSS: nothing fails under the pending row eq_port:ir:drop/VSS: remove the row
   SIGNOFF FAIL eq_port (not signed off): 26 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The drop now meets its share: the worst points read 3.90 mV on VDD (0.557%) and 3.88 mV on VSS
(0.554%), read from the sign-off run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (P8: 5.26 mV,
0.75129%, on VSS). The pending row was removed. Hold at FF meets by 0.55 ps (P8 +1.4 ps).

The grid change moved the placement, and one output path now misses setup by 11.4 ps at SS: the
flop ``u_intake.u_bin_input.in_ready`` (SDFHx1, LVT) drives 13 fF of wire with a 168 ps slew
into an RVT inverter and an RVT AND gate ahead of the output buffer of ``rx_bin_tready``. The
flow's final report read the same path at -14.4 ps with both corners loaded.

Run E3: the partition's routed ECO
----------------------------------

The routed ECO stage (``flow/eco.mk``, ``flow/common/eco.tcl``) now begins with a resize step at
SS: drivers of nets over the slew limit less 15 ps grow, and every cell on the worst path to each
endpoint below the setup margin takes the SLVT twin of its master, which has the same footprint
and pins (the LVT, RVT and SLVT LEFs differ only in the threshold-voltage layer names). It reads
the flow's own extraction of the routed database, timed with one corner loaded: it read this path
at -11.40 ps, as sign-off did. On run P9 (``make eq_port-eco-abstract``, 2 threads):

.. code-block:: text

   ECO: slew round 1, 0 pins over 305 ps at SS
   ECO: setup round 1, 1 endpoints below 5 ps at SS, worst -11.40 ps
   ECO: setup round 1 swapped 4 cells to SLVT
   ECO: setup round 2, 0 endpoints below 5 ps at SS, worst 6.23 ps
   ECO: round 1, 0 endpoints below 0 ps at FF
   ECO: no cell to place or route
   ECO: BC hold 0.55 ps, setup 105.26 ps, 0 endpoints below the 0 ps hold margin
   ECO: WC hold 34.50 ps, setup 6.23 ps, 0 endpoints below the 0 ps hold margin

The four swaps are the flop, the inverter, the AND gate and the output buffer of that path
(``eco_resizes.txt``). No cell moved and no wire changed, so the stage only filled the rows again
and wrote the final report, the GDS and the three views from the result. The partition's ECO
repairs hold only below 0 ps: its flow keeps an 18 ps margin at FF for flat timing, and the hold
cells of runs E1 and E2 crowded the intake until their route did not finish.

Sign-off of the ECO result
--------------------------

``signoff/eq_port.toml`` now names the ECO's database and GDS (``results/.../eco``), and
``signoff run signoff/eq_port.toml -j 3 --record`` on them gave the partition's first pass:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1286 s
   figures: bench_block_cycles=480 synth_cells=33433 die_area_um2=17468 core_area_um2=17328 cell_area_um2=4698 wire_length_um=2.0926e+05 power_mw=48.979 period_ns=1 setup_slack_ns=0.006228 hold_slack_ns=0.000548 timed_endpoints=13690 exceptions=4 excepted_endpoints=8 max_delays_ns=5
   SIGNOFF PASS eq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ===================== =====================
Figure                                    P8                    P9 with E3
========================================= ===================== =====================
setup WNS, SS (sign-off)                  +21.7 ps              +6.2 ps (P9 alone -11.4 ps)
hold WNS, FF (sign-off)                   +1.4 ps               +0.55 ps
IR drop, worst rail                       0.75129% (VSS)        0.557% (VDD)
utilization (own check)                   52.60%                52.57%
cell area                                 4,704.1 um2           4,698.0 um2
wire length                               209,814 um            209,261 um
mutants, all / control                    28 of 30 / 18 of 20   28 of 30 / 18 of 20
coverage, lines / branches                                      98.27% / 98.24%
========================================= ===================== =====================

The mutant draw's survivors are those of run P8 less number 15: 30 and 31 of all, 92 and 101 of
control, listed in the README. Utilization stays open (``signoff/pending``): it is the share of the
core that cells, taps and SRAMs take, and the grid change moved no cell area. The flat hold
margin that the partition's flow keeps is now in the flow alone: the ECO repairs nothing above
0 ps, and P9's FF hold of +0.55 ps leaves flat timing, which reads the partitions 4 to 6 ps worse,
to judge (README, open items).

.. image:: eq_port_routed_p9.png
