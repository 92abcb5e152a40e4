Clean run: whole sign-off of the base level (signoff-3)
=========================================================

Run signoff-3: ``make -j2 signoff`` in a fresh clone at commit 27a2385 with an empty build folder
link, on 8 threads a stage. The routed repair of this run is eco-r3-5 (``route_clean.rst``). The
base level's ``signoff run signoff/eie_engine.toml`` ran inside it; its verdict line::

   SIGNOFF FAIL eie_engine (not signed off): 26 passed; failed: slack, clocks; open: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

- ``slack`` failed only on its pending row: every setup, hold, recovery, removal and pulse-width
  item passed (36 of 37), and the check asked for the row to go. It went (commit d4a31a0).
- ``record`` was open on its row: ``runs/signoff.csv`` held route-2's figures.
- ``clocks`` failed on clock-pin slew at the typical corner (below). It is the one miss.

A second whole run on the same build, ``signoff run signoff/eie_engine.toml --record`` at commit
d4a31a0 (the slack and record rows gone from ``signoff/pending``, the clock row added), wrote the
16 figures of ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN eie_engine (not signed off): 27 passed; open: clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Timing (sign-off, extracted, 5% OCV; ns)::

   setup_slack_func_SS_ns 0.015049   setup_slack_shift_SS_ns 0.798509
   setup_slack_func_TT_ns 0.162415   setup_slack_shift_TT_ns 0.944294
   setup_slack_func_FF_ns 0.240649   setup_slack_shift_FF_ns 1.023452
   hold_slack_func_SS_ns  0.010875   hold_slack_shift_SS_ns  0.010875
   hold_slack_func_TT_ns  0.009255   hold_slack_shift_TT_ns  0.009255
   hold_slack_func_FF_ns  0.006073   hold_slack_shift_FF_ns  0.006073

No endpoint misses setup or hold, so TNS is 0 in every mode and corner.

Clock-pin slew (check ``clocks``, item ``slew/func/TT`` and ``slew/shift/TT``)::

   252.76 ps (at most 60), u_cache.g_macro[11].u_sram.read_data[40]$_DFFE_PP_/CLK; 546 of 10775 pins over

Read on the final database with the flow's extraction (a session of its own): the pin's net
``sram_read_clock_3`` has one driver, ``sram_read_clock_buffer_3`` (BUFx12f, SLVT), and 65 loads,
the SRAM's 64 read-data registers and its ``read_pending`` register; 71 fF at SS, 41 fF of it
wire, with the driver at (70, 46) um and loads as far as (29, 7) um. The clock tree stage builds
one such buffer for each SRAM, so the far registers see the RC of a net about 80 um long. The
electrical check, whose limit is 320 ps, passes (worst the same pin, 252.8 ps at TT, 256.3 ps at
FF). The 60 ps clock-pin limit needs leaf buffers near the registers, which means building the
clock tree again and routing from there; that did not fit this run, and the miss stays open
(``signoff/pending``).

Other checks (items passed of items)::

   electrical 13/13  (data slew worst 0.2992 ns at SS against 0.32; capacitance worst 17.29 fF)
   ir         2/2    drop/VDD 1.813 % (12.7 mV), drop/VSS 1.4999 % (10.5 mV), both at
                     u_scratch.g_macro[5].u_sram.macro; static, ideal supplies on the M9 pins
   drc        3/3    0 violations; 47,345 markers in 17 rules that stock blocks break too; the deck
                     ran on 107 of 532 windows
   lvs        7/7    0 shorts, 0 of 88,421 nets open (no device-level deck for the kit)
   rtl 7/7, equiv 6/6, gatesim 24/24, routing 6/6, placement 4/4, macros 7/7, power 4/4

Figures: 87,027 placed cells, utilisation 56.08% (sign-off's count), die 276.21 x 184.14 um,
core 269.73 x 179.82 um, clock latency 0.416 ns and skew 130.9 ps at SS (the whole tree), port
skew 88 ps, power 97.0 mW (SRAM power from its Liberty).

Own checks on ``final.odb`` in the same run (``make final-checks``), all PASS::

   utilization: 54.88% of the core (target 54 +- 1)
   slvt_share: 10.14% SLVT (8826 of 87027 cells), limit 28.0%
   m7_reservation: 33.27% of M7 reserved, 16 to 16 in every 48 tracks (grid and routing)
   scan_chains: 32 chains of 103 to 345 flops, 0 flops unchained
   scan_shift_sim: 32 chains shift through, lengths 103 to 345 flops
   pin_sides: 0 pins off their edge; macro_pairs: 22 macros in 11 mirrored pairs

Clock figures from ``scripts/clock_report.tcl`` on ``final.odb`` with its SPEF::

   clk   ss  registers  10672  insertion mean  415.9,  328.0 to  458.8  skew 130.9 ps
   clk   ss    tree      9242  insertion mean  421.0,  398.2 to  458.8  skew  60.6 ps
   clk   ss    sram read 1430  insertion mean  383.3,  328.0 to  413.8  skew  85.9 ps
   clk   ss  SRAM clock advance, least  199.1 ps, target 140 ps
   clk   ff  registers  10672  insertion mean  242.4,  193.6 to  278.5  skew  84.9 ps
   clk   ff  SRAM clock advance, least   90.7 ps, target 70 ps
   hclk  ss  registers    103  skew 5.1 ps;  hclk ff skew 4.4 ps
   hold at SRAM inputs, ss, worst slack 207.0 ps; ff, 69.4 ps

The picture ``signoff_clean.png`` is this run's final database (``make final-image``).

Kit-update ECO level in the same clean run (signoff-eco-1)
----------------------------------------------------------

The ECO started from the base's ``final.odb`` on the derived kit (``make kit``: 78 banned cells,
wire capacitance raised 10% on M1 to M3 and 6% on M4 to M7). The flow's extraction of its start on
the updated kit (``build/eco/reports/eco_input_figures.rpt``) read::

   setup_slack_ss_ps -13.1     (base, same extraction on its own kit: +15.0)
   setup_tns_ps -161.2
   hold_slack_ff_ps 6.2
   hold_slack_ss_ps 9.1
   slew_violations 0, slew_slack_ps 3.8 (base 20.8)

So the capacitance change cost 28 ps of setup at SS and 17 ps of slew margin. The routed repair:

- first pass: 209 Vt swaps, 1 cell resized (``fanout1895``, which legalization moved), 27 cells
  added, 855 nets routed in one session with 0 markers; its extraction read setup +5.0 ps, hold
  +3.9 ps at FF and +2.1 ps at SS, slew slack 0.1 ps;
- second pass: 13 Vt swaps, 16 cells added, 383 nets; the first route stopped with DRT-1231 on
  ``g_lane[1].u_lane.fma.s2_addend[46]/SI`` (net ``_008117_``), and the second session, with that
  net's wires removed, ended with 0 markers; its extraction read setup +9.4 ps, hold +4.9 ps at FF
  and +3.8 ps at SS, slew slack 17.7 ps.

Banned cells (``scripts/banned_cells.tcl``): none of the 78 among the base final database's
instances, and none among the ECO's. The base flow keeps every ``*xp*`` cell and ``ICGx1`` out, so
no mapping was needed.

Its sign-off inside the make run (``signoff run signoff/eie_engine_eco.toml``) ended::

   SIGNOFF FAIL eie_engine_eco (not signed off): 27 passed; failed: frozen, clocks, record

- ``frozen``: pins, pin order, outline, logic and placement passed (0 changes; ``fanout1895``
  excepted), and the item ``listed`` failed: ``FILLER*`` in the exceptions matched no change. It
  was removed (commit c552776).
- ``clocks``: clock-pin slew at typical, 268.54 ps, 578 of 10,775 pins over 60 ps: the base's
  miss, a little worse with the raised capacitance.
- ``record``: no figures of the level had been recorded yet.

Figures (ns unless named)::

   setup_slack_func_SS_ns 0.00939    setup_slack_shift_SS_ns 0.790344
   setup_slack_func_TT_ns 0.155229   setup_slack_shift_TT_ns 0.939933
   setup_slack_func_FF_ns 0.232545   setup_slack_shift_FF_ns 1.022138
   hold_slack_func_SS_ns  0.003344   (shift the same)
   hold_slack_func_TT_ns  0.005151
   hold_slack_func_FF_ns  0.005143
   ir drop/VDD 1.814 % (12.7 mV), drop/VSS 1.5007 % (10.5 mV)
   drc 0 violations; lvs 0 shorts, 0 opens; data slew worst 0.3023 ns at SS (0.32)
   cells_added 43, cells_resized 223 (Vt swaps counted), cells_moved 1, nets_rerouted 1055

TNS is 0 in every mode and corner. Own checks on the ECO's ``final.odb``: SLVT 10.39% (9,048 of
87,070), M7 reservation, scan chains and scan shift, pins, macro pairs, outline and die pass. The
floorplan check's utilization item failed there, 56.08% against its 54 +- 1: that item judges the
placed database (54.88% in the base), and on a final database it counts the clock tree and the
repairs' cells, which the base's final database carries too (sign-off read 56.08% on both). It
is listed as a miss, not mended.

A second whole run of the ECO level on the same build, ``signoff run signoff/eie_engine_eco.toml
--record`` at commit 796c156 (``FILLER*`` gone from the exceptions, the ECO's record row gone from
``signoff/pending``), wrote its 16 figures to ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN eie_engine_eco (not signed off): 28 passed; open: clocks; not applicable:
   antenna, rebuilt, levels, faults, record
