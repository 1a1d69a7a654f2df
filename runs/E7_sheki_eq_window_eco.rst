E6 and E7: the top's routed ECO with plain scan port buffers and a sink window
==============================================================================

Both runs are the top's routed ECO (``make sheki_eq-eco``) on run T13's routed database, on the
main build folder, with the partition's ECO E3 and its views left in place (make's ``-o`` for the
partition's ECO and view stamps). They try two changes to ``flow/common/eco.tcl`` against findings
C19 and C20 of the design review, before the release run R2 carries them on a new partition.

Run E6: plain port buffers on the scan inputs
---------------------------------------------

Commit 78d6b1b adds a first resize step: the input buffer of each port named in
``sheki_eq_ECO_PLAIN_PORTS`` (``scan_in[*]``) that is an HB delay cell and drives a partition pin
becomes the BUFx4 of its threshold voltage. Run R1's flat timing had missed setup by 43.6 ps on
scan inputs behind such cells (303 ps of slew at the partition pin, which the partition's view
cannot see), and an STA trial on R1's netlists had read +0.4 ps with them swapped.
``make sheki_eq-eco FLOW_CORES=12`` on 12 threads:

.. code-block:: text

   ECO: port buffer input590 of scan_in[12] HB3xp67_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 1 partition pins
   ECO: 15 port buffers of 20 ports made plain buffers
   ECO: round 1, 3 endpoints below 5 ps at FF
   ECO: 20 new or grown cells, 251 nets to reroute, 208 of them over the new cells
   ECO: attempt 1 stopped after 102 s: DRT-1231
   ECO: attempt 2 took 907 s and left 0 markers

The other steps made the same choices as run E5 (two drivers grown, 171 SLVT swaps, the same
three delay cells); no delay cell went in front of a partition's scan pin. The session stopped
after routing, in its fill step, with a Tcl error (``invalid command name "Min]"``), because
``eco.tcl`` was being edited for the next run while the session still read it. E6 therefore has
no final database and no sign-off; its route showed that the 15 swapped buffers place and route
clean. E7 repeats its change.

Run E7: sink window
-------------------

Commit 0e56faf adds the sink window to the resize step. Each level holds the registers of ``clk``
inside a window about their median arrival at SS: a leaf net whose registers come before the
window takes a smaller driver of its kind, within the largest clock slew that any register of the
clock had, and a register still outside moves to the nearest leaf net of its branch, within
30 um, that arrives inside the window less 5 ps, at most four to a leaf. The top's window is 32 ps
before the spine's median to 64 ps after it: R1's partitions spanned 430.8 to 508.6 ps once their
early register was off its trunk net, and a 96 ps window about them keeps flat skew 4 ps inside
the specification's 100 ps. A trial of the step with 20 um and three moves a leaf found no leaf net
for 20 of the 50 registers outside, most of them on leaf net 90, so early leaf nets are now slowed
as a whole. ``make sheki_eq-eco FLOW_CORES=4`` (4 threads, beside release run R2):

.. code-block:: text

   ECO: 5960 registers of clk at 416.8 to 524.4 ps at SS, median 455.5 ps, window 423.5 to 519.5 ps
   ECO: leaf net clknet_leaf_90_clk_spine_regs: BUFx24_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 27 registers at 429.7 to 432.9 ps, slew 55.4 ps (at most 58.4)
   ECO: leaf net clknet_leaf_91_clk_spine_regs: BUFx24_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 29 registers at 429.9 to 431.2 ps, slew 35.3 ps (at most 58.4)
   ECO: leaf net clknet_leaf_92_clk_spine_regs: BUFx24_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 27 registers at 429.8 to 431.5 ps, slew 35.8 ps (at most 58.4)
   ECO: leaf net clknet_leaf_93_clk_spine_regs: BUFx24_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 21 registers at 430.2 to 431.8 ps, slew 36.5 ps (at most 58.4)
   ECO: 39 registers outside the window, 39 moved
   ECO: setup round 3, 0 endpoints below 5 ps at SS, worst 7.28 ps
   ECO: round 1, 8 endpoints below 5 ps at FF
   ECO: 29 new or grown cells, 369 nets to reroute, 300 of them over the new cells
   ECO: attempt 1 stopped after 252 s: DRT-1231
   ECO: attempt 2 took 2394 s and left 0 markers
   ECO: BC hold 5.28 ps, setup 146.58 ps, 0 endpoints below the 5 ps hold margin
   ECO: WC hold 24.17 ps, setup 1.92 ps, 0 endpoints below the 5 ps hold margin

.. image:: sheki_eq_e7.png

The moves cost five more delay cells at FF than E5 (eight HB cells, one of them HB4 on
``u_spine.u_sum.out_meta[22]``, whose hold read -24.3 ps after its register moved). The run took
52 minutes, 40 of them in the second route attempt on 4 threads.

Flat timing of E7 (``flow/checks/flat_timing.sh --out build/flat_e7``) used the top's netlist and
the flow's own extraction from the ECO for both corners, since E7 had no sign-off run, and the
sign-off netlist and parasitics of E3 for the partitions:

.. code-block:: text

   SS func setup  -0.3 ps, 1 endpoint: rx3_bin_tlast -> u_port3/u_intake.u_bin_input.out_data[64]$_DFFE_PP_/D
   SS func hold   +24.2 ps;  FF hold +2.7 ps;  FF setup +167.4 ps
   spine flops       SS 420.8 to 519.7 ps (98.9 ps)   FF 250.1 to 344.8 ps (94.7 ps)
   all core sinks    SS 409.9 to 519.7 ps (109.9 ps)  FF 250.1 to 347.8 ps (97.6 ps)
   clock pins        SS 182.9 to 190.8 ps (-4.1 to +3.8 off 187 ps)  FF 122.3 to 130.9 ps (-4.7 to +3.9 off 127 ps)
   scan inputs       SS setup +77.6, +60.5 ps (u_port0, u_port1; R1: +8.8, -9.3 ps)

Against R1 (E5 on E3): the scan inputs' setup miss is gone, the spine's own spread fell from
108.8 to 98.9 ps at SS and from 106.3 to 94.7 ps at FF, and every clock pin lies inside the
re-derived contract of 187 and 127 ps. Flat skew at SS is still 109.9 ps, set by the partition's
``u_pair.command_last`` on a trunk net (409.9 ps, every other partition flop from 430 ps), which
E3's partition still has: the partition's own window moves it in the partition's ECO, which E7 did
not run. One rx input of ``u_port3`` misses by 0.3 ps, where R1 read +0.4 ps; that path is the
partition's stream budget (0.50 ns) behind the top's port buffer, which neither level's ECO times.

Open after E7: the partition's window and the top's together are carried by release run R2; the
rx inputs' thin flat setup (0.4 ps in R1, -0.3 ps here on the flow's extraction) has no fix.
