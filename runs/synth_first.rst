=================================
First full-size synthesis
=================================

The first synthesis of the complete RTL ran through ``make -f flow/flow.mk synth`` with the
settings of ``flow/config.mk``: WC corner, LVT first with RVT and SLVT allowed, no adder map and
``-noabc``. It took 7 minutes on one thread. The design came out well above the planned 50,000
cells and 7,500 um2 of cell area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Flat synthesis
   * - cells (without macros)
     - 50,000
     - 83,278
   * - cell area
     - 7,500 um2
     - 10,096 um2
   * - flops
     -
     - 10,631
   * - LVT / RVT / SLVT cells
     -
     - 11,836 / 58,813 / 12,629 (15.2% SLVT)

Cells per unit
==============

A flat netlist keeps no unit names on its gates, so we ran the same RTL once more with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` in a separate build folder. That netlist
has 91,454 cells, about 10% more than the flat one, because nothing is shared across unit
boundaries. The split is still representative. Its report ends with::

   Chip area for top module '\eie_engine': 26233.162280


.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Unit
     - Cells
     - Logic area (um2)
     - Flops
   * - ``eie_sequencer`` (with operand, fill, schedule, writer, seed)
     - 28,337
     - 3,577
     - 4,459
   * - ``eie_cache`` (16 macro wrappers)
     - 12,060
     - 1,151
     - 1,612
   * - one ``eie_lane`` (``eie_fma`` 7,210 to 7,305)
     - 8,350 to 8,448
     - 982 to 989
     - 559
   * - ``eie_regfile``
     - 5,225
     - 677
     - 801
   * - ``eie_directory``
     - 4,692
     - 627
     - 677
   * - ``eie_step``
     - 3,760
     - 407
     - 430
   * - ``eie_ahb``
     - 2,165
     - 268
     - 355
   * - ``eie_scratch`` (6 macro wrappers)
     - 1,653
     - 129
     - 391

Decisions
=========

- The lane count stays at 4. One lane is about 8,400 cells, so 3 lanes would still leave about
  75,000, nowhere near 50,000. The excess sits in the sequencer's operand path (17,765 cells) and
  in the registers around the macros.
- The 252 x 168 um outline of the plan cannot hold 54% with this area. The placed runs measure
  how far off it is (``place_252x168.rst``).

What was not checked
====================

The RTL was still changing while these runs were made, and later runs in the table use later
netlists. No timing was taken from the synthesis netlist itself.
