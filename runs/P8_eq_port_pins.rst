P8: partition with its signal pins kept off its supply pins
==========================================================

The machine's build folder was empty at the start of this run, so the partition was built again
from synthesis, on 8 threads, from commit 6a9d152. Against run P7 it changes one thing: the
signal pins on the east and west edges keep two M6 tracks from the supply pins (the ends of the
block's M6 straps). In run T9 the top's router reached one pin on the next track to a strap with
a shape that touched the strap just inside the outline, a marker that stood through every later
iteration (``flow/eq_port/pin_clearance.tcl``, ``PIN_STRAP_CLEARANCE = 0.128``).

.. code-block:: text

   pin_clearance.tcl: 177 supply pin slots kept free of signal pins
   [INFO PPL-0001] Number of available slots 3486
   [INFO PPL-0002] Number of I/O             424

In the placed partition the nearest signal pin stands 224 nm from a supply pin (the clock pin),
measured on ``3_2_place_iop.odb``. The rest of the flow is run P7's. Every stage took 25 minutes
in all; detailed routing took 10 min 40 s and ended clean after five iterations
(8233, 812, 282, 1, 0).

Sign-off
--------

``signoff run signoff/eq_port.toml -j 4`` on the routed partition:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 200 s
           fail pending/hold/*/FF: nothing fails under the pending row eq_port:slack:hold/*/FF: remove the row
   FAIL  ir           1 of 2 items passed, 656 s
           fail drop/VSS: 0.75129 % (at most 0.75), 5.26 mV at clkbuf_3_4_0_clk_regs (50.382, 82.08)
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 4704.1, recorded as 4598.4 (within 92)
           fail wire_length_um: 2.0981e+05, recorded as 2.0165e+05 (within 4.03e+03)
   SIGNOFF FAIL eq_port (not signed off): 26 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Hold at FF passes for the first time: +1.4 ps (P7 -9.2 ps), setup at SS +21.7 ps as in P7. The
slack check's failure is the stale pending row, which was removed. The record check's figures
were renewed with ``--only placement --record`` and ``--only size,routing --record``
(``runs/signoff.csv``). The IR drop misses by 0.0013 points at one clock buffer:

- ``clkbuf_3_4_0_clk_regs``, a BUFx24 of the tree, stands at the west end of its row (x = 49.57
  um), east of an SRAM column. The rows, and with them the M1 and M2 rails, begin at
  x = 49.464 um, east of the macro halo; the VSS strap at x = 48.52 um has a via to M6 but none
  to a rail, so the buffer's nearest M2 to M5 via stack is the one at x = 53.89 um.
- The next worst point, ``clkbuf_3_5_0_clk_regs`` at the same place beside the next SRAM north
  (49.95, 109.08 um), reads 4.68 mV (0.668%).

A fix changes the grid or the tree, rebuilds the partition and, after it, the top, so it waits
for the next rebuild (``signoff/pending``).

========================================= ===================== =====================
Figure                                    P7                    P8
========================================= ===================== =====================
hold WNS, FF (sign-off)                   -9.2 ps               +1.4 ps
setup WNS, SS (sign-off)                  +21.7 ps              +21.7 ps
IR drop, VSS                              0.55%                 0.75129%
utilization (own check)                   52.39%                52.60%
hold cells, share of cell area            6.01%                 6.67% (3,087 cells)
cell area                                                       4,704.1 um2
wire length                                                     209,814 um
mutants, all / control                                          90% / 90%
========================================= ===================== =====================

The mutant check of this sign-off passes at 90% of all and of control mutants, with five
survivors (numbers 15, 30 and 31 of all, 92 and 101 of control); they are listed as open in the
README. Whether the earlier partition runs drew the same mutants was not checked. The scan check (4 of 4 chains, 2,853 flops) passes.

.. image:: eq_port_routed_p8.png
