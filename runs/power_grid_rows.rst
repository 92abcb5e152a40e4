==============================
Power grid at the macro rows
==============================

Release 1.1's worst VDD drop, 2.58% on the base level (release-7) and 2.60% on the ECO level
(release-eco-4), sat at ``delaybuf_12_clk`` at (123.4, 138.0) um, in the row under the north macro
row between cache macros 3 and 4. Route-6 had read 2.01% on the same grid. We read the drop of
route-7's database first with ``scripts/ir_points.py`` on the sign-off run's ``ir`` folder::

   python3 scripts/ir_points.py build/signoff/release/ir VDD --window 79.3 137.9 149.5 138.1

   VDD worst drop 2.58% (solver), 18.09 mV at delaybuf_12_clk (123.4, 138.0) um
   x   120 to   130  y   130 to   140   18.09 mV  2.58%
   x   110 to   120  y   130 to   140   18.07 mV  2.58%
   x   100 to   110  y   130 to   140   18.01 mV  2.57%
   x   100 to   110  y    40 to    50   11.62 mV  1.66%

Cause
=====

The drop is flat along 30 um of one rail, the VDD rail at y 137.97 um that tops the last row
under the north macros. The core grid's M5 straps stopped at the 2 um macro halo, at y 137.944 um,
26 nm short of that rail, so it had no strap-to-rail via stack between the channels. On route-7's
final database its M2 to M5 stacks stand only at x 3.7 to 30.7 um in the west strip, at 57.7 and
79.3 um, at 149.5 and 171.1 um, and at 219.7 to 230.5 um. The worst point lies 26 um from the
nearest stack (149.5 um) and 44 um from the other (79.3 um). Every other rail has a stack at
every strap, 5.4 um apart. The VDD rail at y 46.17 um over the south row is cut off the same way,
since the straps there began at 46.232 um. The VSS rails next to both halos are reached.

The placer puts high-activity clock cells against the halo. Between the two stacks (x 79.3 to
149.5 um) the north edge rail carries 50.6 uW (72 uA), almost all of it in five clock cells, and
the south edge rail 13.3 uW (19 uA), nearly all in one station:

==================================  ================  =========  ==================
Cell on the north edge rail         Location (um)     Power      Drop, route-7
==================================  ================  =========  ==================
``sram_clock_branch_north_west``    (80.8, 138.0)     17.3 uW    5.05 mV
``sram_clock_station_4``            (103.7, 138.0)    13.2 uW    17.75 mV
``delaybuf_12_clk``                 (123.4, 138.0)    6.5 uW     18.09 mV
``delaybuf_10_clk``                 (128.8, 138.0)    6.1 uW
``delaybuf_11_clk``                 (127.0, 138.0)    5.7 uW
==================================  ================  =========  ==================

The delay buffers are the tree builder's own and sit here in route-7 only, which is why route-6
read less on the same grid. The earlier peaks of run signoff-5 (at a clock station and against the
south row) are the same two rails.

Fix
===

The macro grid's halo in ``flow/pdn.tcl`` now keeps 2 um on the macros' sides and 1.5 um on their
top and bottom (``grid_halo_rows`` in ``flow/settings.tcl``). The core straps then run from
46.113 to 138.201 um and meet both edge rails, with one more stack on each strap at each edge and
a V5 to the M6 strap at y 137.913 um. The pin channels are unchanged: the grid shapes in a
channel window (x 75 to 85 um, y 142 to 180 um) are identical before and after. No cell stands in
the extra 0.5 um, which lies inside the 2 um placement halo.

Trial
=====

We rebuilt the grid on a copy of route-7's final database (``pdngen -ripup``, then the grid
commands of ``flow/pdn.tcl``), once with the old halo and once with the new, and ran
``signoff run --only ir`` on each copy. The old halo gave back release-7's figures exactly.

=============================  ===============  ==========================================
Figure                         old grid         new grid
=============================  ===============  ==========================================
VDD worst                      2.58%, 18.09 mV  1.57%, 10.96 mV at scratch macro 5
VDD worst standard cell        2.58%            0.93% (``clkbuf_leaf_65_u_sequencer.gated_clk``)
``delaybuf_12_clk``            18.09 mV         3.17 mV
``sram_clock_station_4``       17.75 mV         3.44 mV
``sram_clock_station_1``       11.62 mV         4.15 mV
VSS worst                      1.30%            1.30% (scratch macro 3)
=============================  ===============  ==========================================

The trial's signal wiring was left as it was, so it shows the drop and not the routing. The new
grid's routing and DRC come from the clean run.

Not checked
===========

- The trial did not rerun placement, so the cells it loads are route-7's.
- The grid was not changed elsewhere. The new worst point is the macro supply of scratch macro 5,
  fed by the macro grid's M5 straps.
