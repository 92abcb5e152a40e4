======
Runs
======

Every run below used the complete RTL of its day, except where a row says otherwise. Timing is
setup in ``func`` mode at SS with the SDC's derates and uncertainty. Placement rows are before the
clock tree, so hold is at ideal clocks, and their overflow is from a global route that only
measures congestion. Routed rows give extracted timing from the flow's final stage, hold at FF, and
the DRC count of the sign-off deck. Area is standard-cell area without macros, except where a row
gives cells and macros together.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 10 10 8 16

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 10,096 um2 (83,278 cells)
   * - place-1
     - detailed placement, failed (DPL-0036)
     - -170 ps (flow mode)
     -
     -
     -
     -
     -
   * - early-1
     - ``signoff --early`` on ``scan.odb``
     -
     -
     -
     -
     -
     -
   * - place-2
     - placement
     - -52 ps
     - -0.10 ns
     - +28 ps
     - 0
     -
     - 11,065 um2
   * - place-3
     - placement
     - -18 ps
     - -0.20 ns
     - +33 ps
     - 0
     -
     - 10,834 um2
   * - place-4
     - placement
     - -12 ps
     - -0.21 ns
     - +32 ps
     - 0
     -
     - 10,577 um2
   * - place-6
     - placement
     - -62 ps
     - -3.29 ns
     - +31 ps
     - 0
     -
     - 10,563 um2
   * - place-7
     - placement
     - -8 ps
     - -0.04 ns
     - +34 ps
     - 0
     -
     - 10,667 um2
   * - route-m7
     - detailed route, failed (DRT-0406)
     - -11.5 ps (global route)
     - -0.21 ns
     - -8 ps (flow mode)
     - 0
     -
     - about 11,170 um2
   * - route-1
     - final, filled, GDS
     - -22.9 ps
     - -0.45 ns
     - -0.1 ps (FF)
     - 0
     - 0
     - about 11,165 um2

   * - place-8
     - placement, final outline
     - -4 ps
     - -0.03 ns
     - +31 ps
     - 0
     -
     - 10,712 um2
   * - route-2
     - final, filled, GDS, whole sign-off
     - +3.7 ps
     - 0
     - -2.4 ps (FF)
     - 0
     - 0 judged (107 of 532 windows)
     - 27,113 um2 with macros
   * - synth-2
     - synthesis, hierarchy kept
     -
     -
     -
     -
     -
     - 10,281 um2 (84,630 cells)
   * - synth-3
     - synthesis, hierarchy kept, mapped for area
     -
     -
     -
     -
     -
     - 10,858 um2 (91,436 cells)
   * - kit-margin
     - route-2 timed on the updated kit, sign-off timing only
     - -26.0 ps
     - -1.40 ns
     - -2.8 ps (FF)
     -
     -
     - as route-2
   * - rtl-names-1
     - scan, ``rtl`` and ``equiv`` checks
     -
     -
     -
     -
     -
     - 24,858 um2 with macros (79,276 cells)
   * - rtl-names-2
     - placement and clock tree, ``rtl`` and ``equiv`` checks
     - -7 ps
     - -0.02 ns
     - +40 ps
     -
     -
     - 10,671 um2
   * - views-1
     - hand-off views and reports of route-2
     -
     -
     -
     -
     -
     - as route-2
   * - dev-place
     - placement on the 276.21 x 184.14 um die, old synthesis netlist
     - -45 ps
     - -0.09 ns
     - +31 ps
     -
     -
     - 11,004 um2, 54.77%
   * - cts-i
     - clock tree with the read registers beside the SRAMs, on dev-place
     - -35 ps
     -
     - +3.8 ps (flow mode)
     -
     -
     - 1,725 hold buffers
   * - dev-groute
     - global route and repair of cts-i
     - -0.4 ps
     - -0.0004 ns
     - +5.9 ps (flow mode)
     - 0
     -
     - 27,120 um2 with macros, 56%
   * - eco-1
     - routed repair on route-2, final, sign-off timing and routing
     - +0.1 ps
     - 0
     - +0.8 ps (FF)
     - 0
     - not run
     - 27,130 um2 with macros
   * - eco-2
     - routed repair on route-2, final, sign-off timing and routing
     - +4.9 ps
     - 0
     - +9.4 ps (FF)
     - 0
     - not run
     - 27,202 um2 with macros
   * - eco-kit-1
     - kit-update ECO scripts on route-2, flow's extraction only
     - +2.4 ps
     - 0
     - +8.0 ps (FF)
     - 0
     - not run
     - as route-2, 1,143 cells added
   * - route-3
     - clean run, detailed route; the routed repair stopped on DRT-1231
     - -11.6 ps
     - -0.09 ns
     - -0.6 ps (FF)
     - 0
     - not run
     - 54.88% placed
   * - eco-r3-4
     - routed repair on route-3, DRT-1231 net routed again; stopped on 4,450 markers
     - not read
     - not read
     - not read
     - not read
     - 4,450 markers
     - 70 swaps, 67 added
   * - eco-r3-full
     - trial: route-3's repaired database with every signal net routed again, flow's extraction
     - -14.0 ps
     - -0.61 ns
     - -17.7 ps
     - not read
     - 0 markers (router)
     - as eco-r3-4
   * - eco-r3-ripA
     - trial: eco-r3-4's database, the nets named by its markers routed again, flow's extraction
     - +3.5 ps
     - 0
     - -0.3 ps (SS)
     - no global route
     - 0 markers (router)
     - as eco-r3-4
   * - eco-r3-ripA-2
     - trial: the repair's second pass on eco-r3-ripA, flow's extraction
     - +13.2 ps
     - 0
     - +5.2 ps (FF)
     - 0
     - 0 markers (router)
     - 21 swaps, 40 added
   * - eco-r3-5
     - clean run's routed repair, both passes, each route in a session of its own, flow's extraction
     - +15.0 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0 markers (router)
     - 85 swaps, 77 added
   * - signoff-3
     - clean run at 27a2385, final, views and whole sign-off of the base level (FAIL: clock-pin slew)
     - +15.0 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - 87,027 cells, 56.08% (sign-off's count)
   * - route-4
     - clock tree with the wrapper registers' own trees (98c654a), global and detailed route in the
       clean clone of signoff-3
     - 0.0 ps (global route)
     - 0
     - +13.3 ps (flow mode, global route)
     - 0
     - 0 (router)
     - 1,676 hold buffers at global route
   * - eco-r4
     - routed repair of route-4, both passes, flow's extraction
     - +15.7 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0 markers (router)
     - 99 swaps, 79 added
   * - signoff-4
     - final, views and whole sign-off of the base level on route-4 (FAIL only on its stale record
       row)
     - +15.7 ps
     - 0
     - +8.8 ps (FF)
     - 0
     - 0
     - 86,474 cells, 56.05% (sign-off's count)
   * - cts-5a
     - release 1.1 RTL, clock tree with per-macro gates on the group branches (0170f84), clock
       report with placement parasitics
     -
     -
     -
     -
     -
     - macro pins 95.9 ps at TT, read data hold margin -33.9 ps at SS (estimates)
   * - cts-5b, cts-5c
     - station buffers, ``ICGx8DC`` clock gates, read lead 35 to 45 ps; cts-5c with the
       double-width rule and a 76 ps advance target (9d9cb78), tree before repair
     -
     -
     -
     -
     -
     - cts-5c: macro pins 84.2 ps at TT, margin +17.7 ps at SS, advance 76.5 ps (estimates)
   * - route-5
     - clean run of release 1.1 from a fresh clone (34d2a3c), through global and detailed route
     - -3.2 ps (global route)
     - -12.2 ps
     - +14.3 ps (flow mode, global route)
     - 0
     - 21 (router, Rect Only)
     - 1,361 hold buffers at global route
   * - eco-r5
     - routed repair of route-5, both passes, flow's extraction
     - +14.3 ps
     - 0
     - +9.9 ps (FF)
     - 0
     - 0 markers (router)
     - 211 swaps, 1 resized, 53 added
   * - signoff-5
     - final, views and whole sign-off of the base level on route-5 (FAIL: routing, clocks,
       electrical, record)
     - +14.3 ps
     - 0
     - +9.7 ps (FF)
     - 0
     - 0 (97 routing-rule violations)
     - 85,413 cells, 55.96%; 79.5 mW
   * - signoff-eco-3
     - ECO level built on route-5 and its whole sign-off (FAIL: the base's routing, clocks and
       electrical faults, record)
     - +15.5 ps
     - 0
     - +10.0 ps (FF)
     - 0
     - 0 (97 routing-rule violations)
     - 85,421 cells; 79.7 mW
   * - route-6, signoff-6
     - base level again from placement at f2995a1 (far sinks, a tie cell per load, default-width
       macro clock nets), routed repair, final and whole sign-off (every check but record passed)
     - +8.7 ps
     - 0
     - +8.9 ps (FF)
     - 0
     - 0
     - 85,413 cells; 79.5 mW
   * - guide trials
     - route-6's routed database with the 12 far SRAM clock nets rerouted alone on new guides
       (M5 leg, moved gates with a wide M5 rule, M7 leg); clock pins only
     -
     -
     -
     -
     - 0 markers (router)
     - 43.5 to 44.0 ps at the north row's middle pins with the M7 leg
   * - route-7, signoff-7, signoff-eco-4
     - clean run of 9212ae5 (``make -j2 signoff``, both levels, every own check); signoff-7 open
       on record only, signoff-eco-4 failed on the stale frozen except and open on record
     - +14.0 ps (+13.0 ECO)
     - 0
     - +10.3 ps (FF; +10.2 ECO)
     - 0
     - 0
     - 85,630 cells (85,645 ECO), 55.90%; 79.6 mW (79.9 ECO)
   * - record-7, release-7, record-eco-4, release-eco-4
     - ``--record`` and ``--release`` on route-7's build, both levels
     - as route-7
     - 0
     - as route-7
     - 0
     - 0
     - SIGNOFF PASS on each
   * - synth repeat trials
     - synthesis alone in fresh clones of 7801b95, at 6 and 8 threads, with and without the
       thread pool, on each route's kept canonical design, and with the sorted design
     -
     -
     -
     -
     -
     - 78,848 cells six times in seven unsorted, 78,600 on route-5's design, 78,143 sorted twice
   * - grid trial
     - route-7's final database with its grid rebuilt at the old and the new macro halo, then
       ``signoff run --only ir``
     -
     -
     -
     -
     -
     - VDD 2.58% (old halo) and 1.57% (new)
   * - route-8, signoff-8, signoff-eco-5
     - clean run of 68af938 (``make -j2 signoff``, both levels, every own check); signoff-8 failed
       on record only, signoff-eco-5 stopped by the kernel for lack of memory, the ECO level's clock
       report failed on the read data margin at SS (-3.2 ps)
     - +14.3 ps (+15.0 ps ECO)
     - 0
     - +5.7 ps (SS; +10.0 ps ECO)
     - 0
     - 0
     - 85,347 cells (85,366 ECO), 56.02%; 79.8 mW (80.0 ECO)
   * - record-8, release-8, record-eco-5, release-eco-5
     - ``--record`` and ``--release`` on route-8's build, both levels
     - as route-8
     - 0
     - as route-8
     - 0
     - 0
     - SIGNOFF PASS on each
   * - read steering trial
     - clock-tree stage of 802573a from route-8's placement, clock report on placement parasitics
     -
     -
     -
     -
     -
     - least read data margin at SS 44.2 ps (16.2 ps on route-8's stage)
   * - route-9, signoff-9, signoff-eco-6
     - clean run of 802573a (``make -j2 signoff``, both levels, every own check); both sign-off runs
       and both clock reports failed on the port registers of ``clk`` (63.5 and 65.4 ps at SS), the
       ECO level also on frozen placement (4 resized cells moved)
     - +11.5 ps (+13.6 ps ECO)
     - 0
     - +9.1 ps (FF; +9.7 ps TT ECO)
     - 0
     - 0
     - 79.8 mW (80.0 ECO); read data margin at SS +29.0 ps (+21.3 ps ECO)
   * - gate feed trial, port trial
     - clock-tree stage from route-9's placement with the gate buffers fed like their driver, and of
       618b4ed; clock report on placement parasitics
     -
     -
     -
     -
     -
     - farthest port register at SS 57.3 ps and 36.0 ps (50.9 ps on route-9's stage)
   * - port-trial-1
     - base level of 618b4ed from route-9's placement to the final database and its sign-off run
       (SIGNOFF FAIL, 27 passed, failed: slack, one hold endpoint at SS)
     - +8.1 ps
     - 0
     - -1.25 ps (SS)
     - 0
     -
     - farthest port register at SS 38.3 ps (63.5 ps on route-9); read data margin at SS +34.8 ps;
       79.8 mW
   * - pass-trial-1
     - a third pass of the routed repair (1e381ba's ``flow/eco.tcl``, ``ECO_PASS=3``) on
       port-trial-1's second-pass database and its extraction; flow's extraction of its result
     - +15.4 ps
     - 0
     - +10.0 ps (FF), +12.6 ps (SS)
     - 0
     -
     - 5 cells added (the hold repair reports 4 hold buffers, from -2.9 ps on
       ``beat_data[15]``), 3 Vt swaps, 82 nets routed again, 0 markers after one route round
   * - route-10, signoff-10, signoff-eco-7
     - clean run of 1e381ba (``make -j2 signoff``, both levels, every own check); base SIGNOFF PASS
       (record 18 of 18), ECO SIGNOFF FAIL on frozen (an excepted cell that did not move); every own
       check passes on both levels; three repair passes on the base level, two on the ECO level
     - +14.9 ps (+15.1 ps ECO)
     - 0
     - +10.0 ps (FF; +10.1 ps FF ECO)
     - 0
     - 0
     - 79.8 mW (80.0 ECO); port registers of ``clk`` 38.2 ps (39.2 ECO); read data margin at SS
       +34.8 ps (+29.0 ECO)
   * - record-10, record-eco-7, release-10a, release-10, release-eco-7
     - sign-off runs on route-10's build: ``--record`` at 89593bd (base) and dd86038 (ECO),
       ``--release`` at dd86038 (base, release-10a) and at d405326 (both levels)
     - as route-10
     - 0
     - as route-10
     - 0
     - 0
     - all five SIGNOFF PASS; release-10 29 passed and release-eco-7 30 passed, nothing open:
       release 1.2 is d405326
   * - spare-place-1
     - placement with the revision pairs and the spare pool (e44fc36's placement stage without the
       buffer bar)
     - -3 ps
     - -0.01 ns
     - +39 ps (ideal)
     -
     -
     - 11,185.6 um2, 54.91%; pool 52.8 um2, farthest register 31.4 um
   * - spare-place-2, spare-place-3
     - spare-place-1's scan database placed on 4 threads with ``BUFx12f``, ``BUFx16f`` and
       ``BUFx24`` barred (2), or with a 10% slew and capacitance margin (3)
     - -2.5 ps (2), -2.6 ps (3)
     - -3.1 ps (2), -5.3 ps (3)
     - +39.0 ps, +39.9 ps (ideal)
     -
     -
     - 11,088.5 um2 (2), 11,051.6 um2 (3); the flow takes 2 (``runs/eco_ready.rst``)
   * - spare-trial-1, trial-1, metal-trial-1
     - ``make final`` on e44fc36's flow inputs; the routed repair's third pass aborted in the
       global router, and pass 2's database was finished by hand for a sign-off run (trial-1) and
       a metal-only ECO on the base kit with kit-independent checks (metal-trial-1)
     - -17.2 ps
     - -0.065 ns
     - +9.2 ps (FF)
     - 0
     - 0
     - trial-1 SIGNOFF FAIL on slack and record only, 79.86 mW, 54.71% at placement; metal-trial-1
       2 nets rerouted, 0 markers, frozen base layers unchanged, bench reads ``0x45494502``
   * - pass3-trial, trial-2
     - pass 3 of spare-trial-1's routed repair again on pass 2's database, with clocks on M4 to M7
       in the repair session (b6567fb's ``flow/eco.tcl``), then the final stage by hand and a
       sign-off run (trial-2)
     - +14.1 ps
     - 0
     - +9.8 ps (FF)
     - 0
     - 0
     - trial-2 SIGNOFF PASS, 29 passed, record 18 of 18; 79.86 mW; own checks and clock report
       pass; not a release candidate
   * - route-11, signoff-11, signoff-eco-8
     - clean run of f9393f0 (``make -j2 signoff``, both levels, every own check); the base level's
       routed repair stopped in pass 2 on DRT-0406, and the run went on at 3759a1e in the same
       build from that stage; both levels SIGNOFF FAIL on record only (wire length 3.9% below
       route-10's), the ECO level's frozen check passing with five excepted cells; every own
       check passes on both levels; two repair passes on each level
     - +16.4 ps (+4.7 ps ECO)
     - 0
     - +10.0 ps (FF; +10.3 ps FF ECO)
     - 0
     - 0
     - 11,463 um2, 54.59% at placement; 79.6 mW (79.8 ECO); port registers of ``clk``
       22.6 ps; read data margin at SS +33.1 ps
   * - m7-trial-1
     - one route round of the routed repair (4 threads) on a copy of route-11's pass 2 database
       with 3759a1e's M7 guide move
     -
     -
     -
     -
     - 0
     - ``net497``'s guide moved to M5; track assignment passed, 0 markers after three iterations
   * - record-11, release-11, release-11b, record-eco-8, release-eco-8
     - sign-off runs on route-11's build: ``--record`` at 3759a1e (base) and 3ea2800 (ECO),
       ``--release`` at 586a95e (base, release-11) and at 39014cb (both levels)
     - as route-11
     - 0
     - as route-11
     - 0
     - 0
     - all six SIGNOFF PASS; release-11b 29 passed and release-eco-8 30 passed, nothing open:
       release 1.3 is 39014cb

Records
=======

- ``synth_first.rst``: synth-1, size against the plan and cells per unit.
- ``place_repair.rst``: place-1, buffering of ``scan_en`` and the resets, and the ``rst_n``
  buffer over the macro row.
- ``sdc_early.rst``: early-1, scan ports in ``func`` mode.
- ``place_252x168.rst``: place-2 to place-7 on the plan's outline, the fanout limit, and the
  picture.
- ``check_floorplan.rst``: the floorplan check on a damaged database.
- ``backend_clock_tree.rst``, ``backend_route_m7.rst``, ``backend_first_route.rst``: the clock tree
  with its SRAM pair gates, the routing attempt with M7 that stopped at track assignment, and the
  first routed and filled database (route-1, on the placed database of place-6).
- ``place_270x180.rst``: place-8, the outline fixed at RTL freeze, and the picture.
- ``cts_sram_advance.rst``: the SRAM clock advance on the final outline, five clock tree attempts.
- ``route_final.rst``: route-2, the routed repair attempts, the sign-off run and the routed picture.
- ``synth_hierarchy.rst``: synth-2 and synth-3, cells per unit of the frozen RTL.
- ``kit_margin.rst``: kit-margin, the route-2 database timed on the derived kit of the kit-update
  ECO, and the kit script and banned-cell check on bad inputs.
- ``rtl_compare.rst``: rtl-names-1 and rtl-names-2, register names kept through synthesis for the
  comparison with the RTL.
- ``views_route2.rst``: views-1, the hand-off views of route-2, the M7 windows in the LEF
  abstract, the views and reports targets on bad inputs, and a chip-level routing test over the
  block.
- ``cts_read_registers.rst``: cts-f to cts-i, the read registers beside the SRAMs, the advance
  from plain buffers, and the hold buffer count.
- ``route_eco.rst``: eco-1 and eco-2, the routed repair with resizing, buffers and hold buffers,
  and an incremental reroute of the changed nets.
- ``kit_eco_trial.rst``: eco-kit-1, the kit-update ECO's scripts on route-2.
- ``route_clean.rst``: route-3, the clean run from a fresh clone, the clock figures after the
  tree, the routed repair's stops on DRT-1231, eco-r3-4, the full-reroute trial
  eco-r3-full, the marker reroute trial eco-r3-ripA, the
  second-pass trial eco-r3-ripA-2, and the clean run's routed repair eco-r3-5.
- ``signoff_clean.rst``: signoff-3, the base level's whole sign-off in the clean run, its one miss
  (clock-pin slew on the SRAM read registers) with its cause, the own checks and the clock figures,
  and the picture ``signoff_clean.png``.
- ``signoff_4.rst``: the cause of signoff-3's clock-pin slew miss, the wrapper registers' clock
  trees, route-4, eco-r4, the base level's sign-off signoff-4 and its record and release runs, and
  the ECO level built on it.
- ``lef_trial.rst``: the chip-level routing trials over the LEF abstract with
  ``scripts/lef_trial.tcl``, lef-trial-1 to lef-trial-3 on one band each, and lef-trial-4 with the
  cause of band 32 and all 1,436 reserved tracks of the 90 bands at once.
- ``sram_clock_pins.rst``: release 1.0's SRAM clock pins, the kit-update margin on one extraction,
  and the clock report's new bars seen to fail.
- ``signoff_5.rst``: release 1.1's per-macro SRAM clock gating, the tree attempts cts-5a to cts-5c,
  route-5, eco-r5, the base level's sign-off signoff-5, the ECO level's signoff-eco-3, and route-6
  with signoff-6, with power, duty, clock and IR figures.
- ``sram_clock_guides.rst``: why route-6's north-row macro clock nets ran on M3, and the guide
  trials on route-6's routed database (M5 leg, moved gates with a wide M5 rule, M7 leg) that chose
  the M7 guides of the far SRAM clock nets.
- ``signoff_7.rst``: route-7, the clean run of release 1.1, its sign-off, record and release runs on
  both levels, with timing, power, clock, IR, cell and ECO figures, the picture ``signoff_7.png``,
  and the DRC windows of release-7 in ``drc_windows_release_7.txt``.
- ``timing_release_7_base.rst``, ``timing_release_7_eco.rst``: the worst setup and hold paths, the
  ten worst endpoints and the path groups' worst slacks of release-7 and release-eco-4 in every mode
  and corner, written by ``scripts/timing_excerpts.py``.
- ``synth_repeat.rst``: why route-5 and route-7 synthesized to other cells from the same inputs,
  the synthesis trials, and the sorted canonical design.
- ``power_grid_rows.rst``: release 1.1's worst VDD point, the rails against the macro rows that the
  grid did not reach, and the grid trial on route-7's database.
- ``signoff_8.rst``: route-8, the clean run of the release 1.2 changes, its sign-off, record and
  release runs on both levels, the clock gates before and after, the SRAM advance and read data
  margins, IR, power and cells, the picture ``signoff_8.png``, and the timing excerpts
  ``timing_release_8_base.rst`` and ``timing_release_8_eco.rst``.
- ``signoff_9.rst``: route-9, the clean run of the read data steering with SS in view, its verdicts
  on both levels, the read data margins, the port registers of ``clk`` and the directory's clock
  path, and the trials of the clock-tree stage that followed.
- ``signoff_10.rst``: route-10, the clean run of release 1.2, the routed repair in passes and the
  hold miss that it mends, its sign-off, record and release runs on both levels, the clock, timing,
  power and IR figures, the picture ``signoff_10.png``, the timing excerpts
  ``timing_release_10_base.rst`` and ``timing_release_10_eco.rst``, and the DRC windows of
  release-10 in ``drc_windows_release_10.txt``.
- ``eco_ready.rst``: the spare pool's placement trials, the placed area by kind, the early proof
  that sign-off takes the pool, spare-trial-1 with its aborted routed repair, trial-1's sign-off,
  metal-trial-1, and the picture ``eco_ready.png`` with the spare modules framed in magenta and the
  revision pairs in white.
- ``signoff_11.rst``: route-11, the clean run of release 1.3, the fill intake mend and its unit
  bench, the M7 guides of the routed repair, the sign-off, record and release runs on both levels,
  the placed area by kind, the timing, clock, power and IR figures, the pictures
  ``signoff_11.png`` and ``signoff_11_spares.png`` (spare modules framed in magenta, revision
  pairs in white), the timing excerpts ``timing_release_11_base.rst`` and
  ``timing_release_11_eco.rst``, and the DRC windows of release-11 in
  ``drc_windows_release_11.txt``.
