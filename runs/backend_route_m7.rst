=====================================
Detailed route stopped on M7 tracks
=====================================

The first detailed route ran on the global route that used M2 to M7. Global routing had no
overflow, with M7 at 0.9% usage. Pin access finished, and track assignment stopped after
9 min 12 s (2.5 GB)::

   [INFO DRT-0181] Start track assignment.
   [ERROR DRT-0406] No vertical tracks found in (177.27, 177.839) for layer M7
   [ERROR DRT-0406] No vertical tracks found in (134.52, 135.089) for layer M7
   [ERROR DRT-0406] No vertical tracks found in (91.2, 91.769) for layer M7
   [ERROR DRT-0406] No vertical tracks found in (63.84, 64.409) for layer M7
   [ERROR DRT-0406] No vertical tracks found in (214.32, 214.889) for layer M7

The floorplan keeps M7 tracks in bands of 32 and leaves 16 out for top-level routes, which is
1.024 um without a track. The global router counts capacity per gcell, and a gcell that straddles
a band edge still has some M7 capacity. Five guides ended inside a gap, where the detailed router
found no track to assign.

We now end signal and clock routing at M6, from global route onwards. M7 carried 4,590 of
1,167,051 units of demand, and M5 and M6 were at 15% and 13%, so the cost is small. The reserved
tracks stay free as before, and the rest of M7 is left unused by this block.

.. list-table::
   :header-rows: 1

   * - Run
     - Top routing layer
     - Overflow
     - Detailed route
   * - first
     - M7
     - 0
     - stopped at track assignment (DRT-0406)
   * - second
     - M6
     - see the route record
     - see the route record

A routing blockage over each gap on M7 would keep the layer, and was not tried.
