=========================
eie_engine specification
=========================

The engine advances one switched RLC network per step in FP32::

   x' = Phi x + Gamma u

with up to 16 states and 8 sources. Phi and Gamma are the exact discretization of the network for
its present switch pattern. They are computed on chip from the step-scaled augmented matrix that
the netlist unit sends, and are kept in a matrix cache keyed by the 16-bit switch pattern. Four
shared FP32 multiply-add lanes do both jobs. The step always has the lanes first, and the recompute
of a missing topology runs in the lane cycles that the step leaves idle.

The design is one flat level, ``eie_engine``, on ASAP7 at 800 MHz, with 22 SRAM macros
(``fakeram_256x64``). What is seen at the ports and registers is given in the interface document.
This document gives the function, the algorithms and the physical plan.

The RTL is frozen. The outline was fixed from the area measured at the freeze, and any later RTL
change needs a reason from a report, a review or a failing test.


Data flow
=========

A step arrives on the west edge with its switch pattern and eight sources. The directory looks the
pattern up. On a hit the step reads the slot's rows of [Phi | Gamma] from the cache macros behind
each lane, the state and source vector is broadcast to all lanes, and the lanes accumulate the 16
new states, which leave on the west edge in four beats and replace the held states.

On a miss the directory picks a victim slot, marks it as refilling and sends the pattern to the
netlist unit on the north edge. The netlist unit answers with a fill that carries the step-scaled
augmented matrix. The recompute sequencer turns it into Phi and Gamma in the scratch memories, using
the lanes whenever the step does not, and writes the result into the refilling slot of the cache.
Configuration, status and cache preload go through an AHB-Lite slave on the south edge, which runs
on its own clock.

========================  ==========================================================================
Unit                      Function
========================  ==========================================================================
``eie_step``              step acceptance, lookup request, array schedule, state beats
``eie_directory``         21 slots keyed by pattern, LRU, miss request, refill and preload states
``eie_cache``             16 cache macros, address map, arbitration of step reads, refill writes and
                          AHB accesses
``eie_lane`` (4 copies)   one ``eie_fma``, operand selection, four-entry accumulator context
``eie_fma``               FP32 fused multiply-add, four stages, result fed back to the addend
``eie_sequencer``         fill intake, norm bound, Pade, Gauss-Jordan solve, squaring, refill writes
``eie_scratch``           six scratch macros holding up to eight working matrices
``eie_regfile``           16 states and 8 sources
``eie_ahb``               AHB-Lite slave, register map, crossing into the core clock
wrappers                  ``eie_sram``, ``eie_clock_gate``, ``eie_sync``, ``eie_reset_sync``
========================  ==========================================================================

Lane count
----------

The lane count is the parameter ``LANES``. The requirements accept 3 to 5 lanes, and we build 4
only. At 4 lanes each lane owns four state rows, which exactly fills its four-deep accumulate loop,
and the 16 cache macros divide evenly. At 3 lanes a step takes 128 array cycles, which leaves 72
idle cycles per step period, or ``3 x 72 x 200 = 43,200`` lane cycles in 40,000 cycles against the
71,872 multiply-adds of a recompute, so the recompute cannot meet its bound. At 5 lanes the row
interleave breaks, and the fifth lane would add about 7,900 cells (section Size).

Size
----

The plan put the engine at about 50,000 placed cells, as a total without a split by unit. A first
estimate by unit followed, with each unit mapped alone to ASAP7 LVT at SS by abc, before scan
insertion and repair. It gave about 64,800 cells for the whole engine and 66,100 as the sum of the
units.

The frozen RTL synthesizes to 79,565 standard cells and the 22 macros in the flow's flat synthesis
(``make synth``), which is the netlist that route-2 places. This figure replaces the 50,000 as the
planned size. Scan insertion and placement repair bring it to 80,043 cells in place-8. Since
synthesis keeps every register under its RTL name (flow, section Register names), the same RTL
synthesizes to 79,002 cells and 10,775 flops (route-3). No logic was removed or added to reach a
size.

The flat netlist keeps no unit names on its gates, so the split below comes from a hierarchical
synthesis of the same RTL with the same settings, in which every module is kept (run synth-2 in
the run table)::

   make -f flow/flow.mk FLOW_DIR=build/hier FLOW_THREADS=2 \
        SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth

Its Yosys ``stat`` report gives 84,630 standard cells and 10,964 flops, 6.4% and 302 more than the
flat netlist, because nothing is merged or optimized across module ports. The counts leave out the
macros. Each ``eie_sram`` wrapper (273 cells, 65 flops) is counted with its cache or scratch, and
the share is of the hierarchical total.

==========================================  ==========  ========  ======  ======
Unit                                        First       Measured  Flops   Share
                                            estimate
==========================================  ==========  ========  ======  ======
4 x ``eie_lane``                            23,650      31,615    2,228   37.4%
   of which 4 x ``eie_fma``                             27,043    1,396   32.0%
``eie_sequencer``                           21,315      25,407    4,482   30.0%
   of which ``eie_operand``, ``eie_seed``               14,840    2,473   17.5%
   of which ``eie_fill``                                4,872     1,160   5.8%
   of which ``eie_refill_writer``                       2,988     544     3.5%
   of which ``eie_schedule``                            2,519     281     3.0%
   of which sequencer control                           188       24      0.2%
``eie_cache``                               8,539       10,071    1,596   11.9%
   of which 16 ``eie_sram``                             4,368     1,040   5.2%
``eie_regfile``                             2,976       5,225     801     6.2%
``eie_directory``                           4,398       4,692     677     5.5%
``eie_step``                                2,028       3,760     430     4.4%
``eie_ahb``                                 1,603       2,165     355     2.6%
``eie_scratch`` with 6 ``eie_sram``         1,567       1,647     391     1.9%
reset synchronizers and top level                       48        4       0.1%
sum of units                                66,076      84,630    10,964  100%
whole engine, flat                          64,800      79,565    10,662
==========================================  ==========  ========  ======  ======

The flat netlist is 29,565 cells (59%) above the plan's 50,000. About 14,800 of that was already in
the first estimate, and against that estimate the units have grown by 18,554 cells in all. Most of
the growth sits in three places:

- The lanes, 7,965 above the estimate. Each ``eie_fma`` maps to 6,734 to 6,777 cells with 349
  flops, and a lane with its operand and accumulator registers comes to about 7,900 cells against
  the 5,900 estimated.
- The sequencer, 4,092 above. Its operand path alone is 14,840 cells and 2,473 flops, 58% of the
  sequencer. It holds the eight-stage operation pipeline, the lane operands, the pivot row with its
  reciprocal, the write queue and the scratch port registers.
- The register file and the step, 2,249 and 1,732 above.

Across the flat netlist, flops are 10,662 cells (13.4%) and buffers and inverters 14,147 (17.8%). In
synth-2 the 22 ``eie_sram`` wrappers take 6,006 cells for their read data registers. The same
hierarchical synthesis mapped for area (``ABC_AREA=1``, run synth-3) gives 91,436 cells, so the
excess does not come from mapping for speed at 1,250 ps.


Step
====

Arithmetic
----------

The vector is ``v = [x0 .. x15, u0 .. u7]`` and ``P = [Phi | Gamma]`` is the 16 x 24 matrix of the
slot. Each new state is accumulated in this order, and the model and the RTL agree bit for bit::

   acc = +0
   for k = 0 .. 23:
       acc = fma(P[r][k], v[k], acc)
   x'[r] = acc

Lane ``l`` (0 to 3) owns rows ``l``, ``l+4``, ``l+8`` and ``l+12``, and row slot ``s`` of a lane is
row ``l+4s``. In issue cycle ``t`` (0 to 95) all lanes work on element ``k = t / 4`` and row slot
``s = t % 4``, so the vector goes out on one 32-bit broadcast bus, and each accumulation returns to
the adder four cycles after it left. The sources of a step are written into the register file when
the step is accepted. New states are written as their row slot completes, after the last read of
the old states.

Schedule
--------

Cycles are counted as in the interface document, section Links, from the accepting edge.

==========  ===================================================================================
Cycle       Action
==========  ===================================================================================
0           step accepted and registered, sources written
1 to 5      directory compare (result in cycle 2), cache address, SRAM read, operand registers,
            broadcast
6 to 101    96 issue cycles
102 to 105  drain, row slot ``s`` of all lanes completes in cycle ``102 + s`` and goes out as beat
            ``s``
==========  ===================================================================================

The last beat leaves in cycle 106, ten cycles inside the latency limit of 96 + 20, and those cycles
remain for retiming registers. One step is in flight at a time.

``step_lane_hold`` is high in cycles 1 to 101 of a computed step. The sequencer starts an issue four
cycles before it reaches the lanes, so it stops starting new issues from cycle 2 and none lands in
cycles 6 to 101. The sequencer has the other 104 cycles of a 200-cycle period. Cycles 1 to 5, which
the hold covers although the step does not issue in them, come out of the recompute margin.

Stale steps
-----------

A step whose pattern is not in a LIVE slot is stale, and this includes a hit on a REJECTED slot. It
is not computed and issues nothing. ``step_lane_hold`` drops after cycle 2 when the lookup does not
hit LIVE, so the lanes go back to the recompute at once. The four beats carry the held states from
the register file. Their timing, the miss request and the counters are given in the interface
document, section Links.


Directory
=========

Slots
-----

The directory holds 21 entries, one per cache slot. Each entry has a 16-bit key and a state.

============  ===================================================================================
State         Meaning
============  ===================================================================================
FREE          holds no key
LIVE          Phi and Gamma for the key are in the cache, and steps with the key are computed
REFILL        waiting for a fill or being recomputed, at most one entry
PRELOAD       being written over AHB, at most one entry
REJECTED      the key's matrix could not be computed, its steps stay stale and raise no request
============  ===================================================================================

A key is held by at most one entry that is not FREE, because a preload that names a LIVE or
REJECTED key takes that entry itself. With one REFILL and one PRELOAD entry, 19 entries remain for
LIVE and REJECTED keys. The state codes and the register view are given in the interface document
(register ``SLOT``).

Replacement
-----------

A new REFILL or PRELOAD entry takes the FREE entry with the lowest index. If no entry is FREE, it
takes the least recently used entry among the LIVE and REJECTED ones (true LRU). An entry becomes
most recently used when it is touched:

- a step hits it in state LIVE or REJECTED,
- it goes from REFILL to LIVE or to REJECTED,
- a preload commit makes it LIVE.

The age of each pair of entries is one register without reset. Ages are compared only between LIVE
and REJECTED entries, and an entry always enters those states through a touch, so the order after a
reset never decides a victim. A refill outcome and a lookup or commit can touch in the same cycle,
and the lookup or commit then counts as the later touch. A lookup and a directory operation (a
``SLOT`` read, ``PRELOAD_PATTERN``, ``PRELOAD_COMMIT`` or ``CLEAR_REJECTED``) never fall in one
cycle, because the directory operation waits while a lookup is under way. Other accesses do not
wait for the lookup, so a ``STATUS`` read can show ``STEP_IN_FLIGHT`` before the step's lookup has
made its REFILL entry.

A slot that a step reads is never evicted. A REFILL victim is chosen only in a lookup cycle, when
the previous step has ended. A PRELOAD victim never takes the slot that the last lookup hit LIVE,
and no slot is held back from it after a stale lookup. A preload that names the key of a LIVE slot
ends in ERROR, because window writes could change a matrix that a step is reading.

Lookup and miss rule
--------------------

The step presents its pattern in cycle 1. The directory compares all 21 keys in that cycle, touches
a LIVE or REJECTED hit, and registers the hit and slot for cycle 2. When the pattern is in no entry,
no REFILL entry exists and ``MISS_ENABLE`` is 1, the victim becomes REFILL in the same cycle and the
miss request is raised from the next. The outcome of each lookup at the ports is given in the interface document,
section Links.

Fill acceptance
---------------

``eie_fill`` checks the header of every fill against the REFILL entry and decides whether the fill
is kept. A kept fill is written into scratch as it arrives, and the norm bound is summed on the way.
A fill that is not kept is consumed and never written to scratch, so a fill that outlives its
request cannot land in the wrong slot. The keep rule and the outcome of every other fill are given
in the interface document, section Links.

Refill outcome
--------------

A refill ends in one of three ways. A complete recompute makes the entry LIVE after every cache
write is done. A matrix that is out of range makes it REJECTED at the end of its fill, before any
recompute starts. A fill that meets the keep conditions at its header but has the wrong length
makes it FREE. LIVE and REJECTED count as touches. ``CLEAR_REJECTED`` makes every REJECTED entry
FREE, and a core reset makes every entry FREE, withdraws any miss request and forgets the refill.

Preload
-------

Software can supply a slot itself. A write to ``PRELOAD_PATTERN`` opens a preload, the slot is then
written through ``WINDOW``, and a write to ``PRELOAD_COMMIT`` makes it LIVE and touches it. The open
rule, the window rule and their ERROR cases are given in the interface document, section AHB-Lite
slave.

Protocol checking
-----------------

The directory, refill and preload protocol is model-checked in Murphi with ``make model``, outside
CI. Both models run with three slots and four patterns, the smallest size at which requests
collide.

- ``formal/directory_protocol.m`` holds the directory, the netlist unit, the sequencer and the AHB
  master as message exchanges. A message that a state does not expect is an error.
- ``formal/directory_pipeline.m`` holds the step's lookup and the directory's later writes cycle by
  cycle, with the stalls that this document states and no others.

They check that no key is held twice, that a slot goes LIVE only with a matrix computed from its
own key's fill, that a slot a step reads stays LIVE, and that a valid miss is not overtaken without
bound while the netlist unit keeps answering.

Each rule below was found or confirmed by switching it off in a model variant, which then fails on
a named property. Every counterexample is a test in the directory unit bench.

- A matching fill of the wrong length ends the refill and frees the slot. Without it the slot stays
  REFILL for good and no miss can be raised again.
- A fill matches only after its request was accepted and while the sequencer waits. A header on the
  edge of the miss handshake is discarded.
- A fill owed from before a core reset is kept if its header equals the new refill's key, since it
  carries that key's matrix. This assumes that the netlist unit keeps a pattern's matrix across our
  reset.
- A preload of a REJECTED key reopens that entry, and a preload of a LIVE key ends in ERROR.
- A preload never takes the slot that the last lookup hit LIVE.
- A directory operation over AHB waits while a lookup is under way. No other stall or bypass is
  needed.
- A lookup in the cycle in which its own refill completes is stale and raises nothing, and the next
  step hits. ``CLEAR_REJECTED`` on the edge of a rejected outcome leaves that entry REJECTED.

The models assume that every accepted request is answered by one fill, so a lost fill holds the
refill until a core reset. Rumur's liveness check finds lock-ups but not starvation, so R8 is
checked with a counter. Sizes, run times and the variants are in the document Directory protocol
models.

.. note::

   Findings of the Murphi models: the results of both runs, what each model leaves out and the
   decisions they forced are entered here from ``make model``.


Recompute
=========

Fill format
-----------

The fill carries the top 16 rows of the step-scaled augmented matrix::

   M = h [[A, B],
          [0, 0]]

as 384 FP32 values in value-index order (interface document, section Links), with columns 0 to 15
from ``hA`` and columns 16 to 23 from ``hB``. Every working matrix uses the same index.

Structure
---------

The lower rows of ``M`` are zero, so each power ``M^k`` with ``k >= 1`` keeps that form, and a
product needs only a 16 x 16 block times a 16 x 24 block, which is 6,144 multiply-adds. We write a
top block as ``[Xa | Xb]``. V and X also carry I in their lower right block. That term is supplied
through the addend at no cost, so a square is ``[Xa Xa | Xa Xb + Xb]``. W commutes with M, so
``U = W M = [Wa A | Wa B]`` needs only the left block of W.

The lower rows of ``D = V - U`` and ``N = V + U`` are ``[0 | I]``, so the top block of
``D^-1 N`` is::

   Da^-1 [Na | Nb - Db] = Da^-1 [Va + Ua | 2 Ub]

The solve runs on ``Da`` with these 24 right-hand columns. With the scaled norm at most 1, the sum of
the coefficients ``c1`` to ``c6`` is 0.630, so D is diagonally dominant by columns and Gauss-Jordan
elimination needs no pivoting.

Operation order
---------------

``fma(a, b, c)`` is ``a * b + c`` with one rounding, as defined under Numerics. The model and the RTL
perform the steps below with the same operands and the same accumulation order, and agree bit for
bit. Matrices are 16 x 24 top blocks unless stated. A negation is a flip of the sign bit, so
``-(+0)`` is ``-0``.

1. Norm bound, while the fill arrives. Each value with biased exponent ``E`` and top three mantissa
   bits ``m3`` gives a term in units of ``2^-27``:

   ==================  ==========================================
   Exponent            Term
   ==================  ==========================================
   ``E = 255``         reject, value not finite
   ``E >= 134``        reject, magnitude at least 128
   ``E = 0``           0
   ``1 <= E < 103``    1
   otherwise           ``(9 + m3) << (E - 103)``
   ==================  ==========================================

   The terms are summed per column over the 16 rows. ``B`` is the largest of the 24 column sums,
   and ``s`` is the smallest ``s >= 0`` with ``B <= 2^(27 + s)``. A matrix with ``s`` above 6 is
   rejected.

   The term is the magnitude rounded up on three mantissa bits, so the bound is at most 12.5% above
   the true 1-norm. A matrix with a norm up to 56 is always accepted, one above 64 is always
   rejected, and a single value up to 63.99 is accepted with ``s = 6``. The exact column sums need
   at least 39 bits. A value below ``2^-24`` counts as one unit, which can leave the bound up to
   ``2^-20`` below the true norm and choose one squaring fewer for a norm that close to a power of
   two, which we accept. The ``E >= 134`` reject is redundant with the reject for ``s`` above 6, and
   we keep it.

2. Scale. For all 384 values, ``M[i] = fma(Mraw[i], 2^-s, +0)``. This pass always runs, also for
   ``s = 0``.

3. Powers. A product ``P = X Y`` uses the left block of X::

      acc = addend
      for k = 0 .. 15:
          acc = fma(X[r][k], Y[k][c], acc)
      P[r][c] = acc

   with addend +0 for ``M2 = M M``, ``M4 = M2 M2`` and ``M6 = M4 M2``, each over ``c = 0 .. 23``.

4. Pade sums, with the coefficients below::

      V[r][c]  for c = 0 .. 23:
          acc = (c == r) ? c0 : +0
          acc = fma(c2, M2[r][c], acc)
          acc = fma(c4, M4[r][c], acc)
          acc = fma(c6, M6[r][c], acc)

      Wa[r][c] for c = 0 .. 15:
          acc = (c == r) ? c1 : +0
          acc = fma(c3, M2[r][c], acc)
          acc = fma(c5, M4[r][c], acc)

   V is formed for ``c = 0 .. 15`` only. Its right block would not be read by the solve, so it is
   never computed, which saves 384 multiply-adds (96 cycles) against the plan's count.

5. Odd part. ``U = Wa M`` by the product rule of step 3 with ``X = Wa``, addend +0, over
   ``c = 0 .. 23``.

6. Augmented system G, 16 x 40::

      G[r][c]      = fma(-1.0, U[r][c],    V[r][c])     c = 0 .. 15   (Da)
      G[r][16 + c] = fma( 1.0, U[r][c],    V[r][c])     c = 0 .. 15   (Na)
      G[r][32 + j] = fma( 2.0, U[r][16+j], +0)          j = 0 .. 7    (2 Ub)

7. Gauss-Jordan, pivots ``p = 0 .. 15`` in order::

      d  = G[p][p]
      y0 = seed(d)
      e  = fma(-d, y0, 1.0)
      y1 = fma(y0, e, y0)
      e  = fma(-d, y1, 1.0)
      y  = fma(y1, e, y1)

      for c = p+1 .. 39:                      row scale
          G[p][c] = fma(G[p][c], y, +0)

      for r != p, c = p+1 .. 39:              eliminate
          G[r][c] = fma(-G[r][p], G[p][c], G[r][c])

   The elimination uses the scaled pivot row and the value of ``G[r][p]`` before this pivot's
   elimination. Columns up to ``p`` are not updated or read again. After the last pivot,
   ``X[r][c] = G[r][16 + c]`` for ``c = 0 .. 23``.

8. Squaring, ``s`` times, ``X <- [Xa Xa | Xa Xb + Xb]``::

      acc = (c < 16) ? +0 : X[r][c]
      for k = 0 .. 15:
          acc = fma(X[r][k], X[k][c], acc)
      X'[r][c] = acc

   Then ``Phi = Xa`` and ``Gamma = Xb``.

The last squaring writes each lane's rows straight into the lane's cache macros in the REFILL slot.
When ``s`` is 0, the row scaling and elimination of the last pivot do so instead. The slot becomes
LIVE only after all writes are complete. A zero matrix gives ``X = I`` exactly, so Phi is I and
Gamma is zero.

Pade coefficients
-----------------

===========  ==========  ==============
Coefficient  Value       FP32
===========  ==========  ==============
c0           1           ``0x3f800000``
c1           1/2         ``0x3f000000``
c2           5/44        ``0x3de8ba2f``
c3           1/66        ``0x3c783e10``
c4           1/792       ``0x3aa57eb5``
c5           1/15840     ``0x3884655e``
c6           1/665280    ``0x35c9bf09``
===========  ==========  ==============

Each pattern is the value rounded to nearest even. The constants -1.0, 1.0 and 2.0 of steps 6 and 7
are ``0xbf800000``, ``0x3f800000`` and ``0x40000000``, and ``2^-s`` has biased exponent ``127 - s``
and a zero mantissa.

Reciprocal seed
---------------

For a pivot ``d`` with biased exponent ``E`` in 1 to 252, the index ``i`` is the top six bits of the
mantissa. The seed has the sign of ``d``, biased exponent ``253 - E`` and mantissa ``f[i] << 15``,
where::

   f[i] = round(256 * (2 / (1 + (2i + 1) / 128) - 1))

No entry is an exact half. A pivot with ``E = 0``, ``E >= 253`` or a non-finite value gets the
canonical NaN as its seed, and the result then holds NaN. The table, for ``i = 0 .. 63``::

   252 244 237 229 222 215 209 202 196 190 184 178 172 167 161 156
   151 146 141 136 132 127 123 118 114 110 106 102  98  94  91  87
    84  80  77  73  70  67  64  61  58  55  52  49  46  43  41  38
    35  33  30  28  25  23  21  18  16  14  11   9   7   5   3   1

The seed is within 0.85% of ``1/d``. For a pivot with ``E`` of at least 1 and a magnitude below
about 1.99997 x 2^125 (``0x7e7fff03``), the two Newton steps give ``|y d - 1| < 2.5 x 2^-24``. A
larger pivot with ``E = 252`` gives ``y = 0``, because the first step's result falls below
``2^-126`` and is flushed (section Numerics). The solve never meets such a pivot.

Cycle budget
------------

======================================  =============  =================
Phase                                   Multiply-adds  Cycles at 4 lanes
======================================  =============  =================
scale pass                              384            96
M2, M4, M6 (3 x 6,144)                  18,432         4,608
V (256 x 3) and Wa (256 x 2)            1,280          320
U                                       6,144          1,536
G (256 + 256 + 128)                     640            160
Gauss-Jordan, 16 pivots                 8,128          2,032
six squarings (6 x 6,144)               36,864         9,216
total                                   71,872         17,968
======================================  =============  =================

Pivot ``p`` costs 4 multiply-adds for its reciprocal and ``16 (39 - p)`` for row scaling and
elimination, which sums to ``64 + 16 x 504 = 8,128`` over the 16 pivots.

With one step per 200 cycles the lanes are idle for 104 cycles of each period, or 20,800 cycles in
40,000. The recompute must use 17,968 of them, 86%. That leaves 2,832 cycles, about 14 per step
period, for preemption, phase barriers, the serial reciprocal chain of each pivot and macro
conflicts. To stay inside that margin:

- a step preempts the recompute without draining it, because each lane keeps its four partial sums
  in the accumulator context,
- product loops stream without bubbles,
- each pivot's reciprocal chain starts as soon as its diagonal value is final and overlaps the rest
  of the previous pivot's elimination.

.. note::

   The scratch layout and the measured recompute cycles of each phase are given in the document
   Recompute schedule.


Numerics
========

Each multiply-add is ``fma(a, b, c) = round(a * b + c)`` in IEEE 754 binary32 with one rounding, to
nearest even, with these exceptions:

- an input with exponent field 0 (zero or subnormal) is taken as a zero of its own sign,
- the exact result is rounded to 24 bits with an unbounded exponent, and if the magnitude of that is
  below ``2^-126`` the result is a zero with the sign of the exact result,
- an exact zero result is +0, except that a product and an addend that are both negative zeros
  give -0,
- overflow gives an infinity of the result's sign, and arithmetic on infinities follows IEEE 754,
- a NaN input, infinity times zero, or a sum of opposite infinities gives the canonical quiet NaN
  ``0x7fc00000``.

The FMA has four pipeline stages. A result issued in cycle ``t`` can be the addend of an issue in
cycle ``t + 4``.

Accuracy
--------

The exact value of a fill is the float64 exponential of its augmented matrix, formed from the FP32
fill values with subnormals read as zero. Over the 384 values of ``[Phi | Gamma]`` the FP32 result
``X`` of an accepted fill must meet::

   |X - exp| <= 2^(s - 19) x max(1, largest |element| of the exact [Phi | Gamma])

The reference model's accuracy test (``test_accuracy_bound``) holds every accepted case to this
bound. It measured about 17,000 cases: passive RLC networks and random dense matrices of sizes 1 to
16 and norms 0.01 to 56, with stiff and non-normal sets.

=========================================  =========================================
Case                                       Worst error against the bound
=========================================  =========================================
all cases (a random dense matrix, s = 6)   4.1e-5 against 1.22e-4 (34%)
passive RLC networks                       13% of the bound
s = 0                                      5.1e-7 against 1.9e-6 (27%)
=========================================  =========================================

In the model tests that run on every landing the same test covers 24 generated cases and the
committed vectors.


Memories
========

All 22 macros are ``fakeram_256x64``: 256 words of 64 bits, one read-write port, 16.72 x 42.0 um,
all signal pins on the left edge on M4, obstruction on M1 to M4. The Liberty view is typical only,
with 218 ps clock to output and 50 ps setup and hold. Sign-off derates it by 10%, and timing
figures that use it are estimates. Cache and scratch contents have no reset.

SRAM wrapper
------------

``eie_sram`` takes an address in cycle ``t``, which the macro samples at the edge ending ``t``, and
gives registered read data in cycle ``t + 2``. The kit model drives X on ``rd_out`` after a cycle
with ``ce_in`` low, so the wrapper captures ``rd_out`` only in the cycle after a read and holds it
otherwise. Nothing else uses ``rd_out``. The kit's behavioural model ORs write data into the old
word, so our simulations use a plain-write model of the macro, and sign-off uses the kit's models.

Each wrapper has two clock gates of its own, both on the free-running ``clk``:

=================  ==================  ======================================================
Gate               Enable              Clocks
=================  ==================  ======================================================
``clock_gate``     ``enable``          the macro (its ``ce_in`` is the same register)
``read_gate``      ``read_pending``    the 64 read data registers
=================  ==================  ======================================================

``read_pending`` is set by a read and clocked by the unit's gated clock, because the macro is often
idle in the capture cycle. Both enables are single registers of the unit, and each implies an open
unit gate, so the gates behave as if they were placed behind it. The test enable of both is
``scan_en``.

Cache
-----

Lane ``l`` owns macros ``4l`` to ``4l+3`` and stores rows ``l``, ``l+4``, ``l+8`` and ``l+12`` of
``[Phi | Gamma]`` for each slot, 96 values or 48 words per slot. Word ``w = 2k + h`` (column ``k``
from 0 to 23, ``h`` 0 or 1) holds:

=======  ==================================================
Bits     Value
=======  ==================================================
31:0     ``P[l + 8h][k]`` (row slot ``2h``)
63:32    ``P[l + 8h + 4][k]`` (row slot ``2h + 1``)
=======  ==================================================

Word ``w`` of slot ``n`` (0 to 20) is at address ``12 n + w / 4`` of macro ``4l + w % 4``. The 21
slots use addresses 0 to 251, and 252 to 255 are unused. So value index ``i = 24 r + c`` of slot
``n`` is in macro ``4 (r % 4) + (2c + h) % 4`` at address ``12 n + (2c + h) / 4``, with
``h = (r / 4) / 2``, in the low half when ``r / 4`` is even and in the high half otherwise.

A step reads one word every second cycle per lane, word ``w`` in cycle ``2 + 2w``, so each macro is
read once in eight cycles. Arbitration works per cycle:

- a step read has priority over everything and is never refused,
- a refill write waits (``write_ready`` low) only when the step reads the same macro in that cycle,
- an AHB window access waits while its lane has a step read or a refill write in that cycle.

An AHB window write replaces one 32-bit half of a 64-bit word, so it is a read of the word followed
by a write. Refill and preload never use the same slot, so no lock is held between the read and the
write.

Scratch
-------

A working matrix is a 16 x 24 block, 384 values or 192 words, so eight of them fill the six macros
(1,536 words). Each matrix is striped so that the operand reads and the result writes of a product
never need the same macro in one cycle. The G system of step 6 is 16 x 40 and takes the space of
two matrices. The word map is given in the document Recompute schedule.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle at 54% utilization, counting cells, tap cells and macros over the
core area. It was fixed at RTL freeze from the area placed on the plan's core of 252.72 x 168.48 um
(run place-7 in the run table). The macros take ``22 x 16.72 x 42.0 = 15,449 um2``, and the cells
with their taps took 10,767 um2 after scan insertion and placement repair, so the core needs::

   26,216 / 0.54               = 48,548 um2
   width  = sqrt(1.5 x 48,548) = 269.9 um
   height = width / 1.5        = 179.9 um

On the site grid this is 4,995 sites of 0.054 um by 666 rows of 0.27 um, a core of
269.73 x 179.82 um (48,503 um2, 54.05% for that area). Chip integration tiles the die, so the die is
held to 3:2 as well. The north and south margins are 2.16 um, eight rows and a whole number of M4
tracks, and the west and east margins are 3.24 um, 60 sites, which gives::

   height = 179.82 + 2 x 2.16 = 184.14 um
   width  = 1.5 x 184.14      = 276.21 um = 269.73 + 2 x 3.24

The die is 276.21 x 184.14 um (50,861 um2). Rows, macros and pins keep their places relative to the
core. Pins on the north and south edges snap to the M5 track grid, which counts from the die's
corner, so they can lie up to half a pitch (24 nm) off their old places relative to the core. The plan's estimate was 7,500 um2 of cells. The west strip, the macro
rows and the east block keep their sizes, the extra width goes to the gaps in the cache rows, and the
extra height to the centre band.

Regions
-------

Coordinates are in um from the lower left corner of the core.

=================  ============================  ==================================================
Region             Extent                        Contents
=================  ============================  ==================================================
west strip         x 0 to 28, full height        step and state port registers, ``eie_step``,
                                                 ``eie_directory``, ``eie_regfile``, and ``eie_ahb``
                                                 at the south end
north cache row    x 28 to 217.7, y 137.8 to     eight cache macros of lanes 0 and 1
                   179.8
south cache row    x 28 to 217.7, y 0 to 42      eight cache macros of lanes 2 and 3
centre band        x 28 to 217.7, y 42 to 137.8  lanes 0 and 1 in the north half, lanes 2 and 3 in
                                                 the south half, each next to its macros
east logic column  x 217.7 to 230.3, full        ``eie_sequencer`` and scratch control
                   height
east macros        x 230.3 to 269.7, y 22.9 to   six scratch macros, two columns of three, centred
                   156.9                         in height
fill area          x 230.3 to 269.7, above and   fill receiver and norm bound, under the fill pins
                   below the east macros
=================  ============================  ==================================================

The cache macros stand upright in mirrored pairs. The left macro of a pair is mirrored (``MY``) and
the right one is not, so the pins of both face one shared channel of 6 um. A pair is
``2 x 16.72 + 6 = 39.44 um`` wide. Across a cache row this leaves::

   269.73 - 28 - 4 x 39.44 - 52 = 31.97 um

for the five gaps between pairs and at the row ends, about 6.4 um each. The rows sit flush with the
north and south core edges. Each macro keeps a 2 um halo, so the band between the rows is
``179.82 - 2 x 42 - 2 x 2 = 91.8 um`` tall for standard cells.

The east macros form one mirrored pair of columns with a 6 um channel, 39.44 um wide, flush with the
east edge. The 12.6 um logic column between them and the band keeps about 10 um for cells after the
halos. Stacked with 4 um between them, the three pairs take 134 um, centred in height, which leaves
room for the fill logic above and below them.

Each cache channel carries the 278 signal pins of its pair (64 read data, 64 write data, 8 address,
write enable, chip enable and clock per macro). In 6 um the vertical layers give 166 M3 tracks, 125
M5 tracks and 62 unreserved M7 tracks, 353 in all, and wires can also leave over the macros on M5 to
M7. The channels are kept free of standard cells.

Instances
---------

Scripts find these instances by name.

===================================================  ===================================================
Instance                                             Use
===================================================  ===================================================
``u_cache.g_macro[0..15].u_sram.macro``              cache macros, macros ``4l`` to ``4l+3`` for lane
                                                     ``l``
``u_scratch.g_macro[0..5].u_sram.macro``             scratch macros
``u_cache.u_clock_gate.gate``                        clock gate of the cache
``g_lane[0..3].u_lane.gate.gate``                    clock gate of each lane
``u_directory.gate.gate``                            clock gate of the directory
``u_sequencer.u_clock_gate.gate``                    clock gate of the sequencer
``u_scratch.u_clock_gate.gate``                      clock gate of the scratch
===================================================  ===================================================

Pins
----

Signal pins are placed on M4 on the west edge and on M5 on the north and south edges, at the
ASAP7 pitch of 48 nm on both layers.

======  ===================================  =====  ===============================================
Edge    Ports                                Pins   Placement
======  ===================================  =====  ===============================================
west    step link (274), state link (132)    406    in bit order over the full height, step link in
                                                    the south half, state link in the north half,
                                                    one pin in about 8 tracks
north   fill link (67), miss link (18)       85     over the east block, x 217.7 to 269.7, about
                                                    0.6 um apart
north   ``clk``, ``rst_n``                   2      at the centre of the edge, near the root of the
                                                    clock tree
south   AHB-Lite with ``hclk``, ``hresetn``  97     under the west strip, x 0 to 28
south   scan                                 66     under the east block, x 217.7 to 269.7
======  ===================================  =====  ===============================================

The block has 656 signal pins. The supply pins are the M9 straps.

Routing layers
--------------

Signals may use M1 to M7. A third of the M7 tracks, spread evenly over the whole block, are reserved
for top-level routes between engines. M7 tracks come in bands of 48, of which the last 16 are left
out of the block's track grid, so with the 64 nm pitch the 276.21 um die width has 1,436 of its
4,316 tracks reserved. The block's signals end at M6, because the detailed router stops on a
global-route guide that ends between two M7 bands (DRT-0406), so every M7 track apart from the
power straps is free for the top level. M8 and M9 carry only power. The buses that must cross macros use M5 and M6.


Power
=====

Release 1.1 must draw at most 82 mW at TT in sign-off's power check, on both levels, with the
activity of the bench's ``workload`` run, whole, in ``func``. Release 1.0 (run signoff-4) drew
97.6 mW on the base level and 97.9 mW on the kit-update ECO level. This power report is the reason
for the one RTL change of release 1.1, and the target is carried as a goal on ``power_mw`` in both
sign-off configurations.

Split of release 1.0
--------------------

Base level, signoff-4 release run:

==========================  =======  ====================================================
Part                        mW       Source
==========================  =======  ====================================================
macros, fixed               55.0     2.5 mW for each of the 22 SRAMs
macros, view                23.1     leakage about 2.8, clock-pin energy about 20.1
clock network               6.2      standard cells on clock nets
registers                   7.7
combinational               5.6
total                       97.6     standard-cell leakage, 3.0, is part of the three rows above
==========================  =======  ====================================================

The macro view charges 1.345 pJ on each clock edge, 2.69 pJ for a clocked cycle. In the workload
run's activity each unit gate passes the clock to all its macros: the cache macros see an edge in
44.6% of the cycles and are accessed in 4.3%, and the scratch macros see an edge in 36.9% and are
accessed in 15.6%. A step reads each cache macro once in eight array cycles, 12 times in a
200-cycle step period, and the workload run also has idle spans.

Budget
------

Each macro gets its own clock gate, enabled only in the cycles of its accesses. At the measured
access shares:

=======================================  ===========  ===========================================
Lever                                    Expected     Basis
=======================================  ===========  ===========================================
cache macro clocks, 16                   -13.9 mW     15.4 mW at 44.6% to 1.5 mW at 4.3%
scratch macro clocks, 6                  -2.7 mW      4.8 mW at 36.9% to 2.0 mW at 15.6%
read data registers and their trees      about -1     1,408 registers clocked only in capture cycles
44 gates on the free-running SRAM trunk  about +0.3   estimate
total                                    about -17    97.6 mW to about 80 mW
=======================================  ===========  ===========================================

The margin to 82 mW is about 2 mW. Other savings (finer register gating, Vt recovery on paths with
slack) may be added, but nothing is traded from timing or any other target.

The first layout with the gates (run signoff-5) drew 79.5 mW on the base level: the macros' clock
energy fell from 20.1 to 3.6 mW, the clock network from 6.2 to 5.4 mW and the registers from 7.7 to
7.2 mW. Every macro then sees one clock edge for each access.


Power grid
==========

=======  ===========  ==========================================================================
Layer    Direction    Use
=======  ===========  ==========================================================================
M1, M2   horizontal   rails on each standard cell row
M5       vertical     straps over the logic, dropping to the macros' M4 supply pins
M6       horizontal   straps over the logic
M7       vertical     narrow straps on unreserved tracks only
M8       horizontal   mesh
M9       vertical     mesh, whose straps are the block's supply pins
=======  ===========  ==========================================================================

The static drop must stay within 3% of the supply on each rail at the typical corner, which is
21 mV at 0.7 V. The analysis adds 2.5 mW for each SRAM, 55 mW for the 22. The cell power is taken
from the workload run's activity. Until that exists we assume about 45 mW for the logic (an
estimate), so each rail carries about 140 mA and the grid from the M9 pins to the farthest cell may
have about 0.15 ohm. The 3% is this level's share, and the chip's drop to the M9 pins adds to it.

The core grid's M5 straps end 1.5 um from the top and bottom edges of each macro, inside the 2 um
placement halo, so that they reach the rail of the row against the halo. With the grid stopped at
the 2 um halo, the straps ended at y 137.944 um under the north row and began at 46.232 um over the
south row, 26 nm short of the VDD rails at 137.97 and 46.17 um. Those two rails were fed only
where a strap runs up a channel between macros, 70 um apart at the worst, and the SRAM clock
stations and the tree's delay buffers that the placer puts against the halo raised the worst VDD
drop of release 1.1 to 2.58% (run record Power grid at the macro rows). The macro's side halos
keep 2 um, so the pin channels are unchanged.


Clocks
======

========  ==========  ==========  ===============================================================
Clock     Functional  Scan shift  Drives
========  ==========  ==========  ===============================================================
``clk``   1.25 ns     10 ns       the datapath, the directory, all memories and the core side of
                                  the AHB crossing
``hclk``  2.5 ns      10 ns       the AHB slave only
========  ==========  ==========  ===============================================================

The two clocks are asynchronous. Setup uncertainty is 38 ps on ``clk`` and 75 ps on ``hclk``, and
hold uncertainty is 8 ps on both. The ``clk`` tree is rooted at its pin in the middle of the north
edge and balanced over the whole core. The ``hclk`` tree serves only the AHB slave at the south end
of the west strip.

One AHB access crosses at a time. The slave loads the address, direction and write data into
registers and toggles a request, which reaches the core through ``eie_sync``. The core performs the
access, loads the read data and response into registers and toggles an acknowledge back. The
payload, read data and response registers have no reset and change only when a new handshake loads
them. Paths between the domains go only through ``eie_sync`` or from these held registers, and are
bounded by a maximum delay of 1.25 ns instead of being timed as synchronous paths.

``eie_sync`` is two flops without reset. Its source must be a flop of the other domain, and the
minimum reset length flushes it.

Clock gates
-----------

Clock gates use the kit's ICG through ``eie_clock_gate``, one per lane and one per unit. The test
enable is ``scan_en``. The registered reset of the domain is ORed into each gate's enable, so gated
flops are clocked throughout reset and take the synchronous reset. Each SRAM wrapper adds two gates
without the reset term (section SRAM wrapper), because neither the macro nor the read data
registers have a reset.

SRAM clock advance
------------------

The clock tree delivers the SRAM clock pins ahead of the register sinks, by at least 70 ps at FF,
which is about 180 ps at SS with the tree described below. The macro model is typical only, so its 50 ps input hold, 55 ps after
derating, applies unchanged at FF while the advance shrinks with the tree's delay. At FF the 70 ps
advance covers that hold and the 8 ps uncertainty without hold buffers on the roughly 1,600 SRAM
input pins. At SS a flop-to-SRAM path then has::

   1,250 - 180 - 55 - 38 = 977 ps

before clock to output and OCV, which is ample for paths that start next to the macro. The read side
is registered in the wrapper next to the macro. These figures rest on the typical-only macro model
and are estimates.

The tree is built as follows. Both gates of each macro (an SLVT ``ICGx8DC`` for the macro and an
SLVT ``ICGx4`` for the read data registers) are placed at the macro's clock pin and hang on an SLVT
trunk of their own, straight from the clk port: one buffer under the clk pin, one for each group of
macros and one for the four gates of each pin channel. That trunk crosses the core on the same wires
as the register tree and arrives about as late, so a chain of ``BUFx2`` goes ahead of every other
load of the clk port, one buffer at a time, until the least advance at FF is 76 ps with placement
parasitics, which the clock report reads as about 70 ps. Each macro clock pin is the only load of its gate.

The clock pins of the north row's middle four macros lie 44 um up their pin channels from the
nearest row, and those of the other north macros and of the two lower scratch pairs 20 to 26 um
from theirs. The global router gives a net whose load is a clock pin the signal layers, and on
route-6 it ran these nets up the crowded pin channels on M3; the worst pin read 77.2 ps of slew at
typical against the 60 ps bar. The global route stage therefore replaces the guides of every SRAM
clock net whose gate stands more than 15 um from its pin: the long leg runs over the macro, 1.5 um
inside the edge that carries the pin, upright on M7 (on the nearest M7 track of a band) and across
on M6, with via stacks at both ends. The detailed router has M7 for these nets alone, since no other
net has an M7 guide. In a trial on route-6's routed database the four middle pins read 43.5 to
44.0 ps at typical (run record SRAM clock guides), and in release 1.1's clean run route-7 43.4 to
44.3 ps, with every SRAM clock pin at 44.3 ps or less.

The read data registers (64 per macro) leave the register tree. On it they were its latest sinks
and took thousands of hold buffers. They hang on a binary tree of their own below the read gate:
the registers are halved at the median of their longer side, and each half gets an SLVT ``BUFx6f``
at its centre, two to four levels deep, so that every leaf holds 4 to 16 registers. A macro takes
the fewest levels at which each leaf spans at most 20 um (width plus height). The placer spreads
some macros' registers over 126 x 69 um: with one ``BUFx12f`` per macro, their clock pins reached
253 ps of slew at typical in run signoff-3, against the 60 ps limit. ``BUFx2`` between the read
gate and its tree are added one at a time until the macro's registers lead the tree's mean by 35
to 45 ps at FF. The lag after the macro grows about 2.3 times from FF to SS, while the typical-only
macro view keeps its clock-to-output, and a lead of 10 to 20 ps left no hold margin on ``rd_out``
at SS. A ``BUFx2`` delays about 20 ps at FF and 43 ps at SS, so steering at FF alone left the
margin at SS to chance: on route-8 cache macro 11 kept a buffer that left its latest register
16.2 ps of margin at SS with placement parasitics and -3.2 ps on the ECO level's final database.
A buffer is therefore taken out again, and its macro steered no further, when it leaves the latest
read data register less than 40 ps of margin at SS with placement parasitics (the macro view's
196.2 ps clock to output, less 14 ps for the register's hold time and the clock's hold
uncertainty, less the register's lag after the macro clock). Route-8 lost 13.5 ps of that margin on
the base level and 19.4 ps on the ECO level between the clock-tree stage and the final database.
In a trial of the clock-tree stage from route-8's placement, five macros lost their only buffer,
their registers then led the tree by 46.5 to 51.3 ps at FF, and the least margin at SS rose from
16.2 to 44.2 ps at that stage. A register
more than 30 um from its leaf buffer gets a buffer of its own fed like the leaf, and so does every
register-tree sink more than 40 um from its leaf. The clock report checks both per macro
(document Own checks).

The tree builder hangs the unit, lane and directory clock gates on upper nets of the register
tree, to balance the levels below them, so a gate can sit at the far end of a long net. In release
1.1 the directory gate stood 77 um from its driver on 124 um of wire and read 57.3 ps at typical,
and 59.994 ps on the ECO level with the updated kit. Each such gate more than 15 um from its driver
therefore gets an SLVT ``BUFx6f`` beside it on the same net, as a leaf would, which puts one buffer
delay into its branch ahead of timing repair. Register and clock gate clock pins are held to 50 ps
at typical on both levels by the clock report, 10 ps under the 60 ps limit. The kit update's
raised wire capacitance added up to 2.7 ps to a pin of release 1.1, and a pin at the end of a long
upper net has no repair step after the tree, so the margin covers the update with room to spare.
The SRAM-side gates sit at their stations, 1 to 8 um from the station buffer, and read 16.5 to
18.8 ps at typical on route-7 and route-8.

The SDC measures every port budget from the mean register arrival of ``clk``, so the port registers
must arrive close to it: sign-off and the clock report hold each within 5% of the period (62.5 ps)
at SS. The gated branches are balanced by the tree builder before the gate buffers go in, and on
route-9 the directory's 16 ``refill_key`` registers, which drive ``miss_pattern``, shared one leaf
below a slow net of the directory's gated tree (45 fF and 56 ps of slew at SS) and arrived 63.5 ps
after the mean on the final database; every other port register lay within 38 ps of it. After the
tree is built, port registers more than 40 ps after the mean at SS with placement parasitics are
therefore moved, one group per leaf, onto a buffer of the leaf's size beside them, fed like the
leaf. A buffer fed like the leaf sees the leaf's input slew and gains little, so while its group
stays late it is fed one level higher, at most three times. From route-9's placement the
``refill_key`` group went up to the first net below the directory gate, three more directory
registers took a buffer of their own, and the farthest port register fell from 50.9 to 36.0 ps at
the clock-tree stage. Route-9 lost 12.6 ps of this figure between that stage and the final
database.


Resets
======

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Both are active low and
asynchronous at the pins. ``eie_reset_sync`` registers each one through two flops, for assertion as
well as release, and its output ``rst`` is the synchronous, active-high reset of every flop in the
domain that needs one. ASAP7 has no scan flop with an asynchronous reset, which is why the resets
are synchronous. In ``scan_mode`` the output is the raw reset pin, inverted. Datapath pipeline
registers, SRAM contents and the crossing's payload and read data registers have no reset.

The core's ``rst`` is copied into the ``hclk`` domain through ``eie_sync`` inside ``eie_ahb``. No
core unit needs a copy of the AHB reset. Each valid and ready output is gated by its domain's
registered ``rst``, so no port completes a handshake at an edge at which the logic behind it takes
the reset. What each link partner and the bus see is given in the interface document, section
Resets.

Core reset alone
----------------

The directory becomes all FREE, and the states, sources, counters,
``CONTROL``, ``WINDOW_SLOT`` and ``LAST_SCALE`` return to their reset values, and the sequencer
goes idle. A step in flight, a miss request and a fill in progress are dropped. The core answers a
crossing request that is open during reset with ERROR and sets its acknowledge equal to the request,
so the handshake is clear when the reset ends. Cache and scratch contents are kept.

AHB reset alone
---------------

The AHB slave goes idle and an access in flight gets no response. The request toggle keeps its
value, so a request that the core still holds is completed there and its acknowledge ends the wait
of the next access. The toggle is cleared only while the core is in reset as well. A request that
the cleared toggle then seems to raise carries a tag that no longer matches, and the core
acknowledges it without an access. The core keeps running.

Minimum lengths
---------------

Each reset must be held low for at least 16 ``hclk`` periods (40 ns) in functional mode, with both
clocks running. The longest chain is a core reset together with an AHB reset, because the cleared
request toggle must reach the core before the core leaves reset. Each synchronizer is taken as an
asynchronous arrival plus two edges.

==============================================================  =========
Step                                                            Time
==============================================================  =========
``rst_n`` reaches the core's ``rst``                            3.75 ns
``rst`` reaches the ``hclk`` domain                             7.5 ns
the slave clears its request toggle                             2.5 ns
the cleared toggle reaches the core, which acknowledges it      3.75 ns
total                                                           17.5 ns
==============================================================  =========

``hresetn`` alone needs only its own synchronizer, 7.5 ns, because the core completes any open
request. 40 ns is more than twice the longest chain, and it also flushes every ``eie_sync``. The
release order of the two resets is free, and both may be asserted together.


Scan
====

The design has full scan. Chains hold at most 600 flops and stay within one clock domain, so no
lockup latch is needed. There are 32 chains: 31 on ``clk`` and one, chain 31, on ``hclk``. The flow
swaps and stitches the flops by location. The RTL carries only the ports and ties ``scan_out`` low.
ASAP7's scan flop has only a QN output, so the chains invert, and a chain's output is its input
inverted once per flop. The 48 flops of the spare pool (section ECO readiness) are outside the
chains.

The ``clk`` chains are balanced to the core flop count divided by 31. 31 chains of 600 give room for
18,600 core flops, and the first synthesis has about 10,600 flops in all. The hclk domain holds a
few hundred flops.

Reset synchronizers are bypassed by ``scan_mode``, and no chain ends on the first stage of a
synchronizer. ``scan_en`` is also the test enable of all clock gates. In shift mode both clocks run
at 10 ns with ``scan_en`` and ``scan_mode`` high, and the tester budget is 4 ns on all ports.


Timing budget
=============

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. Cells are LVT first, RVT
allowed and SLVT on at most 28% of cells. Flops, the buffers of the register tree and the ``BUFx2``
delay buffers are LVT. The SRAM clock trunk, its gates, the ``BUFx6f`` of the read data trees, and
the buffers beside far sinks and clock gates are SLVT (section SRAM clock advance).

A ``clk`` stage has::

   (1,250 - 38 - 100) / 1.05 = 1,059 ps

of logic delay after the setup uncertainty, about 100 ps of scan flop clock to output and setup, and
OCV. We keep 30 ps of that for the wire capacitance rise of the kit update, so each stage is
budgeted at 1.0 ns of logic. The FMA is split into four such stages:

1. Booth encoding, partial product tree and addend alignment.
2. Addend merge, carry-propagate add and leading-zero anticipation.
3. Normalizing shift and rounding.
4. Exponent, special values and the result register that feeds back.

The FMA loop cannot take a fifth stage, so it must meet with positive slack already at placement.
Other long paths are fixed in the RTL until placed timing at SS, with scan flops, clock gates, OCV
and uncertainty, is within 5% of the period.

The port budgets leave ``1,250 - 600 - 38 = 612 ps`` from a step input pin to its register, and
less than that on the other links, so the port registers sit next to their pins. The AHB side has
``2,500 - 1,100 - 75 = 1,325 ps``.


Performance figures
===================

The testbench's sustained workload run prints three figures.

======================  ===========================================================  ============
Figure                  Definition                                                   Limit
======================  ===========================================================  ============
``step_period``         cycles between accepted steps in the run                     at most 200
``step_latency``        cycles from the accepting edge of a computed step to the     at most 116
                        edge of its last beat, with ``state_ready`` high
``recompute_cycles``    cycles from the edge of a kept fill's last beat to the       at most
                        accepting edge of the first step that hits the new slot,     40,000
                        with six squarings
======================  ===========================================================  ============

During the measured recompute each step must hit a LIVE slot and be computed, so the lanes are
really busy. The run polls the slot's state over AHB and switches the step pattern to the new one at
the first step after the poll reads LIVE. The figure therefore includes the poll and up to one step
period.


Kit-update ECO
==============

After sign-off a build-time script derives the updated kit from the installed one. It bans every AOI
and OAI cell of size xp33, including ``A2O1A1Ixp33`` and ``O2A1O1Ixp33``, and ``ICGx1``, in all three
Vt flavours, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7.

The ECO is a script on the signed-off database. The frozen RTL and scripts stay as they are, so make
still rebuilds that database. The ECO first counts the banned instances on the signed-off netlist and
maps each one by function:

- where a legal cell of the same function exists it is a size swap (``AOI21xp33`` to ``AOI21xp5``,
  ``ICGx1`` to ``ICGx2``),
- functions that exist only at xp33 (``AOI33``, ``OAI222``, ``A2O1A1I`` and others) are rebuilt from
  an AO or OA cell with an inverter, or from NAND and NOR gates, in free sites nearby.

It then repairs timing on the new capacitance and reroutes incrementally. An RTL or test change
that the ECO needs is a patch in ``eco/``, which make applies to a copy. The outline, the macro
placement and the pins stay unchanged. The ECO has its own sign-off configuration with the same
limits, the updated Liberty and extraction rules, and a frozen start, and it must leave no banned
instance.

The raised wire capacitance also lengthens the clock wires. Before the repair, the ECO gives each
SRAM wrapper register that lies more than 40 um from its clock leaf buffer a ``BUFx6f`` of its own
beside it, so that the long wire ends on that buffer's input rather than on the register's clock
pin. The farthest such register, 67.5 um from its leaf, read 58.9 ps of clock-pin slew at typical
on the base level (run signoff-4). On the updated kit the flow's extraction read 64.3 ps, against
the 60 ps limit. A larger leaf driver reached only 57.9 ps, because the wire's own RC dominates. On
that placement four registers qualify. Every other cell stays locked while the new buffers are
legalized, and the repair's route rounds route their nets.


ECO readiness
=============

A late fix reaches the block in metal alone. The layout holds a pool of spare modules, and the
layout revision byte of ``ID`` sits on tie cells that a metal change can swap. A metal-only ECO
that moves the revision byte from ``0x01`` to ``0x02``, the change that every metal revision
carries, is written for the path, but it is not part of the build and has no level in sign-off.

Layout revision
---------------

Bits 7:0 of ``ID`` are the layout revision. They come from ``eie_revision``, a module that
synthesis keeps as its own hierarchy, so that the constant is not folded into the read-data logic.
The RTL holds a plain constant and no kit cell, because the bench builds the RTL with the
behavioural models only. This is an RTL change after freeze. Its reason is row R28 of the
release 1.3 plan review (Design review), and ``ID`` still reads
``0x45494501`` on the base layers.

At placement the flow takes out the module's tie and buffer cells before the tie repair, which
would replace them with ties of generated names. After the repair each bit gets its own pair of
one ``TIEHIx1`` and one ``TIELOx1`` (``layout_revision_hi_N`` and ``layout_revision_lo_N``),
fixed and dont_touch, beside the read-data cell that the bit feeds. Net ``layout_revision_N`` is
on the tie that gives the bit's value, and the other tie's output is open. A metal revision moves
the net to the other tie of its pair. The change list of revision ``0x02`` is
``eco/revision_02.changes``: bit 0 goes to its TIELO and bit 1 to its TIEHI.

Spare pool
----------

The pool is made at placement, after scan stitching, global placement and the tie repair, so
that neither the scan stage nor the tie repair sees it. A module stands at the centre of each
cell of a grid of 6 columns by 4 rows over the core (cells of 45.0 x 45.0 um), or at the nearest
free stretch of row where a macro covers that centre. Its cells are placed side by side in one
row, fixed, before detailed placement. Inputs are tied through the module's own ``TIEHIx1`` and
``TIELOx1``, and outputs stay open. The grid keeps every register within 40 um of a module.

========================  ======  ========================================================================
Cell                      Count   Reason
========================  ======  ========================================================================
``SDFHx1``                2       the design's own flop, so a new register can join a chain later
``ICGx2``                 1       the smallest clock gate that the updated kit keeps (``ICGx1`` is banned)
``NAND2x1``               2       any small function, with the NOR gates
``NOR2x1``                2
``XOR2x2``                1       compares and parity, the smallest XOR that the flow allows
``AO22x1``                1       a two-way select in one cell
``OA22x2``                1       its dual
``INVx2``                 2       polarity fixes
``BUFx4``                 2       a long net or a hold delay
``TIEHIx1``, ``TIELOx1``  1 each  the module's inputs
========================  ======  ========================================================================

Every cell is LVT, the flavour of the design's flops and most of its logic. None is SLVT, so the
pool stays out of the SLVT share, and none is a master that the updated kit bans. A module takes
2.20 um2, the pool of 24 modules 52.8 um2. Gates and ties are dont_touch. The flops are not,
because a dont_touch flop stops the tree builder (ODB-0370), but they are fixed like the rest.
Names follow ``spare_ROW_COLUMN_KIND_INDEX``, and every check that counts flops, chains or clock
pins leaves the pool out by that exact pattern.

Metal-only ECO
--------------

The metal-only ECO starts from the kit-update ECO level's final database, the one that goes to the
chip, and works on the updated kit. It stays outside the build and is not signed off.
``eco/revision_02.patch`` changes the
revision constant in a copy of the RTL and the bench's expected ``ID`` in a copy of the bench,
and nothing else. The level has its own design description naming the copies, and the patched
RTL is synthesized with its own configuration.

The changed nets are routed in a scratch session read from DEF, with every other net held as
special wiring, and their wiring is copied into the database. Cells, fill and every other net's
wiring stay as they are, and a comparison of both databases' wiring lists any other net that
moved. Its sign-off configuration, ``signoff/eie_engine_metal.toml``, keeps the base layers, pins,
pin order and outline of its start.
