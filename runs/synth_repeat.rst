==========================
Repeatability of synthesis
==========================

Route-5's synthesis (34d2a3c), which route-6 reused through its stage hash, counted 78,600 cells
without the 22 macros. Route-7, a clean build of 9212ae5 with the same RTL and synthesis inputs,
counted 78,848, and so did a later fresh clone of 7801b95. The two synthesis stamps are
identical. Cell counts below are the ``cells`` line of ``synth_stat.txt`` less the 22 macros.

Cause
=====

No input moved. The two runs' logs agree line for line apart from folder names and times: the
same ``Yosys 0.69+post (git sha1 v0.69, ...)`` line, the same ``abc`` command and clock period,
and ``[INFO ORD-0030] Using 6 thread(s).`` in both synthesis logs and in route-5's floorplan, power
grid and scan logs, so route-5 ran with ``FLOW_THREADS`` at 6 like route-7. Route-5's synthesis ran
once, with the one-job ORFS call of de0a11e. The reports differ as follows::

   route-5   78622 2.48E+04 cells     240  55.987  AO211x2_ASAP7_75t_R
             Chip area for module '\eie_engine': 24837.623000
   route-7   78870 2.48E+04 cells      56  13.064  AO211x2_ASAP7_75t_R
             Chip area for module '\eie_engine': 24847.654040

The difference starts in the canonical design that ORFS writes after our ``synth_arrays.tcl``
(``1_1_yosys_canonicalize.rtlil``). Route-5's and route-7's files have the same size and, sorted
line by line, the same lines, but the wires are declared in a different order, starting at line
75,819 with the split flop nets of ``u_regfile`` (``sources[1][7]`` against ``sources[3][18]``).
Those nets come from ``splitnets`` in ``synth_arrays.tcl``. In the pass's published source the
wires to split are kept in a map ordered by their address in memory, and the new nets are created
in that order. Every canonical file we have differs from every other one in this way. Two runs
with Yosys's thread pool off (``YOSYS_MAX_THREADS=1``) differed, and so did two runs with the
thread pool and address randomization both off (``setarch -R``), so we have not found what moves
the order from one run to the next.

The main synthesis reads the file in its own order. After the coarse passes (``mem.json``), the
only change from route-7 to route-5 apart from numbered names is the 2-bit adder of
``eie_recompute_pkg.sv`` line 93 (the sum inside ``modulo3``), whose A and B operands are swapped.
ABC maps the rest differently from there. Given the same canonical file, the main synthesis repeats
exactly. The file kept from each route, run through the main synthesis alone, gave that route's
netlist byte for byte.

Trials
======

Every trial is a fresh clone of 7801b95 with ``make synth`` in its own folder, two at a time. The
runs of the main synthesis alone called the ORFS ``do-yosys`` target on a copy of the kept file.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Run
     - Cells
     - Netlist
   * - route-5 (34d2a3c, 6 threads)
     - 78,600
     -
   * - route-7 (9212ae5, 6 threads)
     - 78,848
     -
   * - later clone of 7801b95
     - 78,848
     - identical to route-7
   * - ``FLOW_THREADS=6``
     - 78,848
     - identical to route-7
   * - ``FLOW_THREADS=8``
     - 78,848
     - identical to route-7
   * - ``FLOW_THREADS=6``, ``YOSYS_MAX_THREADS=1``
     - 78,848
     - identical to route-7
   * - ``FLOW_THREADS=8``, ``YOSYS_MAX_THREADS=1``
     - 78,848
     - identical to route-7
   * - main synthesis alone on route-5's canonical file
     - 78,600
     - identical to route-5
   * - main synthesis alone on route-7's canonical file
     - 78,848
     - identical to route-7
   * - with the fix, twice
     - 78,143
     - identical to each other

So neither the thread count nor the Yosys thread pool changes the netlist. The seven full runs
without the fix wrote seven different canonical files, and one of them (route-5) came out 248
cells smaller. Sorted by name, the canonical files of route-5, route-7, the later clone and three
of the trials are byte-identical, and equal to the file that the fixed flow writes.

Fix
===

``flow.mk`` now builds the canonical design first, sorts it by name with Yosys's ``sort`` and
writes it back, and only then runs the ORFS ``synth`` target, which finds the file up to date and
goes on with the main synthesis. The order then depends on names alone. The two fresh clones with
the fix wrote the same canonical file, the same ``mem.json`` and the same netlist. The sort adds a
few seconds.

The synthesis stamp also holds the output of ``yosys -V`` and the hashes of the platform's
``Makefile``, ``variables.mk``, ``variables.yaml``, synthesis scripts, ``abc_speed.script`` and
platform ``config.mk``, so that a new Yosys or ORFS reruns synthesis instead of reusing a netlist
of the old one. The thread count stays out of the stamp because it did not change the netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route-5
     - route-7
     - with the fix
   * - cells without macros
     - 78,600
     - 78,848
     - 78,143
   * - chip area with macros (um2)
     - 24,837.6
     - 24,847.7
     - 24,762.2
   * - flops
     - 10,775
     - 10,775
     - 10,775

Note that the fix does not reproduce route-7. No setting does, because route-7's netlist followed
from the order in which its run happened to create the split nets. The next clean build, route-8
(commit 68af938), synthesized 78,143 cells, 705 fewer than route-7's, and its ``synth.v`` is
identical byte for byte to that of both fixed clones. Its flops carry the same instance names as
route-7's, and sign-off's equivalence and design checks passed on it (``signoff_8.rst``).

Not checked
===========

- We did not read the Yosys 0.69 source of ``splitnets``, and we did not find what changes the
  order between runs. The fix does not depend on it, since it sorts whatever order comes out.
- The main synthesis was shown to repeat on three canonical files only. We did not test it for
  other run-to-run effects.
- Route-5's synthesis could not be run again, since its folder is gone. We compared its kept logs,
  reports and files only.
