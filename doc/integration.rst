===================
Integration notes
===================

``eie_engine`` is a hard block of about 252 x 168 um of core on ASAP7, one for each of the eight
engines of the simulation processor. It is placed with its west edge toward the I/O front end, its
north edge toward the netlist unit and its south edge toward the AHB fabric. The outline is fixed at
RTL freeze from the measured cell area (specification, section Floorplan), and the LEF of the
delivered database is the reference for its size.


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
     - ``step_*`` (274), ``state_*`` (132)
     - M4
     - I/O front end
   * - north
     - ``fill_*`` (67), ``miss_*`` (18), over the east 52 um
     - M5
     - netlist unit
   * - north
     - ``clk``, ``rst_n``, at the centre
     - M5
     - core clock and reset
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, under the west 28 um
     - M5
     - AHB fabric
   * - south
     - ``scan_*`` (66), under the east 52 um
     - M5
     - test controller

Port meanings and protocols are given in the interface document. All 656 signal pins stay where
they are through the kit-update ECO.


Clocks and constraints
======================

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
crossings are closed inside it with a maximum delay of 1.25 ns. The block was closed with these
external delays, which the chip must meet at the pins:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Input and output delay
   * - ``step_*``
     - 600 ps of ``clk``
   * - ``state_*``
     - 650 ps of ``clk``
   * - ``fill_*``, ``miss_*``
     - 500 ps of ``clk``
   * - ``ahb_*``
     - 1,100 ps of ``hclk``
   * - every port in shift mode
     - 4 ns

The inputs were driven by ``BUFx4_ASAP7_75t_L`` and the outputs loaded with 10 fF. ``rst_n`` and
``hresetn`` are asynchronous inputs, synchronized inside. Every port register sits next to its pin,
so the budget outside the block is the whole external delay.

The SDC is delivered in two modes. ``func`` has both clocks at their functional periods with
``scan_en`` and ``scan_mode`` held low. ``shift`` has both clocks at 10 ns with ``scan_en`` and
``scan_mode`` high.


Reset sequencing
================

``rst_n`` resets the core and ``hresetn`` the AHB slave. Each must be held low for at least 40 ns
(16 ``hclk`` periods) while both clocks run. They may be asserted alone or together and released in
either order, and a reset of one domain alone leaves the other domain running. The AHB master must
drive IDLE while ``hresetn`` is low. A transfer that it starts right after the release is held with
wait states until the slave has left its own reset, and is then served.

The core's links can transfer within 3 ``clk`` cycles after ``rst_n`` rises. Accesses to core
registers get ERROR while the core is in reset and are served again from 5 ``hclk`` cycles after
``rst_n`` rises. The interface document, section Resets, says what each link partner sees.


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
each chain from the delivered netlist. Modes are functional and scan shift, and shift runs at
100 MHz.


Power
=====

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. M8 and M9 are used only for power
inside the block. The chip grid must connect to every M9 strap.

The block meets a static drop of 3% of the supply on each rail, measured from its own M9 pins with
2.5 mW added for each of its 22 SRAMs. That is this level's share. The chip's drop down to the M9
pins adds to it, so the chip budget for the whole path must leave room for it.


Routing over the block
======================

Signals inside the block use M1 to M7. One third of the M7 tracks, evenly spread over the whole
block, are kept free for top-level routes between neighbouring engines, and the LEF leaves them out
of its obstructions. The chip router may use those tracks, and nothing else on M1 to M7, over the
block. M8 and M9 carry the block's power mesh.


Views
=====

The Makefile builds these views from a clean checkout, for the signed-off database and for the
kit-update ECO database. The ECO views are the ones to use with the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - full layout, with the kit's SRAM and cell layouts merged
   * - LEF
     - abstract with size, pins, M1 to M7 obstructions except the reserved M7 tracks, and M9 supply
       pins
   * - Liberty
     - timing model of the block at the slow and fast corners, ``func`` mode
   * - netlist
     - Verilog after scan insertion and, for the ECO view, the ECO
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - ``func`` and ``shift`` modes

Limits of the views
-------------------

- The ``fakeram_256x64`` Liberty view is typical only. Sign-off derates it by 10%, and every timing
  figure through a macro, in the block's reports and in its Liberty model, is an estimate.
- The SRAM clock advance and its hold margin at FF rest on that same model.
- Static IR drop uses a fixed 2.5 mW for each SRAM, not a characterized current.
- The block's Liberty model covers ``func`` mode only. Scan shift is timed on the netlist with the
  ``shift`` SDC.
- The cell area behind the outline is the figure measured at RTL freeze. The outline does not change
  after it.

The instance names of the SRAM macros and the clock gates are listed in the specification, section
Floorplan.
