========================================
route-8: the clean run of release 1.2
========================================

Route-8 is ``make -j2 signoff`` from a fresh clone of commit 68af938 with ``build`` an empty link,
started at 00:37 and ended at 03:38 (3 h 01 min, exit 2). Commit 68af938 adds four changes to
release 1.1's flow:

- the canonical design is sorted before the main synthesis (``synth_repeat.rst``);
- the core grid's straps end 1.5 um from the macros' top and bottom edges (``power_grid_rows.rst``);
- each register tree clock gate more than 15 um from its driver gets a buffer beside it
  (specification, section SRAM clock advance);
- the clock report holds register and clock gate pins to 50 ps at TT, tables every gate, and
  judges the least SRAM advance at SS against the macro's clock to output.

The RTL, the outline, the pins and the macro placement are release 1.1's, and the frozen check
passed on both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - signoff-8 (in the clean run)
     - base
     - SIGNOFF FAIL, 27 passed, failed: record (figures moved: synthesis 78,848 to 78,143 cells,
       wire length 736,578 to 766,147 um)
   * - signoff-eco-5 (in the clean run)
     - ECO
     - stopped by the kernel for lack of memory about 4 minutes into its run, while a first record
       run of the ECO level and the base level's release run ran beside it; no verdict. The ECO
       level's own checks ran on.
   * - record-8, ``--record`` at commit 68af938
     - base
     - SIGNOFF PASS, 27 passed; ``runs/signoff.csv`` committed as 5bbae42
   * - release-8, ``--release`` at commit 5bbae42
     - base
     - SIGNOFF PASS, 28 passed, nothing open
   * - record-eco-5, ``--record`` at commit 6f8b18e
     - ECO
     - SIGNOFF PASS, 28 passed; ``runs/signoff.csv`` committed as 0d54569
   * - release-eco-5, ``--release`` at commit 0d54569
     - ECO
     - SIGNOFF PASS, 29 passed, nothing open

Two resized cells of the ECO level's first repair pass were moved by legalization within their rows
(``_082797_`` by 0.108 um and ``fanout2432`` by 0.702 um), and a first record run of the ECO level
failed the frozen placement on them. The ECO configuration excepts them since 6f8b18e, with its
reason. The record and release runs read route-8's build unchanged: the commits after 68af938 touch
only ``signoff/``, ``runs/``, ``scripts/`` and documents, which no stage hashes.

Both levels pass sign-off with ``--release``. The own clock report fails on the ECO level: the read
data hold margin at SS is -3.2 ps (below). Release 1.2 is therefore not declared.

.. image:: signoff_8.png

Timing
======

Worst slack per mode and corner on sign-off's extraction (record-8 and record-eco-5; TNS is 0 in
every mode and corner of both):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - base setup
     - base hold
     - ECO setup
     - ECO hold
   * - ``func`` SS
     - +14.3 ps
     - +5.7 ps
     - +15.0 ps
     - +11.7 ps
   * - ``func`` TT
     - +158.8 ps
     - +9.4 ps
     - +157.1 ps
     - +10.0 ps
   * - ``func`` FF
     - +236.2 ps
     - +8.8 ps
     - +230.3 ps
     - +10.2 ps
   * - ``shift`` SS
     - +753.5 ps
     - +5.7 ps
     - +745.8 ps
     - +11.7 ps
   * - ``shift`` TT
     - +914.6 ps
     - +9.4 ps
     - +910.0 ps
     - +10.0 ps
   * - ``shift`` FF
     - +1003.6 ps
     - +8.8 ps
     - +1000.3 ps
     - +10.2 ps

The worst hold fell from release 1.1's +10.3 ps (FF) to +5.7 ps (SS). The excerpts of every mode
and corner, with the worst setup and hold path, the ten worst endpoints and each path group's worst
slack, are ``timing_release_8_base.rst`` and ``timing_release_8_eco.rst``, written by
``scripts/timing_excerpts.py`` from release-8 and record-eco-5.

Clock gates
===========

From the clock report on route-7 (release 1.1) and route-8, TT, sign-off's TT parasitics. The
route-7 figures come from the present ``scripts/clock_report.tcl`` run on release 1.1's final
databases with release-7's and release-eco-4's TT parasitics. Wire is the routed length of the
gate's clock net.

.. list-table::
   :header-rows: 1

   * - Register tree gate
     - route-7 net (wire)
     - route-7 base
     - route-7 ECO
     - route-8 net (wire)
     - route-8 base
     - route-8 ECO
   * - ``g_lane[0].u_lane.gate``
     - ``clknet_1_0_0_clk`` (124.4 um)
     - 42.8 ps
     - 44.7 ps
     - ``clock_gate_buffer_0_net`` (0.2 um)
     - 7.2 ps
     - 7.3 ps
   * - ``g_lane[1].u_lane.gate``
     - ``delaynet_7_clk`` (51.9 um)
     - 22.6 ps
     - 23.4 ps
     - ``clock_gate_buffer_1_net`` (0.2 um)
     - 7.2 ps
     - 7.2 ps
   * - ``g_lane[2].u_lane.gate``
     - ``delaynet_7_clk`` (51.9 um)
     - 20.1 ps
     - 20.8 ps
     - ``clock_gate_buffer_2_net`` (0.3 um)
     - 7.8 ps
     - 7.9 ps
   * - ``g_lane[3].u_lane.gate``
     - ``delaynet_4_clk`` (31.0 um)
     - 14.2 ps
     - 14.5 ps
     - ``clock_gate_buffer_3_net`` (0.2 um)
     - 6.5 ps
     - 6.5 ps
   * - ``u_cache.u_clock_gate.gate``
     - ``delaynet_6_clk`` (49.1 um)
     - 20.4 ps
     - 21.1 ps
     - ``clock_gate_buffer_4_net`` (0.3 um)
     - 7.0 ps
     - 7.0 ps
   * - ``u_directory.gate.gate``
     - ``clknet_1_0_0_clk`` (124.4 um)
     - 57.3 ps
     - 60.0 ps
     - ``clock_gate_buffer_5_net`` (0.2 um)
     - 7.2 ps
     - 7.3 ps
   * - ``u_scratch.u_clock_gate.gate``
     - ``delaynet_3_clk`` (9.4 um)
     - 7.6 ps
     - 7.7 ps
     - ``delaynet_2_clk`` (9.9 um), not buffered
     - 7.9 ps
     - 8.0 ps
   * - ``u_sequencer.u_clock_gate.gate``
     - ``clknet_1_1_0_clk`` (30.4 um)
     - 15.7 ps
     - 16.1 ps
     - ``clock_gate_buffer_6_net`` (0.2 um)
     - 7.1 ps
     - 7.1 ps

The 44 SRAM-side gates (the clock gate and the read gate of each wrapper) hang on the eleven
``sram_clock_station_*_net`` nets, 1.0 to 7.8 um of wire each. They read 16.9 to 18.7 ps on
route-7's base level, 17.0 to 18.8 ps on its ECO level, 16.5 to 18.4 ps on route-8's base level and
16.6 to 18.5 ps on its ECO level. Their trunk was not changed. The full tables are in each level's
``reports/clock_report.rpt``.

The worst register and clock gate pins at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - route-7 register
     - route-7 gate
     - route-8 register
     - route-8 gate
   * - base kit
     - 30.8 ps
     - 57.3 ps (``u_directory.gate.gate``)
     - 29.1 ps (``g_lane[0].u_lane.saved_sum[2][24]``)
     - 7.9 ps (``u_scratch.u_clock_gate.gate``)
   * - updated kit (ECO level)
     - 32.0 ps
     - 60.0 ps (``u_directory.gate.gate``)
     - 30.1 ps (``g_lane[0].u_lane.saved_sum[2][24]``)
     - 8.0 ps (``u_scratch.u_clock_gate.gate``)

The 50 ps bar failed on route-7's base and ECO databases (57.3 and 60.0 ps) and passed on both
levels of route-8.

The buffers add one cell to seven gated branches. The register tree's skew at SS rose from 158.6
to 175.6 ps, the mean ``clk`` arrival at SS from 349.5 to 356.5 ps, and the port registers'
farthest arrival from the mean at SS from 25.1 to 57.5 ps, 4.6% of the period against the 5% bar.
The latest register at SS is ``u_directory.refill_key[8]`` at 414.0 ps, behind
``clock_gate_buffer_5`` and the directory gate.

SRAM advance and read data
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 base
     - route-7 ECO
     - route-8 base
     - route-8 ECO
   * - least advance at FF (bar 70 ps)
     - 80.9 ps
     - 80.4 ps
     - 90.2 ps
     - 89.3 ps
   * - least advance at SS
     - 169.1 ps
     -
     - 180.5 ps
     - 180.6 ps
   * - greatest advance at SS (clock to output 196.2 ps)
     - 198.7 ps
     - 201.1 ps
     - 200.6 ps
     - 203.4 ps
   * - read data hold margin at SS (above 0)
     - +31.7 ps
     - +27.0 ps
     - +2.7 ps
     - -3.2 ps
   * - read data hold margin at FF (above 0)
     - +83.9 ps
     - +80.3 ps
     - +72.4 ps
     - +68.9 ps
   * - SRAM clock pins at TT, worst (bar 60 ps)
     - 44.3 ps
     - 44.6 ps
     - 45.9 ps
     - 46.2 ps

The greatest advance at SS passed the macro's clock to output on route-7 as well. The clock report
judges only the least one, because the wrapper's read data registers, whose margin is judged per
macro, are the only registers that take the macro's output.

Both margins at SS are set by ``u_cache.g_macro[11]`` and its ``read_data[30]``, which lags the macro
clock by 182.5 ps on the base level and 188.4 ps on the ECO level. Sign-off's hold slack on the same
path is +32.1 and +27.8 ps, since it counts the cells on the path. The clock-tree stage placed five of
macro 11's read data registers beside far-register buffers, against one on route-7, and steers the
registers' mean to 35 to 45 ps before the tree only at FF. The lag of the latest register grows
about 2.3 times from FF to SS. This is one attempt, and the cause has not been separated further.
The miss is an own open row in ``signoff/pending``.

The timer's hold path at SS on the base level's ``final.odb`` with the flow's extraction
(``report_checks -path_delay min -through`` the macro's ``rd_out[30]``) shows where the lag comes
from. The macro clock reaches the pin at 154.0 ps and ``rd_out[30]`` changes at 350.2 ps. The
capture clock leaves the read gate at 166.0 ps and then passes one ``BUFx2`` delay buffer (44.4 ps)
and three levels of ``BUFx6f`` (39.9, 42.7 and 47.1 ps, each driving 20 to 23 fF with 43 to 49 ps of
output slew), then the far-register buffer ``sram_read_clock_buffer_2_far_3`` (32.8 ps), and
reaches the register at 373.1 ps. The path's slack is +32.1 ps, after 20.4 ps of clock
reconvergence pessimism removal.

One trial points at the steering. We ran the clock-tree stage again from route-8's ``place.odb``
with the read registers steered to 45 to 55 ps before the tree at FF in place of 35 to 45 ps
(``read_lead`` at 55 ps in a copy of ``flow/cts.tcl``), and read the clock report on placement
parasitics. Cache macro 11 then took no delay buffer in place of one. (An earlier version of this
record said four in place of five: that was the stage's own macro 11, which numbers macros in
database order and is cache macro 5.)

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - route-8 ``cts.odb``
     - trial
   * - read data margin at SS, macro 11
     - +16.2 ps
     - +50.0 ps
   * - read data margin at FF, macro 11
     - +81.4 ps
     - +98.6 ps
   * - least advance at FF
     - 76.2 ps
     - 74.2 ps
   * - port registers of ``clk`` from the mean at SS
     - 49.8 ps
     - 50.8 ps
   * - hold buffers added by the stage's repair
     - 93
     - 109

The trial was not routed or signed off, and its effect on hold between the read registers and the
register tree after routing is unknown. The flow is unchanged.

IR drop
=======

Sign-off's static drop with ideal supplies on the M9 pins (``scripts/ir_points.py`` on the record
runs' ``ir`` folders):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 base
     - route-7 ECO
     - route-8 base
     - route-8 ECO
   * - VDD worst
     - 2.58%, 18.09 mV
     - 2.60%, 18.22 mV
     - 1.56%, 10.94 mV
     - 1.56%, 10.94 mV
   * - VDD worst point
     - ``delaybuf_12_clk`` (123.4, 138.0) um
     - the same
     - scratch macro 5 (264.6, 138.2) um
     - scratch macro 5 (264.6, 138.2) um
   * - VDD worst standard cell
     - 2.58%
     - 2.60%
     - 0.93% (``clkbuf_leaf_80_u_sequencer.gated_clk``, (229.3, 128.2) um)
     - 0.93%, the same cell
   * - VSS worst
     - 1.30%, scratch macro 3
     - 1.30%, scratch macro 3
     - 1.30%, scratch macro 3
     - 1.30%, scratch macro 3

On route-8 the north edge rail between x 79.3 and 149.5 um carries 20.8 uW (``sram_clock_station_4``
at 3.34 mV and ``delaybuf_13_clk`` at 3.12 mV), and route-8's tree put its other delay buffers in
the middle of the core (``delaybuf_7`` to ``delaybuf_10`` near y 91 um, 4.1 to 4.5 mV). The IR run
record gives the cause and the trial on route-7's database.

Power, cells and changes
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 base
     - route-7 ECO
     - route-8 base
     - route-8 ECO
   * - power at TT, workload run (goal 82 mW)
     - 79.64 mW
     - 79.85 mW
     - 79.81 mW
     - 80.03 mW
   * - clock network
     - 5.47 mW
     - 5.55 mW
     - 5.62 mW
     - 5.70 mW
   * - synthesis cells
     - 78,848
     - 78,848
     - 78,143
     - 78,143
   * - placed cells
     - 85,630
     - 85,645
     - 85,347
     - 85,366
   * - utilization at placement (54 +- 1%)
     - 54.79%
     - 54.79%
     - 54.92%
     - 54.92%
   * - SLVT share (at most 28%)
     - 11.89%
     - 12.12%
     - 11.56%
     - 11.70%
   * - hold buffers (``hold*`` cells in the final netlist)
     - 2,045
     -
     - 1,711
     - 1,716
   * - wire length
     - 736,578 um
     -
     - 766,147 um
     - 766,256 um

The base level's two repair passes on extracted parasitics made 91 and 20 Vt swaps and added 49 and
21 cells. The ECO level's start buffered no far register, and its passes made 101 and 23 Vt swaps,
resized 2 cells and added 18 and 1, with 646 and 73 nets routed again. No banned cell occurs on
either level.

Not checked
===========

- The ECO level's sign-off in the clean run was stopped by the kernel, so the clean run gave the
  ECO level no sign-off verdict of its own. Its record run is a whole sign-off run on the same
  database.
- The read data margin miss was not separated into its parts (placement of macro 11's registers,
  the far-register buffers, the FF-only steering).
- The port registers' spread of 4.6% at SS was not analysed.
