========================================
route-9: read data steering with SS in view
========================================

Route-9 is ``make -j2 signoff`` from a fresh clone of commit 802573a with ``build`` an empty link,
started at 05:29 and ended at 08:52 (3 h 23 min, exit 2). Commit 802573a changes one thing against
route-8 (68af938): the clock-tree stage takes a read-gate delay buffer out again when it leaves the
latest read data register of its macro less than 40 ps of margin at SS with placement parasitics
(specification, section SRAM clock advance). The RTL, the outline, the pins and the macro placement
are release 1.1's. Synthesis gave route-8's netlist again, 78,143 cells, and the clock-tree stage's
output equals the trial's below byte for byte.

Route-9 closes the read data margin at SS on both levels, and fails sign-off on both levels on the
port registers of ``clk``, which lie up to 63.5 ps (base) and 65.4 ps (ECO) from the mean arrival
at SS against the 62.5 ps bar. It is not released. No record or release run was made on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - signoff-9 (in the clean run)
     - base
     - SIGNOFF FAIL, 27 passed, failed: clocks (``port_skew/func/SS/clk``: 63.492 ps, 13 of 520
       port registers over 62.5 ps); record 18 of 18
   * - signoff-eco-6 (in the clean run)
     - ECO
     - SIGNOFF FAIL, 27 passed, failed: frozen (4 cells that the ECO resized were moved by
       legalization: ``_120762_``, ``fanout1767``, ``fanout1793``, ``fanout2497``) and clocks
       (``port_skew/func/SS/clk``: 65.392 ps, 16 of 520 over)
   * - own clock report
     - base
     - FAIL: port registers of ``clk`` 63.5 ps from the mean at SS (5.1%); everything else passes
   * - own clock report
     - ECO
     - FAIL: port registers of ``clk`` 65.4 ps (5.2%); everything else passes

The frozen miss is of the kind that route-8's ECO level met (two cells there); its exception list
follows each build and was not extended for route-9.

Read data margin
================

From the clock report of the clean run (flow extraction at SS and FF, sign-off's parasitics at TT):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 base
     - route-8 ECO
     - route-9 base
     - route-9 ECO
   * - read data hold margin at SS (above 0)
     - +2.7 ps
     - -3.2 ps
     - +29.0 ps
     - +21.3 ps
   * - read data hold margin at FF (above 0)
     - +72.4 ps
     - +68.9 ps
     - +82.7 ps
     - +77.6 ps
   * - least SRAM advance at FF (bar 70 ps)
     - 90.2 ps
     - 89.3 ps
     - 86.0 ps
     - 86.2 ps
   * - least SRAM advance at SS
     - 180.5 ps
     - 180.6 ps
     - 176.4 ps
     - 178.4 ps
   * - greatest SRAM advance at SS (reported; clock to output 196.2 ps)
     - 200.6 ps
     - 203.4 ps
     - 201.9 ps
     - 205.4 ps
   * - SRAM clock pins at TT, worst (bar 60 ps)
     - 45.9 ps
     - 46.2 ps
     - 44.7 ps
     - 45.0 ps
   * - register and gate clock pins at TT, worst (bar 50 ps)
     - 29.1 ps
     - 30.1 ps
     - 30.7 ps
     - 31.7 ps

The least margin is cache macro 11's ``read_data[30]`` on both levels, as on route-8. The stage
took out five buffers, each the only one of its macro; its log numbers the macros in database
order, so its macros 1, 2, 3, 5 and 14 are cache macros 10, 11, 12, 14 and 8. The estimate the
stage printed with the buffer in (30.9, 13.2, 20.0, 30.7 and 37.3 ps) agrees within 3 ps with
the clock report on route-8's clock-tree database (33.7, 16.2, 20.2, 33.0 and 38.2 ps). With the
buffers out, the least margin at that stage is 44.2 ps (cache macro 15, which kept its one buffer
at 43.0 ps), and those macros' registers lead the tree by 46.5 to 51.3 ps at FF.

Cache macro 11 lost 20.5 ps of its margin on the base level and 28.2 ps on the ECO level between
the clock-tree stage (49.4 ps) and the final database, more than route-8's 13.5 and 19.4 ps. The
40 ps floor therefore leaves 21 ps on the ECO level, not the 25 to 30 ps first expected.

Port registers of clk
=====================

Sign-off and the clock report hold the port registers of ``clk`` within 5% of the period
(62.5 ps) of the mean register arrival at SS, since the SDC measures every port budget from that
mean. The clock report's mean at SS was 360.8 ps on the base level. The arrival of each of the 519
port registers that the clock report finds, less the mean (a copy of ``scripts/clock_report.tcl``
that lists them, run on route-9's base ``final.odb``):

- the 16 ``u_directory.refill_key`` registers, which drive ``miss_pattern``: +62.2 to +63.5 ps;
- the next three, ``u_directory.miss_waiting``, ``refill_requested`` and ``event_miss_accepted``:
  +37.5 to +37.7 ps;
- every other port register: -8.4 to +18.2 ps.

The ``refill_key`` registers share the leaf ``clkbuf_leaf_22_u_directory.gate.gated_clk`` below the
directory gate. Their clock path at SS on the base level, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Cell
     - route-8
     - route-9
   * - ``clock_delay_1``, ``clock_delay_0`` (BUFx2)
     - 23.2, 47.3 ps
     - 23.4, 49.7 ps
   * - ``clkbuf_0_clk``, ``delaybuf_8/9/10_clk``, ``clkbuf_1_0_0_clk`` (BUFx12f)
     - 114.3 ps
     - 115.0 ps
   * - ``delaybuf_7_clk`` (BUFx12f, a balance buffer of the tree builder)
     - 29.0 ps
     - 28.6 ps
   * - ``clock_gate_buffer_5`` (BUFx6f SLVT)
     - 20.7 ps
     - 21.2 ps
   * - ``u_directory.gate.gate`` (ICGx2)
     - 17.5 ps
     - 17.4 ps
   * - ``clkbuf_0_u_directory.gate.gated_clk``
     - 20.0 ps
     - 20.1 ps
   * - ``clkbuf_2_2_0_u_directory.gate.gated_clk`` (8 loads, 43 to 45 fF, 54 to 56 ps of slew)
     - 39.8 ps
     - 40.7 ps
   * - ``clkbuf_leaf_22_u_directory.gate.gated_clk`` (17 sinks)
     - 53.9 ps
     - 59.0 ps
   * - arrival at ``refill_key[8]``
     - 382.7 ps
     - 392.4 ps

(Arrivals in this table are the timer's late arrivals of one path, without the clock report's
averaging; the report reads 414.0 and 424.3 ps.) The leaf is slow because its input net is: the
second level of the directory's gated tree drives 45 fF with 56 ps of slew. Route-9 moved the
branch 9.7 ps later than route-8 through small load changes along it, and the mean moved 4.3 ps,
which took the farthest port register from 57.5 to 63.5 ps. The clock-tree stage had it at
50.9 ps, so the routed database added 12.6 ps.

Two trials of the clock-tree stage from route-9's placement, read with the clock report on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - farthest port register at SS
     - least read data margin at SS
     - least advance at FF
     - hold buffers of the stage's repair
   * - route-9 as built (802573a)
     - 50.9 ps
     - 44.2 ps
     - 75.6 ps
     - 101
   * - gate buffers fed like their driver
     - 57.3 ps
     - 44.2 ps
     - 72.8 ps
     - 143
   * - late port registers moved up (618b4ed)
     - 36.0 ps
     - 44.2 ps
     - 75.9 ps
     - 100

Feeding each gate buffer from its driver's input took ``delaybuf_7_clk`` out of the directory's
path, but it took a buffer out of every gated branch, the lanes included. The register mean fell,
the stage put a third delay buffer ahead of the register tree to keep the SRAM advance, and the
directory's registers stayed as far from the mean as before. It was not kept.

Commit 618b4ed moves the late port registers instead. After the tree, port registers more than
40 ps after the mean at SS with placement parasitics move, one group per leaf, to a buffer of the
leaf's size beside them, fed like the leaf; while the group stays late, that buffer is fed one
level higher. From route-9's placement the farthest port register read 50.9 ps before the step,
52.7 ps with the ``refill_key`` group on a buffer fed like its leaf, and 44.2 ps with that buffer
fed from ``clknet_0_u_directory.gate.gated_clk``. The three registers on
``clkbuf_leaf_9_u_directory.gate.gated_clk`` were then still over 40 ps; they took a buffer of
their own, and the farthest port register fell to 36.0 ps. The
read data margins and the SRAM advance are as in route-9.

Routed trial of the port register step
======================================

Port-trial-1 built the base level of commit 618b4ed through detailed routing: ``make base-signoff``
in a fresh clone of 618b4ed whose build held a copy of route-9's synthesis, floorplan and placement
(identical inputs, so only the stages from the clock tree on ran again, at 8 threads). Its
clock-tree database equals the trial's above byte for byte, and so does the one of 6f1b5fd, which
only moves the port register search into a procedure that the clock report shares. The clock
report was read on the routed database before the routed repair (``eco_input.odb``, with the
flow's extraction at every corner), and on route-9's database at the same point for comparison:

.. list-table::
   :header-rows: 1

   * - Figure, routed, before the routed repair
     - route-9 (802573a)
     - port-trial-1 (618b4ed)
   * - port registers of ``clk``, farthest from the mean at SS (bar 62.5 ps)
     - 63.7 ps, fails
     - 38.4 ps
   * - read data hold margin at SS (above 0)
     - +28.9 ps
     - +35.7 ps
   * - read data hold margin at FF (above 0)
     - +82.7 ps
     - +89.3 ps
   * - least SRAM advance at FF (bar 70 ps)
     - 86.8 ps
     - 82.3 ps
   * - least and greatest SRAM advance at SS
     - 177.9 and 203.5 ps
     - 172.4 and 197.6 ps
   * - SRAM clock pins at TT, worst (bar 60 ps)
     - 44.7 ps
     - 44.4 ps
   * - register and gate clock pins at TT, worst (bar 50 ps)
     - 30.7 ps
     - 28.8 ps
   * - hold buffers at the clock-tree stage, shift session, global route
     - 101, 184, 1,371
     - 100, 184, 1,329

On route-9 the routed repair and fill moved the port figure from 63.7 to 63.5 ps. On port-trial-1's
final database the clock report (flow extraction at every corner, TT included, since its sign-off
run had not ended) passes every item: port registers of ``clk`` 38.3 ps (3.1%), read data margin
+34.8 ps at SS and +88.5 ps at FF, least SRAM advance 82.2 ps at FF and 172.0 ps at SS (greatest
197.8 ps), SRAM clock pins 44.2 ps and register and gate pins 28.8 ps at TT. Its sign-off run (in the trial, ``../shared``
absent, so ``lock`` not applicable) gave SIGNOFF FAIL with 27 passed: ``clocks`` passed 16 of 16,
port skew included, and ``slack`` failed on one hold endpoint at SS, ``fill_data[15]`` to
``u_sequencer.u_fill.beat_data[15]``, by 1.25 ps in ``func`` and ``shift``. The flow's own final
report already showed hold misses, -3.4 ps at SS and -0.8 ps at FF, so the routed repair left
them; on route-9 it ended at +15.3 and +8.4 ps. In sign-off's path at SS the input delay (0 at
``-min``) counts from the reference register that the SDC takes at the mean arrival,
``u_regfile.sources[5][23]``, whose clock arrives at 331.3 ps; the data then passes one input
buffer (40.4 ps) and reaches ``beat_data[15]``, whose clock arrives at 380.3 ps, 8 ps of
uncertainty and 0.9 ps of hold time later. This was not analysed further. Setup +8.1 ps, power
79.817 mW, SLVT 11.46%, utilization 54.92% at placement. The own checks after the sign-off run
were stopped, and the ECO level of 618b4ed was not built.

Timing, power and IR
====================

Worst slack per mode and corner on sign-off's extraction (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - base setup
     - base hold
     - ECO setup
     - ECO hold
   * - ``func`` SS
     - +11.5 ps
     - +15.3 ps
     - +13.6 ps
     - +14.0 ps
   * - ``func`` TT
     - +156.2 ps
     - +11.5 ps
     - +150.4 ps
     - +9.7 ps
   * - ``func`` FF
     - +229.6 ps
     - +9.1 ps
     - +221.9 ps
     - +10.0 ps
   * - ``shift`` SS
     - +753.9 ps
     - +15.3 ps
     - +744.4 ps
     - +14.0 ps
   * - ``shift`` TT
     - +914.3 ps
     - +11.5 ps
     - +908.9 ps
     - +9.7 ps
   * - ``shift`` FF
     - +1003.0 ps
     - +9.1 ps
     - +999.5 ps
     - +10.0 ps

Power at TT 79.825 mW (base) and 80.042 mW (ECO), against the 82 mW goal. Static drop with ideal
supplies on the M9 pins: VDD 1.56% on both levels (at scratch macro 5), VSS 1.30%. Wire length
766,360 um. On the base level the stages' logs count 101 hold buffers at the clock-tree stage, 184
in the shift session, 1,371 at global route and 48, 14 and 1 in the ECO passes.

Not checked
===========

Route-9's LEF was not compared with release 1.1's, and no layout picture was drawn for it, since
it is not released.
