=====================================
ECO readiness: spare pool and trials
=====================================

Release 1.3 adds the spare pool, the revision tie pairs and the metal-only ECO level
(specification, section ECO readiness). This record covers the placement trials that sized the
pool and recovered its area, the early proof that sign-off takes the pool, and spare-trial-1, the
first routed build with the pool. Every run here used the RTL with ``eie_revision``, which
synthesizes to 77,871 cells (release 1.2: 78,143).

Placed area by kind
===================

``scripts/area_by_kind.tcl`` tables the placed standard-cell area against the synthesis netlist.
Points are of the core area (48,503 um2). The macros add 31.85 points to every column.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Kind (um2)
     - route-10 (release 1.2)
     - spare-place-1 (pool)
     - spare-trial-1 (pool, buffers barred)
   * - synthesis netlist
     - 9,626.8
     - 9,594.3
     - 9,594.3
   * - synthesis buffers removed
     - -498.2
     - -499.2
     - -499.2
   * - scan flop swap
     - 788.0
     - 788.0
     - 788.0
   * - repair resizing
     - 12.8
     - 16.1
     - 15.9
   * - repair wire buffers
     - 500.2
     - 462.1
     - 393.3
   * - repair load buffers
     - 238.4
     - 246.0
     - 218.4
   * - repair fanout buffers
     - 361.4
     - 364.0
     - 363.6
   * - port and other repair buffers
     - 47.4
     - 48.1
     - 48.1
   * - tap cells
     - 112.1
     - 112.1
     - 112.1
   * - tie cells
     - 0.5
     - 0.5
     - 0.5
   * - revision tie pairs
     - 0
     - 0.7
     - 0.7
   * - spare pool
     - 0
     - 52.8
     - 52.8
   * - standard cells placed
     - 11,189.5
     - 11,185.6
     - 11,088.5
   * - utilization at placement
     - 54.92%
     - 54.91%
     - 54.71%

Spare-place-1 came in 3.9 um2 under release 1.2 with the pool, but only because the new netlist
is 32.5 um2 smaller and its wire buffers happened to take 38 um2 less. That is no recovery, so we
looked for the cause in the repair buffers. ``repair_design`` at placement took the kit's largest
buffers for 1,625 of its 3,565 wire and load buffers: 1,009 ``BUFx12f`` and 114 ``BUFx16f`` as
wire buffers, 286 and 216 as load buffers, 446 um2 in all, all but 10 in RVT. Two placements of
spare-place-1's scan database, on 4 threads each, tried one change each:

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 14

   * - Placement
     - Cells placed (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - spare-place-1, as the flow was
     - 11,185.6
     - -3
     - -11
     - 39
   * - ``BUFx12f``, ``BUFx16f``, ``BUFx24`` barred in the stage
     - 11,088.5
     - -2.5
     - -3.1
     - 39.0
   * - slew and capacitance margin 10% in the stage (20% elsewhere)
     - 11,051.6
     - -2.6
     - -5.3
     - 39.9

Both recover more than the pool's 53.5 um2. The smaller margin only moves buffering to the global
route stage, where utilization is not judged, so the flow takes the barred buffers: repair then
uses ``BUFx6f`` and smaller for the same nets, 97 um2 less, and placed timing is as before. The
placement stage's own reports on spare-trial-1 read clk WNS -3 ps, TNS -3 ps over 3 endpoints, no
slew miss, and 54.71% utilization, which passes the floorplan check's 54 +- 1%.

Pool and ties at placement
==========================

``check_spares`` on spare-trial-1's placed database::

   PASS spare_pool: 24 modules, 48 flops, 52.84 um2
   INFO spare module: 2 BUFx4_ASAP7_75t_L, 2 INVx2_ASAP7_75t_L, 1 OA22x2_ASAP7_75t_L,
        1 AO22x1_ASAP7_75t_L, 1 XOR2x2_ASAP7_75t_L, 2 NOR2x1_ASAP7_75t_L, 2 NAND2x1_ASAP7_75t_L,
        1 ICGx2_ASAP7_75t_L, 2 SDFHx1_ASAP7_75t_L, 1 TIELOx1_ASAP7_75t_L, 1 TIEHIx1_ASAP7_75t_L
   PASS spare_reach: 10775 registers, farthest 31.4 um from a module
        (u_cache.lane_write_word\[3\]\[17\]$_DFFE_PP_ at (138.6, 92.2) um, spare_2_3), limit 40 um
   PASS revision_ties: 8 pairs, the ties give 0x01 (expected 0x01)
   PASS pool_unmoved: 400 cells of place.odb checked, 0 moved or changed
   PASS change_list: 4 lines of revision_02.changes, 0 cells missing or moved

The first placement with the pool failed ``spare_pool`` and ``revision_ties``, because
``global_connect`` skips dont_touch cells (ODB-0383) and left their supply pins open. The placing
procedure now joins them itself. The floorplan check passes on every item and prints
``48 spare flops outside the chains``. Each bit of the revision byte had exactly one load, the
``B2`` pin of an AO22 that feeds its ``ahb_hrdata`` register.

Sign-off's checks on the pool
=============================

Before the routed build, the logic checks ran on the placed database in the place of a final one
(``-D flow=`` naming a folder whose ``final.odb`` is ``place.odb``), and the early run on the same
database::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    2 of 2 items passed  (early)
   PASS  exceptions   3 of 3 items passed  (early)
   PASS  constrained  19 of 19 items passed  (early)
   PASS  sdc          23 of 23 items passed  (early)

None needed an entry for the pool. The metal level's design and bench checks passed on the
patched copies (14 of 14, 16 of 16), and the patched bench, built with the unpatched RTL, failed
``registers`` on both reads of ``ID`` (``expected 45494502 ... seen 45494501``).

Seen to fail
============

- ``check_spares`` on route-10's placed database, which has no pool: four items fail.
- ``check_spares`` and the floorplan check on a copy with ``spare_1_2_flop_0`` renamed and
  ``spare_1_2_nand_0`` set PLACED: ``spare_pool`` and ``pool_unmoved`` fail, and the renamed flop
  is one unchained scan flop.
- ``check_spares`` with a missing change list.
- The patched-source rule of ``make metal-eco`` with an extra changed line in the bench copy.
- ``scripts/metal_design.py`` with a source folder that lacks the RTL.
- ``scripts/area_by_kind.tcl`` with a missing database, and ``flow/image_spares.tcl`` on a
  database without a pool.
- ``flow/metal_compare.tcl`` on a result in which one net beyond the change list was rerouted
  (``UNEXPECTED``, exit 1).

Spare-trial-1
=============

Spare-trial-1 ran ``make final`` from the placed database above, on the flow inputs of e44fc36
(a00760d changes none of the base level's), to be followed by ``make -j2 signoff``. Clock tree and global route read as route-10 did: 246 shift-mode hold
buffers (184), global route with no overflow and setup +0.008 ps after its repair, and a detailed
route with 0 violations. The routed repair did not end:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Extraction
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Note
   * - routed, before repair
     - -30.5 ps
     - +8.5 ps
     - +0.2 ps
     - route-10: -22.4, +5.8, +2.8 ps
   * - after pass 1
     - -4.5 ps
     - +15.0 ps
     - +5.0 ps
     - route-10: -3.1, +9.6, +6.6 ps
   * - after pass 2
     - -17.2 ps (TNS -64.8 ps)
     - +15.9 ps
     - +8.9 ps
     - route-10: +8.1, -3.4, -0.8 ps
   * - pass 3
     - aborted
     -
     -
     - assertion in ``grt::GlobalRouter::removeWireUsage``

Pass 3 aborted in its first setup repair (Vt swaps only) with a failed vector bounds assertion
in ``grt::GlobalRouter::removeWireUsage``, called from ``updateDirtyRoutes`` through
``est::EstimateParasitics::updateParasitics``. ``eco_passes.sh`` failed the stage, as it must. The
follow-on ``make -j2 signoff`` started the routed repair again from the start and was stopped.

The repair session gave the global router clocks on M4 to M6 only, while the far SRAM clock nets
have their upright legs on M7 (``macro_clock_upright``). Pass 3 was run again on pass 2's
database and extraction in a scratch folder (pass3-trial), with that one line changed:

- clocks on M4 to M7, signals on M2 to M7: the repair went past the abort;
- clocks on M4 to M7, signals on M2 to M6 as before: the same, 33 Vt swaps, one cell resized,
  2 cells added, 188 nets routed in one round with 0 markers, and the pass's extraction
  read setup +14.1 ps (TNS 0), hold +9.8 ps at FF and +15.9 ps at SS.

The flow now takes the second (b6567fb). Which net the global router was updating when it
aborted was not traced, so the link to the M7 legs rests on this pair of runs.

The worst path after pass 2 is the known broadcast from ``u_step.issue`` to a lane's
``s2_product_sum`` register: a string of fanout and wire buffers, an ``AOI21x1`` of 128 ps at
139.6 ps of slew, and two ``BUFx2`` fanout buffers of 16 loads each, with 45 ps of clock skew
against it. Why pass 2 took setup from -4.5 to -17.2 ps was not traced.

To see how sign-off takes the pool on a routed layout, pass 2's database was copied to
``eco.odb`` by hand and the final stage run on it. That layout is no candidate.

Sign-off of that layout, base level (trial-1 run)::

   FAIL  slack   setup/func/SS: -0.01722 ns, u_step.issue$_SDFF_PP0_/QN to
                 g_lane[0].u_lane.fma.s2_product_sum[26]$_DFF_P_/D; 12 of 23188 endpoints miss,
                 by 0.06477 ns in all
   FAIL  record  setup_slack_ns: -0.01722, recorded as 0.014928
   SIGNOFF FAIL eie_engine (not signed off): 27 passed; failed: slack, record

Every other check passed, among them structure, equiv, rtl, crossings, gatesim, placement,
routing, drc, lvs, grid, ir, clocks, electrical and power. Hold reads +9.2 ps (FF) at worst, power
79.86 mW, IR drop 1.56% on VDD and 1.30% on VSS. The own checks on the same final database:

- ``check_spares``: every item passes, the ties give ``0x01``, and the 400 pool and pair cells
  are where placement put them.
- Floorplan check: all pass, 54.71% at placement (55.90% on the final database), 48 spare flops
  outside the chains.
- SLVT share 13.30% (11,417 of 85,851 cells), against release 1.2's 11.46%.
- Clock report: all pass. Registers at most 35.8 ps at TT, SRAM clock pins 44.7 ps, least SRAM
  advance 73.9 ps at FF and 159.6 ps at SS, read data margin +35.2 ps at SS and +78.8 ps at FF,
  port registers of ``clk`` 34.3 ps from the mean. It left out 72 spare clock pins.

Metal-only ECO on that layout
=============================

The kit-update ECO level was not built. To try the metal level's mechanics, ``metal_eco.tcl``
and the final stage ran on the trial's base final database, on the base kit, with ``build/eco``
pointing at it (trial only; sign-off's timing checks were left out for that reason)::

   metal_eco: change list applied, 2 nets to route at 2 s
   metal_eco: 86892 nets held at 46 s
   metal_eco: 2 nets spliced at 67 s
   routed_nets 2, unrouted_nets 0, markers 0
   identical_wiring 86894, differing_wiring 2, clock_nets_differing 0,
   m7_m8_m9_nets_differing 0, components identical, specialnets identical, unexpected 0

The comparison ran on the final stage's result, which kept the start's fill. ``check_spares`` with
``REVISION=0x02`` passed every item, and the ties give ``0x02``. The metal level's sign-off,
limited to the checks that do not depend on the kit (metal-trial-1)::

   PASS  size, structure, placement, bench (16 of 16), design, equiv, rtl, gatesim (24 of 24),
         routing
   PASS  frozen  base_layers 0 changes, pins 0, pin_order 0, outline 0
   figures: cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 2

The frozen check counts the two ties that gained the revision nets as added and the two that
lost them as removed, by their connections in the netlist; the base layers read no change. The
same mechanics ran first on the trial's routed database before its repair, with the same result
(2 nets, 0 markers, 86,823 nets unchanged).

Trial-2: pass 3 with the fix
============================

Pass3-trial's database went through the final stage in its scratch folder, and sign-off ran on it
(``-D flow=`` naming that folder)::

   PASS  slack   36 of 36 items; setup/func/SS +0.014056 ns, u_step.issue$_SDFF_PP0_/QN to
                 g_lane[2].u_lane.fma.s2_product_sum[17]; hold/func/FF +0.009805 ns
   PASS  record  18 of 18 items passed
   SIGNOFF PASS eie_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power 79.86 mW, IR drop 1.56% on VDD and 1.30% on VSS, 85,853 cells placed. On the same database
``check_spares`` passes every item, the clock report passes every bar (registers 35.8 ps at TT,
least SRAM advance 74.0 ps at FF, read data margin +35.2 ps at SS and +78.8 ps at FF, port
registers of ``clk`` 34.2 ps from the mean), and the SLVT share is 13.34% (11,450 of 85,853).
This database was finished by hand from a stage folder that make did not build, so it is a trial
of the fix and not a release candidate.

What was not run
================

The kit-update ECO level, the metal level on it, the views, the record and release runs, and the
metal level's timing, power, IR, DRC and LVS. No clean run of b6567fb was made. Release 1.3 needs
one in which all three levels pass.
