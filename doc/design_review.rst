Sheki-EQ design review
======================

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a concrete case, and the plan was
fixed. A second reading of the plan found cases S1 to S5. The first placement of the top found S6, which changed the floorplan, and the same table holds it. A finding stays open until the test or
run in the last column passes, and the README gives the state of each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 960-bin blocks. The lock-step round trip (partition flag, spine capture,
       sequencer, partition command) plus a cycle to free a side puts 483 cycles between alternate
       block starts, a mean of 481.5 against the goal of 480.
     - high
     - A block is read in two steps. Slots 0 to M/4 - 1 start once every port holds the first
       M/4 + 1 beats, the rest once every port holds the whole block, so the round trip hides
       behind the first quarter.
     - bench run ``workload`` (``FIGURE block_cycles`` at most 480) and run ``late``
   * - R2
     - An estimate set bound by arrival time. With bins streaming back to back, every new block
       starts before the next set, so later blocks use an old user's estimates. With different
       arrival orders on two ports, the spine sums terms of two sets.
     - high
     - A header beat (PRB, BLOCKS, NVAR, BASE) opens each set. Blocks bind to sets by count. Set
       s + 1 is accepted once the last block of set s is read. The sequencer compares the ports'
       headers.
     - bench runs ``order`` and ``stalls``
   * - R3
     - One configuration shadow for overlapping blocks. An 80-PRB block followed at full rate by
       a 15-PRB block is read with the wrong M or solved with the next user's noise variance.
     - high
     - The set's parameters come in its header and travel with every block and slot. AHB-Lite
       holds only global configuration, status and the filter table.
     - bench run ``sets``
   * - R4
     - ``rst_n`` falls in mid-traffic. The synchronizer and distribution registers keep
       ``tready`` high for up to five edges, so beats are accepted into logic in reset.
       ``hreadyout`` stays low for up to three ``hclk`` cycles into ``hresetn``.
     - high
     - The raw reset pins gate the handshake outputs (``tready`` low, ``hreadyout`` high)
       combinationally, with a bounded delay and a written timing reason.
     - bench runs ``reset_core`` and ``reset_fabric``
   * - R5
     - Idle clock gates are closed during reset, so the flops behind them miss the synchronous
       reset and their valid bits leave reset unknown.
     - medium
     - Every gate's enable is forced on while its domain is in reset. The minimum reset length
       counts the gate's latch.
     - bench runs ``resets`` and ``reset_core``; four-state simulation after each reset
   * - R6
     - SRAM clocks 40 ps ahead of their input registers leave about 22 ps of hold at FF against
       55 ps plus uncertainty, so every SRAM input misses by 5 ps.
     - high
     - SRAM clock pins stay inside the register window. SRAM inputs get delay cells where FF hold
       needs them, with the HB cells freed and counted in the hold-buffer budget.
     - hold at FF in sign-off and in flat timing; the hold-buffer area script
   * - R7
     - A 0.60 ns ``sp_*`` output budget with one corner-blind minimum delay leaves the
       partition's side of the path 3 to 9 ps short after FF hold padding.
     - medium
     - ``sp_*`` budgets of 0.45 ns each way, minimum delays per corner in the one SDC, and the
       hold margin shared between the partition and the top's wiring.
     - flat timing on extracted parasitics at SS and FF
   * - R8
     - A 129.6 um partition mirrored (MX, R180) puts every M6 pin 0.032 um off the top's tracks.
     - medium
     - Partition width a multiple of 1.728 um and height a multiple of 8.64 um, tracks and pins
       symmetric, every copy placed on the top's grid.
     - CI floorplan check of all four copies' pins; top routing without violations
   * - R9
     - A macro column along the spine-facing edge leaves only M6 for about 285 spine pins in a
       43 um window, which is full.
     - medium
     - Both macro columns sit in the partition's western part. The eastern part holds the
       products and boundary registers with free pin access.
     - partition global route without overflow; pin-side check in CI
   * - R10
     - Single-point bump feeds at 40 um give about 2.2% top drop from the macros alone, and
       ``macro_mw`` adds to the Liberty power, so 3 mW counts as about 5.8 mW.
     - medium
     - Shares of 0.75% (partition) and 2.25% (top). Each bump is modelled as the M9 strap points
       under its pad. ``macro_mw`` is set to the difference from Liberty, checked by a script.
     - sign-off ``ir`` at both levels; the macro-power script
   * - S1
     - The first AHB transfer after ``hresetn`` rises. With a synchronized reset the fabric flops
       stay cleared for two more cycles, so a NONSEQ write in the first cycle ends OKAY and is
       lost.
     - high
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite defines, and resets the
       fabric flops directly, so the first address phase after release is captured.
     - bench run ``reset_fabric`` (a write in the first cycle after release, then read back)
   * - S2
     - The early half-block start reads a side while the rest of its block is written into the
       same single-port SRAMs. Writes must stall, which breaks the 480-cycle rate, or bins are
       corrupted.
     - high
     - Words are interleaved over the four banks of a side. A write that meets a read of its bank
       waits in a one-word register of that bank and drains in the bank's next free cycle.
       Readiness counts only words already in the SRAM.
     - bench run ``workload`` (480-cycle cadence); RTL assertions on bank conflicts and on reads
       of unwritten words
   * - S3
     - A source that sends a set's three bin blocks before its estimates fills both sides,
       cannot deliver the third block and never sends the estimates. A source that serves the
       ports one after another hangs likewise.
     - medium
     - The interface document states that all eight streams progress independently and that a
       source buffers blocks beyond the two held here.
     - the rule in the interface document; no test, since the hang is the source's fault
   * - S4
     - The raw ``rst_n`` cannot reach ``tready`` gates in the west and east edge channels, since
       the partitions fill the die's height and block M1 to M6.
     - medium
     - ``eq_port`` has a raw reset input ``rst_pin_n`` on its spine edge and gates both
       ``tready`` outputs inside. The path has its own bound in the partition SDC.
     - bench run ``reset_core``; timing of the bounded path at both levels
   * - S5
     - The 256-word filter table cannot hold gains sampled at M points for a normal mix of sizes
       (80, 75 and 72 PRBs need 2,724 gains).
     - medium
     - Each filter is stored once on a 128-point grid of normalized frequency, independent of M,
       in 65 words with the mirrored gains in the same word, and interpolated at k/M. ``BASE``
       selects the filter, so three filters fit.
     - bench runs ``sizes`` and ``sets``
   * - S6
     - The spine at the plan's 40 um width. The spine synthesizes to about 40,800 cells (5,600 um2),
       twice the estimate, and fills 83% of its rows after global placement, so 802 cells cannot
       be legalized. Without a placement region, 6,978 spine cells spill into the edge channels and
       setup misses by 465 ps.
     - high
     - The spine is widened to 55.296 um, so the die becomes 331.776 um wide (335.232 um since the
       partition's one-step widening for utilization). The notch keep-out
       spans the whole spine width, a superset of the neighbour's 40 um column. Partitions and pins
       keep their places relative to the spine.
     - top placement legal at the new width (run T2); the top's floorplan check

Closure changes
---------------

The changes made during closure had the same review, with the requirements and the plan with its
interface and clock plan documents: the gain product of ``eq_comp`` spread over the four output
stages, the partition widened to 134.784 um, the pin latency contract re-derived as 172 ps at SS
and 118 ps at FF, the filter table moved off the south-east partition, and the top's scan chains
ordered by clock branch. A second round took the changes made after run T7, in rows C9 to C20:
the partition's extra VSS strap at the row ends (run P9), the top's receive pins kept off the
strap ends and the filter table's north band and gap (runs T8 to T13), the routed ECO stage of both
levels with its moved clock pins (runs E3 to E5), and the pin latency contract as the routed top
delivers it. An item without a fault has one row with the case that was worked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - None found in the split of ``q * G + 2^13`` over edges 23 to 26. Each case was worked
       through the four stages against the plan's formula. ``q = -2^23`` and ``G = 65535`` give
       -549,747,417,088, bits 39:14 read -33,553,920 and the output saturates to -32768.
       ``q = -1`` and ``G = 8192`` give 0, where the low 20 bits carry out of bit 19 and the high
       half wraps from 0xFFFFF to 0 as the carry above bit 39 is dropped. ``q = 21845`` and
       ``G = 24576`` give exactly 2^29, so bits 39:14 read 32768 and saturate to 32767. At
       ``G = 16384``, ``q`` of 32767, 32768, -32768 and -32769 give 32767, 32767, -32768 and
       -32768. A Verilator run of the stage logic as written agreed with the formula on 43,544
       random, boundary and carry values, and it failed on 6,016 of them with the carry out of
       bit 19 dropped and on 18,573 with the quotient zero-extended. The clock gate opens edge 23
       on ``in_valid`` and edges 24 to 26 on ``late[1]`` to ``late[3]``, so every new stage loads.
     - none
     - no fault
     - bench run ``edges`` (quotient clamps and output saturations of both signs, gains up to
       0xFFFF, every pair compared with the model)
   * - C2
     - The plan's pipeline table puts rounding and saturation in edges 23 to 25 and only the
       output register at edge 26. As built, the rounding constant enters with the partial
       products at edge 23, edge 24 reduces them to two words, edge 25 adds the low 20 bits, and
       the high half and the saturation feed the output register at edge 26. The latency is the
       same, so no output changes.
     - low
     - The table names the stages as built.
     - document only; the bench compares every pair with the model as before
   * - C3
     - Utilization at the 134.784 um outline. Run P5's cells, taps and macros (9,009.1 um2) fill
       the new core of 17,328 um2 to 51.99%, so the step left 1.5 um2. Run P7, with the 18 ps
       hold margin of the same change, has 9,078.6 um2 and 52.39%. 52% needs 68 um2 less or a
       core of 17,459 um2. The next step (136.512 um, an outline of 17,692 um2) breaks the
       outline goal of 17,500 um2, and a core over the whole die width (17,468 um2) would give
       51.97% with about 5 um2 to spare.
     - medium
     - The outline cannot fix it. The partition must lose at least 68 um2 of standard cells, for
       example from the hold buffers that the 18 ps margin added (264 um2 after the tree in run
       P7) or from full adders (up to 3,500 fewer cells, as the plan estimates). The plan sizes
       the outline from the routed area with its hold buffers, not from placement.
     - the utilization database check (the partition's pending row)
   * - C4
     - Boundary hold at FF. The partition SDC takes a spine register to be clocked at most 30 ps
       plus 12 ps of derate from the partition's mean at FF, 0.6 times the 50 and 20 ps at SS,
       and lets inputs change 10 ps ahead of the mean. The contract's own ratio is 118/172 = 0.69,
       which gives 48 ps, and the spread hardly shrinks at FF. In flat timing of run T5 on P5,
       ``u_spine.port_rst_n[1]`` is clocked (early) 47.6 ps ahead of the mean of ``u_port1``'s
       registers at FF against 49.0 ps at SS, and the sequencer's ``cmd_*`` registers 46.9 ps
       ahead of ``u_port3``'s. With the SDC's 26 ps clock-to-output and 6 ps of wire, such an
       input changes 15.6 ps ahead of the mean, 5.6 ps beyond the budget. The output side holds
       as measured (capture at most 32.9 ps after the mean at FF) but not at the contract's
       ratio (42 ps against 40 ps). That flat run showed no boundary miss, since its paths are
       longer than these minimums.
     - medium
     - The FF figures come from FF arrivals, not from SS scaled by 0.6. For the 47.6 ps seen,
       inputs may change 16 ps ahead and outputs must hold 42 ps. Otherwise the top's balance
       step holds the spine's boundary registers within 42 ps of each copy's mean at FF.
     - flat timing at FF on extracted parasitics, with the boundary registers' arrivals per copy
   * - C5
     - The clock plan page (Sheki-EQ clock plan, section "Targets and measurements") still gives
       the old contract. It says that the partition SDC takes 200 ps at SS and 120 ps at FF,
       lists 200 and 120 ps as each pin's target and 0.48 +/- 0.05 ns as the flat target, and
       says that the next pass sets the SDC from the measurements. The plan and the partition
       SDC have 172 and 118 ps and 0.45 +/- 0.05 ns. Against the page, ``u_port2`` at 169.1 ps
       reads 30.9 ps early, outside the 10 ps of the contract, though it is 2.9 ps from the
       contract in force. The page is the clock plan of the hand-off.
     - medium
     - The page takes its targets from the plan (172 and 118 ps per pin, 0.45 +/- 0.05 ns flat)
       and drops the sentence on the next pass.
     - no test; the page and the partition SDC must give the same figures
   * - C6
     - The contract and the sink target do not add up to the flat target. A copy whose pin is
       reached at 182 ps (172 + 10) with a sink 320 ps behind the pin (0.28 + 0.04 ns) is
       clocked at 502 ps, outside 0.45 +/- 0.05 ns. Against a spine flop at 400 ps, inside it,
       the skew is 102 ps, over the limit of 100 ps, with every figure inside its own target.
       The routed design is well inside (78.0 ps at SS, run T5).
     - low
     - The partition sink target becomes 0.278 +/- 0.040 ns from the pin, so that 0.162 + 0.238
       and 0.182 + 0.318 ns bound the flat window at 0.400 and 0.500 ns.
     - flat timing (insertion and skew per group)
   * - C7
     - None found in the filter table's place. In run T7's floorplan the table stands at 174.224
       to 190.944 um and 16.224 to 58.224 um (``place_macro`` moves the 16.2 um by 24 nm, which
       puts its M4 pins on the tracks). The escape band lies at 169.904 to 174.224 um, and the 66
       IDFT output pins are held to 139.968 to 168.224 um on the south edge, inside the spine and
       west of the band. The south-east copy's lowest spine pin is at 65.056 um, 5.8 um above the
       table's halo (59.304 um). The 139 M4 pins are at least 0.288 um (six M4 tracks) apart, the
       AHB-Lite, clock and test pins stay on the south edge within the spine, no pin is on the
       north edge, and the notch (from 213.84 um up) is not entered.
     - none
     - no fault
     - the top's floorplan check in CI (pin sides, keep-outs); global routing of run T7
   * - C8
     - None found in the scan rules. The swap turns every DFFHQN into a scan flop and stops on
       any other sequential cell. The top's stitching sees only its own flops, since the
       partitions are blocks there. A synchronizer's first stage is ordered with its second
       stage right behind it, so it never ends a chain. On run T7's placement, 5,960 core flops
       less the three ``clk`` second stages give 5,957, cut into chains of 1,986, and chain 16
       has 1,989 because the three second stages follow their first stages in it. It ends on
       ``u_spine.meta_delay[243]``, which ``*_sync.meta*`` does not match, and chain 19 holds
       the 175 ``hclk`` flops. The partition's 18 ps hold margin covers the 10.7 ps between the
       flow's estimate and sign-off and the 5.1 ps between the partition alone and flat timing
       (run P5), with 2.2 ps to spare.
     - none
     - no fault
     - the scan shift simulation through every chain; the CI scan check
   * - C9
     - None found in the VSS strap at the row ends. In run P8 the worst drop was 5.26 mV
       (0.75129% on VSS) at ``clkbuf_3_4_0_clk_regs``, a BUFx24 at the west end of a row that
       begins at 49.464 um, whose nearest via stack to VSS stood at 53.89 um. Run P9's strap stands
       at x = 50.424 um, on the M5 track grid 0.31 um east of the latest row start (50.112 um), so
       it crosses every row that begins between 49.0 and 50.112 um. P9 reads 3.90 mV on VDD
       (0.557%) and 3.88 mV on VSS (0.554%) against the partition's share of 0.75%. With the top's
       1.33% at the bumps (run E5) the worse rail comes to 1.88% of the specification's 3%. The
       strap moves no cell area (4,698.0 um2 after E3 against 4,704.1 um2 in P8), so utilization
       stays at 52.57% (finding C3). The widest plain channel is 5.67 um, and the route ended
       without a marker. It breaks the symmetry of the M5 grid only, while the top lands on the M6
       supply pins, so finding R8 still holds.
     - none
     - no fault
     - sign-off ``ir`` of the partition (run E3); the utilization and channel database checks
   * - C10
     - None found in the receive pins kept off the strap ends. The top's M6 straps in the edge
       channels come in VDD and VSS pairs on a 4.32 um pitch (0.288 um each, 0.096 um apart). Each
       end widened by 0.128 um takes no pin, which closes 0.928 um of every 4.32 um, 21% of the
       west and east edges. A partition's 129.6 um of edge keeps about 102 um for its 134 receive
       pins, which need about 17 um at the placer's spacing of two M6 tracks (0.128 um). In run T11
       twelve pins abutted strap ends (12 routing shorts, 2 LVS shorts, 6 DRC markers). With the
       exclusion none of 733 pins touches a strap (probe T12), and the sign-off of E5 has no
       routing short, DRC marker or LVS short.
     - none
     - no fault
     - sign-off ``routing``, ``drc`` and ``lvs`` of the top (run E5)
   * - C11
     - None found in the floorplan changes of runs T8 to T11. T8 added the apron north of the filter
       table (59.304 to 83.304 um over the spine's width, 45% in global placement). T9 cut the rows
       out of a 4.32 um band along the table's north edge (169.904 to 195.264 um, 59.304 to
       63.624 um) and out of the 4.32 um gap between the table and the south-east partition. T10's
       north apron was a probe and is not in the floorplan, and T11 changed the pins and the route
       stage only. North of the table the plain strip is 5.40 um with the row halo, and east of it
       4.32 um, against the specification's 12 um (the top's channel check reads 5.13 um at most,
       run E5). The clock trunk on the spine's centerline (clock pin at x = 167.64 um) and the IDFT
       pins (up to 168.22 um) stay west of the band, and the notch begins 150 um further north.
       Note that the apron begins where the band begins, so its density limit acts on 19.68 um of
       rows, not 24 um. Run T13 routed to no marker at iteration 22.
     - none
     - no fault
     - the top's channel check and floorplan check; detailed routing of run T13
   * - C12
     - None found in the SLVT swaps for setup. Run P9 missed setup by 11.4 ps at SS on one output
       path (``in_ready`` to ``rx_bin_tready``, a 168 ps slew into RVT cells). E3 gave its flop,
       inverter, AND gate and output buffer their SLVT twins, which keep footprint and wires, and
       sign-off read +6.2 ps with no cell moved. At the top E5 swapped 171 cells, which took setup
       from -73.45 ps to +7.28 ps in the resize step, +1.90 ps after the reroute and +1.9 ps at
       sign-off. The SLVT share is 11.44% in the partition, 6.71% at the top and 10.35% over the
       whole design (E3 and E5), against the specification's 25%. Hold at FF stays met (+0.55 ps
       in E3, +5.2 ps in E5, +2.7 ps flat), and DRC and LVS are clean at both levels.
     - none
     - no fault
     - sign-off ``slack``, ``drc`` and ``lvs`` of both levels; the SLVT database check
   * - C13
     - None found in the drivers grown for slew. In E4 the resize step grew ``place3127`` from BUFx5
       to BUFx6f, which cleared 305 ps on T13's extraction, but its net of 80 loads was routed anew
       and 34 of them read up to 337.8 ps at sign-off, over the 320 ps limit. E5 sizes a grown
       driver for 50 ps under the limit (BUFx10 here), and its sign-off finds no pin over 320 ps at
       any corner, the worst at 304.6 ps on another net (``_52174_/A2``). No run has needed the
       split of a net by a buffer, so that step has not yet run on a design.
     - none
     - no fault
     - sign-off ``electrical`` of the top (run E5)
   * - C14
     - The ECO's delay cells are left out of the hold-buffer budget. E5 put three HB1 cells in
       front of their pins, for example at the SI of
       ``u_spine.u_ahb.u_handshake.src_response[20]`` (3.07 ps of hold at FF, 18.29 ps on the
       ECO's estimate, 19.9 ps at sign-off) and at the D of
       ``u_spine.u_sum.m_lo_im_half[0][65]`` (4.61, 17.39 and 28.0 ps, with setup at SS going from
       115.0 ps to 60.8 ps where the ECO had estimated 85.2 ps). The hold-buffer check counts only
       cells named ``holdN``, and the ECO names its cells ``eco_hold_N``, so they fall among the
       697 other HB cells that the check lists and does not count. The three cells take 0.17 um2,
       under 0.01 points of the top's 1.67%, and all 697 would add about 61 um2 (0.9 points), still
       under the specification's 10%. A larger ECO would go uncounted too.
     - low
     - The hold-buffer check counts the ECO's delay cells, or the ECO names them as the resizer
       does, and the top's share is taken again on E5.
     - the hold-buffer database check (run E5)
   * - C15
     - None found in the clock pins moved after the balance. In E4 ``u_spine.meta_delay[140]``,
       the first flop of chain 18, was clocked at 479.9 ps at SS against the port registers' mean
       of 425.5 ps, 54.4 ps off against sign-off's 50 ps. E5 moved it and ``meta_delay[83]``, the
       last flop of chain 17, from leaves 34 and 27 of the free register branch to its leaf 40, and
       sign-off reads the worst port register 27.9 ps from the mean (``meta_delay[83]`` at
       453.3 ps). ``[140]`` now launches about 30 ps ahead of ``[141]`` and ``[197]`` on leaf 35
       (flat, at FF), and those hops still hold at FF with +49.9 ps (SI of ``[141]``) and +93.8 ps
       (D of ``[197]``), as does ``[83]`` to ``scan_out[17]`` with +177.6 ps. The moved flops' own
       inputs gain hold and lose setup, and ``[26]`` to ``[83]`` keeps +624.0 ps at SS (sign-off of
       E5). The move leaves 54 other flops on leaves 27 and 34 (finding C19).
     - none
     - no fault
     - sign-off ``clocks`` (port skew) and ``slack`` of the top (run E5)
   * - C16
     - The pin latency contract does not hold in the routed top. Flat timing of E5 on E3 reaches
       the partition pins at 189.8, 183.2, 190.8 and 183.0 ps at SS (``u_port0`` to ``u_port3``),
       17.8, 11.2, 18.8 and 11.0 ps past 172 ps, so every copy is outside 172 +/- 10 ps. At FF they
       read 130.1, 122.8, 130.9 and 122.5 ps, so the north copies are 2.1 and 2.9 ps beyond
       118 + 10 ps and the south copies are inside. The copies lie within 7.8 ps of each other at
       SS and 8.4 ps at FF, so one figure could still serve all four placements. On ``u_port2`` the
       branch buffer's output is at 145.0 ps and the pin at 190.8 ps.
     - high
     - Either the branches bring every pin within the contract (1.0 to 8.8 ps earlier at SS at the
       least, 11.0 to 18.8 ps to reach 172 ps), or the contract is derived again from this top,
       for example 187 ps at SS and 127 ps at FF, which holds every copy within 4.5 ps, in the plan
       (section "Clock plan"), the partition SDC and the clock plan page, and the partition signs
       off again on it. The
       clock plan page, the hand-off's record of target and measured latency per pin, gives the
       pins of the top that is handed over and how far each lies from the contract.
     - flat timing of the routed top, with each copy's pin judged against the contract at SS and FF
   * - C17
     - The clock balance step does not hold the contract and can break it. It aligns branch means
       at SS on placement estimates, with the latest branch as its target, and a partition
       branch's root is the partition's clock pin. Whenever a spine branch starts later than the
       partitions, each BUFx4 that it adds (32.6 ps in run T13's own measure) lands in front of
       each partition pin, more than three times the contract's 10 ps. In T13 the partitions led
       (415.2 ps against 329.4, 372.2 and 390.7 ps for the spine's register, compensation and solve
       branches), so their pins got no buffer and the register branch got three (427.2 ps). Its
       estimates cannot show the contract either. They put the pins at about 164 ps (415.2 ps less
       the view's tree midpoint of 251.2 ps), 19 to 27 ps below the extracted 183.0 to 190.8 ps,
       and flat timing reads 276.7 to 280.8 ps from the pin to each copy's mean, 25 to 30 ps more
       than that midpoint. FF, where the north pins miss, is never measured.
     - medium
     - The step takes the partition pins as fixed at the contract. It never delays a partition
       branch, stops with an error when a spine branch leads the partitions, and aligns the spine
       to the partitions' means as flat timing reads them (pin plus the mean from the pin, not the
       view's midpoint). The pins are then judged on the extracted top at SS and FF (finding C16).
     - the balance step's log of each run (no buffer on a partition branch); flat timing as in C16
   * - C18
     - The contract's figure cancels out of the partition's closure, since its budgets count from
       its own register nearest the mean and its views carry no source latency, so the sign-off of
       P9 with E3 stands. What the SDC does assume is where the spine's registers sit against each
       copy, and the late north pins move that at FF. Flat timing of E5 on E3 clocks the
       sequencer's ``cmd_valid`` at 255.4 ps at FF, 52.2 ps ahead of ``u_port2``'s mean (307.6 ps)
       and 51.2 ps ahead of ``u_port0``'s, against 42.2 and 41.7 ps for the south copies and the
       30 ps plus 12 ps of derate that the SDC allows at FF. With the SDC's 26 ps clock-to-output
       and 6 ps of wire, a command input of ``u_port2`` may change 20.2 ps ahead of the mean, where
       the budget allows 10 ps. Flat hold at FF still meets (+2.7 ps, inside ``u_port2``), since
       these paths are longer than the budget's minimum. The output side holds (capture at most
       35.6 ps after a copy's mean at FF against 40 ps, 47.7 ps at SS against 60 ps). This is the
       case of finding C4, whose fix has not been made, widened by about 10 ps in the north copies,
       7.3 to 8.4 ps of it at their pins.
     - medium
     - The FF input hold budget of the spine interface takes the measured spread, at least 21 ps
       ahead of the mean for the 52.2 ps seen, and the partition is closed again on it. Even the
       south copies' 42 ps is more than the SDC's 30 ps, so fixing the pins alone is not enough.
     - flat timing at FF; no check reports the boundary registers' arrivals per copy yet, and the
       figures here come from flat timing's per-pin arrivals
   * - C19
     - Flat core skew is 115.5 ps at SS and 106.3 ps at FF (E5 on E3) against the specification's
       100 ps. At SS the latest sink is ``u_spine.meta_delay[84]`` at 525.6 ps and the earliest
       ``u_port3/u_pair.command_last`` at 410.1 ps. The spine's free register branch alone spans
       108.8 ps, from 416.8 ps (leaf 90) to 525.6 ps, with 240 sinks on ten leaves past 510.1 ps,
       and at FF it is the whole 106.3 ps. The partitions together already span 98.5 ps (410.1 to
       508.6 ps). Each copy spans 86.5 ps, since its earliest flops come 227.1 to 231.2 ps after
       the pin, up to 10.9 ps sooner than the plan's 0.278 +/- 0.040 ns allows, and the north
       copies come 12.0 ps later, 7.8 ps of it at their pins. The balance step moves a branch at its
       root and cannot narrow one, and the moved clock pins took two flops off these leaves.
       Meeting the contract's figure does not help. At 172 ps ``u_port3``'s earliest flop would
       come to 399.1 ps and the skew to 126.5 ps.
     - high
     - Both trees must shrink. The partition's sinks must meet 0.278 +/- 0.040 ns from the pin, so
       that its 80 ps and the contract's 20 ps fit the limit, and the spine's free register tree
       must fit inside the partitions' window. With the pins as measured, that means its 240 sinks
       past 510.1 ps come in by up to 15.5 ps at SS.
     - flat timing, skew per group at SS and FF (the pending row of flat timing)
   * - C20
     - Flat setup misses by 43.6 ps at SS in ``func`` on five scan inputs into the partitions (E5
       on E3), while each level meets alone. On the worst path ``scan_in[12]`` changes at 910.2 ps,
       450 ps after the budgets' reference register (``u_port2``'s ``bin_first_word[82]`` at
       460.2 ps). The top's input buffer ``input590`` is an HB3 delay cell (595 of the top's 599
       input port buffers are HB cells), and it drives 16.1 fF in 180.5 ps with a slew of 302.7 ps.
       The partition's hold cell ``hold8693`` (HB4) at its ``scan_in[0]`` pin then takes 246.0 ps
       at that slew, and the SI is reached at 1367.6 ps against 1324.0 ps. The partition's view
       gives ``scan_in[0]`` one scalar setup of -58.6 ps, which no input slew changes. The top's
       sign-off reads +52.1 ps at ``u_port3/scan_in[0]``, and the partition alone, driven by the
       BUFx4 of its SDC, reads +266.9 ps to the same flop. The contract is not the cause. Pins at
       172 ps would move the capture 11.0 ps and the reference 18.8 ps earlier and gain about 8 ps.
     - high
     - The nets into partition inputs are driven close to the BUFx4 that the partition's SDC
       assumes, with a buffer in place of an HB cell as the port buffer of a scan input. The
       partition's view carries a transition limit on its inputs, so that the top's sign-off sees
       such a net. Neither level's routed ECO can see this path.
     - flat timing at SS in ``func`` (the pending row of flat timing)

Changes on findings C16 to C20
------------------------------

These changes were made after release 1.0 and have not been reviewed in a round of their own. The
runs that measure them are E7, R2 and R3 (``runs/``).

- C16: the contract is derived again from release run R1's routed top, 187 ps at SS and 127 ps at
  FF, in the partition's SDC, the plan and the clock plan page. R1's pins all lie within 4.7 ps
  of it (flat timing of run E7).
- C17: no change. The balance step still judges the pins on placement estimates, at SS only.
- C18: the partition's FF hold budget takes 45 ps of spread and 12 ps of derate: spine inputs may
  change 25 ps ahead of the mean (against 26 ps of clock-to-output and 6 ps of wire) and outputs
  must hold 51 ps past it (less the 6 ps of wire). The flow's two-corner sessions keep the SS
  figures; the partition's ECO and sign-off judge the FF ones. R2's partition ECO put one delay
  cell on the reset input for it; R3's ECO put none on the ``sp_*`` outputs. Flat timing of R3's
  partition under R4's top reads the ``sp_*`` outputs at FF at +3.8 ps of hold and better.
- C19: the routed ECO of each level holds its registers inside a sink window about their median
  arrival at SS, by smaller drivers on early leaf nets and by moving registers to a leaf net
  inside the window. On R1's top (run E7) the spine's spread fell from 108.8 to 98.9 ps at SS.
  The partition's trunk-net register is moved by the partition's window; R2's partition, whose
  tree spans 54 ps, needed no move. R3's partition tree spans 69.9 ps; its window moved 29
  registers up to 27.9 um, and the routed ECO then missed hold at FF by 4.78 ps on receive inputs
  into them, since the ECO times the moves on estimates and repairs hold only before its route.
  With moves only within 15 um (10 registers) the same ECO met hold at FF by 0.34 ps. R4's top
  window moved 32 of 151 registers (up to 29.6 um), and its first routed result missed hold at FF
  by 9.19 ps behind one of them; the ECO's routed pass now repairs such misses on the routed
  result. Flat skew of the whole design with both windows (R3's partition, R4's top) is 106.7 ps
  at SS and 110.7 ps at FF: 119 spine registers outside the top's window found no leaf net
  within reach.
- C20: the top's ECO makes the HB port buffers of the scan inputs that drive partition pins BUFx4
  cells (run E7: flat setup on those inputs +60.5 ps and better). The partition's view still
  carries no transition limit on its inputs, so the top's sign-off still cannot see such a net,
  and the rx inputs keep HB port buffers (flat setup +0.4 ps in R1, -0.3 ps in E7).
