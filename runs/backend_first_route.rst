===============================
First routed and filled database
===============================

This run took the placed database of 18:44 through the clock tree, global and detailed routing,
fill and GDS, with routing ended at M6 after the failure recorded in the M7 run. Every stage ran
alone on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - clock tree and repair
     - 11 min 20 s
     - 2.1 GB
     - setup +0.2 ps in ``func`` after repair, 2,408 hold buffers
   * - global route and repair
     - 17 min 29 s
     - 3.0 GB
     - overflow 0, setup -15.4 ps, 713 hold buffers
   * - detailed route
     - 64 min 8 s
     - 14.8 GB
     - 0 violations after five iterations
   * - fill, extraction, GDS
     - 6 min 47 s
     - 3.2 GB
     - 378,322 fillers, setup -22.9 ps, hold -0.1 ps

The global route had no overflow on any layer::

   M4              764956        263969           34.51%             0 /  0 /  0
   M5              888310        132235           14.89%             0 /  0 /  0
   M6              720204         95622           13.28%             0 /  0 /  0
   Total          4129340       1170093           28.34%             0 /  0 /  0

The detailed router went from 32,329 violations after the first pass (mostly end-of-line
keep-out on M2) to 4,999, 4,111, 131, 1 and 0. The routed design has 695,121 um of wire and
961,236 vias, and ``check_antennas`` found nothing.

Timing on extracted parasitics, in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Global route
     - Routed
   * - worst setup, SS
     - +0.2 ps
     - -15.4 ps
     - -22.9 ps
   * - setup TNS, SS
     - 0
     - -174.1 ps
     - -453.0 ps
   * - worst hold, FF
     - -1.7 ps (flow mode)
     - 0.0 ps (flow mode)
     - -0.1 ps
   * - worst hold, SS
     -
     -
     - +1.8 ps
   * - area and utilization
     - 26,556 um2, 62%
     - 26,614 um2, 63%
     - 26,614 um2, 63%

The worst setup path runs inside the sequencer's operand stage::

   Startpoint: u_sequencer.u_operand.stage[0][296]$_DFF_P_
   Endpoint: u_sequencer.u_operand.multiplier[1][48]$_DFFE_PP_
          -22.9   slack (VIOLATED)

Failed or not checked
=====================

- 230 pins break the 320 ps slew limit. 58 of them are scan enables, up to 858 ps on the pair
  clock gates and on flops that share their ``scan_en`` leaf nets. ``repair_design`` ran in
  ``func`` mode, where ``scan_en`` is a constant and its nets are skipped. It now runs in the
  flow mode in both repair stages, which needs a new run.
- Setup misses by 22.9 ps at SS after routing, and hold by 0.1 ps at FF. Neither was repaired on
  the routed database.
- The SRAM clock advance misses its target (see the clock tree record).
- The run used the placed database of 18:44, not the newer one of 19:10.
- Sign-off (``signoff run``) was not run on this database, and the GDS was not checked by the
  DRC deck.
