==================================
Clean run from a fresh clone
==================================

route-3 is ``make`` on a fresh clone with an empty build folder. It ran in two invocations:
``make route`` at 25b8ceb, then a fast-forward to the later commits, which touch only the stages
after detailed routing, and ``make -j2 signoff``. The stamps of every stage up to detailed
routing were unchanged after the fast-forward, so make did not rerun them. Every stage ran on 8
threads (6 for synthesis and placement).

Up to detailed routing
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 7 min
     - 1.0 GB
     - 79,002 cells and 22 macros, 10,775 flops, 24,855 um2
   * - placement
     - 10 min
     -
     - 54.88% of the core (floorplan check of the CI run on the same commit)
   * - clock tree, shift hold
     - 13 min 19 s, 45 s
     - 2.5 GB
     - setup +0.7 ps in ``func``, 1,212 SI delay cells, 782 hold buffers, 174 shift hold buffers
   * - global route and repair
     - 20 min 21 s
     - 3.3 GB
     - overflow 0, setup +0.2 ps, hold +11.8 ps (flow mode), 107 SI cells, 2,271 hold buffers
   * - detailed route
     - 33 min 13 s
     - 16.1 GB
     - 0 violations after seven iterations (35,254, 5,770, 4,963, 209, 18, 2, 2, 0)

The clock figures after the tree, placement parasitics (``scripts/clock_report.tcl`` on
``cts.odb``), against route-2 at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - ``clk`` tree insertion at SS / FF, mean
     - 462.9 / 262.8 ps
     - 423.9 / 245.2 ps
   * - tree register skew at SS / FF
     - 64.3 / 62.8 ps (routed, all registers)
     - 46.5 / 39.6 ps
   * - least SRAM advance at FF / SS
     - 100.1 / 235.8 ps
     - 79.8 / 190.7 ps
   * - hold buffers after the tree and at global route
     - 6,912 and 815
     - 956 and 2,271, with 1,319 SI delay cells
   * - ``hclk`` insertion at SS / FF, skew
     - 139.6 / 92.8 ps, 5.5 ps
     - 147.6 / 96.5 ps, 2.6 ps

Before the routed repair, the flow's own extraction of the routed database read::

   setup_slack_ss_ps -11.6
   setup_tns_ps -93.9
   hold_slack_ff_ps -0.6
   hold_slack_ss_ps -0.1
   slew_violations 0

So the slew margin of the repairs before routing cleared all 90 slew misses of route-2 (worst
slack now +2.7 ps), and the remainder for the routed repair is 11.6 ps of setup and under 1 ps of
hold.

Routed repair
=============

The repair made 70 Vt swaps and added 67 cells (16 of them delay cells behind scan inputs), and
rerouted 134 nets. Its detailed route stopped twice::

   [ERROR DRT-1231] Pin u_ahb.slave.ahb_hrdata\[15\]$_SDFFE_PP0P_/SE does not have access point

The first time the new cells abutted their neighbours. The second time they kept one site from
them, and the router still stopped on the same untouched pin. The third attempt also rerouted the
signal nets of every cell within 1.5 um of a changed cell (1,839 nets, 882 neighbouring cells) and
stopped with the same message on the same pin.

Reading the repaired database just before detailed routing (a copy of the stage that wrote it and
stopped there) showed that the pin's cell, its neighbours in its own row and the rows beside it, and
its net ``net7953`` (the ``scan_en`` branch to nine SE pins) are all as the routed database had
them. The net kept its wires, and the nearest new cell (a hold buffer) stands 13 um away. So the
delay cell behind ``scan_in[31]`` was not the cause, and why the pin lost its access point was not
found.

eco-r3-4 (commit 9ce13bf). The stage now catches DRT-1231, removes that net's wires, routes it
globally and starts the detailed route again. The first round stopped as before; the second got
past the pin, and its markers fell from 10,628 after the first iteration to 4,450 after the fourth,
then stayed at exactly 4,450 to the thirtieth (shorts, end-of-line keep-out and spacing on M2 to
M6; 689 shorts on M2 and 661 on M3 among them). The stage stopped on those markers::

   eco: 4450 detailed-route markers, routed 1, 0 unchanged cells moved

eco-r3-full, a trial outside the flow on the same repaired database: every signal wire removed,
then ``global_route`` and ``detailed_route`` with the stage's layers and settings, on 6 threads.
It ended with 0 markers in 38 min 28 s at 16.0 GB. The flow's extraction of that database read,
in the functional mode::

   worst slack max -14.0   (ps, SS)
   tns max -609.1          (ps)
   worst slack min -17.7   (ps)

So a full reroute is clean but moves timing beyond the repair's margins (15 ps setup, 10 ps hold),
and it needs a further repair round on the rerouted database. Which paths miss hold was not read;
the shift mode was not timed on it (the script read the modes in the wrong order and stopped).
The stage then fell back to that full reroute when its incremental route left markers
(commit decc572); that version did not run.

Where the 4,450 markers come from. A detailed route of one iteration, 6 threads each, on route-3's
routed database and on the repair's input database (route-3 with the stage's net renaming) counted
0 violations at 10, 20 and 30% of its iteration; both runs were ended there. The incremental route
of eco-r3-4 had counted 4,450 at 10% of its first iteration. So the markers come from the new
wires of the repair, not from the routed database, and the router left them because it did not rip
up the routed nets that those wires met.

eco-r3-ripA, a trial outside the flow on eco-r3-4's failed database (the state with 4,450
markers): the wires of the 2,375 signal nets that the markers name were removed, and
``detailed_route`` ran again on the guides that the nets already had, on 7 threads. Its markers
went 10,158, 686, 333, 8 and 0 in five iterations (11 min of routing after 4 min of pin access).
The flow's extraction of that database read, in the functional mode::

   setup_slack_ss_ps 3.5
   setup_tns_ps 0.0
   hold_slack_ff_ps 3.1
   hold_slack_ss_ps -0.3
   slew_violations 0
   slew_slack_ps 19.2
   capacitance_violations 0

The stage now does that itself (commit 487dcc5): when the incremental route leaves markers, the
nets that they name lose their wires and the detailed route runs again, while the count falls and
at most three times; only then does it remove every signal wire, and it routes them on their kept
guides without a new global route.

The marker reroute moved nets that the repair had not changed, and left hold at -0.3 ps at SS on
an SRAM read register (``u_cache.g_macro[13].u_sram.read_data[44]``, from the macro's ``rd_out``
through a NAND2 and an OAI21), which the repair had read at +10 ps. So the repair now runs in two
passes, each in a session of its own, the second on the first pass's result and its extraction
(commit b6e9711).

eco-r3-ripA-2, a trial of the second pass (``flow/eco_2.tcl``, 7 threads) with eco-r3-ripA's
database and extraction as the first pass's result: the repair read hold -0.3 ps and added 2 hold
buffers, 10 delay cells behind scan inputs whose first SI pins the reroute had brought under
30 ps, and 4 hold buffers after 21 Vt swaps for setup; 40 cells added in all, 796 nets routed.
The incremental route went 3,963, 256, 156, 22, 5 and 0 markers, with no DRT-1231 and no marker
round. The flow's extraction of the result read::

   setup_slack_ss_ps 13.2
   setup_tns_ps 0.0
   hold_slack_ff_ps 5.2
   hold_slack_ss_ps 10.3
   slew_violations 0
   capacitance_violations 0

The router's state. In a flow run of commit b6e9711 the marker round, a third detailed route in
the same session, counted 14,608, 5,136 and 4,783 markers in its first three iterations, where
eco-r3-ripA, the same reroute in a fresh session, had counted 10,158, 686 and 333; the run was
ended there. The first route of eco-r3-4's session had stopped with DRT-1231, and its second
stayed on 4,450 from the fifth iteration on. The router keeps the design that it read in its
first call of a session and does not read the removed wires again, so every detailed route of the
stage now runs in a session of its own (``flow/eco_route.tcl``, commit 9e6b944 and the fixes up
to 27a2385), each reading the database that the previous one wrote.

eco-r3-5 (commit 27a2385, the clean clone's build, 8 threads), first pass:

- The repair made the same edits as eco-r3-4: 70 Vt swaps, 67 cells added (16 delay cells behind
  scan inputs), 1,839 nets without wires.
- Route round 1 stopped with DRT-1231 on the SE pin of ``u_ahb.slave.ahb_hrdata[15]`` (net
  ``net7953``), as before.
- Route round 2, in a new session with that net's wires removed, went 6,240, 284, 145, 2 and 0
  markers in five iterations (9 min 36 s of routing).
- No marker round and no full reroute were needed. The stage took 29 min 22 s at 16.2 GB peak,
  after 2 min 46 s for the extraction of its input.
- The flow's extraction of its result (``eco_1``) read::

   setup_slack_ss_ps 4.2
   setup_tns_ps 0.0
   hold_slack_ff_ps 3.0
   hold_slack_ss_ps 3.2
   slew_violations 0
   capacitance_violations 0

eco-r3-5, second pass (``eco_2``, reports in ``reports/eco_2``): the repair read hold at 3.0 ps and
added 4 hold buffers, 3 delay cells behind scan inputs and 2 hold buffers after 15 Vt swaps for
setup; 10 cells added in all, 227 nets routed in one session, whose markers went 1,354, 33, 11, 1,
1 and 0. The stage took 18 min 47 s. The flow's extraction of ``eco.odb`` read::

   setup_slack_ss_ps 15.0
   setup_tns_ps 0.0
   hold_slack_ff_ps 5.4
   hold_slack_ss_ps 10.9
   slew_violations 0
   capacitance_violations 0

Not run
=======

The final stage, the views, the whole sign-off of both levels and the kit-update ECO level follow
in the same clean run; their results are recorded in the README and in ``runs/signoff.csv`` once
they end.
