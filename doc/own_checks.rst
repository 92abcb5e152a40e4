============
Own checks
============

``signoff`` judges most of the targets. We keep short scripts of our own for the targets that it
does not measure: the SLVT share, the M7 tracks reserved for top-level routes, a scan shift
through every chain, the floorplan and scan structure, the clock tree's skew, insertion delay and
SRAM advance, and a four-state reset simulation. Each prints ``PASS`` or ``FAIL`` lines and exits
non-zero on a failure. A missing or unreadable input is a failure.

The targets are in ``scripts/checks.mk``. They read ``CHECK_DB``, which is
``build/flow/place.odb`` until the block is routed and each level's ``final.odb`` at sign-off.
``own-checks`` runs the SLVT, M7, scan shift, frozen layout and spare pool checks. Their products go
to ``build/checks``. ``make signoff`` runs them on each level's final database, together with the
floorplan check, the four-state run and the clock report. ``check-banned`` belongs to the ECO
levels and is not part of ``own-checks``. The clock report leaves the spare pool's clock gate and
flops out by their exact name pattern and prints how many it left out.

The step period, step latency and recompute time are ``FIGURE`` lines of the workload run, and
``signoff`` turns them into ``bench_*`` figures and judges them against the goals of the limits
file. A missing figure fails there too, so for a quick local run we use
``signoff run signoff/eie_engine.toml --only bench,goals`` and keep no script of our own.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Target
     - What it holds
     - Limit
     - Seen to fail on
   * - ``check-slvt``
     - Share of SLVT cells among standard cells, printed as ``slvt_pct``, with the LVT and RVT
       shares beside it. Fill and decap cells (LEF class CORE SPACER), taps (CORE WELLTAP) and
       macros are not counted. Tie cells and clock buffers are. A cell of no known flavour fails.
     - 28%
     - a copy of the placed database with 15,000 RVT cells swapped to SLVT (31.61%)
   * - ``check-m7``
     - A reserved M7 track is a place on the layer pitch that the track grid leaves out. Every
       window of one grid period, at every start across the die, holds a third of its tracks.
       The period must be at least three tracks and fit at least 20 times across the die. On a
       routed database no M7 wire or via shape of a signal net may overlap a reserved track. On
       an unrouted one the script says that it checked the grid only.
     - a third, within one track per period
     - a full grid (nothing reserved), the east third reserved as one block, 24 of every 48
       tracks reserved in the east half, and a signal wire with a V6 via placed on a reserved
       track
   * - ``check-scan-shift``
     - Traces every chain from ``scan_in[N]`` to ``scan_out[N]`` in the database and compares its
       length with the flow's ``scan_chains.txt``. Then shifts a pattern through all 32 chains in
       a simulation of the netlist and compares each ``scan_out`` after exactly the chain's length.
     - 600 flops a chain, one clock a chain
     - a netlist copy with one SI pin of chain 5 left open, a database copy in which a ``clk`` flop
       and an ``hclk`` flop trade places, and a database copy with chain 30 appended to chain 29
       (679 flops)
   * - ``check-floorplan``
     - Outline and aspect, utilization (cells, taps and macros over the core), halos and channels
       free of rows and cells, mirrored macro pairs, pin sides, the M7 reservation in the track
       grid, every flop a scan flop, chain lengths and clocks, and the flow's settings against the
       same targets. Spare pool flops (``spare_ROW_COLUMN_flop_N``) are left out of the chains by
       that exact pattern and counted. Reads ``build/flow/place.odb``, or ``CHECK_DB``. The ECO level's run reads its
       final database and judges utilization on ``UTILIZATION_DB``, the placed database that it
       starts from, since the ECO does not place again. It also prints the final database's
       figure.
     - 54% +- 1, 600 flops a chain
     - a database copy with a macro turned R180, ``step_valid`` moved to the south edge and one SI
       pin cut (``runs/check_floorplan.rst``); ``UTILIZATION_DB`` naming a missing file; the
       ECO's final database without ``UTILIZATION_DB`` (56.08%, fails); a copy with one spare flop
       renamed, which counts as an unchained scan flop
   * - ``check-spares``
     - The spare pool (section ECO readiness of the specification): every module's cells fixed, on
       their supplies, tied inside the module with outputs open, dont_touch for all but the flops,
       and no SLVT or banned master; the distance from every register to the nearest module; the
       eight revision pairs, fixed and dont_touch, and the byte that their ties give (``REVISION``,
       ``0x01`` by default); every pool and pair cell unmoved and unchanged since
       ``build/flow/place.odb``; and every cell of ``eco/revision_02.changes`` present and
       unmoved. Runs on every level's final database and in CI on the placed one.
     - 40 um to a module
     - the route-10 placed database, which has no pool (four items fail); a copy of the placed
       database with one spare flop renamed and one spare gate set PLACED; the placed database
       before the supply pins of the dont_touch cells were joined; a missing change list
   * - ``check-banned``
     - Instances whose master is one of the banned cells of the kit update, found by master name
       in the database. The list is ``build/kit/banned_cells.txt`` from ``make kit``. A missing or
       empty list fails, and so does a listed name that is no master of the database.
     - no instance
     - a copy of the route-2 database with one ``AOI21x1``, one ``OAI22x1`` and one ``ICGx2``
       swapped to their xp33 and x1 sizes (``runs/kit_margin.rst``)
   * - ``scripts/clock_report.tcl``
     - Insertion delay and skew of each clock at SS, FF and TT, the port registers' distance from
       the mean arrival, clock pin slew of every register, clock gate and SRAM, the SRAM clock
       advance, the read data hold margin of each SRAM, and hold at the SRAM inputs (see Clock
       report below).
     - register and clock gate pins 50 ps at TT, SRAM clock pins 60 ps at TT and 200 ps at SS,
       SRAM advance 70 ps at FF, least SRAM advance at SS under the macro's clock to output,
       read data hold margin above 0 at SS and FF, port registers within 5% of the period of the
       mean
     - the first clock tree, whose least SRAM advance was 11.6 ps at FF
       (``runs/backend_clock_tree.rst``); release 1.0's base database for the SRAM pin slews and
       the SS hold margin, and the same database with tightened bars for the register slew, the FF
       hold margin and the advance (``runs/sram_clock_pins.rst``); a routed database without
       ``CLOCK_SPEF_TT``; release 1.1's base and ECO databases for the 50 ps bar (57.3 and 60.0 ps
       at ``u_directory.gate.gate/CLK``)
   * - ``fourstate``
     - An Icarus run of the RTL in four-state logic from an all-X start, in which no control output
       may be unknown once reset has acted (``tests/fourstate``).
     - no X on a control output
     - an RTL copy in which the directory's ``miss_waiting`` keeps its value in reset and
       ``miss_valid`` is not gated by the reset: ``FAIL miss_valid is x``, 14 passed, 2 failed

Clock report
============

The report reads ``CLOCK_DB`` (default ``build/flow/cts.odb``). A database without routing is
timed on placement parasitics with M5 clock wires. A routed one needs two SPEF files and fails
without either: ``CLOCK_SPEF``, the flow's own extraction, for SS and FF, and ``CLOCK_SPEF_TT``,
the typical parasitics that sign-off writes to ``parasitics/TT.spef`` in its run folder, for TT.
``make signoff`` passes ``build/signoff/full`` for the base level and ``build/signoff/eco`` for the
ECO level, whose report also takes the updated kit from ``KIT_DIR``. The TT corner reads the
kit's TT NLDM libraries beside the SS ones, and the SRAM's single view serves all three corners.

Arrivals are the mean of the early and late arrival at a pin, as the SDC's port budgets count them.
The SRAM advance is the mean register arrival less the macro's clock pin arrival. Slew is the
worse of the rising and falling late slew. The register set holds every flop clock pin and the
``CLK`` pin of every clock gate. SRAM clock pins have bars of their own. The macro view is
characterized only up to 227 ps of clock slew, so they are held to 200 ps at SS.

For each SRAM at SS and FF the latest of the 64 ``read_data`` registers of its wrapper sets the
lag, its mean clock arrival less the macro's. The read data hold margin is then::

   margin = clock to output - hold time - hold uncertainty - lag

The clock to output is the timer's ``clk`` to ``rd_out`` delay on the path to that register, so it
carries the SDC's early derate for the typical-only macro view (0.90 x 218 ps = 196.2 ps at every
corner). The hold time is the register's library hold time on that path, and the uncertainty is
the SDC's ``set_clock_uncertainty -hold`` of ``clk`` (8 ps), read from the file. The margin leaves
out the wire and any cell between ``rd_out`` and the register, so hold buffers on that path do not
count. The report prints the timer's hold slack of the same path beside it. A wrapper without
exactly 64 ``read_data`` registers on ``clk`` fails the report.

The bar for register and clock gate pins is 50 ps, 10 ps under the 60 ps limit, so that the kit
update's raised wire capacitance leaves every pin within the limit (specification, section SRAM
clock advance). The report tables every clock gate at TT in two groups, ``tree`` for the unit,
lane and directory gates of the register tree and ``sram`` for the two gates of each SRAM wrapper
on the SRAM trunk, each with its clock net, driver, routed wire length and slew. A database whose
SRAM-side gates are not exactly two per macro fails. At SS the report gives the least and the
greatest SRAM advance, and the least must stay under the macro's clock to output. The greatest is
only reported, because the wrapper's read data registers, whose margin is judged per macro, are
the only registers that take the macro's output.

The report also lists each SRAM clock net with its driver and routed length, and the latest
``clk`` register at each corner with the clock cells from the ``clk`` port to it. Each bar can be
tightened from the environment to see it fail on a database that meets it:
``CLOCK_BAR_REGISTER_TT_PS``, ``CLOCK_BAR_MACRO_TT_PS``, ``CLOCK_BAR_MACRO_SS_PS``,
``CLOCK_BAR_ADVANCE_FF_PS`` and ``CLOCK_BAR_READ_MARGIN_PS``. The report goes to
``reports/clock_report.rpt`` in ``STAGE_DIR``.

Report scripts
==============

Two scripts read a sign-off run's folder and judge nothing, but stop with an error on anything
they cannot read.

- ``scripts/timing_excerpts.py RUN LEVEL`` writes, for every mode and corner, the worst setup and
  hold path (start, end, clock network delays, the cells with their delays, slack), the ten worst
  endpoints from ``sta.tsv`` and the worst slack of each path group. ``make reports`` puts it in
  ``build/reports/LEVEL/timing_excerpts.rst``. It checks that each path's times add up and that
  the worst slack of ``sta.tsv`` matches the report. It was seen to fail on a copy of release-7's
  ``func/SS/setup.rpt`` with one time changed, and on a missing mode folder, a missing report and a
  ``sta.tsv`` cut before its end.
- ``scripts/ir_points.py IR NET`` lists the worst terminals and bins of the static drop and, with
  ``--window``, the power of the instances whose supply terminal lies in a window. It was seen to
  fail on a voltage file with an unreadable line and on a missing folder.

Scan shift simulation
=====================

The script copies the database and the flow's chain list into ``build/checks/scan`` first,
because the flow may rewrite them during a run. OpenROAD writes the netlist and traces the chains.
A chain link runs from a QN pin to the next SI pin through buffers and inverters. Every SDFH link
inverts, so the expected output is inverted when a chain holds an odd number of inversions.

The netlist is simulated in Icarus with the kit's RVT cell models, which are read in place. The
kit has no LVT or SLVT models, so the cell names are mapped to RVT in the copy of the netlist.
Every scan flop is mapped onto a wrapper in ``scripts/scan_shift_tb.sv`` that delays QN by 10 ps.
The models have no delay, and without it a flop behind more clock buffers takes its neighbour's new
value on the same edge.

``scan_en``, ``scan_mode`` and both resets are held high, and the functional inputs are left open.
The pattern is a marker (``111110``) followed by ``0011`` repeated. The marker cannot occur in the
repeated part, so a chain that is one flop short or long fails. The ``clk`` chains shift first
with ``hclk`` stopped, then chain 31 with ``clk`` stopped, so a chain that holds flops of both
clocks fails at its output as well as in the trace. Each chain is compared over at least 22 bits.

A netlist edited by hand can be given with ``SCAN_NETLIST``, and another chain list with
``SCAN_LIST``. A run on the placed database of about 80,000 cells takes about 2.5 minutes, most of
it in simulation.

Frozen layout
=============

Release 1.1 keeps the outline, the pins and their order, and the macro placement of release 1.0,
while the standard cells may be placed anew. ``make check-frozen`` compares ``CHECK_DB`` with
``tests/cases/frozen/release_1_0.txt``, which ``scripts/frozen_list.tcl`` wrote from the final
database of release 1.0 (commit 9945f00). The first line of the list names the generator and that
database. The list holds, in database units (1,000 per um):

- the die and core areas,
- every block pin in name order, one line for each shape, with its placement status and layer,
- the order of the pins along each edge that their bounding boxes touch, west and east from south
  to north, south and north from west to east,
- every macro with its master, origin, orientation and placement status.

Every pin and macro of release 1.0 is ``FIRM``. The east edge has no pins. ``VDD`` and ``VSS`` are
eleven M9 straps each and touch no edge, so they are listed with their shapes but in no edge order.

Records are compared exactly. Each record that differs, is missing or is added gives a ``DIFF``
line, and one ``PASS`` or ``FAIL`` line follows. A missing or unreadable list or database, a list
without its first line or without any record of one kind, a repeated record and a line of any other
form fail before anything is compared. ``FROZEN_LIST`` names another list. The generator and the
check read the database's records with the same procedure (``scripts/frozen_records.tcl``); after
that change the list came out identical, and the four database runs below and two of the damaged
lists (a changed pin line, the first line alone) gave the same results again.

The list was written with::

   FROZEN_DB=<release 1.0 checkout>/build/flow/final.odb \
   FROZEN_SOURCE="release 1.0 final database, commit 9945f00" \
   openroad -no_init -exit scripts/frozen_list.tcl

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Database
     - Result
   * - release 1.0 final database (commit 9945f00)
     - PASS, 658 pins, 656 edge places and 22 macros
   * - release 1.0 kit-update ECO final database
     - PASS, same counts
   * - copy of the first with ``step_data[1]`` moved 0.648 um north
     - FAIL, 3 records
   * - copy of the first with ``u_scratch.g_macro[2]`` moved 1.08 um north
     - FAIL, 1 record

We made the two failing copies with a short odb script on the release 1.0 final database. They are
not in the repository. For the pin, the only shape of ``step_data[1]`` on the west edge was replaced
by one 648 dbu higher, which puts it between ``step_data[2]`` and ``step_data[3]``. For the macro,
``u_scratch.g_macro\[2\].u_sram.macro`` was set 1,080 dbu higher and left ``FIRM``. The check
printed::

   DIFF order west 4: step_data[1] in the list, step_data[2] in the database
   DIFF order west 5: step_data[2] in the list, step_data[1] in the database
   DIFF pin step_data[1]: FIRM M4 0 4464 200 4488 in the list, FIRM M4 0 5112 200 5136 in the database
   FAIL frozen: .../moved_pin.odb differs in 3 records from the 658 pins, 656 edge places and 22 macros of release 1.0 final database, commit 9945f00 (tests/cases/frozen/release_1_0.txt)

   DIFF macro u_scratch.g_macro\[2\].u_sram.macro: fakeram_256x64 233530 71088 MY FIRM in the list, fakeram_256x64 233530 72168 MY FIRM in the database
   FAIL frozen: .../moved_macro.odb differs in 1 record from the 658 pins, 656 edge places and 22 macros of release 1.0 final database, commit 9945f00 (tests/cases/frozen/release_1_0.txt)

Damaged lists failed on the release 1.0 final database as well: the first line removed, the first
line alone, an empty file, the macro lines removed, a macro line repeated, a pin shape listed
twice, a doubled space in a pin line and a pin line cut after its third coordinate. So did a
missing list, a missing database and a text file given as the database.
