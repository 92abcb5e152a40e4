==============================================
route-11: the fill intake mend, release 1.3
==============================================

Route-11 is ``make -j2 signoff`` from a fresh clone of commit f9393f0 with ``build`` an empty
link, started at 12:15. Against release 1.2 it carries two changes of the RTL and the flow of
the ECO readiness work:

- f9393f0: the fill intake mend below, the one RTL change of this release besides
  ``eie_revision``.
- e44fc36 and b6567fb: the revision ties, the spare pool, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``
  barred in the placement repair, and clocks up to M7 in the routed repair's global route.

The base level's routed repair stopped in its second pass (DRT-0406, below). After the fix in
3759a1e the clone was pulled to that commit and ``make -j2 signoff`` ran again in the same build
folder at 14:58, and ended at 17:32 (2 h 32 min to the stop at 14:47, and 2 h 34 min from 14:58).
Every stage up to the detailed route kept its database, because the content of
its inputs had not changed, and the routed repair ran again from its start. Its first pass gave
the same figures as before.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - signoff-11 (in the clean run)
     - base
     - SIGNOFF FAIL, 27 passed, failed: record (``wire_length_um`` 736,606 against route-10's
       766,331, outside 2%)
   * - signoff-eco-8 (in the clean run)
     - ECO
     - SIGNOFF FAIL, 28 passed, failed: record (``wire_length_um`` 736,638 against route-10's
       766,434, outside 2%); frozen passed with the five excepted cells
   * - own checks and clock report (in the clean run)
     - both
     - every item passes on both levels, the spare pool check included (400 pool and tie cells
       unmoved, ``0x01``), and no banned cell on either final database
   * - record-11, ``--record`` at commit 3759a1e
     - base
     - SIGNOFF PASS, 28 passed; ``runs/signoff.csv`` committed as 586a95e
   * - release-11, ``--release`` at commit 586a95e
     - base
     - SIGNOFF PASS, 29 passed, nothing open; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - release-11b, ``--release`` at commit 39014cb
     - base
     - SIGNOFF PASS, 29 passed, nothing open; the same figures as release-11
   * - record-eco-8, ``--record`` at commit 3ea2800
     - ECO
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` committed as 39014cb
   * - release-eco-8, ``--release`` at commit 39014cb
     - ECO
     - SIGNOFF PASS, 30 passed, nothing open; not applicable: antenna, rebuilt, levels, faults

The record and release runs ran in the project's own checkout with ``build`` linked to route-11's
build folder, so the lock was compared. The clean run's clone has no lock beside it, and there the
lock was not applicable. The commits after 3759a1e touch only ``signoff/``, ``runs/``
and documents, which no stage hashes. 3ea2800 excepts the five cells that the ECO level's repair
resized and legalization moved (``fanout2406`` in pass 1, ``_112313_``, ``fanout1521``,
``fanout1523`` and ``fanout1762`` in pass 2), before the clean run's ECO sign-off started.

.. image:: signoff_11.png

Fill intake mend
================

A fill is kept when its header equals the REFILL entry's key, the entry's request has been
transferred and the recompute is idle (interface document, section Fill link). The sequencer
returned to IDLE at the edge at which it registered ``refill_done``, and the directory takes the
outcome one edge later. A one-beat fill never left IDLE, and its registered ``aborted`` added a
cycle before ``refill_done``. In those one or two cycles the entry was still REFILL with its
request transferred, so a second fill with the same header was kept. Its recompute wrote the slot
latched after its header, and its outcome hit whatever entry was REFILL then, with the directory's
assertion ``outcome_needs_refill`` firing when none was.

``busy``, which is ``STATUS.RECOMPUTE_BUSY``, now also covers ``refill_done`` and ``aborted``,
and the fill intake waits on ``!busy``. We read the other places where the directory's REFILL
state is used in those cycles: a lookup sees the entry REFILL and is stale, a preload of the key
is refused, and ``STATUS.REFILL_PENDING`` reads 1, all as the directory stands. The slot that
the sequencer latches one edge after a kept header cannot change in between, because no outcome
is on its way while ``busy`` is 0.

The unit bench ``tests/unit/eie_refill_tb.sv`` holds the sequencer and the directory together and
sweeps a second fill for the same key around each outcome:

.. list-table::
   :header-rows: 1

   * - Case
     - Second header
     - f9393f0~1
     - f9393f0
   * - complete recompute (E: entry LIVE, 9,115 edges after the last beat)
     - E-4 to E+4
     - kept at E+0
     - consumed and counted at every point
   * - NaN in beat 40, and a norm over the bound (L: last beat)
     - L+1 to L+16
     - kept at L+6
     - the same
   * - ``fill_last`` on beat 2 or 150, beat 193 without it (W: that beat)
     - W+1 to W+6 (W+2 to W+6 for beat 193)
     - kept at W+2
     - the same
   * - one-beat fill (H: its header)
     - H+1 to H+5
     - kept at H+1 and H+2
     - the same
   * - all 64 points
     -
     - 805 passed, 112 failed; ``busy`` low for a cycle with the entry REFILL at every point
     - 917 passed, 0 failed

The locked bench (16 of 16) and the sequencer's unit bench (227 of 227) pass on the mended RTL.
Sign-off's function run on f9393f0 caught 27 of 30 mutants and 18 of 20 in control logic, as
on release 1.2. The mend adds mutant sites, so the read data mutant of ``eie_sram`` that the
locked bench misses is now number 111 (``signoff/pending``).

M7 guides in the routed repair
==============================

Since b6567fb the routed repair's global route takes clocks up to M7, where the far SRAM clock
nets have their upright legs. The global router applies one layer range to every net, so it also
routed signal nets on M7. In the second base pass it gave ``net497`` (an inverter output with
three loads) a guide over x 100.32 to 100.89 um, inside a reserved band with no M7 track, and
the detailed router stopped in track assignment:

::

    [ERROR DRT-0406] No vertical tracks found in (100.32, 100.889) for layer M7
    Error: eco_route.tcl, 145 eco_route: detailed route of round 1: DRT-0406

Pass 2's unrouted database held 18 M7 guides. 16 lay over M7 tracks, and the two others were
``net497``'s and a one-gcell box of cache macro 5's clock net, which ``guide_macro_clocks`` puts
at the gate and the detailed router had taken on every earlier database. 3759a1e moves every M7
guide of a net other than the SRAM clock nets that holds no M7 track to M5, the vertical layer
below, over the same gcells. On a copy of pass 2's database that moved ``net497``'s guide alone,
and the route round on it (4 threads) ended with 0 markers after three iterations.

Placement
=========

Synthesis gave 78,170 cells (release 1.2: 78,143). ``scripts/area_by_kind.tcl`` on the placed
database, with route-10's column from ``runs/eco_ready.rst``:

.. list-table::
   :header-rows: 1

   * - Kind (um2)
     - route-10 (release 1.2)
     - route-11 (release 1.3)
   * - synthesis netlist
     - 9,626.8
     - 9,587.0
   * - synthesis buffers removed
     - -498.2
     - -501.3
   * - scan flop swap
     - 788.0
     - 788.0
   * - repair resizing
     - 12.8
     - 16.3
   * - repair wire buffers
     - 500.2
     - 352.5
   * - repair load buffers
     - 238.4
     - 204.1
   * - repair fanout buffers
     - 361.4
     - 366.9
   * - port and other repair buffers
     - 47.4
     - 48.8
   * - tap cells
     - 112.1
     - 112.1
   * - tie cells
     - 0.5
     - 0.5
   * - revision tie pairs
     - 0
     - 0.7
   * - spare pool
     - 0
     - 52.8
   * - standard cells placed
     - 11,189.5
     - 11,028.5
   * - utilization at placement
     - 54.92%
     - 54.59%

The floorplan check passes with 48 spare flops outside the chains, and ``check_spares`` reads 24
modules of 52.84 um2, the farthest register 31.6 um from a module
(``u_sequencer.u_operand.stage[1][8]``, module ``spare_1_4``), the revision ties giving ``0x01``,
and all 400 pool and tie cells unmoved on both final databases.

Timing, power and IR
====================

Worst slack per mode and corner on sign-off's extraction, from the clean run's sign-off runs
(ps):

.. list-table::
   :header-rows: 1

   * - Level
     - ``func`` setup SS, TT, FF
     - ``shift`` setup SS
     - hold SS, TT, FF (both modes)
   * - base
     - +16.4, +157.6, +230.5
     - +708.3
     - +13.9, +15.1, +10.0
   * - ECO
     - +4.7, +144.2, +216.0
     - +700.8
     - +14.8, +15.8, +10.3

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - power at TT, workload run
     - 79.62 mW
     - 79.83 mW
   * - static IR drop, VDD and VSS
     - 1.56%, 1.30%
     - 1.56%, 1.30%
   * - SLVT share (own check)
     - 11.73% (10,028 of 85,462)
     - 11.99% (10,244 of 85,469)
   * - cell area, wire length
     - 11,463 um2, 736,606 um
     - 11,464 um2, 736,638 um
   * - port registers of ``clk`` from the mean at SS
     - 22.6 ps (1.8%)
     - 22.8 ps (1.8%)
   * - register clock pins at TT (50 ps)
     - 28.8 ps
     - 29.5 ps
   * - SRAM clock pins at TT (60 ps)
     - 44.5 ps
     - 44.8 ps
   * - least SRAM advance at FF (70 ps), at SS
     - 90.5 ps, 179.2 ps
     - 90.8 ps, 181.1 ps
   * - read data hold margin at SS, FF
     - +33.1 ps, +87.9 ps
     - +28.0 ps, +84.8 ps

The ECO level's setup margin, +4.7 ps at SS on the input path from ``step_valid`` to
``u_regfile.sources[2]``, is the thinnest figure of the release. The flow's extraction after the
ECO repair's second pass read +4.3 ps, and the pass rule runs a third pass only below 0.

The routed repair's passes (``reports/eco_passes.rpt``, flow extraction, ps):

.. list-table::
   :header-rows: 1

   * - Level, pass
     - setup SS
     - hold SS
     - hold FF
   * - base, input (after detailed route)
     - -18.2
     - +8.8
     - +2.3
   * - base, 1
     - +2.7
     - +13.9
     - +8.4
   * - base, 2
     - +16.4
     - +13.9
     - +10.0
   * - ECO, 1
     - +6.1
     - +14.8
     - +10.3
   * - ECO, 2
     - +4.3
     - +14.8
     - +10.3

Not checked
===========

- The metal-only ECO is outside the build and did not run on route-11.
- Sign-off's DRC deck judged 107 of the die's 532 windows in each run (release-11's are in
  ``drc_windows_release_11.txt``); the others were not judged.
- Every SRAM timing figure rests on the macro's typical-only view and is an estimate.
- The whole build was not repeated from an empty folder after 3759a1e. The stages before the
  routed repair kept the databases that f9393f0's inputs made, which 3759a1e does not change.
