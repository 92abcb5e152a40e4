==============
Verification
==============

The top-level testbench ``tb/eie_engine_tb.sv`` drives the step, fill, miss, state and AHB-Lite
links of ``eie_engine`` and checks every result against the reference model's vectors in
``tests/cases`` and against its own reference step. It has twelve runs, chosen by ``+test=NAME``,
which sign-off runs on the RTL (bench, coverage and mutants) and on the netlists (gatesim). The
unit benches in ``tests/unit`` and the Murphi models in ``formal`` are outside sign-off.

Runs
====

================  ==============================================================================
Run               What it checks
================  ==============================================================================
``hits``          steps on preloaded slots against the model's vectors bit for bit, and the state
                  and source registers after them
``workload``      the sustained workload and the three bench figures
``recompute``     refills of the reference matrices, and ten dense refills with a computed step
                  accepted 102 to 111 cycles after the last fill beat
``lru``           victim choice in least recently used order and slot states
``preload``       preload through the AHB window, cache contents over a core reset, and step reads,
                  refill writes and window accesses at the same macros
``fills``         fills that nobody asked for, key 0, and fills ahead of the miss handshake
``rejects``       fills at the edges of the norm bound, rejected keys, and ``CLEAR_REJECTED``
``resets``        core and AHB resets during traffic, and every port in the first cycle after a
                  release
``reset_cycles``  a core reset in each cycle of a step, of held beats and of a miss handshake
``backpressure``  stale steps during a recompute, and a held miss under random ``miss_ready``
``registers``     reset values, identification, refused writes and unmapped or misaligned
                  accesses
``datapath``      special FP32 operands, the norm-bound wrap, every seed table entry, and a
                  six-squaring refill under back-to-back steps within 20,800 idle lane cycles
================  ==============================================================================

The last check of ``datapath`` reads the recompute limit as a count of idle lane cycles. Recompute
time is inverse to the idle lane cycles, so the 40,000 cycles allowed at one step every 200 cycles
become 104 x 200 = 20,800 idle cycles at any step rate. The design used 17,996.

Figures
=======

The figures below come from ``signoff run --only bench,coverage,mutants`` on the frozen RTL. We
repeated that run after the survivor study below, with the same bench, and it gave the same
figures. The mutants check took 491 s of it.

=========================================  ==================  ==========
Figure                                     Measured            Bar
=========================================  ==================  ==========
line coverage                              99.68%              90%
branch coverage                            99.58%              90%
mutants caught, drawn over all modules     26 of 30            26
mutants caught, control logic              18 of 20            14
simulation time of the twelve runs         9.7 s               40 s
=========================================  ==================  ==========

On the RTL of release 1.3 the same check catches 27 of 30 over all modules and 18 of 20 in control
logic (sign-off's function run on commit f9393f0). The survivors there are draw numbers 2, 9 and 20
and, in control logic, 102 and 111. They are the schedule, AHB slave and seed mutants and the two
control logic mutants below, and the scratch mutant is not among them.

One coverage point is excluded with its reason in ``signoff/eie_engine.toml``. Two branches of
``eie_schedule`` stay uncovered (waits for a reciprocal and for an aged pivot row), and we could
not show them unreachable.

Surviving mutants
=================

With the default draw, ``--only mutants`` leaves four survivors over all modules (draw numbers 2,
8, 18 and 20) and two in control logic (101 and 109). We reran the check, applied each of the
four to the bench runs with the command file that the check writes beside the mutant's log, and
worked each one through the RTL against the specification and the interface document. We found
no legal input sequence that kills any of them with a check that the specification supports, so
no bench run was added. The AHB slave and scratch mutants are equivalent on every legal input.
The schedule mutant changes only the recompute time, which the specification leaves free. The
seed mutant needs a pivot that no search of ours could produce, but that is not proved.

Schedule: ``column == 15`` inverted in ``enter_product``
--------------------------------------------------------

This term of ``enter_product`` starts the broadcast stream of the U product at the last column of
the final V and Wa pass. Inverted, it restarts the stream at each of columns 0 to 14 of that pass
and not at column 15, so the first word of M is fetched a few columns early and held until U needs
it. M is written only by the scale pass and nothing writes its addresses before U has read it
(document Recompute schedule, section Scratch layout). The fetched word goes to
``broadcast_next``, which only product operations read, and the fetch is granted by the same bank
reservation as every other fetch. The results are therefore the same and only the timing moves.

Without steps the mutant finishes in the same cycle as the RTL (``recompute`` run, and
``seed_sweep_0`` and ``seed_sweep_2`` of ``datapath`` at 9,154 cycles each). Under steps the
refill ends a few cycles earlier or later. The ``datapath`` run on the RTL and on the mutant gave
these idle lane cycles from the last fill beat to LIVE:

================  ============  ==========  ==========
Refill            Step traffic  RTL         Mutant
================  ============  ==========  ==========
``seed_sweep_1``  random gaps   9,025       9,087
``seed_sweep_3``  random gaps   9,112       9,097
``random_2``      random gaps   13,477      13,470
``s6``            back to back  17,996      18,001
================  ============  ==========  ==========

The specification limits the recompute to 40,000 cycles and does not fix its schedule. The cycle
counts in the document Recompute schedule are figures of the unit bench, not limits. A test that
held the recompute to an exact cycle count would hold the design to a number that the
specification does not set, so the mutant stays a survivor.

AHB slave: ``ahb_hsel`` stuck at 1 in ``hrst & ahb_hsel``
---------------------------------------------------------

``reset_transfer`` is read only by ``ahb_hreadyout``, and only while ``hrst`` is high. The mutant
also sets it for a NONSEQ transfer to another slave that is sampled while ``hrst`` is high.
``hrst`` follows ``hresetn`` two ``hclk`` edges late in both directions, and masters drive IDLE at
every edge at which ``hresetn`` is low (interface document, section Resets). Such a transfer can
therefore only be sampled at an edge e after ``hresetn`` has risen, and ``hrst`` is still high
after e only if ``hresetn`` was low at the edge before e. The difference can reach
``ahb_hreadyout`` only in the cycle after e, and only if ``address_valid`` is high then.

``address_valid`` loads at e whenever ``ahb_hready`` is high, and the transfer sampled at e is
not ours. It could stay high only if ``ahb_hready`` were low at e. The reset is held for at least
16 periods, during which every slave drives HREADYOUT high (AMBA AHB-Lite specification, section
Reset). Ours does so from the second edge of the reset on, because ``reset_transfer`` then holds
only IDLE samples. The last edge of the reset thus completes an IDLE address phase, and the data
phase of an IDLE gets no wait state, so ``ahb_hready`` is high at e. ``ahb_hreadyout`` is then
high on the RTL and on the mutant alike.

We also compared the slave with the mutant in a short random simulation that is not kept in the
repository: 23,175 resets of 16 to 20 periods with high spans of 1 to 61 cycles, 12,802 foreign
transfers in the two cycles after a release, and foreign slaves with up to three wait states. It
found no difference. With the master allowed to start transfers while ``hresetn`` was low, it
found one.

Scratch: ``scratch_enable[2]`` inverted in ``access_pending``
-------------------------------------------------------------

The mutant changes only the gated clock of the scratch macros. After a cycle in which macro 2
alone is enabled, it drops the next edge if that cycle has no access. After a cycle without an
access, it keeps the gate open until macro 2 is next enabled alone. Every read enables both
macros of a bank (``read_banks`` in ``eie_operand``), so a cycle with macro 2 alone enabled is a
raw fill write. A read of any macro
is therefore always followed by the edge that captures its data, on the RTL and on the mutant.
The dropped edge follows a write, so ``read_pending`` is low in every wrapper and the edge would
only have cleared it again. The extra edges come with every enable low, so they leave the
memories, ``read_pending`` and ``read_data`` as they are and only set ``rd_out`` to X, which no
wrapper samples before the next read replaces it. Only the macros' clock pins change while they
are idle.

The same kind of throwaway simulation, with each bank idle, read or written as a pair and a raw
write to any one macro, found no difference in 68,199 writes to macro 2 alone. With macro 2 also
read alone, the read data differed at once.

Seed: bit 7 of ``253 - exponent`` stuck at 0
--------------------------------------------

The bit is set only for a pivot with biased exponent 1 to 125, that is with magnitude below 0.5,
and the seed is used only for the 16 Gauss-Jordan pivots of ``Da``. This one is not proved.

- The specification shows that ``Da - I`` has a column 1-norm of at most 0.630 when the scaled
  norm is at most 1. Elimination without pivoting never reduces the excess of a diagonal value
  over the rest of its column, so every pivot is at least 0.370 in magnitude. This does not
  exclude pivots from 0.370 to 0.5.
- A single column with a diagonal value of 1 gives the pivot ``q(1) = 0.59969``, where q is the
  Pade denominator.
- A random local search in float64, with the largest column 1-norm scaled to exactly 1, looked for
  the smallest pivot. At sizes 2, 3, 4, 6 and 8 (40 to 300 starts each) every size converged to
  0.59969 at such a column and found nothing lower. At size 16 it reached 0.636 in 12 starts.
  The search was run outside the repository.

FP32 rounding in the solve moves a pivot by far less than the gap of 0.1 to the bit's threshold.
A test needs a legal fill with a pivot below 0.5, and we found none, so the mutant stays a
survivor until a proof or a counterexample is found.

Control logic survivors
-----------------------

- Lane 2's clock gate enable stuck at 1. The lane's registers then load while no result is valid,
  and no reader uses a lane's result outside its valid cycles. Only clock power changes.
- Cache macro 5's ``read_data`` also captured after a write. Both readers sample ``read_data`` one
  cycle after a read, and a macro takes one access per cycle, so the extra capture is always
  overwritten or comes after the sample.

For these two, every top-level output was hashed on each clock edge in all twelve runs, on the
RTL and on each mutant applied by hand, and the hashes agreed. That probe was not itself shown to
detect a known difference.

Weaknesses
==========

- The dense refills of ``recompute`` hit the one cycle in which a stalled accumulation meets a
  step's first cycle only while that stall stays about 108 cycles after the last fill beat. A
  timing change in the sequencer could move it out of the swept window without notice.
- Random step gaps did not hit that cycle, so other cycles in which a step takes the lanes may be
  untested in the same way.
- Refills checked only on sparse matrices hide lost or extra products with a zero operand, so the
  dense case is needed.
- The mutant margin over all modules is one above the bar (27 of 30).
