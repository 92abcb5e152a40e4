Recompute schedule
==================

The recompute turns a kept fill into Phi and Gamma in the lane cycles that the step leaves idle.
It follows the operation order of the specification, section Recompute, exactly, so the reference
model and the RTL agree bit for bit. This note gives the scratch layout, the product schedule, the
operand traffic per cycle and the cycle budget as measured on the unit testbench.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``eie_sequencer``
     - recompute control, refill outcome, step window, clock gate of the units below
   * - ``eie_fill``
     - fill acceptance, raw row writes to scratch, 1-norm bound and scale
   * - ``eie_schedule``
     - loop counters of every phase, operand fetches, reciprocal chain, stalls
   * - ``eie_operand``
     - scratch ports, lane operands, held operands, result writes and their queue
   * - ``eie_refill_writer``
     - cache words of the finished matrix, two words per lane at a time
   * - ``eie_seed``
     - 64-entry reciprocal seed table
   * - ``eie_scratch``
     - six ``eie_sram`` (instances ``g_macro[0].u_sram`` to ``g_macro[5].u_sram``) behind one clock gate

The layout functions, the operand selects and the operation format are in ``eie_recompute_pkg``.

Operation pipeline
------------------

The schedule builds one operation per cycle into a two-entry buffer and accepts the oldest one
when nothing stalls it. An operation is one issue on up to four lanes. Cycle G is its acceptance.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - G
     - accepted, read addresses and enables registered at the scratch ports
   * - G+1
     - macros read
   * - G+3
     - read data in the ``eie_sram`` output registers, lane operands selected and registered
   * - G+4
     - issue on the lanes
   * - G+8
     - results at the lanes, assembled into a scratch word or a cache half word
   * - G+9
     - result written, or later if a read holds its bank (see Conflicts)

The step raises ``step_lane_hold`` in cycle 1 after its acceptance and issues in cycles 6 to 101.
We stop accepting in cycle 2 and resume in cycle 98, counted from the rise of the hold, so our
issues cover cycles 102 to 205 of the step period (104 cycles) without waiting for the hold to
fall. A stale step drops the hold early and frees the lanes one cycle later. Partial sums stay in
the lane contexts across the window, so nothing drains.

Scratch layout
--------------

A matrix word (column c, quad m, half h) holds rows 4m+2h (low 32 bits) and 4m+2h+1 (high 32 bits)
of column c. The two halves of a quad are at one address in the two macros of a bank (macros 2b
and 2b+1), so one bank read gives each lane l its own row 4m+l. For matrix X:

- bank = (r(c) + m + rot(X)) mod 3, with r(c) = c mod 3 for c < 16 and 1 + bit 1 of c for c >= 16,
- address = base(X) + 10m + o(c), with o(c) = c / 3 for c < 16 and 6 + (c mod 2) + 2 (bit 2 of c)
  for c >= 16.

Right-block columns never share the bank of column 0 in a quad, so a squaring reads its addend
next to its first operand. They change bank every two columns, so the solve never writes a bank
that the column two steps later reads. Each matrix takes at most 40 addresses per bank.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Matrix
     - Base
     - Rotation
     - Written by, last read by
   * - M
     - 0
     - 0
     - scale, U product
   * - M2
     - 40
     - 1
     - M2 product, V
   * - M4
     - 80
     - 2
     - M4 product, V
   * - M6
     - 120
     - 0
     - M6 product, V
   * - Wa
     - 160
     - 1
     - Wa, U product
   * - V (left block only)
     - 200
     - 1
     - V, Gauss-Jordan (as G columns 0 to 15)
   * - U
     - 40
     - 2
     - U product, squarings (as G columns 16 to 39, then X)
   * - S
     - 80
     - 0
     - odd squarings, even squarings

The fill is kept row by row at addresses 200 to 247: row 4m+l, column pair j is one word at
address 200 + 12m + j, in macro 2b + (l mod 2) of bank b = (k + 1 + l/2) mod 3, where k is the
bank that the scale pass writes for column 2j - 2 of quad m. The scale pass therefore reads four
rows from two banks and writes its result quad into the third. The Gauss-Jordan system overwrites
V (columns 0 to 15) and U (columns 16 to 39), so the solution lands in U as a plain 16 x 24 matrix
and the squarings alternate between U and S. The last squaring, or the last pivot when s is 0,
writes only the cache.

Product schedule
----------------

Lane l computes rows l, l+4, l+8 and l+12 of the result, its slot m holding row 4m+l. A column c
takes 64 operations: for k = 0 to 15, for m = 0 to 3, lane l issues
fma(X[4m+l][k], Y[k][c], sum of slot m). The first operand is the lane's own row of one bank read.
The second is one broadcast value, held for four operations and fetched as one word for two k. The
first k of a right-block column of a squaring takes its addend, X[4m+l][c], from a second bank
read. Every slot comes back to the adder exactly four cycles after it left. The results of column
c arrive as four quads in four cycles, so the last squaring finds two row slots of a lane in
consecutive quads and writes them as one cache word of that lane.

Operand traffic, in macro accesses per cycle out of six:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - Macro accesses per cycle
   * - products
     - 2 for the first operand, 1/8 for the broadcast word, 1/8 for result writes, and 1/8 more for
       the addend of a squaring's right block, about 2.4 in all
   * - scale
     - 4 reads every second cycle (the second column of a pair reuses the macro outputs) and 2 for
       the result, 4 in all
   * - Wa and V
     - 2 reads and 0.8 for results
   * - G
     - Da reads U and V (4) and Na reuses them, 2 per result, 4 in all
   * - Gauss-Jordan
     - 2 for the addend, 2 for the result, 1/4 for the pivot row fetch, and 2 more in the first
       column of a pivot for the multipliers, about 4.3 in all

Other phases
------------

- Scale. Each operation scales one quad of one column by 2^-s. The pair of columns in one raw
  word takes two operations, and the second selects the high halves of the words the first read.
- Wa and V. A column takes two passes (Wa) or three (V) over the four quads, each pass on the
  same slot as the one before, with c1 or c0 as the external addend of the diagonal row. Wa runs
  first so that the U product never waits for it. The right block of V is not computed, because
  no later step reads it, which saves 96 operations against the specification's count.
- G. Da and Na of one quad read U and V once. Da writes over V and Na over U. The 2 Ub columns
  follow.
- Gauss-Jordan. Operation (p, c, m) eliminates quad m of column c with the pivot row value of
  column c as the broadcast operand, the multipliers -G[r][p] loaded in the first column of the
  pivot, and the addend read from the quad. The lane that holds the pivot row instead scales the
  pivot row value three columns ahead, from a word fetched in a spare cycle, and the scaled values
  wait in a four-entry queue until their column writes them back in place of the pivot lane's
  result. The scaling runs on into the next pivot's first three columns. Once the elimination of
  column p+1 returns G[p+1][p+1], the four steps of the next reciprocal run on lane 0, six cycles
  apart, each taking one issue cycle between the elimination operations.

Conflicts and stalls
--------------------

Reads always win a bank. A result write whose bank is read waits in a two-stage queue of results
and goes out in a later cycle, oldest first. While a write waits in the second stage, reads and
fetches stop for a cycle, so that write always gets its bank. We first stalled the reads instead;
in the solve the bubbles of the reciprocal chain then settled into a steady pattern in which the
write eight operations back met the read, and the solve lost a third of its cycles.

Broadcast words and pivot row values are fetched from one macro in a cycle that the held operation
leaves free, after the previous word was taken and before its first use. An operation that reuses
the macro outputs of the one before (the second column of a scale pair, Na) holds back fetches, so
no fetch replaces those outputs.

An operation stalls in these cases only:

- the step window,
- a reciprocal step takes the cycle,
- the write queue has a write in its second stage,
- its broadcast word or pivot row value is not fetched yet,
- its pivot row value is not six cycles old, or its reciprocal is not ready,
- it starts a cache word and two words per lane are already in flight or queued.

Measured cycle budget
---------------------

Cycles from the fill's last beat to ``refill_done``, for the model case s6 (six squarings), on
``tests/unit/eie_sequencer_tb.sv`` with the real lanes. A cycle counts for the phase of the last
operation issued. The scale row includes the six cycles of the norm decision. The totals count
from edge to edge, one cycle more than the sum of the rows.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 22 22

   * - Phase
     - Lane issues
     - Issue cycles at four lanes
     - Cycles without steps
     - Cycles with a step every 200
   * - scale
     - 384
     - 96
     - 107
     - 156
   * - M2, M4, M6
     - 18,432
     - 4,608
     - 4,611
     - 8,931
   * - Wa and V
     - 1,280
     - 320
     - 322
     - 610
   * - U
     - 6,144
     - 1,536
     - 1,536
     - 2,976
   * - G
     - 640
     - 160
     - 165
     - 261
   * - Gauss-Jordan
     - 8,128
     - 2,080
     - 2,211
     - 4,210
   * - six squarings
     - 36,864
     - 9,216
     - 9,228
     - 17,772
   * - total
     - 71,872
     - 18,016
     - 18,181
     - 34,917

With steps the recompute issued 71,872 lane operations in 72,612 idle lane cycles, so it used 99.0%
of them. The step's 96 issue cycles per period set the floor at 17,968 issue cycles / 104 per
period, or about 34,550 cycles. The 360 cycles above it are the reciprocal steps (64 cycles in
which three lanes stand idle), the write queue stalls of the solve, one broadcast fetch at the start
of each product and the drain of the last writes. The specification's limit is 40,000 cycles to
the first step that hits the slot, which the measured 34,917 cycles plus at most one step period
meet with more than 4,800 cycles to spare.

Verification
------------

The unit testbench runs the sequencer, ``eie_scratch`` and four real ``eie_lane`` against the
model vectors of ``tests/cases/recompute``. It compares every cache word with the expected Phi and
Gamma bit for bit and checks that each word is written exactly once and none after
``refill_done``. It runs every model case, six of them under computed steps, s6 also under stale
steps with random cache write refusals, the malformed and unsolicited fills, a fill during a
recompute, and a core reset in the middle of a recompute. Assertions check the fixed result
latency, that no read meets a pending write of the same word, that every read bank was reserved
and that no queued write is lost. ``make -f tests/unit/sequencer.mk`` runs lint and the bench,
which takes about 4 s after a 30 s build.

Synthesis
---------

``make -f tests/unit/sequencer.mk synth`` maps ``eie_sequencer`` alone to ASAP7 LVT at the slow
corner with yosys and abc, then buffers and sizes it on a global placement of its own with
OpenROAD, at 1.25 ns, 38 ps setup uncertainty and ideal clocks. These are estimates for the unit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - cells after mapping
     - 20,865, of which 4,454 flops
   * - area after mapping, after repair
     - 2,764 um2, 2,916 um2
   * - worst register-to-register arrival
     - about 1,000 ps including clock to output
   * - worst slack
     - +179 ps (the ``rst`` input at a 500 ps input delay)

The flops are mostly the operand datapath (2,470: operation stages, lane operand registers,
multipliers, scratch port registers, write queue) and the column sums of the fill (about 850).
Note that the unit is about 2.7 times the cell area of a 12 um column beside the scratch macros, so
part of it has to sit in the lane band.

Open points
-----------

- The multiply-add count is 71,872, not 72,256, because the right block of V is not computed.
- The scale pass and Na rely on ``eie_sram`` holding its read data until the next read of that
  macro.
- The bench drives its inputs on the falling clock edge. Verilator evaluates gated clock domains
  after the non-blocking updates of the bench's own processes, so stimulus on the rising edge
  reaches the gated flops a cycle early.
