==================================================
route-10: the routed repair in passes, release 1.2
==================================================

Route-10 is ``make -j2 signoff`` from a fresh clone of commit 1e381ba with ``build`` an empty
link, started at 11:35 and ended at 15:34 (3 h 59 min, exit 2). Against route-9 (802573a) it
changes two things in the flow:

- 618b4ed: after the clock tree, the clock-tree stage moves port registers of ``clk`` that arrive
  more than 40 ps after the mean at SS to a buffer fed higher in the tree (specification, section
  SRAM clock advance). 6f1b5fd shares that search with the clock report and changes no output.
- 1e381ba: the routed repair runs in passes (``flow/eco_passes.sh``). After its two passes a
  further one runs while the last extraction reads hold under 5 ps at SS or FF, or setup under 0
  at SS, up to four passes (below).

The RTL, the outline, the pins and the macro placement are release 1.1's. Synthesis (78,143 cells)
and placement are route-9's byte for byte, and the clock-tree, global-route and detailed-route
databases are port-trial-1's byte for byte. The repair's first two passes read the same figures as
port-trial-1's, and its third pass the same as pass-trial-1's.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - signoff-10 (in the clean run)
     - base
     - SIGNOFF PASS, 28 passed; record 18 of 18 against route-8's recorded figures
   * - signoff-eco-7 (in the clean run)
     - ECO
     - SIGNOFF FAIL, 28 passed, failed: frozen (``frozen.except names that match no change:
       fanout2432``, one of route-8's two excepted cells, which this build did not move)
   * - own checks and clock report (in the clean run)
     - both
     - every item passes on both levels
   * - record-10, ``--record`` at commit 89593bd
     - base
     - SIGNOFF PASS, 28 passed; ``runs/signoff.csv`` committed as dd86038
   * - record-eco-7, ``--record`` at commit dd86038
     - ECO
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` committed as d405326
   * - release-10a, ``--release`` at commit dd86038
     - base
     - SIGNOFF PASS, 29 passed, nothing open
   * - release-10, ``--release`` at commit d405326 (folder ``build/signoff/release_b``)
     - base
     - SIGNOFF PASS, 29 passed, nothing open; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - release-eco-7, ``--release`` at commit d405326 (folder ``build/signoff/release_eco``)
     - ECO
     - SIGNOFF PASS, 30 passed, nothing open; not applicable: antenna, rebuilt, levels, faults

Release-10a and release-10 read the same build and differ only in the commit (d405326 adds the ECO
level's recorded figures); their figures are equal apart from the RTL simulation's run time. The
record and release runs ran in the project's own checkout, or in clones beside it, with
``build`` linked to route-10's build folder, so the lock was compared; the clean run's clone has no
lock beside it, and there the lock was not applicable. Release 1.2 is commit d405326. At that
commit ``signoff/pending`` still held the project's own row for the port registers of ``clk``,
written on route-9; sign-off did not count it as open, and the row was removed after the release
runs. A first attempt at release-10 and release-eco-7 at d405326 stopped when the disk filled up
(``OSError: [Errno 28] No space left on device`` in sign-off's own trace), with no verdict; older
build folders were deleted and both runs were made again.

The timing excerpts of release-10 and release-eco-7 (``scripts/timing_excerpts.py``, through
``make reports``) are ``timing_release_10_base.rst`` and ``timing_release_10_eco.rst``, and the DRC
windows of release-10 are in ``drc_windows_release_10.txt``.

The ECO configuration excepted route-8's two resized and moved cells. On route-10 the ECO level's
second pass resized ``_082797_`` again and legalization moved it, and nothing else moved, so
dd86038 excepts that cell alone. The record and release runs read route-10's build unchanged: the
commits after 1e381ba touch only ``signoff/``, ``runs/`` and documents, which no stage hashes.

.. image:: signoff_10.png

The routed repair in passes
===========================

Port-trial-1 (route-9's placement with 618b4ed) had failed sign-off's slack check on one hold
endpoint at SS, ``fill_data[15]`` to ``u_sequencer.u_fill.beat_data[15]``, by 1.25 ps; the flow's
own final extraction read -3.4 ps at SS and -0.8 ps at FF. The path was timed on port-trial-1's
databases with the flow's corners (a script of the session, not committed):

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``input71/Y`` net (``net70``)
     - slew at D
     - wire delay at SS
     - hold at SS
     - hold at FF
   * - ``eco_1.odb``, ``eco_1.spef`` (the second pass's input)
     - 19.3 fF
     - 146.1 ps
     - 36.3 ps
     - +13.7 ps
     - +16.8 ps
   * - ``final.odb``, ``final.spef``
     - 14.3 fF
     - 86.1 ps
     - 15.3 ps
     - -3.4 ps
     - -0.8 ps

Both read the same reference clock arrival (329.2 ps at SS, on a register of ``u_sequencer.u_fill.low_part``
nearest the mean at both corners), the same capture clock (380.3 ps),
and the same input buffer (``input71``, BUFx2). ``net70`` kept its pins, so the second pass
routed it again as the net of a cell within 1.5 um of a new or resized cell (the repair does that
against DRT-1231; Clock tree, routing and hand-off, section Routed repair); its hold repair had started on
``beat_data[57]`` and ``beat_data[14]`` of the same unit. Which new cell stood beside ``input71`` or
``beat_data[15]`` was not traced. The new route is 5 fF lighter than the old one,
which took 21 ps of wire delay out of the path. The repair had judged that net on its old
extraction, so no pass saw the miss.

The fix runs a further pass on the extraction of the last one while hold is short. Pass-trial-1
ran a third pass on port-trial-1's second-pass database: 5 cells added (4 hold buffers, from
-2.9 ps on ``beat_data[15]``), 3 Vt swaps, 82 nets routed again in one round with 0 markers, and
its extraction read setup +15.4 ps, hold +12.6 ps at SS and +10.0 ps at FF.

Route-10's passes (``reports/eco_passes.rpt`` and ``eco_changes.rpt`` of each pass; the flow's
extraction of each pass's result):

.. list-table::
   :header-rows: 1

   * - Level, pass
     - setup SS
     - hold SS
     - hold FF
     - Vt swaps, resized, added
     - nets routed again, rounds
   * - base, 1
     - -3.1 ps
     - +9.6 ps
     - +6.6 ps
     - 48, 0, 57
     - 1,410, 3 (two DRT-1231 access rounds)
   * - base, 2
     - +8.1 ps
     - -3.4 ps
     - -0.8 ps
     - 12, 0, 12
     - 360, 1
   * - base, 3
     - +15.4 ps
     - +12.6 ps
     - +10.0 ps
     - 3, 0, 5
     - 82, 1
   * - ECO, 1
     - +8.8 ps
     - +13.1 ps
     - +10.1 ps
     - 107, 0, 13
     - 364, 1
   * - ECO, 2
     - +15.1 ps
     - +13.1 ps
     - +10.1 ps
     - 11, 1 (``_082797_``, moved), 1
     - 86, 1

The base level took three passes and the ECO level two. The third pass cost about 18 minutes of
the run.

Clock figures
=============

The own clock report on each final database (flow extraction at SS and FF, the clean run's
sign-off TT parasitics):

.. list-table::
   :header-rows: 1

   * - Figure (bar)
     - route-9 base
     - route-10 base
     - route-9 ECO
     - route-10 ECO
   * - port registers of ``clk`` from the mean at SS (62.5 ps, 5%)
     - 63.5 ps, fails
     - 38.2 ps
     - 65.4 ps, fails
     - 39.2 ps
   * - register and clock gate pins at TT (50 ps)
     - 30.7 ps
     - 28.8 ps
     - 31.7 ps
     - 30.0 ps
   * - register tree gates, worst at TT (8 gates)
     - 
     - 8.2 ps (``u_scratch.u_clock_gate``)
     - 
     - 8.4 ps (the same)
   * - SRAM-side gates, worst at TT (44 gates)
     - 
     - 18.3 ps (cache macro 13)
     - 
     - 18.5 ps (scratch macro 5)
   * - SRAM clock pins at TT (60 ps)
     - 44.7 ps
     - 44.2 ps
     - 45.0 ps
     - 44.5 ps
   * - least SRAM advance at FF (70 ps)
     - 86.0 ps
     - 80.6 ps
     - 86.2 ps
     - 80.2 ps
   * - SRAM advance at SS, least and greatest (clock to output 196.2 ps)
     - 176.4, 201.9 ps
     - 170.0, 197.9 ps
     - 178.4, 205.4 ps
     - 171.3, 201.0 ps
   * - read data hold margin at SS (above 0)
     - +29.0 ps
     - +34.8 ps
     - +21.3 ps
     - +29.0 ps
   * - read data hold margin at FF (above 0)
     - +82.7 ps
     - +88.5 ps
     - +77.6 ps
     - +85.1 ps

``u_directory.gate.gate/CLK`` reads 7.2 ps (base) and 7.3 ps (ECO) at TT. The least read data
margin is on cache macro 11 (``read_data[30]``) at both corners and on both levels.

Every register tree gate at TT, release 1.1 (route-7, from route-8's record, which ran the present
clock report on route-7's databases) and release 1.2 (route-10):

.. list-table::
   :header-rows: 1

   * - Register tree gate
     - route-7 base, ECO
     - route-10 net (wire)
     - route-10 base, ECO
   * - ``g_lane[0].u_lane.gate``
     - 42.8, 44.7 ps
     - ``clock_gate_buffer_0_net`` (0.2 um)
     - 7.1, 7.2 ps
   * - ``g_lane[1].u_lane.gate``
     - 22.6, 23.4 ps
     - ``clock_gate_buffer_1_net`` (0.2 um)
     - 7.1, 7.1 ps
   * - ``g_lane[2].u_lane.gate``
     - 20.1, 20.8 ps
     - ``clock_gate_buffer_2_net`` (0.3 um)
     - 7.6, 7.7 ps
   * - ``g_lane[3].u_lane.gate``
     - 14.2, 14.5 ps
     - ``clock_gate_buffer_3_net`` (0.2 um)
     - 6.5, 6.5 ps
   * - ``u_cache.u_clock_gate.gate``
     - 20.4, 21.1 ps
     - ``clock_gate_buffer_4_net`` (0.3 um)
     - 7.1, 7.1 ps
   * - ``u_directory.gate.gate``
     - 57.3, 60.0 ps
     - ``clock_gate_buffer_5_net`` (0.2 um)
     - 7.2, 7.3 ps
   * - ``u_scratch.u_clock_gate.gate``
     - 7.6, 7.7 ps
     - ``delaynet_2_clk`` (10.3 um), not buffered
     - 8.2, 8.4 ps
   * - ``u_sequencer.u_clock_gate.gate``
     - 15.7, 16.1 ps
     - ``clock_gate_buffer_6_net`` (0.2 um)
     - 7.2, 7.3 ps

The 44 SRAM-side gates read 16.6 to 18.3 ps (base) and 16.7 to 18.5 ps (ECO) on route-10, against
16.9 to 18.7 and 17.0 to 18.8 ps on route-7; their trunk was not changed. The full tables are in
each level's ``reports/clock_report.rpt``.

Mean register arrival and port register spread (the clock report; sign-off's runs give the same
means):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - base mean
     - base farthest port register
     - ECO mean
     - ECO farthest port register
   * - ``clk`` SS
     - 358.2 ps
     - 38.2 ps (519 registers)
     - 364.7 ps
     - 39.2 ps
   * - ``clk`` TT
     - 265.5 ps
     - 23.4 ps
     - 270.1 ps
     - 23.9 ps
   * - ``clk`` FF
     - 214.2 ps
     - 15.1 ps
     - 217.7 ps
     - 15.3 ps
   * - ``hclk`` SS
     - 153.8 ps
     - 2.4 ps (79 registers)
     - 158.3 ps
     - 2.4 ps
   * - ``hclk`` TT
     - 122.8 ps
     - 2.1 ps
     - 126.5 ps
     - 2.2 ps
   * - ``hclk`` FF
     - 105.9 ps
     - 2.0 ps
     - 109.2 ps
     - 2.1 ps

Timing, power and IR
====================

Worst slack per mode and corner on sign-off's extraction, from the clean run's sign-off runs
signoff-10 and signoff-eco-7 (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - base setup
     - base hold
     - ECO setup
     - ECO hold
   * - ``func`` SS
     - +14.9 ps
     - +12.6 ps
     - +15.1 ps
     - +13.1 ps
   * - ``func`` TT
     - +162.0 ps
     - +11.3 ps
     - +159.4 ps
     - +11.9 ps
   * - ``func`` FF
     - +239.6 ps
     - +10.0 ps
     - +232.7 ps
     - +10.1 ps
   * - ``shift`` SS
     - +753.6 ps
     - +12.6 ps
     - +745.8 ps
     - +13.1 ps
   * - ``shift`` TT
     - +915.0 ps
     - +11.3 ps
     - +910.3 ps
     - +11.9 ps
   * - ``shift`` FF
     - +1004.3 ps
     - +10.0 ps
     - +1001.1 ps
     - +10.1 ps

The worst hold is at FF on both levels (``u_cache.g_macro[8].u_sram.read_data[60]`` to
``u_cache.g_macro[10].u_sram.read_data[9]``'s SI pin on the base level); the worst setup is
``state_ready`` to ``u_step.state_data[27]`` at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 base
     - route-10 ECO
   * - power at TT, workload run (goal 82 mW)
     - 79.819 mW
     - 80.037 mW
   * - clock network
     - 5.63 mW
     - 5.71 mW
   * - synthesis cells
     - 78,143
     - 78,143
   * - placed cells (sign-off's count)
     - 85,336
     - 85,350
   * - cell area
     - 11,609.2 um2
     - 11,610.8 um2
   * - utilization at placement (own check, 55% at most)
     - 54.92%
     - 54.92% (the base level's placement)
   * - SLVT share (28% at most)
     - 11.46% (9,779 cells)
     - 11.60% (9,898 cells)
   * - wire length
     - 766,331 um
     - 766,434 um
   * - static drop VDD (3% at most)
     - 1.56%, 10.94 mV at scratch macro 5 (264.6, 138.2) um
     - 1.56%, 10.94 mV, the same point
   * - worst standard-cell VDD terminal
     - 0.93%, (229.3, 128.2) um
     - 0.94%, the same point
   * - static drop VSS (3% at most)
     - 1.30%, 9.10 mV at scratch macro 3 (264.6, 91.9) um
     - 1.30%, 9.11 mV, the same point

The drop figures are ``scripts/ir_points.py`` on the clean run's ``ir`` folders. On the base level
the stages' logs count 100 hold buffers at the clock-tree stage, 184 in the shift session, 1,329 at
global route, and 37, 6 and 4 in the three repair passes; the ECO level's start buffered no
wrapper register, and its repair added 13 and 1 cells.

Not checked
===========

Route-10's LEF abstract is byte for byte release 1.1's (route-7's) on both levels (compared by
checksum), so lef-trial-4's result holds for it. The DRC deck
judged 107 of the 532 windows in each sign-off run, with sign-off's default seed.
