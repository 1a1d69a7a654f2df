R2: closure run on the re-derived contract, the plain scan port buffers and the sink window
===========================================================================================

Run
---

R2 is one ``make signoff`` on a fresh clone with ``build/`` linked to an empty cache folder, on
the same thread counts as release run R1 (8 for the partition, 12 for the top). It was started
at commit 78d6b1b (pin latency contract 187 ps at SS and 127 ps at FF, FF input hold budget of
25 ps, plain port buffers on the top's scan inputs). While the partition's flow ran, the clone
was moved to commit 0e56faf, which adds the sink window to the routed ECO of both levels; that
commit changes only ``flow/common/eco.tcl`` and ``flow/eco.mk``, which the flow stages do not
read, so every stage ran on 0e56faf's inputs. Its step log at the time of this record:

.. code-block:: text

   2026-12-24 20:45:31 eq_port-flow started
   2026-12-24 21:15:10 eq_port-flow: pass after 1779 s
   2026-12-24 21:15:10 sheki_eq-flow started
   2026-12-24 21:15:10 eq_port-eco started
   2026-12-24 21:30:33 eq_port-eco: pass after 923 s
   2026-12-24 21:30:33 eq_port-signoff started
   2026-12-24 21:48:53 eq_port-signoff: pass after 1100 s
   sheki_eq-flow      fail        11608
   sheki_eq-eco       not run         -
   sheki_eq-signoff   not run         -
   own-checks         not run         -

The top's flow failed in its route repair after 3 h 13 min (see "Top" below), so R2 has no top
ECO, top sign-off or own checks. It is not a release run, and ``make signoff`` at commit 0e56faf
and after fails at this stage.

Partition
---------

The partition is a new implementation, not a copy of P9: its synthesized netlist is the same,
but from global placement on the databases differ from R1's, since the timing-driven placer reads
the source latency of the new contract. Its flow's final report read setup at +21.2 ps at SS
(R1's: -14.4 ps, which R1's ECO mended) and its clock tree came out narrower: in the ECO's session
its 2,853 registers of ``clk`` arrive within 54.0 ps at SS (487.6 to 541.6 ps with the SDC's
BUFx4 at the pin), against 86.5 ps in R1, so its sink window moved nothing. The ECO:

.. code-block:: text

   ECO: 2853 registers of clk at 487.6 to 541.6 ps at SS, median 510.3 ps, window 472.3 to 551.3 ps
   ECO: 0 registers outside the window, 0 moved
   ECO: setup round 1, 0 endpoints below 5 ps at SS, worst 17.81 ps
   ECO: load      rst_local_n$_DFF_P_/D                                HB1xp67_ASAP7_75t_R   1 endpoints, hold  -0.30 ->  14.88 ps, SS setup  289.98 ps, room 239.44 ps
   ECO: attempt 1 took 574 s and left 0 markers
   ECO: BC hold 5.63 ps, setup 103.83 ps, 0 endpoints below the 0 ps hold margin
   ECO: WC hold 40.77 ps, setup 17.87 ps, 0 endpoints below the 0 ps hold margin

The one delay cell is the reset input's, which the FF budget of 25 ps asks for. Sign-off:

.. code-block:: text

   figures: bench_block_cycles=480 synth_cells=33433 die_area_um2=17468 core_area_um2=17328
     cell_area_um2=4656.7 wire_length_um=2.0748e+05 power_mw=48.899 period_ns=1
     setup_slack_ns=0.017871 hold_slack_ns=0.005632 timed_endpoints=13690 exceptions=4
     excepted_endpoints=8 max_delays_ns=5
   SIGNOFF PASS eq_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mutant draw and its survivors (30, 31 and 92) are those of R1. The partition's database
checks (``flow/checks/db_checks.sh eq_port`` on R2's ECO database, run by hand beside the top's
flow):

.. code-block:: text

   PASS hold buffers eq_port: 5.81% of cell area (270.8 of 4656.7 um2 in 2667 hold cells, 2623 of them HB, and 0 other HB cells), limit under 10%
   PASS SLVT eq_port: 4184 of 36123 cells (11.58%, RVT 26000, LVT 5939), limit 25%
   FAIL utilization eq_port: 52.33% by report_design_area (4656.7 um2 of cells, 76.9 of taps and 4333.8 of macros in 17328.0 um2 of core, 52.33% summed here), target 52% at most and 48% at least
   PASS channels eq_port: widest plain gap 4.05 um beside u_buffer.gen_side\[1\].gen_bank\[3\].u_bin.u_macro around (50.1, 126.2) um, 0 of 12 macros with a gap over the limit (none), limit 12 um on a 0.27 um grid

.. image:: eq_port_routed_r2.png

Against R1's partition: setup +17.9 ps against +6.2 ps, hold +5.6 ps against +0.55 ps at FF,
41.3 um2 less cell area and 0.24 points less utilization, 370 fewer hold cells, and a tree 32 ps
narrower.

Top
---

The top's flow on R2's partition views reached global routing without overflow (28.54% of the
resources, 444,121 um) and with setup at +11.8 ps on its estimate. Its detailed route went down
to 5 markers by iteration 20 and kept them to the cap of 25 iterations:

.. code-block:: text

   22984 7184 6710 1768 874 523 378 363 285 275 230 223 145 55 51 37 37 54 13 12 6 6 5 5 5 5
   [INFO FLW-0932] route repair: 5 markers after the detailed route
   [INFO FLW-0937] route repair: 246 nets rerouted, 0 pins moved

Four of the five are shorts and one a spacing, on two places of M3 against VSS in the spine
(near 148.4, 188 to 192 um and 165.6, 34.0 um) and on M6 where the spine's net
``sp_m_lo_re[63]`` meets ``u_port0``'s east edge at (139.9, 146.5) um, against VSS and the
partition itself. The route repair took the wires of 246 nets out and routed them again, from
2,809 markers down to 5 by its 17th iteration, and the same five stayed to its 25th:

.. code-block:: text

   2809 1066 898 663 491 349 315 304 280 216 173 141 103 25 8 8 5 5 5 5 5 5 5 5 5
   [ERROR FLW-0938] route repair: 5 markers remain (5_route_drc.rpt, database 5_2_route_markers.odb)

.. image:: sheki_eq_markers_r2.png

The places are of the kinds that run T9's route repair met (spacings to the grid's via stacks,
and a pin access against a partition's M6 strap), which T13's route had avoided with the same
pins and grid. R2's top differs from T13 only through the partition's new views (its placement
and tree moved with the new source latency), so the repair's way of taking out the wires under a
marker and its neighbours' does not clear these places every time. The fix is not known yet: the
next attempt reads the three places' via stacks and pin access on ``5_2_route_markers.odb``, and
can widen the repair to every net within a few microns of a marker or move the spine pin off the
partition's strap, as PIN_STRAP_CLEARANCE does for the receive pins. R2's build is kept in the
cache, with its signed-off partition and its routed top with markers.
