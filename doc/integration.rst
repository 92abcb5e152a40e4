===================
Integration notes
===================

``eie_engine`` is a hard block on ASAP7, one for each of the eight engines of the simulation
processor. The die is 276.21 x 184.14 um, and the core is 269.73 x 179.82 um with its lower left
corner at (3.24, 2.16) um in block coordinates. The outline was fixed at RTL freeze (specification,
section Floorplan) and does not change through the kit-update ECO. The block is placed with its
west edge toward the I/O front end, its north edge toward the netlist unit and its south edge
toward the AHB fabric.

The delivered views are those of release 1.3 (commit 39014cb, clean run route-11), and the
figures below are its release runs' (release-11 for the base level, release-eco-8 for the ECO level)
unless a row names another. Releases 1.0 to 1.3 share the outline, the pins and the macro placement
(``scripts/check_frozen.tcl`` compares them with release 1.0's final database). The base and ECO
levels of release 1.3 have the same LEF abstract, byte for byte. The clock arrivals and the IR drop
of the releases differ, and a chip built on an earlier release's figures must take these instead.


Instantiation
=============

The block is the module ``eie_engine`` of the RTL, instantiated with its default ``LANES = 4`` and
no parameter override. The delivered netlist, LEF, Liberty and GDS all use that name. It is placed
in R0. Its x origin must lie on a multiple of 0.192 um and its y origin on a multiple of 0.048 um.
The block's M4, M5 and M7 tracks count from its lower left corner with the platform's offsets, so
they then fall on the chip's tracks when the chip uses the same offsets.

At the chip level the block is a hardened macro with its own LEF, GDS and Liberty. The
``fakeram_256x64`` SRAMs inside it are kit macros and must be listed at the chip level as well. In
the chip's sign-off configuration this reads::

   [[macro]]
   name = "eie_engine"
   lef = "<views>/eie_engine.lef"
   gds = "<views>/eie_engine.gds"
   lib = { slow = "<views>/eie_engine_ss.lib", typical = "<views>/eie_engine_tt.lib", fast = "<views>/eie_engine_ff.lib" }

   [[macro]]
   name = "fakeram_256x64"


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Layer
     - Partner
   * - west
     - ``step_*`` (274), ``state_*`` (132), over the full height
     - M4
     - I/O front end
   * - north
     - ``fill_*`` (67), ``miss_*`` (18), over the east 52 um of the core
     - M5
     - netlist unit
   * - north
     - ``clk``, ``rst_n``, at the centre
     - M5
     - core clock and reset
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, under the west 28 um of the core
     - M5
     - AHB fabric
   * - south
     - ``scan_*`` (66), under the east 52 um of the core
     - M5
     - test controller

The block has 656 signal pins, each 0.2 um long from the die edge. Port meanings and protocols are
given in the interface document. Every pin keeps its place through the kit-update ECO.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Functional
     - Shift
     - Setup and hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 38 ps and 8 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps and 8 ps

``clk`` and ``hclk`` are asynchronous and must be declared so at the chip level. The block's own
crossings are closed inside it with a maximum delay of 1.25 ns. The ``clk`` tree is rooted at its
pin in the middle of the north edge and the ``hclk`` tree serves only the AHB slave at the south
end of the west strip. Both trees are inside the block, so the chip delivers each clock to its pin
only.

The insertion delay from the pin to the registers is given below as the mean register arrival,
which is also the reference of the port budgets. The figures come from the clock report
(``scripts/clock_report.tcl``) on the routed database with extracted parasitics, and agree with
the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Corner
     - Mean arrival
     - Port registers, farthest from the mean
   * - ``clk``
     - SS
     - 351.3 ps
     - 22.6 ps (519 registers)
   * - ``clk``
     - TT
     - 260.2 ps
     - 17.4 ps
   * - ``clk``
     - FF
     - 209.8 ps
     - 15.3 ps
   * - ``hclk``
     - SS
     - 134.2 ps
     - 2.7 ps (79 registers)
   * - ``hclk``
     - TT
     - 105.4 ps
     - 2.4 ps
   * - ``hclk``
     - FF
     - 89.8 ps
     - 2.3 ps

All of them are figures of release 1.3's base level (route-11). The clock report read them on
``final.odb`` with the flow's extraction at SS and FF and with the clean run's TT parasitics, and
sign-off's release run release-11 gave the same mean arrivals and port register spreads (its
``port_skew`` items count 520 port registers of ``clk`` and 84 of ``hclk``). Release 1.2's mean
``clk`` arrivals were 358.2 ps at SS and 214.2 ps at FF, release 1.1's 349.5 and 208.1 ps, and
release 1.0's 408.5 and 237.8 ps, so a chip register timed to release 1.2 would be 7 ps off at SS
and 4 ps at FF. The ECO level's own figures are in its section below. The SRAM clock pins are
clocked ahead of the registers on a trunk of their own (specification, section SRAM clock advance)
and do not count into the mean.


Resets
======

``rst_n`` resets the core domain and ``hresetn`` the AHB slave. Both are active low and
asynchronous at the pins, and each is synchronized inside into a synchronous reset. Each must be
held low for at least 40 ns (16 ``hclk`` periods) while both clocks run. The resets act only at
clock edges, and 40 ns is more than twice the longest chain that a reset must clear, 17.5 ns for
a core reset together with an AHB reset. The resets may be asserted alone or together and
released in either order, and a reset of one domain leaves the other running.

- The AHB master must drive IDLE while ``hresetn`` is low. A transfer that it starts right after
  the release is held with wait states until the slave has left its own reset 2 or 3 ``hclk``
  edges later, and is then served.
- ``step_ready`` and ``fill_ready`` rise within 3 ``clk`` cycles after ``rst_n`` rises, and the
  links can transfer from the first cycle in which they are high.
- Accesses to core registers get ERROR while the core is in reset, and are served again from
  12.5 ns (5 ``hclk`` periods) after ``rst_n`` rises (interface document, section Responses).

In scan mode (``scan_mode`` high) the synchronizers are bypassed, and the tester drives both
resets as ordinary inputs with the shift budget. The interface document, section Resets, says
what each link partner sees.


Port budgets
============

The block was closed with these external delays. Each is measured from the mean register arrival
of its clock in the table above, not from the clock pin. An input must be stable at the pin
within its delay after the clock edge reaches the mean register, and an output is stable at the
pin its delay before the next edge reaches the mean register. With the chip's own registers on a
link clocked at the block's mean arrival, the chip therefore has exactly the delay below for its
side of the path. At SS an input of the step link must arrive within ``351 + 600 = 951 ps`` of
the clock edge at the ``clk`` port, and a state output is valid at the pin at most
``1,250 + 351 - 650 = 951 ps`` after that edge (release 1.3's mean arrival of 351.3 ps, rounded).

The minimum delays are 0 on every port. A chip register that launches into the block must
therefore not be clocked earlier than the block's mean arrival by more than its own clock to
output and wire delay, and one that captures from the block must not be clocked later than the
mean arrival less its hold time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Input and output delay
     - Clock
   * - ``step_*``
     - 600 ps
     - ``clk``
   * - ``state_*``
     - 650 ps
     - ``clk``
   * - ``fill_*``, ``miss_*``
     - 500 ps
     - ``clk``
   * - ``ahb_*``
     - 1,100 ps
     - ``hclk``
   * - every port in shift mode, the resets included
     - 4 ns
     - the port's clock

The inputs were driven by ``BUFx4_ASAP7_75t_L`` and the outputs loaded with 10 fF. Every port
register sits next to its pin. In functional mode the chip must hold ``scan_en``, ``scan_mode``
and ``scan_in`` low, which the ``func`` SDC states by case analysis, and ``scan_out`` is a false
path because a chain output only shows its last flop outside shift. ``rst_n`` and ``hresetn``
are bounded to 1.25 ns from the pin. The document Constraints, section Exceptions, gives every
exception with its reason.

The Liberty model counts its arcs from the block's clock pins, with the insertion delay inside,
so a chip timed with it sees the block's own paths rather than the budgets. It covers the
functional mode only. Scan shift at the chip level must be timed on the netlist and SPEF with the
``shift`` SDC.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - test mode, the reset synchronizers pass the reset pins directly
   * - ``scan_in[31:0]``
     - chain inputs, chains 0 to 30 on ``clk``, chain 31 on ``hclk``
   * - ``scan_out[31:0]``
     - chain outputs

Each chain holds at most 600 flops and stays in one clock domain. The chains invert, because the
ASAP7 scan flop has only a QN output. The test pattern generator must take the inversion count of
each chain from the delivered netlist. Shift runs at 100 MHz with ``scan_en`` and ``scan_mode``
high. From release 1.3 the block holds 48 spare flops (``spare_ROW_COLUMN_flop_N``) with their
clock, data and scan pins tied low. They are outside the chains and must be left out of the test
pattern generator's flop list.


Power
=====

The supply pins are ``VDD`` and ``VSS`` on the block's mesh:

- M9 straps, vertical, 1.6 um wide on a 24.576 um pitch, 11 for each net;
- M8 straps, horizontal, 1.6 um wide on the same pitch, 7 for ``VDD`` and 8 for ``VSS``.

Both layers are pins in the LEF, and the chip grid connects to the M9 straps. M8 and M9 carry
nothing but the block's supply. Like every other used layer they are also obstructed over the
whole die in the LEF, so the chip routes no signal there.

The block's share of the static IR-drop limit is 3% of the supply on each rail, 21 mV at 0.7 V. It
is measured from the block's own M9 pins as ideal supplies, with the sign-off workload's cell power
and 2.5 mW added for each of the 22 SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Worst static drop
     - Share used
     - Place
   * - ``VDD``
     - 10.9 mV, 1.56%
     - 52%
     - the pin of ``u_scratch.g_macro[5].u_sram.macro`` at (264.6, 138.2) um; the worst
       standard-cell terminal reads 0.92% at (228.9, 126.1) um
   * - ``VSS``
     - 9.1 mV, 1.30%
     - 43%
     - ``u_scratch.g_macro[3].u_sram.macro`` at (264.6, 91.9) um

Both rows are figures of release-11 (release 1.3's base level), with 79.6 mW in all at the typical
corner, or about 114 mA on each rail. The ECO level read 1.56% and 1.30% at the same points
(release-eco-8). Release 1.1's VDD drop was 2.58%, on a rail under the north macro row that the
grid fed only from the channels between the macros. Since release 1.2 the grid reaches those rows
(run record Power grid at the macro rows). The chip's drop from its supply down to the block's M9 pins adds to the block's own, so the
chip budget for that path must leave room for the block's 3%.


Routing over the block
======================

Signals inside the block end at M6. M7 tracks come in bands of 48 at the 0.064 um pitch, 3.072 um
wide, counted from the block's west edge. The first 32 tracks of each band belong to the block,
which uses them only for a narrow supply strap in every fourth band. The last 16 tracks of every
band are reserved for chip routes between neighbouring engines, a third of M7 spread evenly over
the block. In block coordinates, for band ``b`` from 0:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - x in um
   * - M7 track ``n`` of the die
     - ``0.016 + 0.064 n``
   * - band ``b``
     - ``3.072 b`` to ``3.072 (b + 1)``
   * - reserved tracks of band ``b``
     - ``3.072 b + 2.064`` to ``3.072 b + 3.024``, 16 tracks
   * - free window in the LEF's M7 obstruction
     - ``3.072 b + 2.016`` to ``3.072 (b + 1)``, full height

The 276.21 um die holds 90 bands (``b`` = 0 to 89) and 4,316 M7 track places. The last band
is cut by the east edge, so its window ends at 276.21 and holds 12 reserved tracks, which gives
1,436 reserved tracks in all (33.3%). The chip router may use these tracks, and nothing else on M1 to M7,
over the block.

A wire on a reserved track keeps the minimum M7 spacing of 0.032 um to the obstruction on both
sides. The M7 obstruction carries ``DESIGNRULEWIDTH 0.032``, because a router would otherwise
hold a wire at the 0.072 um spacing of wide M7 from it and lose the outer reserved track of each
window. This holds for the real layout, because the block's own M7 supply shapes keep at least
0.088 um from every reserved track, and ``make views`` fails when any of them comes closer than
its wide-metal spacing.

``scripts/lef_trial.tcl`` tries the LEF in a small chip-level OpenROAD run. Nets are pinned above
and below the block, one on each reserved track of one band (``TRIAL_BAND`` from 0 to 89) or of
all 90 bands (``TRIAL_BAND=all``), and each net is guided straight across the block in a gcell
column one M7 pitch wide that holds its own track. The runs lef-trial-1 to lef-trial-4 all read
the same LEF file:

- With all 90 bands at once (lef-trial-4), every one of the 1,436 reserved tracks carried its net
  across the block on one M7 segment with no DRC marker, on the LEF of both levels.
- Without ``DESIGNRULEWIDTH`` the router left the outer tracks of a window empty, and the script
  failed (lef-trial-1 and lef-trial-4). It failed as well with one reserved track closed by an
  added obstruction.
- The router's path costs do not read ``DESIGNRULEWIDTH``. The kit's technology LEF sets
  ``USEMINSPACING OBS OFF``, so track assignment and the maze router keep a wire 0.072 um from the
  2.016 um wide obstruction, and only the DRC check accepts the outer tracks at 0.032 um. With
  guides that span several tracks, such as the global router's 0.57 um gcell columns, the router
  may carry the nets of the outer tracks into the next window. This happened on band 32 in
  lef-trial-3, and on band 10 when the top was moved against its gcell grid. A chip flow should
  guide each crossing net to its own track, or check the tracks its nets get.
- The global router found no M7 capacity over the block while M6 is obstructed (36,474 resources),
  whether M7 had its windows or no obstruction at all. With the M6 and M7 obstructions removed, M7
  had its full capacity. A chip flow in OpenROAD therefore needs its own guides or capacity
  settings for the nets that cross the block.
- The block routes the clock nets of its north-row SRAMs on its own M7 tracks over the macros
  (specification, section SRAM clock advance). The LEF covers them, and they keep off the reserved
  tracks.

The whole-die run of lef-trial-4 gave the same result on the LEF of both levels:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Bands
     - Reserved tracks
     - Routed, base
     - Routed, ECO
     - DRC markers
     - Result
   * - 0 to 88
     - 16 each, 1,424
     - 1,424
     - 1,424
     - 0
     - pass
   * - 89
     - 12
     - 12
     - 12
     - 0
     - pass


Views
=====

``make views`` writes the views of the database in ``VIEWS_STAGE`` (``build/flow`` by default)
into its ``views`` folder. ``make views VIEWS_STAGE=DIR`` does the same for the database of
another stage folder, which must hold ``final.odb``, ``final.spef`` and ``final.gds``. Nothing of
it is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``eie_engine.gds``
     - the final stage's layout, with the kit's cell layouts as instances. The kit has no layout of
       ``fakeram_256x64``, so the 22 SRAMs are empty cells that the chip's GDS merge must fill.
   * - ``eie_engine.lef``
     - abstract with the die size, the 656 signal pins, the M8 and M9 supply pins, and an
       obstruction over the whole die on every used layer, except the reserved windows on M7
   * - ``eie_engine_ss.lib``, ``eie_engine_tt.lib``, ``eie_engine_ff.lib``
     - timing model in ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each corner written in a session of its own
   * - ``eie_engine.v``
     - netlist after scan insertion and routing, with filler and tap cells
   * - ``eie_engine.spef``
     - parasitics of the routed database
   * - ``eie_engine_func.sdc``, ``eie_engine_shift.sdc``
     - the constraints of each mode as sign-off reads them, written by the timer with the port
       budgets resolved to their reference register

The kit has one set of extraction rules, so the block has a single RC corner. The one SPEF serves
SS, TT and FF alike, as it does in sign-off, whose extraction is identical to the flow's apart from
its date line (signoff-4).

Each Liberty view is written from the functional constraints without ``set_driving_cell``,
because the model would otherwise count the driving cell of the clock ports into every arc. The
SDC of each mode keeps it, as sign-off reads it. Each view is written with only its own corner
loaded, because with more than one loaded the fast model takes the slow clock-to-output.

``make reports LEVEL=NAME SIGNOFF_RUN=DIR`` gathers the sign-off reports of one level from the
folder of its whole sign-off run into ``build/reports/NAME``. The defaults are ``base`` and
``build/signoff/full``. The target fails when any expected report is missing. It also writes
``timing_excerpts.rst`` there (``scripts/timing_excerpts.py``): for every mode and corner, the worst
setup and hold path, the ten worst endpoints and the worst slack of each path group. Release 1.3's
are committed as ``runs/timing_release_11_base.rst`` and ``runs/timing_release_11_eco.rst``,
release 1.2's as ``runs/timing_release_10_base.rst`` and ``runs/timing_release_10_eco.rst``, and
release 1.1's as ``runs/timing_release_7_base.rst`` and ``runs/timing_release_7_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``timing/MODE/CORNER/``
     - setup, hold, pulse width, minimum period, slew, capacitance, fanout and skew reports of
       ``func`` and ``shift`` at SS, TT and FF
   * - ``ir/VDD.rpt``, ``ir/VSS.rpt``
     - static IR-drop report of each rail
   * - ``drc/markers.txt``
     - every marker of the DRC deck
   * - ``summary.txt``
     - verdict, and the items and notes of the timing, IR-drop, DRC and LVS checks. LVS writes no
       file of its own, so this is its report.
   * - ``report.json``
     - the whole run's results

Limits of the views
-------------------

- The ``fakeram_256x64`` Liberty view is typical only. Sign-off derates it by 10%, and every timing
  figure through a macro, in the block's reports and in its Liberty model, is an estimate.
- The SRAM clock advance and its hold margin at FF rest on that same model.
- Static IR drop uses a fixed 2.5 mW for each SRAM, not a characterized current.
- Sign-off's DRC deck judges a sample of the die's 532 windows of 10 um: 107 of them in each
  release run, drawn by sign-off with its default seed (the clips are ``drc/windowN.gds`` of that
  run's folder). The 107 windows of release 1.3's base release run release-11 are listed with their
  coordinates in ``runs/drc_windows_release_11.txt``, and those of release-10 (release 1.2) and
  release-7 (release 1.1) in ``runs/drc_windows_release_10.txt`` and
  ``runs/drc_windows_release_7.txt``. ``scripts/drc_windows.py`` writes these lists and takes each
  clip's vias as its window. The other 425 windows were not judged. ASAP7 has no LVS deck, so LVS traced the
  GDS's metal to the cells' pins without extracting devices.
- The cell area behind the outline is the figure measured at RTL freeze. The outline does not change
  after it.

The instance names of the SRAM macros and the clock gates are listed in the specification, section
Floorplan.


Differences of the ECO level
============================

Release 1.3's ECO level was built from the base level's final database of route-11 and signed off
(release-eco-8 at commit 39014cb: SIGNOFF PASS with ``--release``). Its own figures, which
integration should use for this level, are:

- setup slack +4.7 ps at SS, +144.2 ps at TT, +216.0 ps at FF in ``func``; hold +14.8 ps at SS,
  +15.8 ps at TT, +10.3 ps at FF, in both modes; TNS 0;
- mean ``clk`` arrival 357.2 ps at SS, 264.3 ps at TT, 212.9 ps at FF, and ``hclk`` 139.5, 109.7
  and 93.5 ps (3 to 6 ps later than the base's), with the port registers at most 22.8 ps (SS),
  17.6 ps (TT) and 15.3 ps (FF) from the ``clk`` mean and 2.8 ps from the ``hclk`` mean;
- clock-pin slew at typical at most 29.5 ps on registers and 18.5 ps on clock gates; SRAM clock
  pins at most 44.8 ps;
- static IR drop 1.56% on VDD and 1.30% on VSS, 79.8 mW at the typical corner;
- no start buffer, then 7 cells added, 217 Vt swaps and 5 cells resized (``fanout2406``,
  ``_112313_``, ``fanout1521``, ``fanout1523`` and ``fanout1762``, all moved by legalization) over
  two passes; 593 nets routed again; no banned cell before or after.

Release 1.2's ECO level (release-eco-7 at commit d405326, built on route-10) read:

- setup slack +15.1 ps at SS, +159.4 ps at TT, +232.7 ps at FF in ``func``; hold +13.1 ps at SS,
  +11.9 ps at TT, +10.1 ps at FF, in both modes; TNS 0;
- mean ``clk`` arrival 364.7 ps at SS, 270.1 ps at TT, 217.7 ps at FF, and ``hclk`` 158.3, 126.5
  and 109.2 ps (3 to 7 ps later than the base's), with the port registers at most 39.2 ps (SS),
  23.9 ps (TT) and 15.3 ps (FF) from the ``clk`` mean and 2.4 ps from the ``hclk`` mean;
- clock-pin slew at typical at most 30.0 ps on registers and 18.5 ps on clock gates; SRAM clock
  pins at most 44.5 ps;
- static IR drop 1.56% on VDD and 1.30% on VSS, 80.0 mW at the typical corner;
- no start buffer, then 14 cells added, 118 Vt swaps and one cell resized (``_082797_``, moved by
  legalization) over two passes; 450 nets routed again; no banned cell before or after.

Release 1.1's ECO level (release-eco-4 at commit f96ff74, built on route-7) read:

- setup slack +13.0 ps at SS, +154.6 ps at TT, +230.9 ps at FF in ``func``; hold +18.6 ps at SS,
  +15.0 ps at TT, +10.2 ps at FF, in both modes; TNS 0;
- mean ``clk`` arrival 354.9 ps at SS, 262.5 ps at TT, 211.0 ps at FF, and ``hclk`` 119.7, 93.1
  and 78.4 ps (2 to 6 ps later than the base's), with the port registers at most 25.0 ps from the
  ``clk`` mean;
- clock-pin slew at typical at most 32.0 ps on registers and 60.0 ps on the clock gate
  ``u_directory.gate.gate``;
- static IR drop 2.60% on VDD and 1.30% on VSS, 79.9 mW at the typical corner;
- no start buffer, then 15 cells added and 200 Vt swaps over two passes, no cell resized or moved;
  414 nets routed again; no banned cell before or after.

Release 1.0's ECO level (run signoff-eco-2, commit c12c3c6, built on signoff-4) read:

- setup slack +10.8 ps at SS, +150.7 ps at TT, +224.8 ps at FF in ``func``; hold +6.2 ps at SS,
  +4.3 ps at TT, +5.0 ps at FF, in both modes; TNS 0;
- mean ``clk`` arrival 414.8 ps at SS, 303.5 ps at TT, 241.1 ps at FF, and ``hclk`` 143.0, 112.6
  and 96.3 ps (3 to 6 ps later than the base's);
- clock-pin slew at typical at most 32.2 ps;
- static IR drop 2.18% on VDD and 1.50% on VSS, 97.9 mW at the typical corner;
- 4 clock buffers added beside far SRAM wrapper registers at the start, then 22 cells added, 152 Vt
  swaps and one cell resized (``_111326_``, moved by legalization); 700 nets routed again; no
  banned cell before or after.

What follows is what the scripts do, read from them.

- The updated kit is derived at build time into ``build/kit`` (``make kit``): the xp33
  AND-OR-invert and OR-AND-invert gates, ``A2O1A1Ixp33``, ``O2A1O1Ixp33`` and ``ICGx1`` are
  banned in the L, R and SL flavors, and wire capacitance rises 10% on M1 to M3 and 6% on M4 to
  M7, both in the per-layer values for estimation and in the extraction rules. Resistance and the
  cells' own figures are unchanged.
- The ECO starts from the base level's final database (``make kit-eco``, stage folder
  ``build/eco``). Its start gives each SRAM wrapper register more than 40 um from its clock leaf
  buffer a buffer of its own, with every other cell locked. It then repairs slew, capacitance, setup and hold on the updated capacitance by Vt
  swap, sizing, buffering and hold buffers, legalizes with every unchanged cell locked, and
  reroutes only the nets that changed, the nets of cells beside them, and any net on whose pin the
  router reports no access point. Where that route leaves markers, the nets that the markers name
  are routed again on their kept guides, and as a last resort every signal net is. The repair runs
  in passes, each in a session of its own; each pass after the first repairs what the extraction
  of the previous pass's result reads. Two passes always run, and up to two more while that
  extraction reads hold under 5 ps or setup under 0.
- The outline, the macro placement, the pins and their order do not change. Resized cells that
  legalization moved are listed in ``eco_moved_cells.txt`` in the stage's reports folder (pass N's,
  from the second on, in its ``eco_N`` subfolder).
- Its views are built by ``make kit-eco-views`` into ``build/eco/views``, with the same names and
  contents as the base level's.
- Integration should take the clock arrival, port budgets and IR drop of the ECO level from its own
  views and reports once it is built, not from the base level's.


Metal revisions
===============

The chip takes the kit-update ECO level's views. A metal-only ECO that moves ``ID`` to
``0x45494502`` by the revision ties alone (specification, section ECO readiness) is kept in the
tree outside the build and is not signed off, so no metal level is delivered.

A metal fix uses this path. Its change list names each pin and the net that it moves to
(``-`` to leave it open), and the spare modules' gates and flops (``spare_ROW_COLUMN_KIND_N``)
serve as the new logic, with their inputs taken off the module's ties. The spare flops are outside
the scan chains and keep their clock pins tied low until a fix uses them.
