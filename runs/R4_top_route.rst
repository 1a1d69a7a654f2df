R4: the top on R3's partition, with M7 kept free along the partitions' edges and a routed ECO pass
==================================================================================================

Run
---

R4 continues run R3 in R3's clone, whose build folder holds R3's partition: its flow result, its
routed ECO (rerun 3, commit c4f05e8) with its views, and its sign-off (SIGNOFF PASS). Only the top
was run again, on 12 threads as in R3:

- commit a93d059: ``make sheki_eq-final``, from global routing on, since ``grt_layers.tcl`` now
  sources ``edge_keepout.tcl``; placement and the tree are R3's;
- ``make sheki_eq-eco``: the top's routed ECO on the partition's ECO views, as in ``make signoff``;
  its routed result missed hold at FF (below);
- commit f3fdeb0: the ECO's routed pass, run by hand as the shell line that ``make -n
  sheki_eq-eco`` prints for it, then the WC check, and the ECO's stamp set by hand;
- the top's ``signoff run`` (12 threads, ``--record``) and ``make checks`` (``flow/checks/own_checks.sh``).

The clone was moved to a93d059 with ``git pull``; ``flow/eco.mk`` of f3fdeb0 was copied into it
just before that commit, whose content is the same. Between c4f05e8 and those commits only
documents, the top's route hooks and ``flow/eco.mk`` changed, and
``flow/common/eco.tcl`` by a comment (commit 1e3e46d); its date was set back, so that make did not
run the partition's ECO again for a comment. R4 is therefore not one ``make signoff``: a fresh
``make signoff`` at f3fdeb0 would run the partition again, whose inputs are R3's.

R3's markers, read again
------------------------

R3's record put its last two markers down to a partition pin two M6 tracks from a supply pin.
That reading was wrong. ``scan_out[0]`` of ``u_port1`` lies about 0.9 um from the nearest supply
strap end. In R3's ``5_2_route_main.odb`` its net ``net721`` runs:

.. code-block:: text

   - net721 ( place1989 A ) ( u_port1 scan_out[0] ) + USE SIGNAL
     + ROUTED M3 ( 142209 81729 ) ( * 81948 )
     NEW M4 ( 140760 81948 ) ( 142209 * )
     NEW M6 ( 139936 93088 ) ( 140760 * )
     NEW M7 ( 139936 93088 ) ( * 109344 )
     NEW M5 ( 140760 81948 ) ( * 93088 )
     NEW M6 ( 139936 109344 ) VIA67
     NEW M6 ( 139936 93088 ) VIA67
     ...

The router reached the pin from above, by a via from the M7 track at x = 139.936 um, 32 nm inside
the partition's east edge (139.968 um). That track can only come down to M6 on a hole in the
partition's M6 obstruction, and the only holes along it are pins; its other via landed on the end
of the partition's VDD strap at y = 93.088 um, the marker's place. The marker wandered from
iteration to iteration along the same column (95.2, 93.0, 95.2 and 93.1 um at iterations 10, 15,
20 and 25, on VSS and VDD strap ends). No other net of R3 used an M7 track over a partition's
edge. Commit a93d059 puts an M7 routing obstruction from 0.2 um inside to 0.1 um outside each
partition's west and east edges, before global routing (``flow/sheki_eq/edge_keepout.tcl``), so an
edge pin keeps only its M6 access from outside.

Top flow
--------

Global routing (6.5 minutes) had no overflow and read +13.56 ps at SS, as in R3. The detailed
route ended at its 13th iteration with no marker, and the route repair had nothing to do:

.. code-block:: text

   20449 5090 4837 753 412 222 122 88 79 79 51 10 10 0
   [INFO FLW-0932] route repair: 0 markers after the detailed route
   Elapsed time: 1:50:12

No violation of the route's iterations after the 0th lay on M6 or M7. The flow's final report
read setup -40.80 ps at SS (a sum path in the spine, from ``u_sum.m_lo_im_in[3][8]``, whose
``SDFHx1`` drives six loads with a 174 ps slew) and no hold miss; the ECO's resize step repairs
such paths.

Top ECO
-------

The first pass (``make sheki_eq-eco``, commit a93d059, 38 minutes) on the views of R3's
partition ECO:

.. code-block:: text

   ECO: 15 port buffers of 20 ports made plain buffers
   ECO: 5960 registers of clk at 414.6 to 513.5 ps at SS, median 462.6 ps, window 430.6 to 526.6 ps
   ECO: 151 registers outside the window, 32 moved
   ECO: setup round 1, 14 endpoints below 5 ps at SS, worst -39.81 ps
   ECO: setup round 3, 0 endpoints below 5 ps at SS, worst 5.88 ps
   ECO: 125 resizes, setup at SS 5.88 ps, 0 pins over 305 ps
   ECO: round 1, 17 endpoints below 5 ps at FF
   ECO: 17 delay cells
   ECO: 43 new or grown cells, 446 nets to reroute, 358 of them over the new cells
   ECO: attempt 1 took 1454 s and left 0 markers
   ECO: BC hold -9.19 ps, setup 140.88 ps, 8 endpoints below the 5 ps hold margin
   Error: eco.tcl, 181 ECO: the routed ECO misses timing at BC

The resize step took the spine's sum path of the final report (-40.80 ps) to +5.88 ps with 67
SLVT swaps. The one miss is the scan input ``SI`` of ``u_ahb.count_blocks[12]``, fed from
``count_blocks[13]``. The sink window had moved ``count_blocks[12]`` 14.7 um from an early leaf
net (414.3 ps at SS) onto ``clknet_leaf_86_clk_spine_regs`` (446.6 ps), together with three more
registers of ``u_ahb``. The hold step put an ``HB1xp67`` in front of the pin on an estimate of
-9.60 -> +7.23 ps; routed, the capture clock reached the register at 281.0 ps at FF (the leaf's
buffer 52.0 ps, its wire to the pin 13.6 ps), so the path missed by 9.19 ps with the cell in place.
The other seven endpoints below the 5 ps margin lay between +1.82 and +4.39 ps; five of them are
inputs of registers that the window had also moved (11.5 to 25.6 um), two of those onto the same
leaf net.

The hold step's estimate cannot see the wire that the route gives a moved register's clock pin,
which is the same limit that R3's partition met. Commit f3fdeb0 adds the routed pass to the ECO:
where the first pass's check at BC fails, the setup room, hold, verify and edit steps run again
on the routed result and its own extraction, without the resize step. Run by hand here (the make
rule's shell line):

.. code-block:: text

   ECO: round 1, 8 endpoints below 5 ps at FF
   ECO: load      u_spine.u_ahb.count_blocks[12]$_SDFF_PP0_/SI         HB2xp67_ASAP7_75t_R   1 endpoints, hold  -9.19 ->   9.97 ps
   ECO: 8 delay cells
   ECO: 0 nets refused for setup at SS
   ECO: 8 new or grown cells, 55 nets to reroute, 39 of them over the new cells
   ECO: attempt 1 took 1379 s and left 0 markers
   ECO: BC hold 5.80 ps, setup 140.88 ps, 0 endpoints below the 5 ps hold margin
   ECO: WC hold 23.63 ps, setup 6.17 ps, 0 endpoints below the 5 ps hold margin

The routed pass took 37 minutes, most of it the route of 55 nets over the whole top.

.. image:: sheki_eq_r4.png
   :width: 600

The picture is the routed result after the routed pass; the thin keep-outs along the partitions'
edges are the M7 obstructions.

Sign-off
--------

The top's ``signoff run`` on the routed pass's result (12 threads, ``--record``, since the top's
bench now prints the two spacing figures and the synthesized cell count moved with the RTL:
41,238 against R1's 41,619), 42 minutes, most of it the DRC deck:

.. code-block:: text

   figures: bench_block_cycles=480 bench_small_block_cycles_1prb=7 bench_small_block_cycles_2prb=12
     synth_cells=41238 die_area_um2=86892 core_area_um2=86892 cell_area_um2=6545.3
     wire_length_um=3.473e+05 power_mw=221.44 period_ns=1 setup_slack_ns=0.006168
     hold_slack_ns=0.005799 timed_endpoints=26189 exceptions=11 excepted_endpoints=518 max_delays_ns=6.35
   SIGNOFF PASS sheki_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Worst setup at SS is +6.17 ps (``u_solve.numerator[0][35]`` to ``u_solve.product_sum[0][48]``),
worst hold at FF +5.80 ps; IR drop 1.33% at the bumps (VSS, 9.31 mV) against 2.25%; mutants 30 of
30 and 19 of 20; lines 98.82% and branches 98.17%. The lock check is not applicable in the clone,
which has no ``../shared``; ``signoff lock`` passes in the project. With R3's partition sign-off
(SIGNOFF PASS, 27 checks), both levels of the current design are signed off.

Flat timing and the project's own checks
----------------------------------------

``make checks`` (``flow/checks/own_checks.sh``) in R3's clone on R3's partition ECO and R4's
top, 32 minutes:

.. code-block:: text

   PASS  own:sheki_eq:fourstate
   PASS  own:eq_port:scan_self_test
   PASS  own:eq_port:scan
   PASS  own:sheki_eq:scan
   PASS  own:checks:db_self_test
   OPEN  own:eq_port:db_checks, exit 1, pending
   PASS  own:sheki_eq:db_checks
   PASS  own:checks:flat_self_test
   OPEN  own:sheki_eq:flat_timing, exit 1, pending
   own checks: 0 failed, 2 open

The partition's database checks read utilization 52.06% against 52% (4609.7 um2 of cells, 76.9
of taps and 4333.8 of macros in 17328.0 um2 of core), hold cells 5.99% and SLVT 12.30%; the top's
hold cells 2.72%, SLVT 6.66% and 10.99% over the whole design; scan shift passes 4 of 4 partition
chains and 20 of 20 top chains (17,547 flops).

Flat timing (both netlists, each copy on the partition's own extraction):

.. code-block:: text

   SS func  setup +0.8 ps (rx3_est_tdata[8] into u_port3's estimate input), hold +23.6 ps
   SS shift setup +53.0 ps, hold +23.6 ps
   FF func  setup +152.3 ps, hold -7.0 ps on 19 endpoints, TNS -36.4 ps
            (rx3_est_tvalid -> u_port3/u_intake.u_est_input.out_data[27]$_DFFE_PP_/D)
   skew     all core sinks 106.7 ps at SS, 110.7 ps at FF; spine flops 106.7 / 102.5 ps;
            each copy's flops 69.9 ps at SS
   pins     u_port0 171.6, u_port1 173.4, u_port2 178.1, u_port3 178.2 ps at SS (contract 187 +/- 10);
            114.5, 116.7, 121.2, 120.8 ps at FF (contract 127 +/- 10)

Worst hold at FF through each copy's interfaces:

.. code-block:: text

   partition  rx input  sp output
   u_port0      +1.2      +3.8
   u_port1      -1.9     +47.0
   u_port2      -0.7     +39.5
   u_port3      -7.0     +59.2

So the ``sp_*`` outputs, for which the partition's FF output hold budget became 51 ps, hold at FF
by +3.8 ps and better in flat timing. The misses are receive inputs, whose minimum input delay
the partition takes at 0 ps from the mean of its clock, into input registers of the copies: the
partition meets them alone by its sign-off margin of +0.34 ps, and flat timing reads them up to
7.3 ps worse. The worst copy, ``u_port3``, has the clock pin nearest its contract at FF, so the
early pins alone do not explain it; its paths have not been read further.

What R4 leaves open
-------------------

- Flat hold at FF: -7.0 ps on 19 receive inputs into the partitions.
- Core skew 106.7 ps at SS and 110.7 ps at FF against 100 ps: 119 of the spine's 151 registers
  outside the top's sink window found no leaf net within its 30 um.
- The clock pins of ``u_port0`` and ``u_port1`` lie 13.6 to 15.4 ps early at SS and 10.3 to 12.5 ps
  early at FF against the contract; the top's balance step works on placement estimates (C17).
- Partition utilization 52.06% against 52%.
- R4 is not one ``make signoff``; a fresh ``make signoff`` at f3fdeb0 or later has not run.
- The ECO's hold step still chooses its cells on estimates; the routed pass mends what the first
  pass's route leaves, at the cost of a second route of the whole level (23 minutes here).
