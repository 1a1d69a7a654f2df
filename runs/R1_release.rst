R1: release run, one make signoff from a clean checkout
=======================================================

Run
---

Release 1.0 was built by one ``make signoff`` on a fresh clone of commit 87a0f60, whose
``build/`` was a link to an empty cache folder. ``flow/signoff.sh`` ran the partition's flow on 8
threads, then its ECO, views and sign-off beside the top's flow on 12 threads, then the top's ECO,
its sign-off and the project's own checks. Its step log:

.. code-block:: text

   2026-12-24 15:08:13 eq_port-flow started
   2026-12-24 15:35:53 eq_port-flow: pass after 1660 s
   2026-12-24 15:35:53 sheki_eq-flow started
   2026-12-24 15:35:53 eq_port-eco started
   2026-12-24 15:41:24 eq_port-eco: pass after 331 s
   2026-12-24 15:41:24 eq_port-signoff started
   2026-12-24 15:56:49 eq_port-signoff: pass after 925 s
   2026-12-24 16:48:11 sheki_eq-flow: pass after 4338 s
   2026-12-24 16:48:11 sheki_eq-eco started
   2026-12-24 17:17:36 sheki_eq-eco: pass after 1765 s
   2026-12-24 17:17:36 sheki_eq-signoff started
   2026-12-24 17:37:02 sheki_eq-signoff: pass after 1166 s
   2026-12-24 17:37:02 own-checks started
   2026-12-24 17:57:52 own-checks: pass after 1250 s

The whole run took 2 h 50 min. Its own-checks step passes with items open, as the pending list
allows.

Both levels reproduced the stage-by-stage runs that had signed off before. At the partition, the
floorplan, placed and clock-tree databases are equal byte for byte to those of run P9, and the
ECO's netlist, abstract and timing views to those of its ECO E3. At the top, the synthesized,
floorplan, placed and clock-tree databases equal those of run T13, the detailed router's marker
counts followed T13's at every iteration down to 0, and the routed netlist and the ECO's netlist
equal those of T13 and E5. The ECO made E5's edits (two drivers grown, the clock pins of
``u_spine.meta_delay[140]`` and ``[83]`` moved, 171 SLVT swaps, three delay cells) and its second
route attempt left no marker. The
databases from global routing on differ in their bytes, which were not traced further, but their
netlists and every sign-off figure are the same.

Sign-off
--------

.. code-block:: text

   figures: bench_block_cycles=480 synth_cells=33433 die_area_um2=17468 core_area_um2=17328
     cell_area_um2=4698 wire_length_um=2.0926e+05 power_mw=48.979 period_ns=1
     setup_slack_ns=0.006228 hold_slack_ns=0.000548 timed_endpoints=13690 exceptions=4
     excepted_endpoints=8 max_delays_ns=5
   SIGNOFF PASS eq_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=480 synth_cells=41619 die_area_um2=86892 core_area_um2=86892
     cell_area_um2=6572.4 wire_length_um=3.6222e+05 power_mw=222.02 period_ns=1
     setup_slack_ns=0.001899 hold_slack_ns=0.005206 timed_endpoints=26189 exceptions=11
     excepted_endpoints=518 max_delays_ns=6.35
   SIGNOFF PASS sheki_eq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Then ``signoff run`` with ``--release`` on both configurations, each into a folder of its own:

.. code-block:: text

   signoff run signoff/eq_port.toml --release -j 3 --out build/signoff-release/eq_port
   SIGNOFF PASS eq_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/sheki_eq.toml --release -j 10 --out build/signoff-release/sheki_eq
   SIGNOFF PASS sheki_eq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their figures equal those of the runs above. The pending list held its two rows under the
project's own keys during both runs.

Own checks
----------

The run's own checks (at commit 87a0f60) ended as follows:

.. code-block:: text

   PASS  own:sheki_eq:fourstate (3 s)
   PASS  own:eq_port:scan_self_test (101 s)
   PASS  own:eq_port:scan (23 s)
   PASS  own:sheki_eq:scan (428 s)
   PASS  own:checks:db_self_test (21 s)
   OPEN  own:eq_port:db_checks, exit 1, pending (8 s)
   PASS  own:sheki_eq:db_checks (10 s)
   PASS  own:checks:flat_self_test (219 s)
   OPEN  own:sheki_eq:flat_timing, exit 1, pending (437 s)
   own checks: 0 failed, 2 open

   (from the flat and database reports)
   FAIL SS func setup: WNS -43.6 ps below 0, 5 endpoints violate, TNS -107.1 ps
   FAIL SS func all core sinks skew: 115.5 ps over 100
   FAIL FF func all core sinks skew: 106.3 ps over 100
   FAIL utilization eq_port: 52.57% by report_design_area (4698.0 um2 of cells, 76.9 of taps
     and 4333.8 of macros in 17328.0 um2 of core), target 52% at most and 48% at least

The checks were run again on R1's build (``make checks``) at commit b5df3e7, whose checks the
tagged commit keeps. That commit's
flat timing also judges the partition pins against their latency contract and reports the worst
slack through each partition's interfaces, and its hold-cell check counts the ECO's delay cells
and every other HB cell:

.. code-block:: text

   OPEN  own:eq_port:db_checks, exit 1, pending
   PASS  own:sheki_eq:db_checks
   PASS  own:checks:flat_self_test
   OPEN  own:sheki_eq:flat_timing, exit 1, pending
   own checks: 0 failed, 2 open

   PASS hold buffers sheki_eq: 2.59% of cell area (170.3 of 6572.4 um2 in 1078 hold cells,
     1077 of them HB, and 694 other HB cells), limit under 10%
   FAIL SS func u_port0 clock pin: 189.8 ps, 17.8 ps from the contract of 172 +/- 10
   FAIL SS func u_port1 clock pin: 183.2 ps, 11.2 ps from the contract of 172 +/- 10
   FAIL SS func u_port2 clock pin: 190.8 ps, 18.8 ps from the contract of 172 +/- 10
   FAIL SS func u_port3 clock pin: 183.0 ps, 11.0 ps from the contract of 172 +/- 10
   FAIL FF func u_port0 clock pin: 130.1 ps, 12.1 ps from the contract of 118 +/- 10
   FAIL FF func u_port2 clock pin: 130.9 ps, 12.9 ps from the contract of 118 +/- 10

Every other figure of both runs is the same. The boundary slacks of this run stand in the plan
(Sheki-EQ design plan, section "Budgets"), and the arrivals in the clock plan page.

Flat setup on the scan inputs
-----------------------------

The five flat setup misses run from the top's ``scan_in`` ports into the first flop of a chain
in ``u_port1`` and ``u_port3``. The top's port buffers on those inputs are HB delay cells
(``input590`` on ``scan_in[12]`` is an ``HB3xp67``), which drive the partition pin with a 302.7 ps
slew, and the partition's own hold cell at the pin then takes 246 ps. The partition's timing view
gives its scan inputs one setup value that no input slew changes, so the top's sign-off reads
+52.1 ps on the path that flat timing reads at -43.6 ps (Sheki-EQ design review, finding C20).

The fix was tried in flat timing on R1's netlists and parasitics, without a new layout: the
15 HB port buffers on ``scan_in`` took ``BUFx4`` cells of the same threshold flavour by
``replace_cell``, with wires as extracted.

====================== ========== ================ ==================
Session                Before     15 port buffers  19 cells, the hold
                                  swapped          cells as well
====================== ========== ================ ==================
SS func, setup         -43.6 ps   +0.4 ps          +0.4 ps
SS func, hold          +24.1 ps   +24.1 ps         +13.0 ps
FF shift, hold         +2.7 ps    +2.7 ps          -4.3 ps
FF func, hold          +2.7 ps    +2.7 ps          not run
====================== ========== ================ ==================

With the port buffers alone every scan input met setup (the worst of them +55.4 ps), the worst
flat setup path became ``rx3_bin_tlast`` into ``u_port3`` at +0.4 ps, and hold did not move.
Swapping the four hold cells on those nets as well broke hold at FF. The port buffers therefore
need a swap in the top's routed ECO, legalized and routed like its other resizes, and then the
top's sign-off and flat timing again. That is not in this release.

Views and picture
-----------------

``make views`` on R1's build (at commit b5df3e7, whose view scripts are those of 87a0f60) wrote
eleven views a level in about 10 minutes on 2 threads a session:

.. code-block:: text

   build/handoff/eq_port/manifest.tsv: 11 views of eq_port from build/eq_port/results/asap7/eq_port/eco at b5df3e7
   sheki_eq.gds.part: top cell sheki_eq; empty cells: fakeram7_128x64, fakeram_256x64;
     notch 139.968 213.84 195.264 259.2 um free on every drawn layer
   sheki_eq_shift.sdc: 2216 constraints read without a message and written back unchanged
   build/handoff/sheki_eq/manifest.tsv: 11 views of sheki_eq from build/sheki_eq/results/asap7/sheki_eq/eco at b5df3e7

The README's picture was drawn from R1's top ECO database
(``flow/common/layout_picture.py``).
