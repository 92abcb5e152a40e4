==================================
Full-size placement on 252 x 168
==================================

.. image:: place_252x168.png

These runs take the complete RTL through ``make -f flow/flow.mk place`` on the plan's outline,
a 252.72 x 168.48 um core. Timing is from ``flow/report.tcl``: ``func`` mode, SS libraries, the
SDC's 5% derates and uncertainty, placement parasitics, ideal clocks. The RTL kept changing
between runs, so each row is also a newer netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - clk WNS
     - TNS
     - Cells
     - Cell area
     - SLVT
     - Utilization
   * - place-2, first complete run
     - -52 ps
     - -0.10 ns
     - 83,872
     - 11,065 um2
     - 17.5%
     - 62.50%
   * - place-3, synthesis buffers removed
     - -18 ps
     - -0.20 ns
     - 79,874
     - 10,834 um2
     - 12.8%
     - 61.96%
   * - place-4, final ``repair_design`` added
     - -12 ps
     - -0.21 ns
     - 78,227
     - 10,577 um2
     - 14.4%
     - 61.36%
   * - place-6, RTL of the same day's evening
     - -62 ps
     - -3.29 ns
     - 78,241
     - 10,563 um2
     - 11.6%
     - 61.33%
   * - place-7, newer RTL, fanout limit 16
     - -8 ps
     - -0.04 ns
     - 79,602
     - 10,667 um2
     - 13.5%
     - 61.57%

``hclk`` met by 0.89 ns and the clock crossings by 0.4 to 0.8 ns in every run. Hold at ideal
clocks was +28 to +34 ps. Global routing (not kept) found no overflow. In place-7 it used 41% of
M2 and 0.9% of M7, for 832 mm of wire. The picture is place-7.

place-7 fails 18 endpoints, the worst in lane 2's stage 3::

   g_lane[2].u_lane.fma.s3_magnitude[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.71 1195.75   -8.04 (VIOLATED)
   g_lane[2].u_lane.fma.s3_magnitude[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1183.21 1189.48   -6.27 (VIOLATED)
   u_cache.lane_write_word[0][31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1183.07 1185.84   -2.78 (VIOLATED)

That is within 1% of the period, and no slew, capacitance or fanout limit is broken.

Reset tree at the port gates
============================

In place-2 the only failing endpoints were two outputs gated by the core reset::

   73.2   73.2 v u_core_reset.stable$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   35.0  108.2 v _078419_/Y (AO21x1_ASAP7_75t_SL)
  112.5  249.8 v _103826_/Y (BUFx6f_ASAP7_75t_SL)
  138.7  414.8 v _103827_/Y (BUFx12f_ASAP7_75t_SL)
  ...
   35.0  566.9 v _149046_/Y (AND2x4_ASAP7_75t_SL)
   45.8  612.7 v output643/Y (BUFx6f_ASAP7_75t_SL)
         -51.8   slack (VIOLATED)   (state_valid, fill_ready -44.4)

The ``BUFx6f`` and ``BUFx12f`` stages are synthesis buffers. The register's 10,500 loads hang on
one tree built without timing, and the valid and ready gates sit at its leaves. The place stage
now removes all synthesis buffers before global placement and lets ``repair_design`` and
``repair_timing`` rebuild the trees. In place-3 the port gates were no longer the worst paths
(``miss_valid`` -18 ps, the lanes' stage 2 -17 ps) and 4,000 fewer cells were needed. place-3
also left 83 slew violations of up to 75 ps after timing repair. A second ``repair_design``
before legalization (place-4 and place-6) still left 20, up to 166 ps in place-6, so it now
runs after detailed placement, with a second legalization behind it.

Worst paths in place-6
======================

The newest RTL fails 141 endpoints. The two groups are the lanes' stage 2 behind the step's
``issue`` flop and the cache's ``lane_write_word`` behind the step counter. Both start at one flop
of ``eie_step`` that fans out to all four lanes, and both pass strings of ``BUFx2`` fanout
buffers (24 loads each, the flow's fanout limit)::

     2   75.3   75.3 v u_step.issue$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
    19   88.9  335.1 ^ fanout4243/Y (BUFx2_ASAP7_75t_L)
    24  107.8  443.0 ^ fanout4241/Y (BUFx2_ASAP7_75t_L)
    24   79.8  598.2 v fanout1855/Y (BUFx2_ASAP7_75t_L)
    24   82.0  772.4 ^ fanout1442/Y (BUFx2_ASAP7_75t_L)
    ...
              -61.9   slack (VIOLATED)   (g_lane[1].u_lane.fma.s2_product_sum[36])

  53.0   53.0 v u_step.count[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  ...
 117.4 1204.3 ^ fanout919/Y (BUFx2_ASAP7_75t_L)
        -58.5   slack (VIOLATED)   (u_cache.lane_write_word[3][55])

Either flop can be duplicated per lane in the RTL, one copy next to each lane, which takes the
broadcast off the critical stage.

Fanout limit
============

A ``BUFx2`` with 24 loads takes 80 to 110 ps, and timing repair did not resize those chains. We
placed the ``scan.odb`` of place-6 again with three limits.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 14 14 12

   * - Fanout limit
     - clk WNS
     - TNS
     - Failing endpoints
     - Slew misses
     - Cell area
     - Cells
   * - 48
     - -74 ps
     - -13.58 ns
     - 465
     - 79
     - 10,730 um2
     - 77,707
   * - 24
     - -62 ps
     - -3.29 ns
     - 141
     - 7
     - 10,564 um2
     - 78,248
   * - 16
     - -4 ps
     - -0.07 ns
     - 48
     - 7
     - 10,689 um2
     - 80,205

The run with 48 still had its last ``repair_design`` before legalization, which explains its
slew misses. A limit of 16 costs 125 um2 and recovers almost all of the 62 ps, so the flow now uses 16. The
remaining misses are under 4 ps, spread over the sequencer's operand path, the register file
and the directory.

Utilization
===========

``check_floorplan`` passes every target on place-7 but one, which stands in ``signoff/pending``::

   OPEN utilization: 61.57% of the core (target 54 +- 1) (...)

The outline is the plan's estimate. The cells need 10,667 um2 before the clock tree, against
7,543 um2 at 54% on this core, so the outline must grow to about 270 x 180 um when it is fixed at
RTL freeze, more once the clock tree and hold buffers are in.

What was not checked
====================

No clock tree, hold repair, routing or extraction stands behind these figures. The SRAM timing
rests on its typical-only view and is an estimate. The ``shift`` mode was not reported here.
