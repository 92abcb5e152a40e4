=================================
Clock tree and SRAM clock advance
=================================

This run brought up the clock tree stage on the placed database of 18:44 (78,227 cells, 61.4%
utilization). Both clocks are built with ``BUFx12f_ASAP7_75t_L`` and clock wires planned on M5.

SRAM clock pins on the gated tree root
======================================

We first took the 22 SRAM clock pins off their gated nets before the tree and put them back on
the same nets afterwards, so that each macro sat at the root of its unit's gated tree. The
gated nets are driven by an ``ICGx2``, and the 16 cache macros hang 25 fF each on one net
spread over both macro rows. The tool showed it at once::

   163.5         network latency g_lane[0].u_lane.saved_sum[2][12]$_DFFE_PP_/CLK
          1843.8 network latency u_cache.g_macro[0].u_sram.macro/clk

The registers behind the same gate arrived 1.3 ns late as well. We stopped the run before timing
repair.

We then measured the trees on their own. At SS the registers of ``clk`` arrive at 333 ps on
average, the cache gate's output at 146 ps and the scratch gate's output at 218 ps. Below the
gate the cache tree has four to five levels and the scratch tree fewer, so no net inside the
scratch tree leads its registers by the 140 ps that the specification asks for at SS.

One clock gate per macro pair
=============================

Each macro pair now has its own ``ICGx4`` with the enable and test enable of its unit's gate,
clocked from the net of the main tree nearest to the pair among those that arrive 170 ps plus
an allowance for the gate ahead of the mean register. The eleven gates sit at the channel
mouths after legalization.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, M5 clock wires)
     - SS
     - FF
   * - register insertion, mean
     - 333.2 ps
     - 205.0 ps
   * - register skew
     - 79.9 ps
     - 75.6 ps
   * - port registers, farthest from the mean
     - 23.0 ps
     - 19.6 ps
   * - least SRAM advance (``u_scratch.g_macro[3]``)
     - 48.5 ps
     - 11.6 ps
   * - largest SRAM advance (``u_cache.g_macro[8]``)
     - 121.5 ps
     - 80.4 ps
   * - worst hold at SRAM inputs, after hold repair
     - 96.2 ps
     - 4.6 ps

All rows come from ``scripts/clock_report.tcl``, which fails on this database::

   clk   ff  SRAM clock advance, least   11.6 ps (u_scratch.g_macro\[3\].u_sram.macro), target 70 ps
   FAIL SRAM clock advance at FF is 11.6 ps, below 70.0

Only four of the 22 macros reach 70 ps at FF. On the routed database with extracted parasitics
the figures hardly move: the least advance is 56.9 ps at SS and 18.4 ps at FF, six macros reach
70 ps at FF, the register skew is 80.5 ps at SS and 77.5 ps at FF, and the worst hold at the SRAM
inputs is 20.2 ps at FF. Six gates hang on the root buffer's net and five
on one delay net, and their long input wires and the gate delay ate most of the planned lead.
The hold at the SRAM inputs still closes, because hold repair added buffers there instead.

After the tree, setup repair in the functional mode went from -87.6 ps to +0.2 ps. Hold repair
in the flow mode inserted 2,408 buffers (+0.7% area) for 1,745 endpoints, most of them scan
paths from QN to SI. The stage took 11 min 20 s and 2.1 GB on 8 threads.

Open
====

- The advance target is missed. The next attempt gives the pair gates a trunk of their own from
  the root, so that their input wires no longer load the register tree, and selects the source
  net from the arrival measured after the gate is connected rather than from an allowance.
- The flow mode shows -578 ps of setup after the tree on paths from ``rst_n`` through the
  ``scan_mode`` bypass to the ports. Those paths exist only in scan shift at 10 ns, so setup is
  repaired and judged in ``func``.
- The run used the placed database of 18:44. A newer one was written at 19:10 and was not run.
