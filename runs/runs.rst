Runs
====

One row for each flow run that reached a stage. WNS, TNS and hold are at the stage's own
estimate (placement parasitics, ideal clocks) unless the row says otherwise. Overflow is global
routing overflow and DRC the router's violation count; both stay "not run" until routing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 8 8 9 9 7 7 22

   * - Run
     - Level
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area
   * - P1
     - ``eq_port``
     - floorplan, stopped in the power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - synthesis 31,102 cells, 7,962 um2 with macros
   * - P2
     - ``eq_port``
     - detailed placement
     - -13.0
     - -13.0
     - +4.1
     - -15.0
     - not run
     - not run
     - 32,727 cells, 4,261 um2 cells and 4,334 um2 macros, 50.70% of 17,104 um2
   * - P3
     - ``eq_port``
     - clock tree with hold repair
     - -0.2 (propagated)
     - -0.2
     - +24.4
     - +12.1
     - not run
     - not run
     - 35,537 cells, 4,624 um2 cells, 52.82%, delay cells 5.34% of cell area
   * - T1
     - ``sheki_eq``
     - global placement; detailed placement failed on 802 cells
     - -968.5
     - -443,322
     - -950.5
     - not run
     - not run
     - not run
     - 40,988 cells, 6,080 um2 cells, spine 39.744 um, die 316.224 um wide
   * - T2
     - ``sheki_eq``
     - detailed placement
     - -333.0
     - -9,347.8
     - -9.7
     - -16.1
     - not run
     - not run
     - 40,644 cells, 6,044 um2 cells, spine 55.296 um, die 331.776 x 259.2 um
   * - T3
     - ``sheki_eq``
     - setup repair of the placed top
     - -42.9
     - -128.9
     - -9.7
     - -16.1
     - not run
     - not run
     - 40,647 cells, 6,055 um2 cells
   * - P4
     - ``eq_port``
     - GDS and views; full sign-off run (FAIL)
     - -3.3 (sign-off)
     - -13.9 (sign-off)
     - +34.9 (sign-off)
     - +8.0 (sign-off)
     - 0
     - 10
     - 35,730 cells, 4,644 um2 cells, 52.94%
   * - T4
     - ``sheki_eq``
     - clock tree with balance and repair; global route overflowed
     - -42.9 (propagated)
     - not read
     - +9.2 (propagated)
     - -51.2 (propagated)
     - 4,149 (adjustment 0.1)
     - not run
     - 42,196 cells, 6,333 um2 cells
   * - P5
     - ``eq_port``
     - GDS and views; full sign-off run (OPEN)
     - +13.5 (sign-off)
     - 0 (sign-off)
     - +15.2 (sign-off)
     - -0.7 (sign-off)
     - 0
     - 0
     - 35,277 cells, 4,598 um2 cells, 52.67%
   * - T5
     - ``sheki_eq``
     - GDS; full sign-off run
     - -81.8 (sign-off)
     - -1,125 (sign-off)
     - +10.6 (flat)
     - -4.3 (sign-off)
     - 0
     - 784
     - 42,326 cells, 6,329 um2 cells
   * - P6
     - ``eq_port``
     - GDS; full sign-off run (FAIL: ir)
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +22.3 (sign-off)
     - -8.0 (sign-off)
     - 0
     - 0
     - 36,871 cells, 4,745 um2 cells, 52.84%
   * - P7
     - ``eq_port``
     - GDS and views; full sign-off run (slack open)
     - +21.7 (sign-off)
     - 0 (sign-off)
     - +38.2 (sign-off)
     - -9.2 (sign-off)
     - 0
     - 0
     - 36,186 cells, 4,668 um2 cells, 52.39%
   * - T6
     - ``sheki_eq``
     - global route with repair, stopped there
     - -110.0 (global route, after repair)
     - -2,126 (global route)
     - +10.0 (after the tree)
     - not read
     - 1, then 2
     - not run
     - 77,190 um2 design area after the tree
   * - T7
     - ``sheki_eq``
     - detailed route, stopped at iteration ten
     - -11.6 (global route, after repair)
     - not read
     - not read
     - +3.4 (global route, after repair, worst of both corners)
     - 0
     - 5,932 (iteration ten)
     - not read
   * - T8
     - ``sheki_eq``
     - detailed route, stopped at iteration six
     - -4.2 (global route, after repair)
     - not read
     - not read
     - +7.7 (global route, after repair, worst of both corners)
     - 0
     - 6,261 (iteration five)
     - 77,313 um2 design area after global routing
   * - E1
     - ``eq_port``
     - routed hold ECO, stopped by its own marker check
     - +14.9 (ECO session, after insertion)
     - not read
     - not read
     - +5.4 (ECO session, after insertion)
     - not read
     - 85 (17 on rerouted nets)
     - 49 delay cells added
   * - T9
     - ``sheki_eq``
     - detailed route, resumed from global routing, stopped in iteration 46
     - +2.5 (global route, after repair)
     - not read
     - not read
     - +10.0 (global route, after repair, worst of both corners)
     - 0
     - 6 (iteration 45)
     - not read
   * - E2
     - ``eq_port``
     - routed hold ECO, stopped in its fallback route
     - +10.5 (ECO session, unrouted)
     - not read
     - not read
     - +5.9 (ECO session, unrouted)
     - not read
     - 156 (third route), 7,877 (fallback, first iteration)
     - 10 delay cells added
   * - T10
     - ``sheki_eq``
     - global route (probe, apron south of the notch, not committed)
     - +0.0 (global route, after repair)
     - not read
     - not read
     - +4.4 (global route, after repair, worst of both corners)
     - 0
     - not run
     - 468,426 um global-routing wirelength (T9 428,423 um)
   * - P8
     - ``eq_port``
     - GDS and views; full sign-off run (IR and utilization open)
     - +21.7 (sign-off)
     - 0 (sign-off)
     - +35.9 (sign-off)
     - +1.4 (sign-off)
     - 0
     - 0
     - 36,559 cells, 4,704 um2 cells, 52.60%
   * - T11
     - ``sheki_eq``
     - GDS; full sign-off run (routing shorts, DRC, LVS, slack and slew open)
     - -53.2 (sign-off)
     - -715.1 (sign-off)
     - +6.7 (sign-off)
     - -4.2 (sign-off)
     - 0
     - 0 router markers after the route repair; 6 sign-off DRC markers
     - 43,313 cells, 6,554 um2 cells, on partition run P8
   * - T12
     - ``sheki_eq``
     - global route (probe of commit ef495ac's pins, not routed)
     - -27.8 (global route, after repair)
     - -54.5
     - not read
     - +10.0 (global route, after repair, worst of both corners)
     - 0
     - not run
     - 440,909 um global-routing wirelength
   * - P9
     - ``eq_port``
     - GDS and views; full sign-off run (setup and a stale pending row fail)
     - -11.4 (sign-off)
     - -11.4 (sign-off)
     - +34.5 (sign-off)
     - +0.55 (sign-off)
     - 0
     - 0
     - 4,698 um2 cells, 52.57%
   * - E3
     - ``eq_port``
     - routed ECO of P9 (4 SLVT swaps, no cell moved); SIGNOFF PASS
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +34.5 (sign-off)
     - +0.55 (sign-off)
     - 0
     - 0
     - 4,698 um2 cells, 52.57%
   * - T13
     - ``sheki_eq``
     - GDS on partition run P9 (final report of the flow)
     - -73.5 (final report)
     - -879.6 (final report)
     - not read
     - 0 misses (final report)
     - 0
     - 0 router markers at iteration 22
     - 43,394 logic cells after the ECO; 443,190 um global-routing wirelength
   * - E4
     - ``sheki_eq``
     - routed ECO of T13 (2 drivers grown, 171 SLVT swaps, 3 delay cells); full sign-off run (slew and port skew open)
     - +1.8 (sign-off)
     - 0 (sign-off)
     - not read
     - +5.1 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 6,572 um2 cells
   * - E5
     - ``sheki_eq``
     - routed ECO of T13 again (2 drivers grown for a 50 ps margin, 2 clock pins moved, 171 SLVT swaps, 3 delay cells); SIGNOFF PASS
     - +1.9 (sign-off)
     - 0 (sign-off)
     - not read
     - +5.2 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 6,572 um2 cells
   * - R1
     - ``eq_port``
     - release run, ``make signoff`` from a clean checkout of 87a0f60, through its ECO (equal to P9 with E3); SIGNOFF PASS
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +34.5 (sign-off)
     - +0.55 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 4,698 um2 cells
   * - R1
     - ``sheki_eq``
     - release run, through its ECO (equal to T13 with E5); SIGNOFF PASS
     - +1.9 (sign-off)
     - 0 (sign-off)
     - +24.1 (sign-off)
     - +5.2 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 6,572 um2 cells
   * - E6
     - ``sheki_eq``
     - routed ECO of T13 with the 15 scan-input port buffers as BUFx4; routed with 0 markers, then stopped in its fill step (its script was edited while it ran)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0 router markers (second attempt)
     - not written
   * - E7
     - ``sheki_eq``
     - routed ECO of T13 with the port buffers and the sink window (4 leaf drivers downsized, 39 registers moved, 8 delay cells), on E3's partition; flat timing on the flow's extraction
     - +1.9 (ECO check); -0.3 (flat, one rx input)
     - -0.3 (flat)
     - +24.2 (ECO check)
     - +5.3 (ECO check); +2.7 (flat)
     - 0
     - 0 router markers (second attempt)
     - flat skew 109.9 ps SS, 97.6 ps FF
   * - R2
     - ``eq_port``
     - ``make signoff`` from a clean clone on the contract of 187/127 ps and the FF input budget of 25 ps, through its ECO (1 delay cell, sink window moved nothing); SIGNOFF PASS
     - +17.9 (sign-off)
     - 0 (sign-off)
     - +40.8 (ECO check)
     - +5.6 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 4,656.7 um2 cells, 52.33%
   * - R2
     - ``sheki_eq``
     - flow on R2's partition views, failed: detailed route left 5 markers at its cap of 25 iterations, and the route repair of 246 nets the same 5 (FLW-0938)
     - +11.8 (global route)
     - 0 (global route)
     - not read
     - not read
     - 0
     - 5 (3 on M3 against VSS, 2 on M6 at u_port0's edge)
     - 444,121 um global-routing wirelength
   * - R3
     - ``eq_port``
     - ``make signoff`` from a clean clone on the shorter side loop (f8d3983) and the FF output budget of 51 ps; flow routed clean; its ECO failed on 46 clock-net markers, then by hand on ead4a9a routed clean and missed hold at FF by 4.78 ps; ECO rerun by hand on c4f05e8 (sink reach 15 um: 10 registers moved, 2 delay cells), then sign-off: SIGNOFF PASS
     - +8.0 (sign-off)
     - 0 (sign-off)
     - +25.8 (ECO check)
     - +0.34 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 4,609.7 um2 cells, about 52.06%
   * - R3
     - ``sheki_eq``
     - flow on R3's partition views: detailed route kept 2 markers from its 9th to its 25th iteration, both a short on M6 between ``u_port1``'s ``scan_out[0]`` net and the partition's VDD pin at its east edge; route repair round 1 (1 net) kept them, round 2 found no cell to move and rerouted 59 nets
     - +13.56 (global route)
     - 0 (global route)
     - not read
     - not read
     - 0
     - 2 (M6, at u_port1's east edge)
     - 427,880 um global-routing wirelength
   * - R4
     - ``sheki_eq``
     - flow on R3's partition views from global routing on, with M7 kept free along the partitions' edges (a93d059): detailed route clean at its 13th iteration; final report read setup -40.8 ps at SS
     - -40.8 (final report)
     - -195.5 (final report)
     - not read
     - 0 misses (final report)
     - 0
     - 0
     - 346,969 um detailed-route wirelength
   * - R4
     - ``sheki_eq``
     - ECO on R3's partition ECO views: 125 resizes, 32 registers moved by the sink window, 17 delay cells, route clean in one attempt, BC hold -9.19 ps; routed pass (f3fdeb0, by hand): 8 delay cells, route clean, BC hold +5.80 ps; sign-off: SIGNOFF PASS
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +23.6 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off DRC clean, LVS clean)
     - 6,545.3 um2 cells
