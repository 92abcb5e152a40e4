=====================
eie_engine interface
=====================

The engine has four valid/ready links on the core clock ``clk``, an AHB-Lite slave on its own clock
``hclk``, and scan ports. This document gives what is seen at the ports and registers. The values a
step or a recompute produces are those of the reference model, which follows the specification,
sections Step, Recompute and Numerics.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``step_valid``
     - in
     - 1
     - clk
     - step offered
   * - ``step_ready``
     - out
     - 1
     - clk
     - step can be accepted
   * - ``step_data``
     - in
     - 272
     - clk
     - switch pattern and eight FP32 sources
   * - ``state_valid``
     - out
     - 1
     - clk
     - state beat offered
   * - ``state_ready``
     - in
     - 1
     - clk
     - state beat can be taken
   * - ``state_data``
     - out
     - 128
     - clk
     - four FP32 states
   * - ``state_last``
     - out
     - 1
     - clk
     - high on beat 3
   * - ``state_stale``
     - out
     - 1
     - clk
     - high on all four beats of a stale step
   * - ``fill_valid``
     - in
     - 1
     - clk
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - clk
     - high whenever the core is out of reset
   * - ``fill_data``
     - in
     - 64
     - clk
     - header or two FP32 values
   * - ``fill_last``
     - in
     - 1
     - clk
     - last beat of a fill
   * - ``miss_valid``
     - out
     - 1
     - clk
     - miss request offered
   * - ``miss_ready``
     - in
     - 1
     - clk
     - miss request taken
   * - ``miss_pattern``
     - out
     - 16
     - clk
     - pattern to be filled
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 13
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size, only ``3'b010`` is legal
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - not used
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - not used
   * - ``ahb_hmastlock``
     - in
     - 1
     - hclk
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - either
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, resets follow the pins directly
   * - ``scan_in``
     - in
     - 32
     - either
     - chain inputs, chain 31 on ``hclk``, the rest on ``clk``
   * - ``scan_out``
     - out
     - 32
     - either
     - chain outputs

In functional tests ``scan_en`` and ``scan_mode`` are held low. ``scan_out`` is tied low in the RTL,
and the chains exist only in the netlist after scan insertion.


Links
=====

Common rules
------------

A transfer happens at a rising edge of ``clk`` at which valid and ready are both high. Once raised,
a valid stays high with stable data until its transfer. The engine's outputs obey this, and its
inputs are assumed to. A ready may rise and fall at any time. The single exception is reset: while
the core is in reset the valid and ready outputs of the core links are low, so a ``miss_valid`` can
be withdrawn by a core reset. These outputs are gated by the registered reset, so no link transfers
at an edge at which the logic behind it takes the reset.

Step link
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``step_data`` bits
     - Content
   * - 15:0
     - switch pattern
   * - ``16 + 32j + 31 : 16 + 32j``
     - source ``u[j]``, j = 0 to 7 (``u0`` in 47:16, ``u7`` in 271:240)

The accepting edge is cycle 0. ``step_ready`` is low from cycle 1 until the edge at which the step's
last state beat is transferred, and may rise in the cycle after it. One step is in flight at a time.
The sources are stored in ``SOURCE[0..7]`` at the accepting edge, whether the step is computed or
stale.

State link
----------

Each accepted step gives exactly four beats, ``s = 0`` to 3 in order, with ``state_last`` on beat 3.
Beat ``s`` carries states ``4s`` to ``4s+3``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``state_data`` bits
     - Content
   * - 31:0
     - ``x[4s]``
   * - 63:32
     - ``x[4s+1]``
   * - 95:64
     - ``x[4s+2]``
   * - 127:96
     - ``x[4s+3]``

A computed step (its pattern in a LIVE slot) returns the new states, which also replace
``STATE[0..15]``. With ``state_ready`` held high its last beat is transferred at most 116 cycles after
the accepting edge (106 in the planned schedule). A low ``state_ready`` delays the beats and the step's end
by the same number of cycles.

A stale step returns the held states unchanged with ``state_stale`` high on all four beats. Its
beats meet the same 116-cycle bound, but their cycles are not fixed. A step is stale when its
pattern is not in a LIVE slot:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pattern found as
     - Effect
   * - LIVE
     - computed, slot touched for LRU
   * - REJECTED
     - stale, slot touched, no miss request
   * - REFILL or PRELOAD
     - stale, no miss request
   * - not found
     - stale. If no slot is REFILL and ``MISS_ENABLE`` is 1, a victim slot becomes REFILL for the
       pattern and a miss request is raised. Otherwise nothing is recorded.

The victim is the lowest-numbered FREE slot, or else the least recently used LIVE or REJECTED slot.
The specification, section Directory, gives the slot states and LRU in full.

Miss link
---------

``miss_pattern`` carries the pattern of the REFILL slot. ``miss_valid`` is high by the cycle in which
the stale step's last beat is transferred, and stays high until ``miss_ready``. At most one request
is outstanding, and after its handshake no new one is raised until the refill has ended. A core reset
withdraws the request.

Fill link
---------

A fill is a header beat followed by data beats, and ends with the beat that carries ``fill_last``.
A correct fill has 193 beats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - ``fill_data``
   * - header
     - pattern in 15:0, bits 63:16 ignored
   * - data beat ``j`` (0 to 191)
     - value ``2j`` in 31:0, value ``2j+1`` in 63:32

Value index ``i = 24 r + c`` is row ``r`` (0 to 15) and column ``c`` (0 to 23) of the top block of
the step-scaled augmented matrix ``h [[A, B], [0, 0]]``. ``fill_ready`` is high whenever the core is
out of reset, so the engine never stalls a fill. The first beat offered after a core reset, or after
a ``fill_last``, is taken as a header.

A fill is a candidate when, at its header, its pattern equals the key of the REFILL slot, that slot's
miss request has been transferred, and no fill has yet been kept for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fill
     - Outcome
   * - candidate, ``fill_last`` on beat 193
     - kept and recomputed. The slot becomes LIVE when all cache writes are done, or REJECTED right
       after the last beat if the matrix is out of range.
   * - candidate, ``fill_last`` before beat 193 or not on it
     - the refill ends and the slot becomes FREE at the latest in the cycle after the fill's last
       beat. ``FILL_DISCARD_COUNT`` counts the fill. A later step with the pattern raises a new miss.
   * - not a candidate
     - consumed to its ``fill_last`` and counted in ``FILL_DISCARD_COUNT``, nothing else changes

A matrix is out of range when a value is not finite or at least 128 in magnitude, or its norm bound
needs more than six squarings (specification, section Recompute). A matrix with a 1-norm up to
56 is always accepted, and one above 64 is always rejected.


AHB-Lite slave
==============

Transfers
---------

The slave follows AHB-Lite. A transfer starts with an address phase at an ``hclk`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Its data phase lasts until the slave
drives ``ahb_hreadyout`` high. IDLE and BUSY transfers get an OKAY with no wait state.

- Only word transfers are legal. Any other ``ahb_hsize`` gets ERROR.
- ``ahb_haddr[1:0]`` are ignored.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. The beats of a burst are served
  one by one, each as its own access.
- ``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no meaning otherwise.
- ``ahb_hresp`` is low during wait states. An ERROR takes two cycles: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high.

Every register except ``ID`` lives in the core domain. An access to one of them crosses into the
core, one access at a time, and the data phase has wait states while it does. Without a hold in the
core, an access completes within 16 ``hclk`` cycles of wait states. The core holds an access in two
cases:

- ``STATE`` and ``SOURCE`` accesses wait while a step is in flight, until the edge at which its last
  beat is transferred.
- ``WINDOW`` accesses wait while the cache macro they need is taken by a step read or a refill write.

Responses
---------

The response of an access is decided by these rules, in order:

1. ``ahb_hsize`` is not ``3'b010``, or the offset is not in the register map: ERROR.
2. The offset is ``ID``: OKAY. A read returns ``0x45494501``, a write is ignored.
3. The slave sees the core in reset: ERROR.
4. A write to a read-only register: OKAY, ignored. A read of a write-only register: OKAY, reads 0.
5. The register's own ERROR conditions, given in the register tables below: ERROR, with no effect.
6. Otherwise: OKAY, with the effect given below.

The slave sees the core in reset from at most 5 ``hclk`` cycles after ``rst_n`` falls until at most
5 ``hclk`` cycles after it rises.

Register map
------------

Offsets are byte offsets. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - Offset
     - Name
     - Access
     - Summary
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x45494501``
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - miss enable
   * - ``0x0008``
     - ``STATUS``
     - RO
     - engine status
   * - ``0x000C``
     - ``COMMAND``
     - WO
     - clear rejected slots, clear counters
   * - ``0x0010``
     - ``STEP_COUNT``
     - RO
     - steps accepted
   * - ``0x0014``
     - ``STALE_COUNT``
     - RO
     - stale steps
   * - ``0x0018``
     - ``MISS_COUNT``
     - RO
     - miss requests transferred
   * - ``0x001C``
     - ``FILL_DISCARD_COUNT``
     - RO
     - fills not kept
   * - ``0x0020``
     - ``REJECT_COUNT``
     - RO
     - refills that ended REJECTED
   * - ``0x0024``
     - ``LAST_SCALE``
     - RO
     - scale of the last kept fill
   * - ``0x0030``
     - ``PRELOAD_PATTERN``
     - WO
     - open a preload
   * - ``0x0034``
     - ``PRELOAD_COMMIT``
     - WO
     - commit the open preload
   * - ``0x0038``
     - ``WINDOW_SLOT``
     - RW
     - slot seen through ``WINDOW``
   * - ``0x0040`` to ``0x007C``
     - ``STATE[0..15]``
     - RW
     - states
   * - ``0x0080`` to ``0x009C``
     - ``SOURCE[0..7]``
     - RW
     - sources
   * - ``0x0100`` to ``0x0150``
     - ``SLOT[0..20]``
     - RO
     - slot key and state
   * - ``0x1000`` to ``0x15FC``
     - ``WINDOW[0..383]``
     - RW
     - matrix values of slot ``WINDOW_SLOT``

Every other offset in ``0x0000`` to ``0x1FFC`` gets ERROR: ``0x0028``, ``0x002C``, ``0x003C``,
``0x00A0`` to ``0x00FC``, ``0x0154`` to ``0x0FFC`` and ``0x1600`` to ``0x1FFC``. Reset values are
those after a core reset. An AHB reset changes no register.

**ID** (``0x0000``, RO)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - ``ID``
     - ``0x45494501``
     - constant, served on the ``hclk`` side, also while the core is in reset

**CONTROL** (``0x0004``, RW)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``MISS_ENABLE``
     - 1
     - 1 lets a stale step with an unknown pattern start a refill. Clearing it withdraws no request.

**STATUS** (``0x0008``, RO)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``REFILL_PENDING``
     - 0
     - a slot is in state REFILL
   * - 1
     - ``RECOMPUTE_BUSY``
     - 0
     - a candidate fill is being received or its recompute is running, until the refill ends
   * - 2
     - ``STEP_IN_FLIGHT``
     - 0
     - from the accepting edge of a step until its last beat is transferred
   * - 3
     - ``MISS_OUTSTANDING``
     - 0
     - ``miss_valid`` is high
   * - 4
     - ``PRELOAD_OPEN``
     - 0
     - a slot is in state PRELOAD

**COMMAND** (``0x000C``, WO, reads 0)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``CLEAR_REJECTED``
     - 0
     - write 1: all REJECTED slots become FREE
   * - 1
     - ``CLEAR_COUNTERS``
     - 0
     - write 1: the five counters below become 0

Both bits may be set in one write. Writing 0 does nothing.

**Counters** (``0x0010`` to ``0x0020``, RO)

Each counter is 32 bits wide, resets to 0 and wraps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Counts
   * - ``STEP_COUNT``
     - accepted steps, computed or stale
   * - ``STALE_COUNT``
     - stale steps
   * - ``MISS_COUNT``
     - transferred miss requests
   * - ``FILL_DISCARD_COUNT``
     - fills that are not kept, once per fill, by the cycle after its last beat
   * - ``REJECT_COUNT``
     - refills that end REJECTED

**LAST_SCALE** (``0x0024``, RO)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 2:0
     - ``SCALE``
     - 0
     - number of squarings ``s`` (0 to 6) of the last kept fill, or 7 if it was rejected

**PRELOAD_PATTERN** (``0x0030``, WO, reads 0)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``PATTERN``
     -
     - write: the victim slot becomes PRELOAD with this key

ERROR, with no change, if a slot is already PRELOAD or any slot that is not FREE holds this pattern.
The victim rule is the one for a miss. Software finds the opened slot by reading ``SLOT[0..20]``.

**PRELOAD_COMMIT** (``0x0034``, WO, reads 0)

A write of any value makes the PRELOAD slot LIVE and touches it. ERROR if no slot is PRELOAD.

**WINDOW_SLOT** (``0x0038``, RW)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 4:0
     - ``SLOT``
     - 0
     - slot index 0 to 20 for ``WINDOW``

ERROR, with the register unchanged, on a write of any 32-bit value above 20.

**STATE[n]** (``0x0040 + 4n``, RW) and **SOURCE[n]** (``0x0080 + 4n``, RW)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - value
     - ``0x00000000``
     - FP32 state ``x[n]`` (n = 0 to 15) or source ``u[n]`` (n = 0 to 7)

A computed step replaces all states, and any step replaces all sources.

**SLOT[n]** (``0x0100 + 4n``, RO, n = 0 to 20)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``KEY``
     - undefined
     - switch pattern of the slot, no meaning while FREE
   * - 18:16
     - ``STATE``
     - 0
     - 0 FREE, 1 LIVE, 2 REFILL, 3 PRELOAD, 4 REJECTED

**WINDOW[i]** (``0x1000 + 4i``, RW, i = 0 to 383)

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - value
     - undefined
     - value index ``i = 24 r + c`` of ``[Phi | Gamma]`` in slot ``WINDOW_SLOT``

A read returns the stored value whatever the slot's state. A slot that has not been written since
power-up holds unknown values. A write is taken only if the slot is PRELOAD, and gets ERROR
otherwise. The value layout in the cache is given in the specification, section Memories.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port group
     - Core reset (``rst_n``)
     - AHB reset (``hresetn``)
   * - step link
     - ``step_ready`` low. A step in flight is dropped and its remaining beats never come.
     - no effect
   * - state link
     - ``state_valid`` low
     - no effect
   * - miss link
     - ``miss_valid`` low, request withdrawn
     - no effect
   * - fill link
     - ``fill_ready`` low, a fill in progress is dropped. The next beat offered after reset is a
       header.
     - no effect
   * - AHB
     - every access except to ``ID`` gets ERROR while the slave sees the core in reset
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, an access in flight gets no response
   * - registers
     - registers and counters to their reset values, all slots FREE
     - none

Each reset must be held low for at least 16 ``hclk`` periods (40 ns). The resets may be asserted
alone or together and released in either order. The core links can transfer from the first cycle in
which their ready or valid is high after reset. ``step_ready`` and ``fill_ready`` rise within three
``clk`` cycles after ``rst_n`` rises.


Requests that meet
==================

Where two requests can meet on one slot, macro or register, the outcome is given below. Where the
order is free, the result is always that of one of the two requests going first, and a testbench
must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a step read, a refill write and an AHB ``WINDOW`` access at one cache macro
     - The step read goes first, then the refill write, then the AHB access. They always address
       different slots (LIVE, REFILL, PRELOAD), so only the timing changes. The step's timing does not
       change, the refill write waits, and the AHB access gets more wait states.
   * - an AHB ``STATE`` or ``SOURCE`` access against a running step
     - The access waits until the step's last beat is transferred, and is then served, so it sees
       the step's results and sources. An access that reaches the core before a step is accepted
       goes first, including one served at the accepting edge itself. At that edge a ``SOURCE``
       write is then overwritten by the step's sources, and a read returns the values before the
       step.
   * - eviction of a slot that a step reads
     - Cannot happen. A victim choice that overlaps the step's lookup is ordered after it. Either
       the step finds the slot already taken and is stale, or the slot is touched first. The slot
       then stays among the three most recently used until the step ends.
   * - a fill for a pattern that was preloaded meanwhile
     - A pattern held as PRELOAD or LIVE is not the REFILL key, so the fill is not a candidate. It is
       discarded and counted, and the preloaded slot is unchanged. A preload cannot be opened for
       the pattern of the REFILL slot.
   * - a preload open for a pattern that is being refilled
     - ERROR, with no change. If the refill has already ended when the write reaches the core, the
       outcome follows the slot's new state: ERROR if it is LIVE or REJECTED, an open preload if it
       is FREE.
   * - ``CLEAR_REJECTED`` during a refill
     - Only slots that are REJECTED when the command is performed become FREE. The REFILL slot is
       unchanged. If the refill ends REJECTED in the same cycle, the order is free.
   * - a core reset during an AHB access
     - The access ends with ERROR, or with OKAY if the core had completed it before the reset. An
       OKAY read returns the value read before the reset, never a cleared one. The core's reset
       clears any register effect either way. A ``WINDOW`` write that ended with ERROR may or may
       not have reached the macro.
   * - the first AHB access right after ``hresetn`` is released
     - The address phase is captured even while the slave is still in reset, and the data phase
       has wait states until it is out. The access is then served like any other, so it is neither
       lost nor acknowledged without effect. If the slave still sees the core in reset, an access to
       a core register gets ERROR.
   * - an AHB reset during an access
     - The master gets no response. An access that had already crossed into the core is completed
       there, so a write may or may not take effect. The first access after release waits for it.
   * - a fill whose pattern matches but whose length is wrong
     - The refill ends, the slot becomes FREE and the fill is counted as discarded, as in the
       fill table above. A fill that matches but is not a candidate (a second fill, or one before
       the miss handshake) changes nothing, whatever its length.
   * - a preload open and a miss in the same cycle
     - The order is free. The two take different victims, the second one by the victim rule applied
       after the first.
       If both are for the same pattern, the result is either a PRELOAD slot and a stale step with no
       request, or a REFILL slot and an ERROR for the open.
   * - a preload commit and a step with its pattern
     - The order is free. The step is either stale with no request or computed from the preloaded
       values.
   * - ``CLEAR_REJECTED`` and a step with a rejected pattern
     - The order is free. The step either touches the REJECTED slot or finds the pattern absent and
       may start a refill.
   * - a ``CONTROL`` write and a step that misses
     - The order is free. The step's miss follows either the old or the new ``MISS_ENABLE``.
   * - ``CLEAR_COUNTERS`` and a counted event in the same cycle
     - The order is free. The event is counted after the clear or lost in it.
   * - two LRU touches in the same cycle
     - The order is free.
   * - a ``WINDOW`` read of a slot that the recompute is writing
     - Each value is either the old or the new one.
