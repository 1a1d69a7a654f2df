Integration notes
=================

Sheki-EQ is handed over as one hardened ASAP7 block, ``sheki_eq``. It holds four placed copies of
the port partition ``eq_port`` on either side of a north-south spine, 49 SRAM macros, and its own
trees for the core clock ``clk`` and the fabric clock ``hclk``. The chip places the block, connects
its ports, feeds VDD and VSS through bumps onto its M9 straps and brings in both clocks and both
resets. Ports, formats and registers are specified in the Sheki-EQ interface document.

Release 1.0 comes from the release run R1, one ``make signoff`` from a clean checkout with an
empty build folder, and every measured figure here is that run's. ``signoff`` passes both levels,
each on its routed ECO result. The project's own checks still hold three items open (flat timing
across both levels, the partition pin latency contract and the partition's utilization), so the
block as a whole is not signed off. The section "Open items" gives each with its figure.

Outline and notch
-----------------

The partition sets the size (``flow/eq_port/config.mk``). Two copies stacked give the height, and
two copies, the spine and an edge channel on each side give the width (``flow/sheki_eq/config.mk``).

=============== ============================================ =======================================
Item            Size or place (um)                           Derivation
=============== ============================================ =======================================
``eq_port``     134.784 x 129.6                              78 sites of 1.728 by 15 row pairs of 8.64
edge channels   5.184 on the west and on the east            room for the top's port buffers
spine           55.296 wide, x = 139.968 to 195.264          between the partition copies
die             335.232 x 259.2 (86,892 um2)                 2 x 134.784 + 55.296 + 2 x 5.184
notch           x = 139.968 to 195.264, y = 213.84 to 259.2  spine width by ``NOTCH_DEPTH`` of 45.36
=============== ============================================ =======================================

The die stays within the outline goal of 87,000 um2. The copies sit at
(5.184, 129.6) in R0 (``u_port0``), (5.184, 0) in MX (``u_port1``), (195.264, 129.6) in MY
(``u_port2``) and (195.264, 0) in R180 (``u_port3``).

The notch belongs to a neighbour's macro column (40 um wide in the plan). The block puts nothing
in it on any layer. The floorplan places a hard placement blockage and a routing obstruction on
M1 to M9 there, the rows stop at its edges, and the M8 and M9 straps beside it are widened to
carry the current around it. A LEF macro has one rectangle as its size, so the chip floorplan must
treat the notch as free area inside the block's outline. The hand-off abstract leaves the notch out
of its obstructions on every layer, and the GDS is checked to be empty there on every drawn layer.

Pins
----

================= ======================================================= =========== ======
Interface         Ports                                                   Side        Layer
================= ======================================================= =========== ======
receive port 0    ``rx0_bin_*``, ``rx0_est_*`` (134 pins)                 west, north M4, M6
receive port 1    ``rx1_bin_*``, ``rx1_est_*``                            west, south M4, M6
receive port 2    ``rx2_bin_*``, ``rx2_est_*``                            east, north M4, M6
receive port 3    ``rx3_bin_*``, ``rx3_est_*``                            east, south M4, M6
IDFT output       ``idft_tvalid``, ``idft_tdata[63:0]``, ``idft_tlast``   south       M5
AHB-Lite          ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, south       M5
                  ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
                  ``hreadyout``, ``hrdata``, ``hresp``
core clock, reset ``clk``, ``rst_n``                                      south       M5
test              ``test_mode``, ``scan_en``, ``scan_in[19:0]``,          south       M5
                  ``scan_out[19:0]``
supply            ``VDD``, ``VSS``                                        M9 straps   M9
================= ======================================================= =========== ======

Each stream's pins lie on the edge beside its own partition, in that partition's half of the die
height. Everything on the south edge lies within the spine, and no pin is on the north edge. Only
``clk`` has a fixed place, on the spine's centerline at x = 167.616 um. The pin placer orders every
other pin within its region, so pin positions must be read from the LEF of the release.

Port budgets
------------

Every input and output delay counts from the mean arrival of its clock at the block's registers,
not from the clock pin. ``constraints/sheki_eq.sdc`` takes the register closest to that mean as the
reference pin of each delay. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output. Minimum delays are 0 ps on every port, and timing carries 5% OCV.

The SDC reads its mode from ``SIGNOFF_MODE``, or else ``SDC_MODE``, and defaults to ``func``. The
chip uses ``func`` and ``shift``, since ``flow`` is the implementation's form of ``func`` with
``scan_en`` and ``test_mode`` left free for hold repair. The top's SDC has no corner
setting, so the same budgets hold at SS and FF, and the corner comes from the Liberty view. Only
the partition's SDC reads a corner role (``SIGNOFF_ROLE``, else ``SDC_ROLE``), and its budgets
(Sheki-EQ design plan, section "Budgets") are closed inside the block.

================= ================================================= ======== ============= =============
Interface         Ports                                             Clock    ``func``      ``shift``
                                                                             in / out      in / out
================= ================================================= ======== ============= =============
receive streams   ``rx*_tvalid``, ``rx*_tdata``, ``rx*_tlast`` in,  ``clk``  450 / 550 ps  4.0 / 4.0 ns
                  ``rx*_tready`` out
IDFT output       ``idft_*``                                        ``clk``  none / 550 ps none / 4.0 ns
AHB-Lite          ``hresetn``, ``hsel``, ``haddr``, ``htrans``,     ``hclk`` 1.0 / 1.0 ns  4.0 / 4.0 ns
                  ``hwrite``, ``hsize``, ``hwdata``, ``hready`` in,
                  ``hreadyout``, ``hrdata``, ``hresp`` out
core scan chains  ``scan_in[18:0]``, ``scan_out[18:0]``             ``clk``  450 / 550 ps  4.0 / 4.0 ns
fabric scan chain ``scan_in[19]``, ``scan_out[19]``                 ``hclk`` 1.0 / 1.0 ns  4.0 / 4.0 ns
================= ================================================= ======== ============= =============

The shift budgets are 40% of the 10 ns shift period. ``rst_n`` has no clock. Its paths to the core
reset synchronizer and its test-mode bypass are bounded to 1,000 ps, and its gates onto every
``rx*_tready`` and ``idft_tvalid`` to the output budget plus 400 ps (950 ps in ``func``), with no
hold check. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``.

Clocks
------

=========== ============== ================ ====================== ==================
Clock       ``func``       ``shift``        Setup uncertainty      Hold uncertainty
=========== ============== ================ ====================== ==================
``clk``     1.0 GHz        100 MHz          30 ps, 80 ps in shift  10 ps
``hclk``    400 MHz        100 MHz          80 ps                  10 ps
=========== ============== ================ ====================== ==================

Both trees are inside the block. ``clk`` runs from its pin up a buffered trunk on the spine's
centerline to a central tap, which feeds the four partition pins and the spine's own tree. ``hclk``
has a small tree at the spine's south end. The plan's target for ``clk`` is 0.45 +/- 0.05 ns at
every flop and SRAM clock pin at SS, and the specification's limits are 595 ps and a skew of
100 ps. Since the budgets count from the block's registers, the chip's tree must reach ``clk``
earlier than the registers that talk to the block by about this insertion delay (about 460 ps at
SS and 300 ps at FF on average), or those paths must absorb the difference. Flat timing on
extracted parasitics measured the following in run R1, counted from the clock pins with the 5%
derate (Sheki-EQ clock plan, section "Targets and measurements").

==================================== ==================== ====================
Sinks                                SS                   FF
==================================== ==================== ====================
partition clock pins                 183.0 to 190.8 ps    122.5 to 130.9 ps
partition flops, every copy          410.1 to 508.6 ps    268.0 to 347.8 ps
partition SRAMs                      463.7 to 481.9 ps    301.3 to 318.0 ps
spine flops                          416.8 to 525.6 ps    243.8 to 350.1 ps
filter table                         449.2 ps             273.6 ps
latest core sink                     525.6 ps             350.1 ps
core skew                            115.5 ps             106.3 ps
``hclk`` flops                       122.8 to 129.8 ps    74.3 to 81.3 ps
==================================== ==================== ====================

The core skew is over the specification's 100 ps, and the partition pins lie outside the
contract's 172 +/- 10 ps at SS (section "Open items"). Since release 1.0 the partition's SDC
holds the contract re-derived from these pins, 187 ps at SS and 127 ps at FF, within which they
all lie.

``hclk`` is asynchronous to ``clk``. It needs no phase relation to ``clk`` and runs at up to
400 MHz, and the two trees need no balance. The domains meet only at the crossings listed in ``signoff/sheki_eq.toml``:

- Core-register and table accesses use the four-phase handshake ``u_spine.u_ahb.u_handshake``.
  Its ``req`` and ``ack`` pass two-flop synchronizers, and its request and response words are held
  until the other side takes them.
- ``CTRL.RUN`` goes into the core, and the sequencer's busy flag and ``STATUS.CORE_RESET`` into
  the fabric, each through a two-flop synchronizer (``eq_sync``).
- ``rst_n`` passes the two-flop synchronizer ``u_spine.u_rst_sync`` in the core domain.

The SDC bounds each crossing to one core period (1,000 ps) and gives it no hold check.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its signals stay on M7 and
below (M6 inside the partitions). M8 and M9 carry only the power mesh, and the mesh's M9 straps,
1.6 um wide and repeated every 10.8 um for each net, are the supply pins.

Static IR drop is limited to 3% of the supply in total, shared as 0.75% inside a partition and
2.25% at the top, because the drops of the two levels add. The top's analysis fed each rail at
bumps on a 40 um grid per rail, ``VDD`` from (20, 20) um and ``VSS`` offset by half a pitch to
(40, 40) um. Each bump is a 16 um pad that feeds the M9 straps of its rail beneath it, and bumps
over the notch feed nothing. Each ``fakeram7_128x64`` counts 3 mW and the ``fakeram_256x64``
4 mW. The chip's bumps must be at least as dense as that, and the chip's own drop up to the bumps
is not part of the 3%.

============================== ========== =================== ======
Figure                         Limit      Measured            Run
============================== ========== =================== ======
static drop, partition         0.75%      0.557% (3.90 mV)    R1
static drop, top at the bumps  2.25%      1.33% (9.33 mV)     R1
power, partition               none       49.0 mW             R1
power, whole block             none       222.0 mW            R1
============================== ========== =================== ======

``flow/sheki_eq/bump_sources.py`` generated the feed points (``signoff/sheki_eq.power.toml``) from
the top's floorplan, and ``make bumps`` writes them again.

Resets
------

============ ========== ======= ===================== ==========================================
Reset        Clock      Active  Minimum length        Release
============ ========== ======= ===================== ==========================================
``rst_n``    ``clk``    low     8 ``clk`` cycles and  at any time, synchronized inside
                                2 ``hclk`` cycles
``hresetn``  ``hclk``   low     2 ``hclk`` cycles     synchronous to ``hclk``, in the AHB budget
============ ========== ======= ===================== ==========================================

The flops are reset synchronously, so each clock must run while its reset is low. Either reset
may be asserted alone. From the cycle ``rst_n`` falls, every ``rx*_tready`` and ``idft_tvalid``
is low. In functional mode ``tready`` rises no earlier than the fifth rising edge of ``clk`` after
release, in test mode the third. The minimum length of ``rst_n`` lets the fabric's synchronizer of
``STATUS.CORE_RESET`` see the reset.
``hresetn`` drives ``hreadyout`` high and ``hresp`` to OKAY directly, and a transfer in the first
cycle after its release is served. In test mode ``rst_n`` bypasses its synchronizer. The full
behaviour is in the Sheki-EQ interface, section "Resets".

Scan
----

The block has 20 scan chains. Each holds flops of one clock and stays within its partition or the
spine.

======================== ======================== ========= =========
Ports                    Chains in                Clock     Chains
======================== ======================== ========= =========
``scan_*[4p+3:4p]``      ``u_port<p>``            ``clk``   16
``scan_*[18:16]``        spine                    ``clk``   3
``scan_*[19]``           spine                    ``hclk``  1
======================== ======================== ========= =========

Each partition stitches its flops into four chains from bit 0 (``SCAN_FIRST_BIT``), and the top
stitches its own into chains 16 to 19 (``SCAN_DOMAINS = clk clk clk hclk``). A clock's flops are
cut into bands of nearly equal count, one a chain, and the last band takes the remainder. The scan flops
have only a ``QN`` output, so a chain may invert. The scan shift simulation of run R1 passed on all
20 chains and gives their lengths:

=============== ========== ===============
Chains          Flops      Polarity
=============== ========== ===============
``4p``          711        inverting
``4p+1`` to 3   714        non-inverting
16              1,989      inverting
17              1,986      non-inverting
18              1,985      inverting
19              175        inverting
=============== ========== ===============

A full load takes 1,989 shift cycles.

Shifting needs ``test_mode`` = 1, ``scan_en`` = 1, both resets high and both clocks at 100 MHz.
``scan_en`` opens every clock gate. The constraints time only ``func`` and ``shift``, so capture
(``scan_en`` low with ``test_mode`` high) has no mode of its own.

Estimates
---------

The SRAM macros have a Liberty view at one typical corner only. Sign-off uses it at SS and FF
with the macros' cell delays derated by 10% both ways and their setup and hold checks grown by
10%. Every setup and hold figure on a path into or out of an SRAM is therefore an estimate, at
either level and in flat timing, and so is the FF hold that the delay cells on the SRAM inputs
provide. The power figures and the drop analysis also rest on those views, with the difference
to 3 mW and 4 mW added by the sign-off configuration.

Open items
----------

These items of run R1 stand open in the pending list (``signoff/pending``).

================================ ============================================================ ======
Item                             Figure and cause                                             Run
================================ ============================================================ ======
flat setup at SS, ``func``       -43.6 ps on five scan inputs into ``u_port1`` and            R1
                                 ``u_port3``, which each level meets alone. The top's port
                                 buffers on those inputs are HB delay cells whose 303 ps
                                 slew the partition's timing view can't see.
core skew, flat                  115.5 ps at SS and 106.3 ps at FF against 100 ps. The        R1
                                 spine's free register tree spans 108.8 ps, each partition
                                 copy 86.5 ps.
partition pin latency            183.0 to 190.8 ps at SS and 122.5 to 130.9 ps at FF,         R1
                                 against 172 and 118 ps +/- 10 ps (187 and 127 ps since
                                 1.0)
partition utilization            52.57% against 52%                                           R1
cell count                       189,378 against the estimate of about 116,000                R1
mutants                          the top's draw catches 30 of 30 and 19 of 20, the            R1
                                 partition's 28 of 30 and 18 of 20. The survivors change
                                 outputs only while they carry nothing, need a slot order
                                 that doesn't occur, or show only from a power-up state that
                                 no input can load.
================================ ============================================================ ======

Views
-----

``make views`` writes the hand-off views of each level to ``build/handoff/NAME/`` and lists them in
``manifest.tsv`` there, with the run and commit that each comes from. They come from each level's
routed ECO result (``build/NAME/results/asap7/NAME/eco``), which is what sign-off reads. They are ``NAME.gds``,
the abstract ``NAME.lef`` (the top's with the notch cut out of its obstructions), Liberty in
``NAME_SS.lib``, ``NAME_TT.lib`` and ``NAME_FF.lib``, the netlists ``NAME.v`` and ``NAME_pg.v``
(with supply pins), ``NAME_SS.spef`` and ``NAME_FF.spef``, and ``NAME_func.sdc`` and
``NAME_shift.sdc``. The platform has one extraction rule set, so both SPEF files come from the same
extraction. Each mode's SDC is written on the routed layout with every budget's reference pin
already chosen, so it needs neither the environment variables above nor the sign-off tool's
procedures. The Liberty models carry no source latency, since the chip's tree brings the clock up
to the pins. The SRAM cells in the GDS are empty, because the platform has no layout for them.
