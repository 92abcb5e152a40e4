Rebuilt clock tree: route-4, eco-r4, signoff-4 and the ECO level signoff-eco-2
==============================================================================

The clean run signoff-3 (``signoff_clean.rst``) ended with one miss: 546 of 10,775 clock pins over
the 60 ps clock-pin slew limit at typical, all of them SRAM wrapper registers, because each SRAM's
65 wrapper registers hung on one ``BUFx12f``.

Cause, read on signoff-3's final database
------------------------------------------

A session of its own read the final database with sign-off's typical SPEF and the TT Liberty, and
listed every clock net with a register sink. The 546 pins over the limit are all on the 22 nets
``sram_read_clock_N``. The other sink nets read at most 43.9 ps (a lane's leaf). The 22 nets fall
in two groups:

- For most macros the registers lie within about 27 x 6 um. Those nets read 43 to 54 ps, close to
  the limit, from the driver's own slew into 65 pins.
- For the macros of two pairs the placer spread the registers over 98 x 59 um to 126 x 69 um,
  towards their loads. Those nets read 199 to 253 ps.

The macros' own clock pins on ``sram_clock_N`` read 76 to 184 ps. The check counts only register
clock pins (10,775, the scan flops), so those pins are not part of the miss. They are a weakness,
and they are listed under "Open" below.

Change (commit 98c654a, ``flow/cts.tcl``)
------------------------------------------

Each macro's registers now hang on a binary tree of SLVT ``BUFx6f``. The registers are halved at
the median of their longer side, and each half gets a buffer at its centre. A pair takes the
fewest levels, from 2 to 4, at which every leaf of both its macros spans at most 20 um (width plus
height). On this placement two pairs took 2 levels, three took 3 and six took 4, which is 468
buffers. The ``BUFx2`` chain between the pair's gate and its trees is sized as before.

The tree stage's own lines::

   cts: pair 0, 4 buffers, wrapper registers -17.1 ps from the tree mean at FF
   ...
   cts: pair 10, 0 buffers, wrapper registers -8.5 ps from the tree mean at FF
   cts: ff tree register mean 245.2 ps, least SRAM advance 82.1 ps
   cts: ss tree register mean 423.9 ps, least SRAM advance 185.3 ps

Pair 10 needs no chain buffer and lands 8.5 ps ahead of the mean, outside the 10 to 20 ps window
on the late side. The loop only adds delay, so it leaves that pair as it is.

route-4 and eco-r4
------------------

``make -j2 signoff`` ran in the clean clone of signoff-3, on 8 threads a stage, pulled to commit
98c654a. Synthesis, floorplan and placement were not built again, because their inputs' content
had not changed. The stages from the clock tree on were built again. Commits c05e70e (the floorplan
check's utilization database) and eee2713 (the open-items list) were pulled while the stages
ran. Neither is an input of a stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - setup +0.1 ps in ``func`` after repair, 1,248 SI delay cells, 457 hold buffers; shift hold
       174 buffers; 13 min 26 s
   * - global route
     - overflow 0, setup 0.0 ps, hold +13.3 ps (flow mode), 11 SI cells, 1,676 hold buffers;
       20 min 30 s
   * - detailed route
     - 0 violations; 36 min 31 s
   * - flow extraction, before the routed repair
     - setup -13.6 ps at SS (TNS -258.7 ps), hold -0.7 ps at FF and -4.2 ps at SS, 3 slew pins
   * - routed repair, pass 1
     - 85 swapped, 1 resized, 67 added; DRT-1231 on an SI pin, then 0 markers in a new session;
       setup +4.0 ps, hold +0.6 ps at FF and -2.4 ps at SS
   * - routed repair, pass 2
     - 14 swapped, 12 added, 409 nets, 0 markers in the first round; setup +15.7 ps, hold +8.3 ps
       at FF and +9.8 ps at SS, 0 slew pins

The hold buffers after the tree fell from 782 on route-3 to 457, and those at global route from
2,271 to 1,676. The SI delay cells stayed about the same (1,212 on route-3, 1,248 here).

signoff-4: the base level's sign-off
-------------------------------------

``signoff run signoff/eie_engine.toml`` inside the same make, at commit eee2713::

   SIGNOFF FAIL eie_engine (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

``record`` failed on its pending row alone. Every recorded figure lay within 2% of signoff-3's,
and the check asked for the row to go. It went (commit 5c48948).

Clock-pin slew (``clocks``, items ``slew/func/TT`` and ``slew/shift/TT``)::

   58.905 ps (at most 60), u_cache.g_macro[12].u_sram.read_data[36]$_DFFE_PP_/CLK; 0 of 10775 pins over

That pin lies 67.5 um from its leaf buffer (``sram_read_clock_buffer_4_1_1_0_1``). Its leaf of four
registers spans more than 20 um even at 4 levels. The next farthest registers lie 57, 50 and
43 um from their leaves and read under 50 ps. The margin of 1.1 ps is thin, and the ECO level
needed a repair of its own (below).

Timing, sign-off (ns)::

   setup_slack_func_SS_ns 0.015658   setup_slack_shift_SS_ns 0.801747
   setup_slack_func_TT_ns 0.156062   setup_slack_shift_TT_ns 0.947063
   setup_slack_func_FF_ns 0.228883   setup_slack_shift_FF_ns 1.026794
   hold_slack_func_SS_ns  0.009793   hold_slack_shift_SS_ns  0.009793
   hold_slack_func_TT_ns  0.011846   hold_slack_shift_TT_ns  0.011846
   hold_slack_func_FF_ns  0.008768   hold_slack_shift_FF_ns  0.008768

No endpoint misses, so TNS is 0 in every mode and corner. Other checks::

   electrical 13/13  data slew worst 0.3059 ns at SS (limit 0.32), capacitance worst 17.06 fF
   ir         2/2    drop/VDD 2.1389 % (15.0 mV) at sram_clock_gate_3, drop/VSS 1.5026 % (10.5 mV)
   drc        3/3    0 violations (47,574 markers in rules that stock blocks break too)
   lvs        7/7    0 shorts, 0 of 87,868 nets open
   clocks 16/16, slack 36/36, rtl 7/7, equiv 6/6, gatesim 24/24, placement 4/4, macros 7/7

The VDD drop rose from 1.81% on signoff-3 to 2.14%, and its worst point moved to a pair's clock
gate. Why was not read; the limit is 3%.

Figures: 86,474 placed cells, 72,089 logic cells, utilisation 56.05% (sign-off's count on the
final database), clock latency 0.409 ns and skew 122.8 ps at SS, power 97.6 mW.

Own checks (``make final-checks``), all PASS::

   utilization: 54.88% of the core in place.odb (target 54 +- 1)
   slvt_share: 10.74% SLVT (9284 of 86474 cells), limit 28.0%
   m7_reservation: 33.27% of M7 reserved, 16 to 16 in every 48 tracks (grid and routing)
   scan_shift_sim: 32 chains shift through, lengths 103 to 345 flops

Clock figures (``scripts/clock_report.tcl`` on ``final.odb`` with its SPEF)::

   clk   ss  registers  10672  insertion mean  408.5,  332.3 to  455.1  skew 122.8 ps
   clk   ss    tree      9242  insertion mean  413.6,  390.3 to  446.1  skew  55.8 ps
   clk   ss    sram read 1430  insertion mean  375.7,  332.3 to  455.1  skew 122.8 ps
   clk   ss  SRAM clock advance, least  189.1 ps, target 140 ps
   clk   ff  registers  10672  insertion mean  237.8,  195.6 to  271.6  skew  75.9 ps
   clk   ff  SRAM clock advance, least   92.6 ps, target 70 ps
   hclk  ss  registers    103  skew 6.6 ps;  hclk ff skew 5.5 ps
   hold at SRAM inputs, ss, worst slack 201.1 ps; ff, 73.7 ps

Record and release runs of the base level
------------------------------------------

Two whole runs on the same build at commit 5c48948, the record row gone from ``signoff/pending``.
Each ran on 4 cores, side by side, and took about 47 minutes::

   signoff run signoff/eie_engine.toml -j 4 --record --out build/signoff/record
   SIGNOFF PASS eie_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/eie_engine.toml -j 4 --release --out build/signoff/release
   SIGNOFF PASS eie_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run wrote the base level's rows of ``runs/signoff.csv`` (commit fd00e5f). The release
run's ``record`` check passed 18 of 18 figures. Its figures equal the record run's.

The kit-update ECO level on route-4 (signoff-eco-2)
----------------------------------------------------

A first build of the ECO level on signoff-4's final database was stopped during its second pass.
Its start database, read with the flow's extraction on the updated kit, gave 64.3 ps of clock-pin
slew at typical on ``u_cache.g_macro[12].u_sram.read_data[36]``, the register that read 58.9 ps on
the base level. The ECO keeps the clock tree, so that level would have failed ``clocks``. In the
same session, swapping that register's leaf driver for ``BUFx8``, ``BUFx12f``, ``BUFx16f`` and
``BUFx24`` read 62.6, 58.9, 57.9 and 57.3 ps. The wire's own RC dominates, and a larger driver
leaves no margin.

The ECO's start stage (``flow/kit_start.tcl``, commit 8b0acad) now gives each wrapper register
more than 40 um from its leaf buffer a ``BUFx6f`` beside it, with every other cell locked.
That is four registers, 67.5, 56.8, 50.1 and 43.4 um from their leaves. The eight nets that
change lose their wires, and the routed repair's global route and route sessions route them with
its own nets. The base level's stages are unchanged, so the base is not rebuilt.

The second build's first attempt at its first pass was ended by the kernel's out-of-memory killer,
which stopped its route session (15 GB). The base level's record and release runs were using about
15 GB alongside it. The ECO was started again alone. Its stages, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's extraction on the updated kit)
   * - start
     - 4 far-register buffers, 0 placement failures
   * - before the repair
     - setup -4.0 ps at SS (TNS -27.8 ps), hold +9.4 ps at FF and +7.9 ps at SS, 1 slew pin
       (-3.2 ps)
   * - pass 1
     - 114 Vt swaps, 15 cells added, 540 nets routed (the start's eight among them), 0 markers in
       the first round; setup +4.4 ps, hold +6.7 ps at FF, 3 slew pins
   * - pass 2
     - 38 Vt swaps, 1 resized (``_111326_``, moved by legalization), 7 added, 160 nets, 0 markers
       in the first round; setup +10.0 ps, hold +3.9 ps at FF and +5.5 ps at SS, 0 slew pins
   * - final
     - the same figures as pass 2

The raised capacitance cost 19.7 ps of setup at SS, from +15.7 to -4.0 ps before the repair. The
ECO made 152 Vt swaps, resized one cell, added 26 cells (4 at the start, 15 and 7 in the passes) and
routed 700 nets again. On the ECO's final database with its flow SPEF, no register clock net read
more than 45.4 ps at typical. The macros' own clock nets ``sram_clock_N`` were left out of that
reading, because the check does not judge them.

Sign-off of the ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~

The make's own plain sign-off run of the ECO level was stopped at its start. The record run and
the release run took its place, side by side on 7 cores each, at commit c12c3c6. By then the moved
cell was named under ``[frozen]`` and the ECO level's record row was gone from
``signoff/pending``::

   signoff run signoff/eie_engine_eco.toml -j 7 --record --out build/signoff/record_eco
   SIGNOFF PASS eie_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/eie_engine_eco.toml -j 7 --release --out build/signoff/release_eco
   SIGNOFF PASS eie_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Timing, sign-off (ns)::

   setup_slack_func_SS_ns 0.010758   setup_slack_shift_SS_ns 0.794223
   setup_slack_func_TT_ns 0.150692   setup_slack_shift_TT_ns 0.942385
   setup_slack_func_FF_ns 0.224753   setup_slack_shift_FF_ns 1.02391
   hold_slack_func_SS_ns  0.006169   hold_slack_shift_SS_ns  0.006169
   hold_slack_func_TT_ns  0.004309   hold_slack_shift_TT_ns  0.004309
   hold_slack_func_FF_ns  0.004993   hold_slack_shift_FF_ns  0.004993

TNS is 0 in every mode and corner. Other items::

   clocks     slew/func/TT 32.153 ps (at most 60), u_cache.macro_write[15]$_DFF_P_/CLK; 0 of 10775 pins over
   frozen     pins, pin_order, outline, logic, placement: 0 changes; 0 except names that match no change
   electrical data slew worst 0.3019 ns at SS, capacitance worst 17.42 fF at FF
   ir         drop/VDD 2.1771 % (15.2 mV) at sram_clock_gate_3, drop/VSS 1.5034 % (10.5 mV)
   drc        0 violations (47,630 markers in rules that stock blocks break too)

Figures: 86,500 placed cells, utilisation 56.06% (sign-off's count on the final database), clock
latency 0.415 ns and skew 142.4 ps at SS, power 97.9 mW.

Own checks (``make eco-checks``), all PASS::

   banned_cells: none of 78 banned cells among 621244 instances of build/eco/final.odb
   banned_cells: none of 78 banned cells among 621301 instances of build/flow/final.odb
   utilization: 54.88% of the core in place.odb (target 54 +- 1); 56.06% on the ECO's final database
   slvt_share: 10.91% SLVT (9440 of 86500 cells), limit 28.0%
   m7_reservation: 33.27% of M7 reserved, 16 to 16 in every 48 tracks (grid and routing)
   scan_shift_sim: 32 chains shift through, lengths 103 to 345 flops

Clock figures (``scripts/clock_report.tcl`` on the ECO's ``final.odb`` with its SPEF)::

   clk   ss  registers  10672  insertion mean  414.8,  340.3 to  482.6  skew 142.4 ps
   clk   ss  SRAM clock advance, least  190.2 ps, target 140 ps
   clk   ff  registers  10672  insertion mean  241.1,  199.7 to  289.7  skew  90.0 ps
   clk   ff  SRAM clock advance, least   93.4 ps, target 70 ps
   hclk  ss  registers    103  skew 6.8 ps;  hclk ff skew 5.7 ps
   hold at SRAM inputs, ss, worst slack 203.0 ps; ff, 73.9 ps

The register skew grew from 122.8 to 142.4 ps at SS, because the latest register now arrives at
482.6 ps, against 455.1 ps on the base. Which register that is was not read. The four registers
buffered at the start now have one more buffer on their clock path, which makes them the likely
cause. Sign-off's port-register items passed (20.9 ps from the mean at SS).

No banned instance occurs on the base level either, because the base flow already keeps every
``*xp*`` cell and ``ICGx1`` out, so the ECO maps none.

Open
----

- The macros' clock pins on ``sram_clock_N`` read 76 to 178 ps at typical on signoff-4. The check
  does not judge them, and the macro's typical-only model gives no limit below the electrical
  check's 320 ps. Each pair's ``ICGx4`` drives two 25 fF macro pins and the pair's tree buffers.
- The base level passes the clock-pin slew limit by 1.1 ps. Its farthest wrapper register is 67.5
  um from its leaf buffer. The ECO level's start buffers such registers, but the base does not,
  because that would need its clock tree built again.
- ``duplicates`` finds the bounding-box code repeated in ``flow/cts.tcl`` (``split_terms`` and
  ``span``). Merging them changes the clock tree stage's input, so make would rebuild the signed-off
  layout from the tree on. It was left for the next rebuild.
- The VDD drop's worst point moved to ``sram_clock_gate_3`` (2.14%, from 1.81% at a macro on
  signoff-3). Why was not read.
