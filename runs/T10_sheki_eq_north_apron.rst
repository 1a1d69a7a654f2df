T10: an apron south of the notch, judged at global routing
==========================================================

Run T9 left most of its markers from iteration five on in the spine's north-west corner, in
front of the north-west partition's top spine pins and below the notch (run record T9). Run T10
tried the table apron's remedy there: on T9's floorplan and synthesis, a second apron over the
30 um of the spine next to the partition and the 34 um south of the notch (x = 139.968 to
169.968 um, y = 179.84 to 213.84 um), held to 50% in global placement, with the two sites of
padding on each side of its cells in every legalization after placement, as in the table's apron.
It was built to global routing on 3 threads, beside T9's detailed route.

.. code-block:: text

   [INFO FLW-0923] table apron 139.968 59.304 195.264 83.304 at 45%
   [INFO FLW-0925] north apron 139.968 179.84 169.968 213.84 at 50%
   [INFO FLW-0922] aprons: 5029 cells padded by 2 sites

============================================ ================ ================
After global routing and its repair          T9               T10
============================================ ================ ================
overflow                                     0                0
setup WNS (SS)                               +2.5 ps          +0.0 ps
hold WNS (worst corner)                      +10.0 ps         +4.4 ps, short of the 10 ps margin (RSZ-0064)
cells in x = 140 to 168, y = 180 to 204 um   498 um2 (74%)    272 um2 (40%)
global-routing wirelength                    428,423 um       468,426 um
============================================ ================ ================

The corner emptied as intended (``runs/sheki_eq_placed_t10.png``, the light area at the spine's
north-west end), but the cells that left it took 9% more wire and the repair
ended short of the hold margin on a scan hop (``u_spine.meta_delay[153]`` SI). T9's own route
had meanwhile come down to 8 markers, most of them fixed shapes that no apron removes (run
record T9), so T10 was not routed and its apron is not in the committed floorplan. Its
configuration differed from the committed one only by the apron's box and density in
``floorplan.tcl``, ``apron.tcl`` and ``config.mk``.
