=====================
eie_engine interface
=====================

The engine has four valid/ready links on the core clock ``clk``, an AHB-Lite slave on its own clock
``hclk``, and scan ports. This document gives what is seen at the ports and registers. The values
that a step or a recompute produces are those of the reference model, which follows the
specification, sections Step, Recompute and Numerics.


Ports
=====

=================  ===  =====  ======  ==========================================================
Name               Dir  Width  Clock   Meaning
=================  ===  =====  ======  ==========================================================
``clk``            in   1              core clock, 1.25 ns
``rst_n``          in   1      async   core reset, active low
``hclk``           in   1              AHB clock, 2.5 ns, asynchronous to ``clk``
``hresetn``        in   1      async   AHB reset, active low
``step_valid``     in   1      clk     step offered
``step_ready``     out  1      clk     step can be accepted
``step_data``      in   272    clk     switch pattern and eight FP32 sources
``state_valid``    out  1      clk     state beat offered
``state_ready``    in   1      clk     state beat can be taken
``state_data``     out  128    clk     four FP32 states
``state_last``     out  1      clk     high on beat 3
``state_stale``    out  1      clk     high on every beat of a stale step
``fill_valid``     in   1      clk     fill beat offered
``fill_ready``     out  1      clk     high whenever the core is out of reset
``fill_data``      in   64     clk     header or two FP32 values
``fill_last``      in   1      clk     last beat of a fill
``miss_valid``     out  1      clk     miss request offered
``miss_ready``     in   1      clk     miss request taken
``miss_pattern``   out  16     clk     pattern to be filled
``ahb_hsel``       in   1      hclk    slave select
``ahb_haddr``      in   13     hclk    byte address
``ahb_htrans``     in   2      hclk    transfer type
``ahb_hwrite``     in   1      hclk    1 for a write
``ahb_hsize``      in   3      hclk    transfer size, only ``3'b010`` is served
``ahb_hburst``     in   3      hclk    not used
``ahb_hprot``      in   4      hclk    not used
``ahb_hmastlock``  in   1      hclk    not used
``ahb_hwdata``     in   32     hclk    write data
``ahb_hready``     in   1      hclk    previous transfer complete
``ahb_hreadyout``  out  1      hclk    this slave's transfer complete
``ahb_hrdata``     out  32     hclk    read data
``ahb_hresp``      out  1      hclk    0 OKAY, 1 ERROR
``scan_en``        in   1      either  scan shift enable, also the test enable of the clock gates
``scan_mode``      in   1      static  test mode, the resets follow the pins directly
``scan_in``        in   32     either  chain inputs, chain 31 on ``hclk``, the rest on ``clk``
``scan_out``       out  32     either  chain outputs
=================  ===  =====  ======  ==========================================================

In functional tests ``scan_en`` and ``scan_mode`` are held low. ``scan_out`` is tied low in the RTL,
and the chains exist only in the netlist after scan insertion.


Links
=====

Common rules
------------

A transfer happens at a rising edge of ``clk`` at which valid and ready are both high. Once raised,
a valid stays high with stable data until its transfer. The engine's outputs obey this, and its
inputs must. A ready may rise and fall at any time. The one exception is a core reset, which drives
the valid and ready outputs of all four links low and can therefore withdraw a ``miss_valid``. These
outputs are gated by the registered reset, so no link transfers at an edge at which the logic behind
it takes the reset.

Timing is counted in ``clk`` edges from an event's own edge, which is edge 0. Cycle ``n`` is the
clock period that ends with edge ``n``, and a signal that is high in cycle ``n`` is sampled high at
edge ``n``.

Step link
---------

======================================  ============================================================
``step_data`` bits                      Content
======================================  ============================================================
15:0                                    switch pattern
``16 + 32j + 31 : 16 + 32j``            source ``u[j]``, j = 0 to 7 (``u0`` in 47:16, ``u7`` in
                                        271:240)
======================================  ============================================================

The accepting edge is edge 0. The sources are written into ``SOURCE[0..7]`` at that edge, whether
the step is computed or stale. ``step_ready`` is high whenever the core is out of reset and no step
is in flight. It is low from cycle 1 through the cycle in which the step's last beat is
transferred, and high again in the cycle after it. One step is in flight at a time.

State link
----------

Every accepted step gives exactly four beats, ``s = 0`` to 3 in order, with ``state_last`` high on
beat 3 only. Beat ``s`` carries states ``4s`` to ``4s+3``:

======================  ======================
``state_data`` bits     Content
======================  ======================
31:0                    ``x[4s]``
63:32                   ``x[4s+1]``
95:64                   ``x[4s+2]``
127:96                  ``x[4s+3]``
======================  ======================

The directory lookup decides what a step does:

=========================  =========================================================================
Pattern found as           Effect
=========================  =========================================================================
LIVE                       computed, entry touched
REJECTED                   stale, entry touched, no miss request
REFILL or PRELOAD          stale, no miss request
not found                  stale. If no entry is REFILL and ``MISS_ENABLE`` is 1, the victim becomes
                           REFILL with the step's pattern as its key and a miss request is raised.
                           Otherwise nothing is recorded.
=========================  =========================================================================

The victim and the touches are defined in the specification, section Directory. A computed step
returns the new states, which also replace ``STATE[0..15]``. A stale step returns ``STATE[0..15]``
as they stand after the accepting edge, with ``state_stale`` high on all four beats. ``STEP_COUNT``
counts every accepted step and ``STALE_COUNT`` every stale one.

With ``state_ready`` held high the beats come in fixed cycles:

=============  ===================  ==============================
Step           Beat ``s`` offered   Last beat transferred at edge
=============  ===================  ==============================
computed       cycle ``103 + s``    106
stale          cycle ``4 + s``      7
=============  ===================  ==============================

``state_valid`` does not wait for ``state_ready``. Beat ``s`` is offered in its cycle of the table,
later by the cycles for which earlier beats were held, and a low ``state_ready`` holds the offered
beat. No beat and no state is lost, and a computed step writes its new states into
``STATE[0..15]`` whether or not its beats are held.

Miss link
---------

``miss_pattern`` is the key of the REFILL entry. ``miss_valid`` rises in cycle 2 after the accepting
edge of the step that allocated that entry, and stays high until its transfer. ``MISS_COUNT``
counts the transfers. At most one request is outstanding, and no new one is raised until the refill
has ended. Clearing ``MISS_ENABLE`` withdraws no request. A REFILL entry whose fill never comes
stays REFILL, and blocks every other miss, until a core reset.

Fill link
---------

A fill is a header beat followed by data beats, and ends with the beat that carries ``fill_last``.
A correct fill has 193 beats.

==========================  ==================================================
Beat                        ``fill_data``
==========================  ==================================================
header                      pattern in 15:0, bits 63:16 ignored
data beat ``j`` (0 to 191)  value ``2j`` in 31:0, value ``2j+1`` in 63:32
==========================  ==================================================

Value index ``i = 24 r + c`` is row ``r`` (0 to 15) and column ``c`` (0 to 23) of the matrix that the
specification, section Recompute, defines. ``fill_ready`` is high whenever the core is out of reset,
so the engine never stalls a fill. The first beat transferred after a core reset, or after a beat
with ``fill_last``, is a header.

A fill is kept when all of these hold:

1. its header pattern equals the key of the REFILL entry,
2. the miss request for that entry has been transferred,
3. ``STATUS.RECOMPUTE_BUSY`` is 0,
4. ``fill_last`` comes on beat 193 and on no earlier beat.

Conditions 1 to 3 are taken at the header beat.

==================================  =================================================================
Fill                                Outcome
==================================  =================================================================
all four hold                       kept. The entry becomes LIVE when every cache write of the
                                    recompute is done, or REJECTED within 8 cycles after the last beat
                                    if the matrix is out of range. ``LAST_SCALE`` takes the fill's
                                    ``s``, or 7 for a rejected matrix, within 8 cycles after the last
                                    beat.
1 to 3 hold, wrong length           the refill ends. The wrong length shows either as ``fill_last``
                                    before beat 193 or as beat 193 without ``fill_last``, in which
                                    case the fill runs on until its ``fill_last``. Within 4 cycles
                                    after the beat that shows it, the entry becomes FREE and
                                    ``FILL_DISCARD_COUNT`` counts the fill. The next stale step whose
                                    pattern is not found raises a new request.
any other                           consumed up to its ``fill_last`` and counted in
                                    ``FILL_DISCARD_COUNT`` within 4 cycles after its header. Nothing
                                    else changes.
==================================  =================================================================

A matrix is out of range when one of its values is not finite or its norm bound needs more than six
squarings, as the specification, section Recompute, defines.


AHB-Lite slave
==============

Transfers
---------

The slave follows AHB-Lite. A transfer starts with an address phase at an ``hclk`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Its data phase lasts until the slave
drives ``ahb_hreadyout`` high. IDLE and BUSY transfers get OKAY with no wait state.

- SEQ and NONSEQ are served alike, and the beats of a burst are served one by one.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` do not change the response.
- ``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no meaning otherwise.
- ``ahb_hresp`` is low during wait states. An ERROR takes two cycles, ``ahb_hreadyout`` low with
  ``ahb_hresp`` high and then both high.

``ID`` is answered in the ``hclk`` domain. Every other register is in the core domain, and an access
to it crosses into the core, one access at a time, with wait states meanwhile. ``STATE`` and
``SOURCE`` accesses also wait while a step is in flight, until the edge at which its last beat is
transferred, and ``WINDOW`` accesses wait for cycles in which their cache lane is free. An access
completes within 16 ``hclk`` wait states when no step is in flight.

The AHB unit bench measured these worst cases, which are figures of that bench and not limits:

=====================================  ==========================================================
Access                                 Wait states
=====================================  ==========================================================
``ID``                                 1
registers held in the AHB unit         5 with the RTL synchronizers, up to 7 with a random extra
                                       synchronizer cycle
``STATE``, ``SOURCE``                  6 to 8, plus the rest of a step in flight
=====================================  ==========================================================

``SLOT`` and ``WINDOW`` accesses were not part of that measurement.

Responses
---------

The response of an access is decided by these rules, in order:

1. ``ahb_hsize`` is not ``3'b010`` or ``ahb_haddr[1:0]`` is not 0: ERROR.
2. The offset is ``ID``: a read gets OKAY with ``0x45494501`` (``0x45494502`` after the first metal
   revision), a write gets ERROR.
3. The slave sees the core in reset: ERROR.
4. The offset is not in the register map: ERROR.
5. A write to a read-only register: ERROR. A read of a write-only register: OKAY, reads 0.
6. The register's own ERROR conditions, given under Register rules: ERROR.
7. Otherwise: OKAY, with the effect given under Register rules.

An ERROR has no effect, except for a write that a core reset interrupts (section Requests that
meet).

The slave sees the core's reset through a synchronizer, about 3 ``hclk`` cycles late. Every access
other than to ``ID`` whose address phase comes at or after the fall of ``rst_n`` and at or before
its rise ends with ERROR. An access whose address phase comes 12.5 ns (5 ``hclk`` periods) or
more after ``rst_n`` rises is served normally. In between, the response may be either.

Register map
------------

Offsets are byte offsets. Unlisted bits read 0 and ignore writes. Reset values are those after a
core reset, and an AHB reset changes no register.

========================  ======================  ======  ======================================
Offset                    Name                    Access  Summary
========================  ======================  ======  ======================================
``0x0000``                ``ID``                  RO      identity and layout revision
``0x0004``                ``CONTROL``             RW      miss enable
``0x0008``                ``STATUS``              RO      engine status
``0x000C``                ``COMMAND``             WO      clear rejected entries, clear counters
``0x0010``                ``STEP_COUNT``          RO      steps accepted
``0x0014``                ``STALE_COUNT``         RO      stale steps
``0x0018``                ``MISS_COUNT``          RO      miss requests transferred
``0x001C``                ``FILL_DISCARD_COUNT``  RO      fills not kept
``0x0020``                ``REJECT_COUNT``        RO      refills that ended REJECTED
``0x0024``                ``LAST_SCALE``          RO      scale of the last kept fill
``0x0030``                ``PRELOAD_PATTERN``     WO      open a preload
``0x0034``                ``PRELOAD_COMMIT``      WO      commit the open preload
``0x0038``                ``WINDOW_SLOT``         RW      slot seen through ``WINDOW``
``0x0040`` to ``0x007C``  ``STATE[0..15]``        RW      states
``0x0080`` to ``0x009C``  ``SOURCE[0..7]``        RW      sources
``0x0100`` to ``0x0150``  ``SLOT[0..20]``         RO      entry key and state
``0x1000`` to ``0x15FC``  ``WINDOW[0..383]``      RW      matrix values of slot ``WINDOW_SLOT``
========================  ======================  ======  ======================================

Every other offset in ``0x0000`` to ``0x1FFC`` is not in the map: ``0x0028``, ``0x002C``,
``0x003C``, ``0x00A0`` to ``0x00FC``, ``0x0154`` to ``0x0FFC`` and ``0x1600`` to ``0x1FFC``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 12 36

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``ID``
     - 31:8
     - ``ID``
     - ``0x454945``
     - constant, also served while the core is in reset
   * - ``ID``
     - 7:0
     - ``REVISION``
     - ``0x01``
     - layout revision, ``0x01`` on the base layers; a metal revision changes it in metal alone
       (specification, section ECO readiness)
   * - ``CONTROL``
     - 0
     - ``MISS_ENABLE``
     - 1
     - 1 lets a step whose pattern is not found start a refill
   * - ``STATUS``
     - 0
     - ``REFILL_PENDING``
     - 0
     - an entry is REFILL
   * -
     - 1
     - ``RECOMPUTE_BUSY``
     - 0
     - from the header of a fill that meets conditions 1 to 3 (section Fill link) until its entry
       leaves REFILL, rising within 2 cycles after the header
   * -
     - 2
     - ``STEP_IN_FLIGHT``
     - 0
     - from the accepting edge of a step until its last beat is transferred
   * -
     - 3
     - ``MISS_OUTSTANDING``
     - 0
     - ``miss_valid`` is high
   * -
     - 4
     - ``PRELOAD_OPEN``
     - 0
     - an entry is PRELOAD
   * - ``COMMAND``
     - 0
     - ``CLEAR_REJECTED``
     - 0
     - write 1: every REJECTED entry becomes FREE
   * -
     - 1
     - ``CLEAR_COUNTERS``
     - 0
     - write 1: the five counters become 0
   * - counters
     - 31:0
     - count
     - 0
     - ``STEP_COUNT`` to ``REJECT_COUNT``, each wraps at 32 bits
   * - ``LAST_SCALE``
     - 2:0
     - ``SCALE``
     - 0
     - ``s`` (0 to 6) of the last kept fill, or 7 if its matrix was out of range
   * - ``PRELOAD_PATTERN``
     - 15:0
     - ``PATTERN``
     -
     - key of the preload to open
   * - ``PRELOAD_COMMIT``
     - 31:0
     -
     -
     - any value
   * - ``WINDOW_SLOT``
     - 4:0
     - ``SLOT``
     - 0
     - slot index 0 to 20 for ``WINDOW``
   * - ``STATE[n]``
     - 31:0
     - value
     - 0
     - FP32 state ``x[n]``, n = 0 to 15
   * - ``SOURCE[n]``
     - 31:0
     - value
     - 0
     - FP32 source ``u[n]``, n = 0 to 7
   * - ``SLOT[n]``
     - 15:0
     - ``KEY``
     - 0
     - key of entry ``n``, n = 0 to 20
   * -
     - 18:16
     - ``STATE``
     - 0
     - 0 FREE, 1 LIVE, 2 REFILL, 3 PRELOAD, 4 REJECTED
   * - ``WINDOW[i]``
     - 31:0
     - value
     - none
     - value index ``i`` of ``[Phi | Gamma]`` in slot ``WINDOW_SLOT``, i = 0 to 383

Register rules
--------------

- ``COMMAND``. Both bits may be set in one write, and a 0 bit does nothing. ``CLEAR_REJECTED``
  leaves entries in other states alone. ``CLEAR_COUNTERS`` clears ``STEP_COUNT``, ``STALE_COUNT``,
  ``MISS_COUNT``, ``FILL_DISCARD_COUNT`` and ``REJECT_COUNT``, and leaves ``LAST_SCALE`` alone.
- ``STEP_COUNT`` and ``STALE_COUNT`` count a step within 4 cycles after its accepting edge, and
  ``MISS_COUNT`` a request within 4 cycles after its transfer.
- ``FILL_DISCARD_COUNT`` counts every fill that is not kept, once. ``REJECT_COUNT`` counts every
  refill that ends REJECTED.
- ``PRELOAD_PATTERN``. A write gets ERROR, with no change, if an entry is already PRELOAD or a
  LIVE or REFILL entry holds the written key. If a REJECTED entry holds the key, that entry itself
  becomes PRELOAD. Otherwise the victim, chosen as for a miss, becomes PRELOAD with the written key.
  The open touches no entry. Software finds the opened slot by reading ``SLOT[0..20]``.
- ``PRELOAD_COMMIT``. A write makes the PRELOAD entry LIVE and touches it. ERROR if no entry is
  PRELOAD.
- ``WINDOW_SLOT``. A write of any 32-bit value above 20 gets ERROR, with the register unchanged.
- ``STATE`` and ``SOURCE``. A computed step replaces all states, and every step replaces all
  sources.
- ``SLOT``. A FREE entry reads 0 in both fields.
- ``WINDOW``. A read is served for any slot in any state and returns what the cache holds. Cache
  contents have no reset and survive a core reset, so a slot never written since power-up reads
  whatever its macros hold. A write is served only while an entry is PRELOAD and ``WINDOW_SLOT``
  equals its slot, and gets ERROR otherwise. The value layout in the cache is given in the
  specification, section Memories.


Resets
======

==========  ================================================  ==========================================
Port group  Core reset (``rst_n``)                            AHB reset (``hresetn``)
==========  ================================================  ==========================================
step link   ``step_ready`` low. A step in flight is dropped   no effect
            and its remaining beats never come.
state link  ``state_valid`` low                               no effect
miss link   ``miss_valid`` low, request withdrawn             no effect
fill link   ``fill_ready`` low, a fill in progress is         no effect
            dropped. The next beat after reset is a header.
AHB         every access except to ``ID`` gets ERROR, as      ``ahb_hreadyout`` high and ``ahb_hresp``
            given under Responses                             low, with one exception under Requests
                                                              that meet
registers   registers and counters to their reset values,     none
            every entry FREE, cache contents kept
==========  ================================================  ==========================================

Each reset must be held low for at least 16 ``hclk`` periods (40 ns) with both clocks running. The
resets may be asserted alone or together and released in either order. The valid and ready
outputs of the core links go low within 3 ``clk`` cycles after ``rst_n`` falls, and a transfer
before that is dropped with the reset. ``step_ready`` and ``fill_ready`` rise within 3 ``clk``
cycles after ``rst_n`` rises, and the core links can transfer from the first cycle in which they
are high. Masters must drive IDLE on the bus while ``hresetn`` is low.


Requests that meet
==================

Where two requests can meet on one slot, macro or register, the outcome is given below. Where the
order is free, the result is always that of one of the two going first, and a testbench must accept
either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a step read, a refill write and an AHB ``WINDOW`` access at one cache macro
     - The step read is always served. A refill write waits only while the step reads the same
       macro in that cycle. A ``WINDOW`` access waits while its lane has a step read or a refill
       write in that cycle. The three address different slots, so only the timing changes. A
       ``WINDOW`` write is a read-modify-write of its 64-bit word and needs no lock, because refill
       and preload never use the same slot.
   * - an AHB ``STATE`` or ``SOURCE`` access and a step
     - An access served at the same ``clk`` edge as the step's acceptance counts as before the step,
       and if both write a source, the step's value is kept. An access that reaches the core later
       waits until the step's last beat is transferred and then sees the step's results and sources.
   * - eviction of a slot that a step reads
     - Cannot happen (specification, section Directory).
   * - ``PRELOAD_PATTERN`` with the key of a LIVE slot
     - ERROR, with no change, so a slot that a step may be reading is never reopened.
   * - ``PRELOAD_PATTERN`` with the key of the REFILL entry
     - ERROR, with no change. If the refill has ended when the write reaches the core, the outcome
       follows the entry's new state: ERROR if it is LIVE, the entry itself becomes PRELOAD if it
       is REJECTED, and a victim is opened if it is FREE.
   * - a fill for a key that is PRELOAD or LIVE
     - The key is not the REFILL key, so the fill is not kept. It is consumed and counted, and the
       entry is unchanged.
   * - a fill whose header meets conditions 1 and 2 of section Fill link while
       ``STATUS.RECOMPUTE_BUSY`` is 1
     - Not kept, whatever its length, also in the cycles between the earlier fill's outcome and
       the entry leaving REFILL. It is consumed and counted, and the entry ends as the earlier
       fill decides.
   * - ``CLEAR_REJECTED`` during a refill
     - Only entries that are REJECTED when the command is served become FREE. A refill that ends
       REJECTED at the same edge stays REJECTED.
   * - a core reset during an AHB access
     - The access ends with OKAY or ERROR. OKAY means that it took effect, and an OKAY read returns
       the register's value, never one cleared by the reset. A register or ``WINDOW`` write that
       ends with ERROR may or may not have taken effect before the reset.
   * - the first AHB access after ``hresetn`` rises
     - The slave's own reset ends 2 or 3 ``hclk`` edges after ``hresetn`` rises. An address phase
       captured before that holds ``ahb_hreadyout`` low in its data phase until the slave is out of
       reset, and is then served like any other. It is neither lost nor answered without effect.
   * - an AHB reset during an access
     - The master gets no response. An access that had already crossed into the core is completed
       there, so a write may or may not take effect. The first access after the release waits for it.
   * - a core reset in the middle of a fill
     - The fill is dropped. The first beat of its tail that is transferred after the reset is taken as
       a header, and that fill is not kept. If that beat meets conditions 1 to 3, the tail ends the
       refill as a fill of the wrong length.
   * - ``PRELOAD_PATTERN`` and a step that misses, at about the same time
     - The order is free. The two take different victims, the second one by the victim rule applied
       after the first. If both have the same key, the result is either a PRELOAD entry and a stale
       step with no request, or a REFILL entry and an ERROR for the open.
   * - ``PRELOAD_COMMIT`` and a step with the preloaded key
     - The order is free. The step is either stale with no request or computed from the preloaded
       values.
   * - ``CLEAR_REJECTED`` and a step with a rejected key
     - The order is free. The step either touches the REJECTED entry or finds the key absent and
       may start a refill.
   * - a ``CONTROL`` write and a step that misses
     - The order is free. The step follows either the old or the new ``MISS_ENABLE``.
   * - ``CLEAR_COUNTERS`` and a counted event
     - A clear wins over an event at the same ``clk`` edge, and that event is not counted. Seen from
       the bus the order is free.
   * - two LRU touches in the same cycle
     - Only a refill outcome can meet a step's lookup or a preload commit in one cycle. The lookup
       or commit then counts as the later touch.
   * - a ``WINDOW`` read of a slot that the recompute is writing
     - Each value is either the old or the new one.
