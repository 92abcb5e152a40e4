=================================================
lef-trial-1: chip routes over the release 1.0 LEF
=================================================

We repeated the chip-level routing trial of views-1 on the LEF of release 1.0, with the script
that now holds it (``scripts/lef_trial.tcl``). The LEF was written by ``make views`` on copies of
release 1.0's final databases (signoff-4 for the base level, signoff-eco-2 for the ECO level).
The two levels' LEFs are identical byte for byte, so one trial covers both. The commands were::

   make views VIEWS_STAGE=<folder> BACKEND_THREADS=4
   TRIAL_LEF=<folder>/views/eie_engine.lef TRIAL_DIR=<trial folder> \
     openroad -no_init -exit -threads 4 scripts/lef_trial.tcl

The script builds a top as wide as the block (276.21 um) and 2.88 um taller on each side, places
the block at (0, 2.88) um and pins one two-pin net on M7 at the north and south edges over each of
the 16 reserved tracks of one band (``TRIAL_BAND``, band 10 here, 32.784 to 33.744 um). It runs the
global router on these nets, then gives each net a straight M7 guide in the gcell column of its
own track and runs the detailed router. It fails when a net is not routed, does not cross the
block on one M7 segment on a reserved track of the band, shares a track, or leaves a DRC marker.
It also fails when the global router's tables for M7 cannot be read from its output.

Result
======

On the delivered LEF every net crossed on a reserved track of its band, with no marker. The
session took 154 s with a peak of 4.3 GB::

   lef_trial: 16 nets on the reserved tracks of band 10, x 32.784 to 33.744 um
   lef_trial: global route M7 resources 36474 (36474 derated), demand 11894, overflow 11750
   lef_trial: 16 of 16 reserved tracks taken, 0 DRC markers

The detailed router swapped some nets between tracks of the window. Seven nets jog on M5 and M6
near their pins, every such shape in the margins (below y 0.93 um or above 187.13 um, with the
block from 2.88 to 187.02 um). Neither is a fault.

We also ran the script on three copies of the LEF with parts of its obstruction removed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 42

   * - LEF
     - M7 resources
     - M7 overflow
     - Detailed route
   * - delivered
     - 36,474
     - 11,750
     - 16 of 16 reserved tracks, 0 markers
   * - without ``DESIGNRULEWIDTH``
     - 36,474
     - 11,750
     - tracks 32.784 and 33.744 left empty, one net moved to 30.608 um (band 9) and one to
       35.92 um (band 11), 0 markers. The script fails.
   * - without the M7 obstruction
     - 36,474
     - 11,750
     - 16 of 16, each on its own track, 0 markers
   * - without the M6 and M7 obstructions
     - 1,432,912
     - 0
     - 16 of 16, each on its own track, 0 markers

The run without ``DESIGNRULEWIDTH`` stopped with::

   Error: lef_trial.tcl, 172 lef_trial: track_516 crosses at x 30.608 um, off the band's reserved tracks; track_527 crosses at x 35.92 um, off the band's reserved tracks

Diagnosis
=========

The detailed router keeps to the windows and uses all 16 tracks of a window only with
``DESIGNRULEWIDTH`` on the M7 obstruction, as on route-2. The global router sees no M7 capacity
over the block while M6 is obstructed, whatever M7 shows. The 36,474 that it counts is 2.5% of the
unobstructed figure, while the block covers 97% of the top's height. A chip flow in OpenROAD
therefore still needs its own guides, or its own capacity settings, for nets that cross the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-2 LEF (views-1)
     - release 1.0 LEF
   * - die width
     - 274.05 um
     - 276.21 um
   * - reserved tracks free in the LEF
     - 1,424 in 89 windows
     - 1,436 in 90 windows
   * - delivered LEF, straight guides
     - 16 of 16, 0 markers
     - 16 of 16, 0 markers
   * - without ``DESIGNRULEWIDTH``
     - outer tracks empty, two nets in bands 9 and 11
     - the same
   * - global route, M7 resources
     - 27,624 (4 nets)
     - 36,474 (16 nets)
   * - global route, M7 resources without the M6 and M7 obstructions
     - full
     - 1,432,912

The route-2 figures come from a top 189.216 um high that was built by hand, so its resources are
not comparable one for one with this trial's.

Not checked
===========

- Only band 10 was routed. The other windows, among them the last one with its 12 tracks at the
  east edge, were not.
- The guides hold each net to its own gcell column, so the trial passes without any M7
  obstruction too. It shows that the reserved tracks can be used, not that the cover keeps chip
  routes off the block's own tracks, which rests on the free-track check of ``make views``.
- No chip-level sign-off or DRC deck has read the LEF.
- The global route was run with congestion allowed, and its routes over the block were not used.

lef-trial-2 on route-5's LEF
============================

route-5's ``views/eie_engine.lef`` (release 1.1's first layout, ``signoff_5.rst``) is identical,
byte for byte, to release 1.0's, because the outline, the pins and the obstructions are frozen.
The script gave the same three lines as above: 16 nets on band 10, M7 resources 36,474 with an
overflow of 11,750, and 16 of 16 reserved tracks taken with 0 DRC markers.

lef-trial-3 on the clean run's LEF
==================================

The clean run of commit 9212ae5 (route-7, ``signoff_7.rst``) routes the twelve far SRAM clock nets
on M7 over the macros, on the block's own tracks. Its ``views/eie_engine.lef`` is again identical,
byte for byte, to route-6's and so to release 1.0's: the LEF covers M7 whole but for the reserved
windows, so the new wires change nothing in it. We ran the script on it for two bands, with 4
threads each:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Band
     - Reserved tracks
     - Result
   * - 10
     - x 32.784 to 33.744 um
     - the same three lines as lef-trial-1: M7 resources 36,474, overflow 11,750, 16 of 16
       reserved tracks taken, 0 DRC markers. Exit 0.
   * - 32
     - x 100.368 to 101.328 um, over the pin channel of cache macros 2 and 3, beside the M7 leg of
       macro 2's clock net
     - 14 of 16 taken, 0 DRC markers; the outer tracks 100.368 and 101.328 um stayed empty, and
       two nets crossed at 103.504 and 103.632 um, on reserved tracks of band 33. Exit 1.

Band 32 fails the same way on route-6's LEF (exit 1, the same two nets at the same x), which has
no M7 wire inside, so the miss is not caused by the M7 legs; and since the LEF is the same file,
it holds for release 1.0's LEF as well, which lef-trial-1 did not try on this band. We have not
found its cause. Band 32 is one of the bands that carry the block's M7 supply pair (every fourth
band). It stays an open item of the views: a chip run should route its nets over such bands with
guides of its own and check the tracks it gets.

lef-trial-4: the cause of band 32, and all bands at once
=========================================================

We looked for the cause of band 32's miss before changing anything, then changed the script and
ran it on every band at once. The LEFs were ``build/flow/views/eie_engine.lef`` (base level) and
``build/eco/views/eie_engine.lef`` (ECO level) of route-7, release 1.1's clean run. They are
identical byte for byte to each other, to the file of lef-trial-3 and to the base-level LEF of
route-8, release 1.2's clean run.

Cause
-----

The LEF is not where band 32 differs. Its M7 obstruction is one 2.016 um rectangle in every band,
so band 32's cover is band 10's moved by 67.584 um. The block's M7 supply pair beside every fourth
band lies under that rectangle and does not appear in the LEF, and the supply pins are on M8 and
M9. What the trial sees differently is its own top level, that is the gcell columns and the
straight guides drawn in them.

The global router's gcell columns are 0.57 um wide, so one holds nine M7 tracks, and the 16 guides
of a window fall into two or three columns. Which track a net takes inside its column is left to
the detailed router.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - band 10 (passed)
     - band 32 (failed)
   * - window in the obstruction
     - 32.736 to 33.792 um
     - 100.320 to 101.376 um
   * - reserved tracks
     - 32.784 to 33.744 um
     - 100.368 to 101.328 um
   * - gcell column edges over the window
     - 32.49, 33.06, 33.63 and 34.20 um
     - 100.32, 100.89 and 101.46 um
   * - guides
     - 5 nets in the first column, 9 in the second and 2 in the third
     - 9 nets in the first column and 7 in the second, which also holds band 33's block tracks
       101.392 and 101.456 um under the obstruction
   * - tracks taken
     - all 16
     - 100.432 to 101.264 um, and 103.504 and 103.632 um in band 33. The outer tracks 100.368
       and 101.328 um stayed empty.

The empty pair are the outer tracks of the window, the pair that the LEF without
``DESIGNRULEWIDTH`` left empty in lef-trial-1. lef-trial-3 named 101.264 and 101.328 um, but its
log shows 101.264 um taken and 100.368 um empty, and we have corrected its table.

The router's own costs make these two tracks the weak ones. The kit's technology LEF sets
``USEMINSPACING OBS OFF``, and with that setting the router's track assignment and maze costs, as
its source is written, price the obstruction at its drawn width of 2.016 um and want 0.072 um
between it and a wire. A wire on an outer track is 0.032 um from it. Only the router's DRC check reads ``DESIGNRULEWIDTH 0.032`` and passes the outer
tracks, which is why band 10 ended with 0 markers on them. Every window therefore offers 14 tracks
at no cost and two that the router rates as spacing faults, and whether the last two nets take
them or leave for the next window depends on how the gcells and the router's work areas fall.

Separation trials
-----------------

We moved the gcell grid against the block by widening the top on the west by a multiple of the
M7 pitch, and by 1.08 um on the east to keep a whole number of sites. This changes a window's
alignment to the gcell columns and leaves its place beside or away from the supply pair as it is.
The script was the one of lef-trial-3, and x is given in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 14 44

   * - Band
     - Supply pair beside it
     - Window's west edge from the column edge west of it
     - Block moved east by
     - Result
   * - 10
     - no
     - 0.246 um (its own)
     - 0
     - pass, 16 of 16
   * - 10
     - no
     - 0.246 um (its own)
     - 18.24 um
     - fail. 32.784 and 33.744 um empty, nets at 30.608 um (band 9) and 35.92 um (band 11).
   * - 10
     - no
     - 0 (band 32's)
     - 12.864 um
     - fail. 32.784 and 33.744 um empty, nets at 30.48 and 30.608 um (band 9).
   * - 32
     - yes
     - 0 (its own)
     - 0
     - fail. 100.368 and 101.328 um empty, nets at 103.504 and 103.632 um (band 33).
   * - 32
     - yes
     - 0.246 um (band 10's)
     - 5.376 um
     - fail. 100.368 and 101.328 um empty, nets at 98.192 um (band 31) and 103.504 um (band 33).

Band 10 fails once the top is moved, even at its own alignment, and band 32 fails at band 10's
alignment too. Neither the supply pair nor the gcell alignment alone decides the result. Every
failing trial shows the same two empty outer tracks and 0 markers, the picture of lef-trial-1's
LEF without ``DESIGNRULEWIDTH``.

As a check of the cost explanation we ran band 32 with the same script on a copy of the kit's
technology LEF set to ``USEMINSPACING OBS ON``, kept outside the repository. The router then prices
the obstruction at the minimum width, and every net crossed on the track of its own pin, on M7
alone, with 0 markers. This copy is no fix, because it also makes the DRC check ignore the drawn
width.

Fix
---

The cause is in the trial, whose guides leave the choice of track to a cost that misjudges the
outer tracks. We changed ``scripts/lef_trial.tcl`` as follows:

- After the global route, the gcell columns are cut to one M7 pitch (0.064 um, from the die's
  west edge), so that each straight guide holds its own track and no other. The script fails when
  a column holds more than the one track. Track assignment then has no other track to offer, and
  a net that leaves its track does so off its guide.
- The global route runs without congestion iterations, since only its gcell grid is used. Its M7
  resources still read 36,474, and its overflow is now that of the first pass (5,498 for band 32).
- The detailed router stops after five passes (``-droute_end_iter 5``). On the two faulty LEFs
  below, without the bound, it was still repairing after 78 and 75 minutes on one band, and we
  stopped it. Fewer passes can only leave more markers, so the bound cannot turn a fail into a
  pass. On the delivered LEF every run below ended with 0 markers within it.
- ``TRIAL_BAND`` takes a band from 0 to 89 as before, or ``all`` for the 1,436 tracks of all 90
  bands. The script prints one line for each band, and fails when any band does.

The judgement is unchanged: every net routed, crossing the block on one M7 segment on a reserved
track of its own band, no two nets on one track, and 0 DRC markers.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - 0.57 um columns (script of lef-trial-3)
     - one-pitch columns
   * - band 10, delivered LEF
     - pass, 16 of 16
     - pass, 16 of 16
   * - band 32, delivered LEF
     - fail, 14 of 16, two nets in band 33
     - pass, 16 of 16
   * - band 32, LEF without ``DESIGNRULEWIDTH``
     - not run (band 10 failed in lef-trial-1)
     - fail, 14 of 16, two shorts
   * - band 32, one reserved track closed
     - not run
     - fail, 15 of 16, one short
   * - all 90 bands, LEF of both levels
     - not run
     - pass, 1,436 of 1,436

Band 32 now printed::

   lef_trial: 4316 gcell columns of 0.064 um, 333 rows of 0.57 um
   lef_trial: band 32, 16 tracks, 16 routed, 0 DRC markers, pass
   lef_trial: 16 of 16 reserved tracks taken, 0 DRC markers, 1 of 1 bands pass

In band 32 and in band 10 each net crossed on the track of its own pin. The two runs took 24 and
21 s with a peak of 5.8 GB.

Fail demonstrations
-------------------

A change that only made the router more willing would also pass a faulty LEF. We ran the changed
script on band 32 with two copies of the delivered LEF, kept outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - LEF copy
     - Result of the changed script
   * - without ``DESIGNRULEWIDTH``
     - fail. The outer tracks 100.368 and 101.328 um stayed empty. Instead of leaving for the next
       bands, as with the old guides, two pairs of nets shared a track (100.624 and 101.264 um),
       each pair a short over the block's full height. 14 of 16 tracks taken, 2 markers.
   * - one reserved track closed, an added obstruction rectangle from 100.992 to 101.024 um over
       the track at 101.008 um
     - fail. The closed track stayed empty, and two nets shared the track at 100.752 um, a short
       over the block's full height. 15 of 16 tracks taken, 1 marker.

The run on the LEF without ``DESIGNRULEWIDTH`` ended with::

   lef_trial: band 32, 16 tracks, 14 routed, 2 DRC markers, fail
   lef_trial: 14 of 16 reserved tracks taken, 2 DRC markers, 0 of 1 bands pass
   lef_trial: 2 nets share a track with another
   lef_trial: 2 DRC markers in <trial folder>/drc.rpt
   Error: lef_trial.tcl, 246 lef_trial: 2 faults, 1 of 1 bands fail

The two runs took 8.5 and 5.4 minutes with a peak of 6.6 GB each. Before the bound of five passes
we had run both without it, and stopped them after 78 and 75 minutes while the router was still in
its repair of stubborn areas. A first bounded run of each also failed, on the script's own check
of the marker report, because the router writes its boxes as ``(100.7360, 2.7410)`` without the
spaces that the script expected. The check stopped the runs instead of counting no markers, and we
then fixed the pattern.

The new checks were also seen to fail on bad input. ``TRIAL_BAND=90`` stops with
``TRIAL_BAND is 90, not all or a band from 0 to 89``. A copy of the script with columns two
pitches wide stops before the detailed route with
``the gcell column from 100352 to 100480 does not hold x 100368 alone``. A copy that adds a marker
line without a box to the router's report stops with ``0 boxes for 1 markers``.

All bands
---------

We ran the changed script with ``TRIAL_BAND=all`` on the LEF of each level, with 4 threads::

   TRIAL_LEF=<views>/eie_engine.lef TRIAL_DIR=<trial folder> TRIAL_BAND=all \
     openroad -no_init -exit -threads 4 scripts/lef_trial.tcl

Both passed. The base level's run printed::

   lef_trial: 1436 nets on the reserved tracks of bands 0 to 89, x 2.064 to 276.176 um
   lef_trial: global route M7 resources 36474 (36474 derated), demand 483386, overflow 470475
   lef_trial: 4316 gcell columns of 0.064 um, 333 rows of 0.57 um
   lef_trial: band 89, 12 tracks, 12 routed, 0 DRC markers, pass
   lef_trial: 1436 of 1436 reserved tracks taken, 0 DRC markers, 90 of 90 bands pass

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - base level
     - ECO level
   * - reserved tracks taken
     - 1,436 of 1,436
     - 1,436 of 1,436
   * - DRC markers
     - 0
     - 0
   * - bands that pass
     - 90 of 90
     - 90 of 90
   * - run time
     - 12.1 minutes
     - 12.3 minutes
   * - peak memory
     - 12.6 GB
     - 12.6 GB

Every net crossed the block on one M7 segment on a reserved track of its own band, and no two
nets shared a track. Before the last two changes (the bound of five passes and the marker pattern)
the same two runs had given the same result in 11.8 and 11.7 minutes, with a peak of 12.6 GB. A
first rerun of the base level was killed by the kernel for want of memory after 11.9 minutes,
while other jobs shared the machine, and the second completed. By band:

====  ======  ==================  ============  =============  ===========  ============  ====
Band  Tracks  x in um             Routed, base  Markers, base  Routed, ECO  Markers, ECO  Pass
====  ======  ==================  ============  =============  ===========  ============  ====
0     16      2.064 to 3.024      16            0              16           0             yes
1     16      5.136 to 6.096      16            0              16           0             yes
2     16      8.208 to 9.168      16            0              16           0             yes
3     16      11.280 to 12.240    16            0              16           0             yes
4     16      14.352 to 15.312    16            0              16           0             yes
5     16      17.424 to 18.384    16            0              16           0             yes
6     16      20.496 to 21.456    16            0              16           0             yes
7     16      23.568 to 24.528    16            0              16           0             yes
8     16      26.640 to 27.600    16            0              16           0             yes
9     16      29.712 to 30.672    16            0              16           0             yes
10    16      32.784 to 33.744    16            0              16           0             yes
11    16      35.856 to 36.816    16            0              16           0             yes
12    16      38.928 to 39.888    16            0              16           0             yes
13    16      42.000 to 42.960    16            0              16           0             yes
14    16      45.072 to 46.032    16            0              16           0             yes
15    16      48.144 to 49.104    16            0              16           0             yes
16    16      51.216 to 52.176    16            0              16           0             yes
17    16      54.288 to 55.248    16            0              16           0             yes
18    16      57.360 to 58.320    16            0              16           0             yes
19    16      60.432 to 61.392    16            0              16           0             yes
20    16      63.504 to 64.464    16            0              16           0             yes
21    16      66.576 to 67.536    16            0              16           0             yes
22    16      69.648 to 70.608    16            0              16           0             yes
23    16      72.720 to 73.680    16            0              16           0             yes
24    16      75.792 to 76.752    16            0              16           0             yes
25    16      78.864 to 79.824    16            0              16           0             yes
26    16      81.936 to 82.896    16            0              16           0             yes
27    16      85.008 to 85.968    16            0              16           0             yes
28    16      88.080 to 89.040    16            0              16           0             yes
29    16      91.152 to 92.112    16            0              16           0             yes
30    16      94.224 to 95.184    16            0              16           0             yes
31    16      97.296 to 98.256    16            0              16           0             yes
32    16      100.368 to 101.328  16            0              16           0             yes
33    16      103.440 to 104.400  16            0              16           0             yes
34    16      106.512 to 107.472  16            0              16           0             yes
35    16      109.584 to 110.544  16            0              16           0             yes
36    16      112.656 to 113.616  16            0              16           0             yes
37    16      115.728 to 116.688  16            0              16           0             yes
38    16      118.800 to 119.760  16            0              16           0             yes
39    16      121.872 to 122.832  16            0              16           0             yes
40    16      124.944 to 125.904  16            0              16           0             yes
41    16      128.016 to 128.976  16            0              16           0             yes
42    16      131.088 to 132.048  16            0              16           0             yes
43    16      134.160 to 135.120  16            0              16           0             yes
44    16      137.232 to 138.192  16            0              16           0             yes
45    16      140.304 to 141.264  16            0              16           0             yes
46    16      143.376 to 144.336  16            0              16           0             yes
47    16      146.448 to 147.408  16            0              16           0             yes
48    16      149.520 to 150.480  16            0              16           0             yes
49    16      152.592 to 153.552  16            0              16           0             yes
50    16      155.664 to 156.624  16            0              16           0             yes
51    16      158.736 to 159.696  16            0              16           0             yes
52    16      161.808 to 162.768  16            0              16           0             yes
53    16      164.880 to 165.840  16            0              16           0             yes
54    16      167.952 to 168.912  16            0              16           0             yes
55    16      171.024 to 171.984  16            0              16           0             yes
56    16      174.096 to 175.056  16            0              16           0             yes
57    16      177.168 to 178.128  16            0              16           0             yes
58    16      180.240 to 181.200  16            0              16           0             yes
59    16      183.312 to 184.272  16            0              16           0             yes
60    16      186.384 to 187.344  16            0              16           0             yes
61    16      189.456 to 190.416  16            0              16           0             yes
62    16      192.528 to 193.488  16            0              16           0             yes
63    16      195.600 to 196.560  16            0              16           0             yes
64    16      198.672 to 199.632  16            0              16           0             yes
65    16      201.744 to 202.704  16            0              16           0             yes
66    16      204.816 to 205.776  16            0              16           0             yes
67    16      207.888 to 208.848  16            0              16           0             yes
68    16      210.960 to 211.920  16            0              16           0             yes
69    16      214.032 to 214.992  16            0              16           0             yes
70    16      217.104 to 218.064  16            0              16           0             yes
71    16      220.176 to 221.136  16            0              16           0             yes
72    16      223.248 to 224.208  16            0              16           0             yes
73    16      226.320 to 227.280  16            0              16           0             yes
74    16      229.392 to 230.352  16            0              16           0             yes
75    16      232.464 to 233.424  16            0              16           0             yes
76    16      235.536 to 236.496  16            0              16           0             yes
77    16      238.608 to 239.568  16            0              16           0             yes
78    16      241.680 to 242.640  16            0              16           0             yes
79    16      244.752 to 245.712  16            0              16           0             yes
80    16      247.824 to 248.784  16            0              16           0             yes
81    16      250.896 to 251.856  16            0              16           0             yes
82    16      253.968 to 254.928  16            0              16           0             yes
83    16      257.040 to 258.000  16            0              16           0             yes
84    16      260.112 to 261.072  16            0              16           0             yes
85    16      263.184 to 264.144  16            0              16           0             yes
86    16      266.256 to 267.216  16            0              16           0             yes
87    16      269.328 to 270.288  16            0              16           0             yes
88    16      272.400 to 273.360  16            0              16           0             yes
89    12      275.472 to 276.176  12            0              12           0             yes
====  ======  ==================  ============  =============  ===========  ============  ====

Not checked
-----------

- The guides still hold each net to its own track, so the trial would also pass with less M7
  obstruction than the LEF has. It shows that the reserved tracks can be used, not that the cover
  keeps chip routes off the block's own tracks, which rests on the free-track check of
  ``make views``.
- The whole-die runs do not report whether each net kept the track of its own pin, only that it
  crossed on a reserved track of its own band and that no track was shared.
- The faulty LEF copies were run on band 32 alone, not in the whole-die mode.
- The separation trials and the ``USEMINSPACING OBS ON`` trial used the script of lef-trial-3, and
  the moved tops were 1.08 um wider on the east. The cost explanation rests on the router's source
  and on that one trial. We did not trace the router's choice of track step by step.
- The global route's own routes and overflow are not used.
- No chip-level sign-off or DRC deck has read the LEF.
