=============
Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and read
only the requirements and the architecture description. Each finding below comes with a case that
fails, and the architecture was fixed for each one. Rows R14 to R17 come from a second reading of
the fixed architecture, rows R18 to R22 from a review of the release 1.1 plan (per-macro SRAM
clock gating and the rebuilt SRAM clock network), rows R23 to R27 from a review of the release
1.2 plan (chip-integration hardening), and rows R28 to R32 from a review of the release 1.3 plan
(spare cells, a metal-programmable revision and a metal-only ECO level). The fixes are written into
the specification.

Severity is serious when the engine would give a wrong result or lose a transfer without a sign,
moderate when a target or a later stage would be missed, and minor for a budget error with no effect
on the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The solve used only the left block of D. For the scalar case ``[a b] = [-0.01 0.025]`` the
       exact Gamma is ``b (e^a - 1) / a = 0.02488``, but the solve gave 0.01241, and squaring kept
       the error. Every recomputed topology applied its sources at half weight.
     - serious
     - The lower rows of D and N are ``[0 | I]``, so the solve is ``Da X = [Va + Ua | 2 Ub]``. The
       block addends of U and of a square are stated in the specification, section Recompute.
     - model tests ``test_r1_scalar`` and ``test_pade_16x8``, bench run ``test=recompute`` (refilled
       slot against the model, bit for bit)
   * - R2
     - A small norm gave a negative scale. A buck converter at h = 250 ns has a scaled norm near
       0.035, so no squaring ran, nothing wrote the slot, and it went live holding the evicted
       pattern's matrices.
     - serious
     - ``s = max(0, ceil(log2 bound))``, ``s = 0`` for a zero matrix. With ``s = 0`` the last pivot
       writes the cache, and the slot goes live only after every write.
     - bench run ``test=recompute`` (``s = 0`` small norm, zero matrix, ``s = 6``)
   * - R3
     - An exponent-only bound can be twice the norm. A column of 33.0 and 1.0 (norm 34) was bounded
       by 66 and rejected, although six squarings suffice.
     - moderate
     - The bound uses the exponent and three mantissa bits, at most 12.5% high. Every norm up to 56
       is accepted.
     - model test ``test_norm_bound``, bench run ``test=rejects`` (norms 34 and 56 accepted, 65
       rejected)
   * - R4
     - At 5 lanes one lane still has four rows and 96 issue cycles against a bound of 97, and 16
       cache macros do not divide by 3 or 5.
     - moderate
     - 4 lanes is the only supported count. 3 or 5 lanes would need a new schedule and its own
       review, and only if the cells per lane point that way.
     - runs/ first synthesis record (cells per lane)
   * - R5
     - A fill had no tag. After a core reset between a miss for P and its fill, the next miss Q took
       P's beats and slot Q went live with the matrix of P.
     - serious
     - A header beat carries the fill's pattern. A fill is kept only for the outstanding request
       and with the right length, and any other fill is consumed and counted.
     - bench run ``test=fills`` (stale fill after a core reset, unsolicited fill, early and late
       ``fill_last``)
   * - R6
     - Gated flops missed the synchronous reset. The directory's gate closed from the second reset
       edge, so valid bits, keys and the pending flag left reset unknown, and a set pending flag
       blocked every miss.
     - serious
     - The registered reset is ORed into every clock gate's enable.
     - four-state Icarus reset run, bench run ``test=resets`` (core reset alone with the directory
       idle)
   * - R7
     - A port completed a handshake at the reset edge. With ``rst_n`` falling just before edge n,
       ``step_ready`` was still high, the front end retired step S at edge n, the step register was
       reset and S never returned.
     - serious
     - The reset synchronizer registers assertion as well as release, and every valid and ready
       output is gated by it. ``ahb_hreadyout`` is high in reset.
     - bench run ``test=resets`` (each reset in every cycle of a transfer on each link)
   * - R8
     - A single reject latch let two out-of-range patterns P and Q, requested in turn, hold the
       refill path so that pattern R was never served.
     - moderate
     - A rejected pattern stays in the directory as REJECTED, aged by LRU, and never requests again.
       ``CLEAR_REJECTED`` frees them.
     - bench run ``test=rejects`` (two out-of-range patterns and a valid third)
   * - R9
     - The ECO could not swap every banned cell one for one. AOI33, OAI222, A2O1A1I and others exist
       only at xp33.
     - moderate
     - The ECO maps by function. It swaps sizes where it can and rebuilds the rest from AO or OA
       cells with an inverter, or from NAND and NOR gates, after counting them.
     - ECO banned-instance check, ECO sign-off run
   * - R10
     - 1.1 ns of logic per FMA stage did not fit. ``1,100 x 1.05 + 38 + 100 = 1,293 ps`` against
       1,250, the four-deep loop cannot take a fifth stage, and the kit update adds about 30 ps.
     - serious
     - 1.0 ns of logic per stage, 30 ps kept for the kit update, and the FMA loop must meet with
       positive slack at placement.
     - runs/ placed trial record (worst FMA paths at SS), ECO timing on the raised capacitance
   * - R11
     - A mirrored pair with its channel is 39.44 um, so a 40 um east block left 0.56 um for the
       sequencer, while a 40 um west strip sat at about 16% density.
     - moderate
     - West strip 28 um, east block 52 um with a 12 um logic column, 14 um left for gaps in the
       cache rows, 2 um halos.
     - floorplan check in CI, runs/ placement record (density map)
   * - R12
     - The SRAM clock advance was given for one corner. The typical-only macro keeps its 55 ps
       derated hold at FF while a 60 ps advance at SS shrinks to about 30 ps, so flops next to the
       macros missed hold by about 7 ps on some 1,600 input pins.
     - moderate
     - The advance is at least 70 ps at FF (about 140 ps at SS), and the flop-to-SRAM setup budget
       is stated to match.
     - runs/ clock tree record (skew and insertion at the SRAM pins), sign-off hold at FF
   * - R13
     - The top block of ``M W`` is ``[A Wa | A Wb + c1 B]``, and ``c1 B`` needed 128 multiply-adds
       that the budget left out.
     - minor
     - W commutes with M, so ``U = W M = [Wa A | Wa B]`` takes 6,144 multiply-adds and only Wa.
       The total was 72,256 multiply-adds in 18,064 cycles. The right block of V, which the solve
       never reads, was later dropped, which gives 71,872 in 17,968.
     - model test ``test_operation_count``, bench run ``test=workload`` (``recompute_cycles``)
   * - R14
     - A fill that matched the outstanding request but had the wrong length was dropped with the
       slot left in REFILL. No refill could start again until a core reset.
     - serious
     - A matching fill of the wrong length ends the refill and frees the slot, and is counted as
       discarded. A later step raises a new miss.
     - bench run ``test=fills`` (early and missing ``fill_last`` on a matching fill), formal model
       ``directory_messages``
   * - R15
     - An AHB write in the first cycle after ``hresetn`` was released met a slave still in reset. Its
       address phase was not captured, the write was lost, and the master saw OKAY.
     - serious
     - The address phase is captured in registers without reset, and ``ahb_hreadyout`` stays low in
       the data phase until the slave is out of reset. The access is then served.
     - bench run ``test=resets`` (an access in the first cycle after each reset)
   * - R16
     - A core reset during an AHB read cleared the crossing's read data register before the slave
       sampled it, so the read returned cleared data with OKAY.
     - serious
     - The crossing payload and read data registers have no reset and change only when a handshake
       loads them. An access that the reset interrupts ends with ERROR.
     - bench run ``test=resets`` (core reset in each cycle of an AHB read)
   * - R17
     - The workload run could meet the 40,000-cycle bound with idle lanes, because its steps during
       the recompute were stale and left every lane cycle to the sequencer.
     - moderate
     - Every step during the measured recompute hits a live slot and is computed. The run switches
       to the new pattern only after a poll of the slot's state over AHB reads LIVE.
     - bench run ``test=workload``
   * - R18
     - A step reads cache macro m in cycle t and not again for eight cycles. The wrapper captures
       ``rd_out`` at the end of t+1, when m has no access, so a wrapper behind m's gate kept the old
       word, and a ``read_pending`` flop gated by itself never rose.
     - serious
     - Each macro's gate is enabled by exactly its registered ``ce_in``. ``read_pending`` stays on
       the unit's clock, and only the 64 read data registers go behind a gate of their own, enabled
       by ``read_pending``. The clock-tree stage keeps both gates of every macro.
     - unit bench ``tests/unit/eie_sram_tb.sv`` (edge counts per access and per capture), the
       bench's runs, and sign-off's gate-level simulation on the final netlist
   * - R19
     - The power budget read the macro clock energy at half its value. The pin takes 1.345 pJ on
       each edge, and the pair gates already passed 44.6% (cache) and 36.9% (scratch) of the cycles,
       so at 80 mW the saving needed exceeded the estimate.
     - serious
     - The target is 82 mW. The duty comes from sign-off's activity, and the expected saving of
       each lever is written in the specification, section Power, before the RTL change.
     - ``scripts/macro_duty.py`` on the workload activity before and after, and sign-off's power
       figure on both levels
   * - R20
     - One 25 fF pin per gate makes each macro's edge earlier, while its read registers stay late
       (113 to 236 ps after the macro at SS on signoff-4). A macro accessed again in the capture
       cycle may change ``rd_out`` before the capture.
     - moderate
     - The clock report gives, per macro at SS and FF, the greatest lag to its read data registers
       and fails where that lag leaves no hold margin on ``rd_out``.
     - ``scripts/clock_report.tcl`` on both levels, and sign-off's hold slack
   * - R21
     - The ``record`` check holds figures within 2% of the recorded ones, and power moves by about
       16%. The bench is locked at exactly the mutant bar, so a new survivor cannot get a better
       test in the bench.
     - moderate
     - The clean run is expected to fail ``record``, then each level is recorded and run as a
       release. Mutants run as soon as the new RTL exists, and each new enable is one registered
       signal.
     - the mutants run on the new RTL, the record runs and the release runs
   * - R22
     - The clock report opened only SS and FF with the flow's SPEF, so a 60 ps bar at typical
       failed pins that meet it and passed pins that break it, and the kit-update margin mixed two
       extractions.
     - moderate
     - The clock report gains a TT corner with sign-off's TT parasitics, and the kit-update margin
       is read on one extraction with both kits.
     - the clock report's TT figures, and each bar seen to fail once
   * - R23
     - Band 32's miss in the chip-level LEF trial was sought in the LEF. The LEF's M7 cover repeats
       with the band, so band 32's is band 10's moved, and a narrower guide would pass by
       construction.
     - serious
     - The causes were separated by trials before anything changed: bands beside and away from
       the supply pair, each at both gcell alignments. The cause is in the trial (the router prices
       the obstruction at its drawn width, so 0.57 um columns let the outer tracks' nets leave).
       The changed trial still fails without ``DESIGNRULEWIDTH`` and on a closed track.
     - lef-trial-4 in ``runs/lef_trial.rst``: all 1,436 reserved tracks of the 90 bands at once
       on the LEF of both levels, 0 markers
   * - R24
     - The integration notes gave release 1.0's clock reference (408.5 ps at SS, 237.8 ps at FF)
       while release 1.1 reads 349.5 and 208.1 ps, and its IR figure.
     - serious
     - The notes name the release their views belong to and give that release's mean arrivals,
       port-register spread per corner, worked example and IR per rail, from its release runs.
     - ``doc/integration.rst`` at release 1.2's figures (release-10, release-eco-7), checked
       against the clock report on route-10's final databases (``runs/signoff_10.rst``); release
       1.1's figures before it were release-7's and release-eco-4's
   * - R25
     - The 50 ps bar for clock-gate pins covers 44 SRAM-side gates that the named fix does not
       reach, and their trunk sets the macro edges. An SS advance past the macro's 196 ps clock to
       output broke hold on the wrapper registers before.
     - moderate
     - The clock report tables the two groups apart. The SRAM-side trunk was not changed (its
       gates read 16.5 to 18.5 ps). At SS the report judges the least advance against the clock to
       output, reports the greatest, and judges the read data hold margin per macro.
     - the clock report on route-8's two levels, where the read data margin at SS failed on the ECO
       level (-3.2 ps), on route-9's, where it reads +29.0 ps (base) and +21.3 ps (ECO) after
       the read steering took SS into account (``runs/signoff_9.rst``), and on route-10's, release
       1.2: +34.8 and +29.0 ps at SS, +88.5 and +85.1 ps at FF, least advance at SS 170.0 and
       171.3 ps, SRAM-side gates at most 18.3 and 18.5 ps (``runs/signoff_10.rst``)
   * - R26
     - The IR worst point belongs to the tree that the release rebuilds, so a before-and-after at
       one cell compares two trees.
     - moderate
     - Route-7's drop was analysed first: the VDD rails against both macro rows had no strap via
       between the channels. The grid was fixed there and read again on route-7 and on route-8.
     - ``runs/power_grid_rows.rst`` and the sign-off IR figures of route-8 and of route-10
       (release 1.2: VDD 1.56%, VSS 1.30% on both levels)
   * - R27
     - A repeat build through the stage cache is identical by construction and cannot say why
       route-5 synthesized to other cells than route-7.
     - moderate
     - The input was traced to the order in which ``splitnets`` creates nets, which changes from
       run to run. The canonical design is sorted before the main synthesis, and the synthesis hash
       holds the tool version and scripts.
     - ``runs/synth_repeat.rst``: two fresh clones and route-8's clean run gave the same netlist
       byte for byte, 78,143 cells, and so did route-9 and route-10
   * - R28
     - A revision wrapper holding ``TIEHIx1`` and ``TIELOx1`` in the RTL stops the bench build,
       which compiles every RTL file with the behavioural models only, and with it the four-state
       check, the bench, CI and the sign-off run.
     - serious
     - ``eie_revision`` holds a plain constant, and synthesis keeps it as its own hierarchy with
       ``keep_hierarchy``. The placement stage gives each bit its tie pair.
     - CI and the bench on the new RTL (16 of 16 tests), sign-off's bench on the metal level's
       patched copy (16 of 16), and ``check_spares`` on the placed database: 8 pairs giving
       ``0x01``
   * - R29
     - The placement stage's tie repair deletes every tie and gives each load a new one with a
       generated name, so the revision ties would vanish and the change list would name cells that
       no longer exist. A spare module's two ties would become one a load.
     - serious
     - The revision module's cells are taken out before the tie repair, and the pairs and the pool
       are made after it and never repaired again. ``check_spares`` confirms on each level's final
       database that every cell of the change list exists, unmoved, under its name.
     - ``check_spares`` (pool, pairs, unmoved cells, change list) on the placed database, and the
       area table by kind, where ties stay at 12 cells
   * - R30
     - Spare flops break the scan stage, which stops on a flop without a scan twin or with a tied
       clock, and the floorplan check, which fails on any flop outside a chain.
     - serious
     - The pool is made after stitching and global placement, and its flops stay outside the
       chains. The floorplan check and the clock report leave the pool out by its exact name
       pattern and print the spare count.
     - the floorplan check on the placed database (48 spare flops outside the chains, all chains
       whole), and its failure on a copy with one spare flop renamed (1 flop unchained)
   * - R31
     - A metal level that changes only ``files.synth`` is still judged against ``design.json``,
       whose RTL and bench give ``0x45494501``: gate-level simulation fails on ``0x45494502``, the
       RTL comparison fails on ``ahb_hrdata[1:0]``, and the patched RTL is never simulated.
     - moderate
     - The metal level has its own design description naming the patched copies under
       ``build/metal``, and the patched RTL is synthesized with its own configuration. The sign-off
       files name the design and netlist as variables of each level.
     - sign-off's design and bench checks on the metal level's description (14 of 14, 16 of 16),
       and the two syntheses, which differ only in the ties of bits 0 and 1
   * - R32
     - On a routed database the detailed router also moves neighbouring nets and clock trunks,
       FIXED or dont_touch or not, so routing only the changed nets is not what the router does.
     - moderate
     - The changed nets are routed in a scratch session read from DEF, with every other net held
       as special wiring, and their wiring is copied back. A comparison of both databases lists
       every other net whose wiring moved and fails on one.
     - the test change on route-10's ECO database (2 nets rerouted, 0 markers, 86,731 nets
       unchanged), and the comparison's failure on a result with one extra net rerouted
