===========================
Directory protocol models
===========================

The directory, refill and preload protocol was model-checked in Murphi before ``eie_directory`` was
written. There are two models in ``formal/``. ``directory_protocol.m`` treats every transfer as one
atomic message between the directory, the step, the netlist unit, the sequencer and the AHB master.
``directory_pipeline.m`` follows the directory cycle by cycle with its registers as built, so that
two requests arriving at one clock edge are seen together. Both are checked by ``make -C formal
model`` with rumur, and each verifier is compiled with ``cc -O2 -mcx16`` and run on four threads.
The target fails on any error, on a run longer than five minutes, and on a counterexample variant
that no longer fails.


Size
====

Both models have three slots and four patterns instead of 21 slots and 65,536 patterns. This is
the smallest size at which every collision we care about can happen:

- one REFILL entry, one PRELOAD entry and one ranked entry exist at once, so a preload victim, a
  refill and a step read can all name different slots or the same one,
- with three LIVE or REJECTED entries a fourth pattern forces an LRU eviction,
- the R8 case needs two out-of-range patterns and a third valid one, and the fourth pattern keeps
  a second valid pattern in play for the other checks.

In the message model patterns 0 and 1 are out of range, so their fills always end REJECTED, and
patterns 2 and 3 always compute. In the pipeline model the outcome of each kept fill is chosen
freely. Fields that carry no information in a state (a FREE slot's key and data, ages of unranked
slots, an idle sequencer's tag) are undefined, and the LRU order of unranked slots is normalized.


Message model
=============

The directory state is the slot table (state, key and a data tag naming the pattern whose matrix
the slot holds), the LRU list, the miss request, ``refill_requested``, ``MISS_ENABLE`` and the slot
of the last LIVE hit. Around it:

- The step looks a pattern up and, on a LIVE hit, reads the slot until it ends.
- The netlist unit accepts a miss request, owes one fill for it and sends its fills in order. It is
  not reset with the core, so fills owed before a core reset arrive afterwards.
- A core reset in the middle of a fill leaves its tail, whose first beat may carry any pattern.
- One unsolicited fill with any header and length can arrive per run, and one core reset.
- The sequencer keeps a fill whose header matches the REFILL key, after the request was accepted,
  while it is idle. A kept fill of the wrong length ends the refill (FREE). A whole fill ends LIVE
  with the fill's data tag, or REJECTED.
- The AHB master opens a preload, writes the window, commits, clears rejected entries and toggles
  ``MISS_ENABLE``.

A second start state runs the R8 case: only patterns 0, 1 and 2 are stepped, every fill is whole and
there is no AHB traffic.


Pipeline model
==============

Each rule firing of ``clock edge`` is one rising edge of ``clk``. Between edges the environment sets
the inputs for the coming cycle: a lookup (``lookup_valid`` and the pattern), an AHB operation on
``dir_req`` held until ``dir_ack``, a window write, a core reset. At the edge the model computes
the next register values from the old ones, as the RTL does: the keys, states and pair ages, the
lookup result, the miss handshake, the refill outcome and the AHB operation. Step control reads the
registered result in cycle 2 and then reads the slot for any number of cycles. The sequencer
samples ``refill_pattern`` and ``refill_requested`` at each header beat and drives ``refill_done``
with its outcome later. The only stall is the one the specification states, an AHB operation
waiting while ``lookup_valid`` is high, and there is no bypass.

The victim logic is the RTL's: the lowest FREE slot, else the eligible slot whose age bit shows it
older than every other eligible slot. A reference LRU list is kept beside it. The model reads an age
only between two ranked slots, and rumur stops on any read of an undefined field, so the run also
shows that the ages need no reset.


Properties
==========

=========  =========================================================================  ===========
Kind       Property                                                                   Models
=========  =========================================================================  ===========
ownership  at most one REFILL and one PRELOAD entry                                   both
ownership  a pattern is held by at most one entry                                     both
ownership  ``miss_valid`` and ``refill_requested`` belong to the REFILL entry         both
ownership  a kept fill belongs to the REFILL entry (slot and key)                     both
data       a LIVE slot holds the matrix of its own key                                both
data       a slot that a step reads stays LIVE with its key and is never written      both
order      the ages agree with the reference LRU list, and every victim is its LRU    pipeline
order      no two writes name one entry in one cycle, no two touches share a port     pipeline
order      a valid miss in the R8 case is overtaken by at most two other requests     protocol
progress   from every state, each pattern can still become LIVE or REJECTED           both
progress   from every state, a pending AHB operation can still be acknowledged        pipeline
=========  =========================================================================  ===========

Progress is a rumur ``liveness`` property, which holds when a state satisfying it is reachable from
every reachable state. That finds a lock-up but not starvation, so R8 is checked with a counter
instead. An unhit ``cover`` statement is an error, so each case below is known to be reached,
among them a stale fill kept for a new request of its own pattern, a matching fill of the wrong
length, a preload victim that passes over the read slot, a lookup in the cycle in which its own
refill completes, a header beat at the edge of the miss handshake and two touches in one cycle.


Results
=======

==========================  ===========  ============  ========
Model                       States       Rules fired   Run time
==========================  ===========  ============  ========
``directory_protocol``      1,382,632    17,968,584    105 s
``directory_pipeline``      1,824,393    10,295,664    102 s
==========================  ===========  ============  ========

The times include the liveness pass and are from four threads. The whole target, with the seven
variants below and the compilations, took about six minutes.

Each variant turns one rule off with ``sed`` and must fail on the property given.

.. list-table::
   :header-rows: 1
   :widths: 18 22 36 24

   * - Variant
     - Fails on
     - Shortest trace
     - Bench test
   * - ``ABORT_RULE`` off
     - liveness, a stepped pattern is served
     - A matching fill of the wrong length is discarded and leaves the entry REFILL with its request
       answered. Once the run's reset and unsolicited fill are used, no fill will ever come, and no
       further miss can be raised (1,362,524 states, 97 s).
     - ``test_wrong_length_abort``
   * - ``HEADER_CHECK`` off
     - kept fill belongs to the REFILL entry
     - Step 0 misses, its request is accepted, an unsolicited fill for pattern 1 is kept and would
       make slot 0 LIVE with the matrix of pattern 1 (design review R5).
     - ``test_reset_drops_request``
   * - ``REJECTED_ENTRY`` off (one reject latch)
     - valid miss overtaken at most twice
     - Patterns 0 and 1 are rejected in turn, the latch holds only the last, and each is requested
       again while pattern 2 waits (design review R8).
     - ``test_two_out_of_range``, ``test_rejected_aging``
   * - ``PRELOAD_LOOKUP`` off
     - a pattern in at most one entry
     - A preload is opened, written and committed for pattern 1, then opened again for pattern 1,
       which takes a second slot.
     - ``test_preload``
   * - ``PROTECT_READ_SLOT`` off, message model
     - preload takes the slot that a step reads
     - A step hits slot 0 while slot 2 refills, a preload of slot 1 is committed, and the next
       preload's LRU victim is slot 0.
     - ``test_preload_protects_read_slot``
   * - ``LOOKUP_STALLS_AHB`` off
     - two writes to one entry in a cycle
     - A lookup miss and a preload open in the same cycle both take FREE slot 0.
     - ``test_operation_meets_lookup``
   * - ``PROTECT_READ_SLOT`` off, pipeline model
     - a slot that a step reads stays live
     - The same as in the message model, found cycle by cycle.
     - ``test_preload_protects_read_slot``


Findings and decisions
======================

- A matching fill of the wrong length must end the refill. The netlist unit answers a request once,
  so a REFILL entry whose fill was discarded would hold the refill path until a core reset and block
  every other miss. With the rule the entry goes FREE and the next step raises a new request.
- A fill counts as matching, for keeping and for the abort alike, only after its request has been
  accepted and while the sequencer waits for it. An abort before the handshake would free the entry
  while ``miss_valid`` still names it. A header beat at the same edge as the miss handshake sees
  ``refill_requested`` low and is discarded. Only a fill owed from before a core reset can arrive
  that early.
- The header check alone protects the data. A fill owed from before a core reset is kept when its
  header equals the new REFILL key, and that is correct because it carries the matrix of that same
  pattern. The answer to the new request then arrives later and is discarded.
- A REJECTED entry, aged by LRU, stops R8. Each out-of-range pattern is requested once, and again
  only after its entry has been evicted or cleared.
- A preload of a REJECTED pattern reopens that entry, and a preload of a LIVE pattern is refused
  with ERROR. Taking a new victim instead would leave the pattern in two entries, and reopening a
  LIVE entry would let window writes change a matrix that a step may be reading.
- A preload victim never takes the slot of the last LIVE hit. Without this, a step's slot becomes
  the preload victim once the other ranked slots have been touched by commits during the step. With
  21 slots that takes 19 commits within one step, but we exclude it in logic rather than rely on the
  AHB being slow. The mask is replaced at every lookup, since one step is in flight at a time.
- An AHB operation waits while ``lookup_valid`` is high. The lookup and the operation share the
  comparator and the victim logic, and each could allocate the same FREE slot.
- A refill outcome and a lookup or commit may touch in the same cycle. The refill's touch is applied
  first, so the slot that a step has just hit stays the most recent.
- No bypass is needed. A lookup sees the table as it was at the start of its cycle, so a lookup in
  the cycle in which its own refill completes is stale and raises nothing, and the next step hits.
  A miss in the cycle in which another refill completes raises nothing, and the next step asks.
- ``CLEAR_REJECTED`` served at the edge where a refill ends REJECTED leaves that entry REJECTED.
- The age registers need no reset. Ages are compared only between LIVE and REJECTED slots, and a
  slot is always touched when it becomes one.


What the models leave out
=========================

- The matrix values, the recompute and the cache macros. A slot's contents are a data tag, and a
  refill writes its slot in one step just before it goes LIVE.
- The fill's beats. A fill is one message in the message model, and a header beat followed later
  by its end in the pipeline model. The keep rule for each beat is the sequencer's and is covered by
  its own bench.
- Window writes are assumed to be complete before the commit, and to carry the preloaded pattern's
  matrix. Software that commits a slot it never wrote gets a LIVE slot with stale contents.
- The netlist unit is assumed to answer every accepted request with one fill for that pattern, and
  to give a pattern the same matrix before and after a core reset. A fill that never comes holds the
  refill until a core reset.
- The message model allows one core reset and one unsolicited fill per run. More of either only
  repeats states that the run already has.
- ``MISS_ENABLE`` changes only in the message model. In the pipeline it would only gate allocation.
- The AHB clock crossing, the counters and ``SLOT`` reads, none of which change the table.
