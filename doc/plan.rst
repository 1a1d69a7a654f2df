Sheki-EQ design plan
====================

Sheki-EQ is the widely linear MMSE equalizer for pi/2-BPSK uplink allocations of the base-station
baseband chip, built in ASAP7 for a 1.0 GHz core clock. Four receive ports stream bins and slot
channel estimates into four copies of one hardened port partition, ``eq_port``. Each copy buffers
its port's block, reads mirrored bin pairs and forms that port's matched-filter and Gram terms.
The spine in the top level, ``sheki_eq``, sums the four ports, solves each pair, compensates the
shaping filter and sends one equalized pair per cycle to the IDFT. Ports, formats, registers and
resets are in the Sheki-EQ interface document. This plan gives the algorithm, the arithmetic,
the microarchitecture, the floorplan, the clocking, the power grid and the budgets.

Signal model and pair order
---------------------------

An allocation of ``PRB`` resource blocks has ``M = 12 * PRB`` bins. The pi/2-BPSK symbols are
``d(n) = e^{j pi/4} e^{j pi (n mod 2)/2} (1 - 2 b(n))``. Since ``(1 - 2 b(n)) e^{j pi (n mod 2)/2}``
differs from ``e^{j pi n/2} s(n)`` only by signs that we fold into a real sequence ``s(n)``, we
have ``d(n) = e^{j pi/4} e^{j pi n/2} s(n)`` with real ``s``. The DFT of ``d`` is then
``X[k] = e^{j pi/4} S[k - M/4]``, where ``S`` is the DFT of a real sequence and so satisfies
``S[-m] = conj(S[m])``. Hence

    ``X[M/2 - k] = e^{j pi/4} conj(S[k - M/4]) = j conj(X[k])``.

Bin ``k`` and bin ``(M/2 - k) mod M`` carry the same information, with the constant phase factor
``j``. Bins ``M/4`` and ``3M/4`` are their own mirrors: for them ``X = j conj(X)``, so
``X`` lies on the line at 45 degrees.

Output slot ``p`` carries bins ``lo`` and ``hi``:

========================== =============== ==================
Slot                       ``lo``          ``hi``
========================== =============== ==================
``p = 0 ... M/4 - 1``      ``p``           ``M/2 - p``
``p = M/4``                ``M/4``         ``3M/4``
``p = M/4 + j``, j >= 1    ``M/2 + j``     ``M - j``
========================== =============== ==================

A block has exactly ``M/2`` slots, 480 for ``M = 960``. Every bin appears once. Slot ``M/4`` is
the self-mirrored slot, where each bin is solved alone.

The estimator
-------------

At port ``r`` the bins are ``y_r[k] = h_r[k] X[k] + n_r[k]`` with white noise of variance
``NVAR``. For a regular pair the partitions form the matched-filter and Gram terms

    ``m_lo = conj(h_lo) y_lo``, ``m_hi = conj(h_hi) y_hi``,
    ``g_lo = |h_lo|^2``, ``g_hi = |h_hi|^2``,

and the spine sums them over the four ports into ``A``, ``B``, ``G_lo`` and ``G_hi``. Using
``X_hi = j conj(X_lo)``, both ``A`` and ``j conj(B)`` observe ``X_lo`` with real gains ``G_lo``
and ``G_hi`` and noise variances ``NVAR G_lo`` and ``NVAR G_hi``. The augmented 2x2 system of the
pair, for ``[X_lo, conj(X_hi)]`` with the rank-one prior that the mirror relation gives, has the
determinant ``NVAR G_lo G_hi (G_lo + G_hi + NVAR)``, and its MMSE solution for unit-power symbols
reduces to

    ``X_lo = (A + j conj(B)) / (G_lo + G_hi + NVAR)``,
    ``X_hi = j conj(X_lo) = (B + j conj(A)) / (G_lo + G_hi + NVAR)``.

So the widely linear equalizer combines both bins of a pair, which doubles the diversity of a
linear one. For the self-mirrored slot each bin is paired with itself:

    ``X_lo = (A + j conj(A)) / (2 G_lo + NVAR)``, ``X_hi = (B + j conj(B)) / (2 G_hi + NVAR)``.

The solver therefore has two lanes, each with its own denominator and reciprocal. In a regular
slot both lanes get the same denominator.

Arithmetic
----------

The arithmetic below is exact. The reference model in ``model/`` follows it bit for bit, and the
testbench compares every output pair with the model.

Products in the partition
^^^^^^^^^^^^^^^^^^^^^^^^^

``y`` and ``h`` components are signed 16-bit integers (Q1.15). For each of ``lo`` and ``hi``:

* ``m.re = h.re * y.re + h.im * y.im`` and ``m.im = h.re * y.im - h.im * y.re``, exact in 33-bit
  signed,
* ``g = h.re^2 + h.im^2``, exact in 32-bit unsigned.

A bin beyond its block's length ``L`` reads as zero, and so does an estimate beyond its set's
length.

Port sums in the spine
^^^^^^^^^^^^^^^^^^^^^^

``A = sum of m_lo``, ``B = sum of m_hi`` over the four ports, exact in 35-bit signed;
``G_lo`` and ``G_hi`` exact in 34-bit unsigned.

Numerators and denominators
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Regular slot:

* ``n_lo.re = A.re + B.im``, ``n_lo.im = A.im + B.re`` (36-bit signed),
* ``n_hi.re = n_lo.im``, ``n_hi.im = n_lo.re``,
* ``d_lo = d_hi = G_lo + G_hi + NVAR`` (36-bit unsigned).

Self-mirrored slot:

* ``n_lo.re = n_lo.im = A.re + A.im``, ``d_lo = 2 G_lo + NVAR``,
* ``n_hi.re = n_hi.im = B.re + B.im``, ``d_hi = 2 G_hi + NVAR``.

Reciprocal
^^^^^^^^^^

Each lane takes its denominator ``d`` (36 bits, unsigned).

1. If ``d = 0``, the lane's result ``q`` is 0 for both components and the steps below are skipped.
2. ``e`` is the index of the leading one of ``d`` (0 to 35). ``d`` shifted left by ``35 - e``
   places has its leading one in bit 35. ``a`` is bits 35 to 18 of that value (18 bits,
   ``2^17 <= a < 2^18``), so ``d`` is about ``a * 2^(e - 17)``.
3. Seed: ``i = a[16:10]`` (7 bits) and ``s = floor(2^24 / (257 + 2i))`` (16 bits). The 128 seeds
   form a constant table.
4. One Newton step: ``t = (2^34 - a * s) >> 16`` (the product is exact, ``t`` has 18 bits) and
   ``r = (s * t) >> 16``. ``r`` approximates ``2^34 / a``, with 17 fraction bits
   relative to ``1/D``, and never exceeds ``2^17``.

Quotient
^^^^^^^^

For each component ``c`` of the lane's numerator ``n``:

    ``q = clamp(floor(n.c * r / 2^(e + 5)), -2^23, 2^23 - 1)``

``n.c * r`` is an exact signed product (54 bits) and the shift is arithmetic. ``q`` is the
equalized value in Q12 before the filter gain, saturated to 24 bits.

Filter compensation
^^^^^^^^^^^^^^^^^^^

Each output bin gets a gain ``G`` (unsigned 16-bit, Q2.14) from the filter table:

    ``out = clamp(floor((q * G + 2^13) / 2^14), -32768, 32767)``

which is rounding half up and saturation to the Q4.12 output.

The shaping filter acts on the real sequence ``s(n)``, so its response is symmetric about
``f = 1/4`` and keeps the mirror relation. Table fields are unsigned, and only the difference in
the interpolation is signed. The table holds each filter's response once, on a grid of 128 points over the normalized frequency
``f = k/M``, independent of ``M``, and the gains of a bin are interpolated at ``k/M``. A filter
takes 65 words from its ``BASE``. Each word holds two neighbouring grid points of the ``lo`` bin
and the two mirrored points of the ``hi`` bin, so one read serves both bins of a slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Gains at bits 15:0, 31:16, 47:32 and 63:48
   * - ``w = 0 ... 31``
     - ``f = w/128``, ``(w+1)/128``, ``1/2 - w/128``, ``1/2 - (w+1)/128``
   * - ``w = 32``
     - ``f = 1/4``, ``f = 3/4``, unused, unused
   * - ``w = 33 + i``, ``i = 0 ... 31``
     - ``f = (64+i)/128``, ``(65+i)/128``, ``1 - i/128``, ``(127-i)/128``

Frequencies are taken modulo 1, so the gain at ``f = 1`` is that at ``f = 0``. For a block, the
step ``S = floor(2^24 / M)`` is a constant of the set. For slot ``p``:

* ``p < M/4``: ``u = p * S``, word ``w = u >> 17``, fraction ``f8 = (u >> 9) mod 256``,
* ``p = M/4``: word 32; ``G_lo`` is bits 15:0 and ``G_hi`` bits 31:16, without interpolation,
* ``p = M/4 + j``: ``u = j * S``, word ``w = 33 + (u >> 17)``, ``f8 = (u >> 9) mod 256``.

Except in slot ``M/4``, ``G_lo = interp(bits 15:0, bits 31:16)`` and
``G_hi = interp(bits 47:32, bits 63:48)``, with ``interp(a, b) = a + floor((b - a) * f8 / 256)``
on signed values. The word address is ``BASE + w``.

Output
^^^^^^

The output pair is ``{out_hi.im, out_hi.re, out_lo.im, out_lo.re}``, where the ``lo`` lane gives
``lo`` with ``G_lo`` and the ``hi`` lane gives ``hi`` with ``G_hi``.

Pipeline
--------

Every boundary signal is registered on both sides. Counting rising edges from the slot command
at the spine's sequencer register (edge 0):

===== ======================================= ===========
Edge  Stage                                   Unit
===== ======================================= ===========
1     command register in the partition       ``eq_port_pair``
2     address and bank select                 ``eq_port_pair``
3     SRAM read (bins and estimates)          ``eq_port_buffer``
4     crossbar and pair assembly register     ``eq_port_pair``
5-7   products                                ``eq_port_mac``
8     partition output register               ``eq_port``
9     spine input register                    ``eq_sum``
10-11 port sums                               ``eq_sum``
12-22 numerators, denominators, reciprocal,   ``eq_solve``
      quotient
23-24 filter gain, partial products to two    ``eq_comp``
      carry-save words
25    low half of the sum                     ``eq_comp``
26    high half, rounding and saturation into ``eq_comp``
      the output register
===== ======================================= ===========

From the SRAM read (edge 3) to the output register (edge 26) a pair takes 24 cycles. Pair assembly
is the single edge 4. The filter table is read and interpolated in ``eq_comp`` in parallel with the
solve, from the slot's metadata, which travels beside the terms in a delay line of the spine.

Memories
--------

=============== ==================== ===== ============ ===================================
Name            Macro                Count Where        Use
=============== ==================== ===== ============ ===================================
bin buffer      ``fakeram7_128x64``  8     each port    two sides of four banks
estimate buffer ``fakeram7_128x64``  4     each port    one set in four banks
filter table    ``fakeram_256x64``   1     spine        gains, four 16-bit gains a word
=============== ==================== ===== ============ ===================================

That is 49 macros. ``BINS_PER_PORT`` is 1,024, so a side holds 512 words. Word ``w`` of a side
or of the estimate buffer is in bank ``w mod 4`` at address ``w >> 2``. Side ``s`` of the bin
buffer is banks ``4s`` to ``4s + 3``.

Reads
^^^^^

Each slot reads at most one word from the bin side and the same word from the estimate buffer,
since a word holds two bins and the ``lo`` and ``hi`` bins need a new word on alternate slots.
Where both need a new word in one slot the partition uses a held copy:

* slot 0: the ``lo`` word 0 comes from a register loaded when beat 0 was written (one for each
  side, and one for the estimate set), and only the ``hi`` word ``M/4`` is read;
* slot ``M/4``: the ``lo`` bin ``M/4`` is in the word that the ``hi`` stream holds (``M/4`` even)
  or that the ``lo`` stream holds (``M/4`` odd), and only the ``hi`` word ``(3M/4) >> 1`` is read;
* slot ``M/4 + 1``: the ``lo`` word ``M/4`` was read at slot 0 and kept, and only the ``hi`` word
  ``M/2 - 1`` is read.

Writes
^^^^^^

The early start reads a side while the rest of its block is still being written, and the banks
have one port each. A write that meets a read of its bank is held in a one-word register of that
bank and written in the next cycle in which the bank is not read. Since consecutive beats go to
different banks, a bank sees at most one write every four beats, and the hold drains before the
next write to it arrives. ``tready`` falls only if a bank's held write has not drained by then.
A side's readiness flags count beats once they are in the SRAM, not when they are accepted. Each
flag register is loaded with the side's state after the edge, so a beat counts from the edge that
writes it, and the sequencer judges the captured first flags in the cycle in which they arrive.
Counting from the edge on which the sequencer takes a block's last slot (E), the partition frees the
side at E + 3 and writes its next block's beats from E + 4; with ``M/4 + 1`` beats written at
E + 3 + ``M/4 + 1`` the first flag is set on that edge, the sequencer captures it one edge later
and issues slot 0 on the next. For 1-PRB blocks that is E + 9, which the 8-cycle side hold of the
interface's stream rules allows at the earliest, so such blocks start 7 cycles apart on average;
blocks of 2 PRBs or more of one set run back to back.

Size
----

As built, the design has 183,434 standard cells after routing, against the requirements' estimate
of about 116,000. Each partition copy has 35,277 (run P5) against about 24,000, and the top level,
which is the spine with its port buffers and clock tree, has 42,326 (run T5) against about 20,000.
Taps, fillers and decaps are not counted. The 49 macros are as planned. No logic has been added to
reach a size or left out to meet one, so these are the design's own figures.

Cells per unit
^^^^^^^^^^^^^^

The flow synthesizes each level flat, which hides the units. For the tables below each level was
synthesized again with the flow's front end, mapping and settings, keeping the modules of the units
apart and flattening everything inside them. The units' modules go into ``SYNTH_KEEP_MODULES`` under
the names that the front end gives each instance (``eq_port_intake$eq_port.u_intake``, for
example), set in a configuration file that includes the level's own. The partition's RTL is that
of run P5. The spine's is the current one, in which ``eq_comp`` spreads the gain product over four
stages. Share is the unit's part of the level's standard-cell area, and macro areas are Liberty
areas (the partition's Liberty view gives its routed cells and macros). The tables are generated by
``flow/checks/size_table.py`` (``synth`` on the netlist of that synthesis).

Partition ``eq_port``:

================= =================== ====== ===== ========== =====
Unit              Module               Cells Flops Area (um2) Share
================= =================== ====== ===== ========== =====
``u_mac``         ``eq_port_mac``     24,230 1,340    2,902.6 70.4%
``u_pair``        ``eq_port_pair``     4,185   441      477.1 11.6%
``u_buffer``      ``eq_port_buffer``   3,643   484      409.2  9.9%
``u_intake``      ``eq_port_intake``   2,085   387      263.7  6.4%
``eq_port (own)`` ``eq_port``            413   201       68.4  1.7%
1 instance        ``eq_clock_gate``        1     0        0.3  0.0%
Standard cells                        34,557 2,853    4,121.3  100%
Macros            ``fakeram7_128x64``     12          4,127.8
================= =================== ====== ===== ========== =====

Spine, in the top level ``sheki_eq``:

=================== ================== ====== ===== ========== =====
Unit                Module              Cells Flops Area (um2) Share
=================== ================== ====== ===== ========== =====
``u_spine.u_solve`` ``eq_solve``       21,056 2,450    2,782.9 45.7%
``u_spine.u_comp``  ``eq_comp``        13,650 1,543    1,835.8 30.1%
``u_spine.u_sum``   ``eq_sum``          5,386 1,570      909.0 14.9%
``u_spine.u_ahb``   ``eq_ahb``          2,065   390      266.2  4.4%
``u_spine (own)``   ``eq_spine``          938   462      156.0  2.6%
``u_spine.u_seq``   ``eq_seq``            894   303      141.3  2.3%
5 instances         ``eq_sync``            24    12        4.4  0.1%
2 instances         ``eq_clock_gate``       2     0        0.5  0.0%
Standard cells                         44,015 6,730    6,095.9  100%
Macros              ``eq_port``             4         34,905.0
Macros              ``fakeram_256x64``      1            688.0
=================== ================== ====== ===== ========== =====

These syntheses come out a little larger than the flow's flat ones, since no optimization crosses
the ports of a kept module. The partition has 34,557 cells and 4,121.3 um2 against 33,433 cells and
4,085.3 um2 in the flat synthesis of run P5, which is 3.4% more cells and 0.9% more area, with the
same 2,853 flops. The spine has 44,015 cells and 6,095.9 um2 against 41,619 cells and 5,752.1 um2 in
a flat synthesis of the same RTL, 5.8% and 6.0% more. Of that difference, 596 flops are the delay
line of the slot metadata in ``eq_solve``. Its output is left open in the spine, which only a flat
synthesis can see, so the built design does not contain it. Keeping every module apart
(``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``) is farther off, with 37,288 cells
in the partition (11.5% more) and 52,843 in the spine (27.0% more). A square's two operands and
the constant bits of the carry-save rows (the rounding row 2^13, for example) are then module ports
that synthesis cannot see through. In that synthesis the twelve ``eq_port_product`` instances alone
take 25,718 cells.

Note that the flat synthesis of the current RTL, whose only change since run T5 is the re-pipelined
``eq_comp``, has 842 more cells and 476 more flops than that of run T5 (41,619 against 40,777
cells), so the next top run starts from there.

After placement and routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Global placement removes the synthesis buffers and buffers the placed wires again, and the clock
tree and the repair steps add their own cells. The tables below count the final databases of runs
P5 and T5 by kind (``size_table.py routed``). Netlist logic and flops are the synthesized cells
that remain. The flops are scan flops by then, and the clock gates count with them. Macro areas
here are outlines.

Partition ``eq_port``, run P5:

=================== ====== ========== =====
Kind                 Cells Area (um2) Share
=================== ====== ========== =====
Netlist logic       28,134    3,064.3 66.6%
Netlist flops        2,854    1,040.2 22.6%
Tie cells                4        0.2  0.0%
Port buffers           415       30.4  0.7%
Scan-out buffers         4        0.4  0.0%
Repair buffers       1,496      144.8  3.1%
Hold buffers         2,008      204.2  4.4%
Clock tree             362      113.9  2.5%
Standard cells      35,277    4,598.4  100%
``fakeram7_128x64``     12    4,333.8
Taps                 2,637       76.9
Fillers             21,284      443.4
Decaps              33,041    7,096.6
=================== ====== ========== =====

Top level ``sheki_eq``, run T5:

================== ====== ========== =====
Kind                Cells Area (um2) Share
================== ====== ========== =====
Netlist logic      33,161    3,818.4 60.3%
Netlist flops       5,661    2,063.5 32.6%
Port buffers          702       61.7  1.0%
Scan-out buffers        4        0.4  0.0%
Repair buffers      1,276      112.2  1.8%
Hold buffers          964       98.4  1.6%
Clock tree            558      174.7  2.8%
Standard cells     42,326    6,329.4  100%
``eq_port``             4   68,976.2
``fakeram_256x64``      1      702.2
Taps                6,124      178.6
Fillers            23,081      479.7
Decaps             28,403    5,680.3
================== ====== ========== =====

Against the estimate
^^^^^^^^^^^^^^^^^^^^

The step from the synthesized netlist to the routed one is given below, from the flow's synthesis
reports, the placement logs (removed buffers) and the tables above.

======================================== ========= ========
Step                                     Partition Top
======================================== ========= ========
Estimate                                    24,000   20,000
Flat synthesis (runs P5 and T5)             33,433   40,777
Synthesis buffers removed in placement      -2,444   -1,954
Port and scan-out buffers                     +419     +706
Repair buffers                              +1,496   +1,276
Hold buffers                                +2,008     +964
Clock tree                                    +362     +558
Tie cells                                       +3       -1
After routing (runs P5 and T5)              35,277   42,326
======================================== ========= ========

The estimate fell short mainly in the synthesized logic. Of the partition's 11,277 cells over the
estimate, 9,433 are there before placement, and of the top's 22,326, 20,777 are. The flow's own
cells add a net 1,844 and 1,549. In detail:

* Arithmetic. ``u_mac``, with its twelve exact 16 x 16 products and the terms, takes 70% of the
  partition's cell area and about as many cells as the whole estimate for a partition. In the spine,
  ``eq_solve`` and ``eq_comp`` take 76%.
* No full-adder cells. The flow extracts no full adders (``ADDER_MAP_FILE`` is empty), so ABC maps
  every full adder of the carry-save trees to two XOR-type cells and a majority cell. The flat
  netlists hold 1,738 ``MAJx2`` cells (run P5) and 4,661 (run T5). An ``FAx1`` in place of each
  group would save up to two cells, about 3,500 in a partition and 9,300 in the spine. That figure
  is estimated from the counts, since no synthesis with the adder map has been run. Note that
  ``SYNTH_ARGS = -noabc`` only drops the generic ABC pass inside Yosys' ``synth``. The flow's own
  ABC pass still maps the whole netlist to the library.
* Scan flops. The swap to scan flops changes no count, but an ``SDFHx1`` is larger than the
  ``DFFHQNx1`` it replaces. The partition's flops and clock gate take 832.2 um2 after synthesis and
  1,040.2 um2 after routing, and the top's 1,650.5 um2 and 2,063.5 um2, 25% more at both levels.
* Buffers. Hold buffers are the largest addition to the partition (2,008 cells, 4.4% of its cell
  area, run P5) and repair buffers the largest to the top (1,276 cells, run T5).

Buffered bins per port
^^^^^^^^^^^^^^^^^^^^^^

The requirements plan 1,024 buffered bins per port and accept 768 to 1,024. ``BINS_PER_PORT``
stays at 1,024. It sets only two constants in ``eq_port_intake``: the last word of a side (511) and
the largest PRB count that a set header may carry (80, or 64 at 768 bins). Every width and memory
follows from the banks. A side is four banks of 128 words of two bins, and ``fakeram7_128x64`` is
the shallowest macro with 64-bit words in the platform. At 768 bins, a quarter of every bin and
estimate macro would stay unused and the count would remain 49: eight bin SRAMs and four estimate SRAMs in each
partition, and the filter table in the spine.

Synthesized at 768 bins with every module kept apart, the partition has 37,309 standard cells and
4,453.1 um2 against 37,288 and 4,450.6 um2 at 1,024, and only the intake changes (21 cells more).
Its flat synthesis gives 32,535 cells and 3,992.5 um2 against 33,433 and 4,085.3 um2 (run P5),
2.7% fewer cells. That difference is spread over the whole netlist (for example 131 more
``MAJx2`` and 150 fewer ``NOR2x1``), which is the mapper's response to a changed flat netlist and
not logic removed. At 768 bins a partition would drop every set above 64 PRBs as invalid, among
them the 960-bin blocks (80 PRBs) that the throughput requirement names, and it would save no macro
and no measurable logic.

Floorplan
---------

Two mirrored pairs of partitions flank a north-south spine. All four copies come from one
abstract of ``eq_port``.

============ ============ ============= ===========================================
Partition    Place        Orientation   Stream edge
============ ============ ============= ===========================================
``u_port0``  north-west   R0            west
``u_port1``  south-west   MX            west
``u_port2``  north-east   MY            east
``u_port3``  south-east   R180          east
============ ============ ============= ===========================================

In R0 the partition's west edge takes the two streams and its east edge faces the spine. The
spine pins and the clock pin sit in the south half of the east edge, so in all four placements
they gather around the die's horizontal center line beside the spine.

The partition's height follows from its macros. A ``fakeram7_128x64`` is 16.72 um by 21.6 um,
so a column of six is 129.6 um, which is 15 row pairs of 8.64 um. The twelve macros form two
facing columns in the western part: one along the west edge (MY) and one about 15 um further
east (R0), with their pins toward the channel between them. The channel holds the intake, the
write side, the bank crossbar and the pair assembly register next to the macro pins. The eastern
part, about 67 um wide, holds the products and the boundary registers, with free access to the
spine pins on M6. The macros block M1 to M4, so the stream wires cross the west column on
M6, and the assembled pairs cross the second column on M6.

The width follows from utilization. The specification's partition utilization of 52% counts
cells and macros over the core. The plan's first size of 114.048 um by 129.6 um gives a core of
14,780 um2, of which the macros take 4,334 um2, so 52% would leave 3,352 um2 for standard cells.
The first synthesis gave about 31,000 cells and 3,834 um2 of them, and placement with scan flops
about 4,260 um2, so the partition was widened to 133.056 um (77 sites of 1.728 um). Its core of
17,104 um2 was then 50.7% full after placement (run P2), but the clock tree and hold buffers took
it to 52.67% after routing (run P5). One more step gives 134.784 um (78 sites), the widest that
the specification's outline goal of 17,500 um2 allows, and a core of 17,328 um2. The width is a
multiple of 1.728 um and the height a multiple of 8.64 um, the common multiples of the site, the
row pair and the routing pitches, and tracks, pins and straps are symmetric about the center
lines. A mirrored copy then lands every pin on the top's tracks (finding R8). The size is redone
from each synthesis.

The die is 335.232 um by 259.2 um: two partitions of 134.784 um, a spine of 55.296 um and edge
channels of 5.184 um on the west and east for the top's port buffers. The plan's first spine of
40 um could not hold the spine's logic. It synthesizes to about 40,800 cells and 5,600 um2, which
filled 83% of the 40 um spine's rows after global placement, and 802 cells could not be legalized
(run T1). At 55.296 um the rows are about 58% full. The notch at the spine's north end is left to a
neighbour's macro column of 40 um. The keep-out there spans the whole spine width and 45.36 um in
depth, so it covers the neighbour's column with margin. Nothing of ours enters it, on any layer:
cells, signal wires and power alike. Top pins ``rx0_*`` and ``rx1_*`` are on the west edge
beside their partitions, ``rx2_*`` and ``rx3_*`` on the east edge, and everything else on the south
edge within the spine. No pin is on the north edge.

In the spine the port sums sit at the center, where the four partitions' pins meet. The solve and
compensation pipeline runs south to the output pins, with the filter table beside it and the AHB
logic by its pins. Partitions route signals on M2 to M6 and the top on M2 to M7, with M1 left to
the cells' own pins and rails. M8 and M9 carry only power. Plain channels, without standard cells, are at most 12 um wide.

Clock plan
----------

``clk`` enters at the south edge. A buffered trunk runs north along the spine's centerline to a
central tap at the die center, which feeds the four partition clock pins over equal branches. The
spine's own sinks, the filter table included, hang on the same central tap and not on the trunk
near the pin, so most of every path is shared and OCV on the uncommon part stays small.

============================================= ===========================================
Point                                         Target at SS
============================================= ===========================================
partition clock pin                           0.187 ns (0.127 ns at FF), each copy within 0.010 ns
partition sinks, from the partition pin       0.278 +/- 0.040 ns
every flop and SRAM clock pin, flat           0.45 +/- 0.05 ns, at most 0.595 ns
skew, flat                                    at most 0.100 ns
============================================= ===========================================

Inside a partition one tree leaves the clock pin. The tree builder gives the twelve SRAM clock pins
a small tree of their own beside the register tree and balances the two, and the routed partition
has them inside the register window, not ahead of it (466 to 486 ps flat at SS against 420 to
481 ps for the flops, runs T5 on P5). The macros
need 55 ps of hold at every corner, 50 ps with the 10% derate of their typical-only view, which a
flop's clock-to-output does not cover at FF, so each SRAM input gets a delay cell where FF hold
needs one. The HB delay cells are freed from the don't-use list for this, and their area counts in
the hold-buffer budget. The partition SDC sets the pin latency as source latency. The
clock plan page records target and measured latency per partition pin.

The pin latency is a contract between the levels: every partition is closed with it, and the top's
tree must deliver it to all four copies within 10 ps at both corners. The first plan was 0.20 ns
at SS and 0.12 ns at FF. The first routed top (run T5) delivered 169 to 176 ps at SS and 115 to
122 ps at FF, since its trunk and branches came out shorter than planned. Adding delay at the top
cannot meet the old pair, because a delay buffer adds about 0.65 ps at FF for each ps at SS, and
30 ps more at SS would have put FF near 140 ps. The contract was therefore re-derived from that
top as 172 ps at SS and 118 ps at FF, the middle of what it delivered. The top's tree changed in
the later runs, and release run R1's routed top delivered 183.0 to 190.8 ps at SS and 122.5 to
130.9 ps at FF (flat timing on extracted parasitics). The top's balance step judges the pins on
placement estimates, which read them 19 to 27 ps early, so it cannot steer them to a figure
(Sheki-EQ design review, findings C16 and C17). The contract is now the middle of R1's pins,
187 ps at SS and 127 ps at FF, and the partition is closed again with it. The partition's budgets
count from its own registers, so the figure moves every arrival inside the partition alike and
changes no slack of a given netlist; the flow's timing-driven placement reads it, though, and run
R2's partition came out as a new layout. What the figure fixes is where the spine's registers sit
against each copy (section "Budgets"). ``hclk`` has its own small tree in the spine's south end.

Power
-----

Partitions have M1 and M2 followpins, M5 straps and M6 straps, with the M6 straps as block pins,
and a denser M5 grid over the macros' M4 supply pins. The top has M7 straps down to the
partitions' M6 pins and to the spine's grid, and an M8 and M9 mesh. The notch interrupts the mesh,
so the straps on either side of it are widened.

Static IR drop is at most 3% of the supply in total. Since the drops of the two levels add, the
limit is shared as 0.75% inside a partition and 2.25% at the top. The top's analysis feeds each
rail at the chip's bumps, each modelled as the points of the M9 straps under a bump pad at a 40 um
pitch per rail, never over every strap. Each ``fakeram7_128x64`` counts 3 mW and the
``fakeram_256x64`` 4 mW. Their Liberty already gives about 2.9 mW at full clock activity, so the
sign-off configuration adds only the difference, and a script checks in the power report that
every macro counts at least its figure.

Budgets
-------

Top-level port budgets count from the mean clock arrival at the registers, in functional mode:

=============== =============== ================
Ports           Input delay     Output delay
=============== =============== ================
``rx*``         0.45 ns         0.55 ns
``idft_*``                      0.55 ns
AHB-Lite        1.0 ns          1.0 ns
=============== =============== ================

Partition budgets hold for all four placements. They count from the mean clock arrival at the
partition's registers, and the partition's SDC gives the top's tree 187 ps at SS and 127 ps at FF
to its clock pin as source latency (section "Clock plan"). The minimum delays are the SDC's. For
an input it is how early the signal may change against the mean, and for an output the negative
of how long it must hold past it:

=============== ============================ ============== =============== ====================
Interface       Ports                        ``func``       ``shift``       Minimum, SS / FF
                                             in / out       in / out        in; out
=============== ============================ ============== =============== ====================
``rx_*``        ``rx_*_tvalid``, ``tdata``,  0.50 / 0.60 ns 4.0 / 4.0 ns    0; 0
                ``tlast`` in, ``tready`` out
``sp_*``        ``sp_cmd_*`` in, the rest    0.45 / 0.45 ns 4.0 / 4.0 ns    -10 / -25 ps;
                out                                                         -60 / -51 ps
reset           ``rst_n``                    0.45 ns        4.0 ns          -10 / -25 ps
reset           ``rst_pin_n`` to ``tready``  0.80 ns        4.2 ns          no hold check
scan            ``scan_in`` in,              0.45 / 0.45 ns 4.0 / 4.0 ns    0; 0
                ``scan_out`` out
=============== ============================ ============== =============== ====================

The 0.05 ns between the top's 0.45 ns and the partition's 0.50 ns on the stream inputs is the
top's port buffer and the wire across the edge channel. On ``sp_*`` both sides are registered, so
the 1.0 ns period is split into 0.45 ns inside the partition, 0.45 ns inside the spine and 0.10 ns
for the wire between them. ``rst_n`` comes from the spine's reset synchronizer and is budgeted as
a spine output. ``rst_pin_n`` is the chip's raw reset, which pulls both ``tready`` outputs low
through one gate, so it gets the output budget plus 0.20 ns and no hold check. The shift budgets
are 40% of the 10 ns shift period. The minimum delays follow the spread of the spine's registers
about each copy's mean. A spine register may be clocked 50 ps from the mean at SS and lose 20 ps
to derating outside the partition (45 and 12 ps at FF), and a launch gives at least 50 ps (SS) or
26 ps (FF) of clock-to-output and 10 or 6 ps of wire. Inputs may therefore change the spread
plus the derate less the launch and the wire ahead of the mean, 10 ps (SS) or 25 ps (FF), and
outputs must hold the spread plus the derate less the wire past it, 60 ps (SS) or 51 ps (FF). The
FF spread is 45 ps, since flat timing of release run R1 clocked the sequencer's command register
52.2 ps ahead of a north copy's mean (Sheki-EQ design review, finding C18). The flow's sessions
with both corners loaded use the SS figures, and the FF figures are judged by the partition's
routed ECO and by sign-off, which load one corner each. Minimum delays depend on the
corner within the one SDC, since SS and FF have different skew and OCV, and the hold margin is
shared between the partition and the top's wiring (finding R7). Timing closes at SS for setup and
at SS and FF for hold with 5% OCV, and then flat on extracted parasitics across both levels.

The scan inputs have the same 0.45 ns as the top's ``scan_in`` ports, so the budgets leave
nothing for the top's port buffer and its wire to the partition. Each level meets its own budget,
and flat timing then misses (finding C20 of the design review).

Flat timing of the release run R1 measured these worst slacks at each boundary, as setup / hold in
ps, through the pins of each placement's interface, in ``func``:

====================== ====== ================ ================ ================ ================
Interface              Corner ``u_port0``      ``u_port1``      ``u_port2``      ``u_port3``
====================== ====== ================ ================ ================ ================
``rx_*`` in            SS     9.0 / 106.2      1.5 / 116.5      8.9 / 105.1      0.4 / 117.0
``rx_*`` in            FF     246.6 / 11.3     246.7 / 20.4     247.1 / 10.4     246.2 / 20.9
``rx_*`` out           SS     69.0 / 166.9     126.3 / 164.8    68.0 / 168.0     93.7 / 164.4
``rx_*`` out           FF     171.2 / 90.3     233.2 / 84.7     167.4 / 91.1     208.9 / 84.1
``sp_*`` in            SS     162.6 / 249.2    190.1 / 257.4    169.4 / 243.8    183.9 / 255.1
``sp_*`` in            FF     584.4 / 96.9     583.6 / 104.1    591.6 / 92.2     588.1 / 102.1
``sp_*`` out           SS     303.5 / 64.2     405.2 / 99.2     327.0 / 94.7     419.8 / 126.7
``sp_*`` out           FF     605.5 / 8.5      668.4 / 42.1     614.8 / 36.0     679.3 / 60.2
reset in               SS     69.0 / 213.5     135.8 / 232.6    68.0 / 215.4     93.7 / 182.4
reset in               FF     171.2 / 82.9     233.2 / 95.0     167.4 / 80.0     208.9 / 56.6
scan in                SS     8.8 / 257.7      -9.3 / 200.8     2.5 / 249.6      -43.6 / 285.5
scan in                FF     253.2 / 108.8    233.4 / 88.4     245.1 / 103.2    226.4 / 124.1
scan out               SS     41.2 / 223.3     78.8 / 210.9     32.6 / 237.6     67.5 / 233.3
scan out               FF     191.2 / 125.5    227.1 / 110.2    185.4 / 138.7    217.4 / 124.3
====================== ====== ================ ================ ================ ================

and in ``shift``:

====================== ====== ================ ================ ================ ================
Interface              Corner ``u_port0``      ``u_port1``      ``u_port2``      ``u_port3``
====================== ====== ================ ================ ================ ================
``rx_*`` in            SS     5409.0 / 106.2   5401.5 / 116.5   5408.9 / 105.1   5400.4 / 117.0
``rx_*`` in            FF     5646.6 / 11.3    5646.7 / 20.4    5647.1 / 10.4    5646.2 / 20.9
``rx_*`` out           SS     69.0 / 166.9     135.8 / 164.8    68.0 / 168.0     93.7 / 164.4
``rx_*`` out           FF     171.2 / 90.3     233.2 / 84.7     167.4 / 91.1     208.9 / 84.1
``sp_*`` in            SS     9112.6 / 249.2   9140.1 / 257.4   9119.5 / 243.8   9133.9 / 255.1
``sp_*`` in            FF     9534.4 / 96.9    9533.6 / 104.1   9541.6 / 92.2    9538.1 / 102.1
``sp_*`` out           SS     9253.5 / 64.2    9355.2 / 99.2    9277.0 / 94.7    9369.8 / 126.7
``sp_*`` out           FF     9555.5 / 8.5     9618.4 / 42.1    9564.8 / 36.0    9629.3 / 60.2
reset in               SS     69.0 / 213.5     135.8 / 232.6    68.0 / 215.4     93.7 / 182.4
reset in               FF     171.2 / 82.9     233.2 / 95.0     167.4 / 80.0     208.9 / 56.6
scan in                SS     5408.8 / 257.7   5390.7 / 200.8   5402.5 / 249.6   5356.4 / 285.5
scan in                FF     5653.2 / 108.8   5633.4 / 88.4    5645.1 / 103.2   5626.4 / 124.1
scan out               SS     5541.2 / 223.3   5578.9 / 210.9   5532.6 / 237.6   5567.5 / 233.3
scan out               FF     5691.2 / 125.5   5727.1 / 110.2   5685.4 / 138.7   5717.4 / 124.3
====================== ====== ================ ================ ================ ================

Negative figures are misses. The ``rst_n`` and ``rx_*`` output rows share their worst setup path,
from the top's ``rst_n`` port through the reset gate onto ``tready``. At FF the smallest boundary
hold slacks are on ``sp_*`` outputs (8.5 ps in ``u_port0``) and ``rx_*`` inputs (10.4 ps in
``u_port2``).

Scan
----

Every flop is a plain D flop with a synchronous reset, since no ASAP7 scan flop has an
asynchronous reset. The flow swaps flops to ``SDFH`` scan flops and stitches four chains in each
partition and four in the top, by location. In the top the flops are first grouped by the clock
net that reaches them (the root or a clock gate's output), so that a shift hop stays within one
clock branch, since the spine's branches are balanced to each other only coarsely. No chain leaves its partition or the top, and none ends
on a synchronizer's first stage. ``scan_en`` is the test enable of every clock gate.
