=========================================
High-fanout nets and the first placement
=========================================

Cause
=====

On the bring-up netlist (the real step, cache, register file and AHB units with stand-ins for
the rest, 49,000 cells) plain ``repair_design`` buffered ``scan_en`` as one string of 25
buffers along the net, because the kit sets no fanout limit and only slew was repaired. The
worst path ran from ``scan_en`` to an SE pin::

   1.9  501.9 v scan_en (in)
  62.2  564.1 v input120/Y (BUFx12_ASAP7_75t_R)
  97.9  662.0 v wire1985/Y (BUFx16f_ASAP7_75t_R)
  ...
  85.7 2442.2 v load_slew1897/Y (BUFx24_ASAP7_75t_R)
  18.7 2460.9 v u_sequencer.scratch_wdata[382]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
       -1311.9   slack (VIOLATED)

The same happens to the core reset, which reaches every one of the 10,500 clk flops.

Fix
===

We compared two cures on the full-size ``scan.odb`` (stitched chains, one global placement), each
followed by the same reports and no timing repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``repair_design``
     - Run time
     - Design area
     - WNS (flow mode)
   * - ``-pre_placement`` (gain buffering of every net)
     - 489 s
     - 29,045 um2 (68%)
     - -475 ps
   * - plain, with ``set_max_fanout 24`` in the flow session
     - 105 s
     - 26,952 um2 (63%)
     - -584 ps

Gain buffering added 2,093 um2, five points of utilization, for 109 ps that timing repair gets
back anyway, so the flow sets its own fanout limit before ``repair_design``. The limit stays out
of the SDC because sign-off has no fanout target. It started at 24 and is now 16
(``place_252x168.rst``).

The first full-size placement (still with gain buffering) also stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  input120
   [ERROR DPL-0036] Detailed placement failed.

``input120`` is the input buffer of ``rst_n``. Its pin sits at the north centre over the north
macro row, and the nearest row is 44 um down, beyond the default reach of 100 rows. Detailed
placement now allows 30 um across and 60 um up or down. Timing repair in that run had reached
-170 ps in flow mode, with four endpoints left, all of them valid and ready outputs.

What was not checked
====================

Run times were taken with 3 threads each while another run used 6. The flow-mode WNS of this
comparison includes ``scan_mode`` paths that sign-off holds constant.
