=======================
Timing of the eco level
=======================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/release_eco_8``, for every mode and corner. The worst setup and hold paths are
copied from ``setup.rpt`` and ``hold.rpt``, in ns as the reports print them, with each clock tree
folded into its network delay. The worst endpoints come from ``sta.tsv``, which holds the slack of
every endpoint, and the worst slack of each path group is the first path of that group in the
reports. Slacks in the tables are in ps.

At an input or output port, the clock network delay is that of the port delay's reference pin. The
``set_max_delay`` paths between the clocks and from the resets ignore clock latency, so a path of
the path delay group has no clock arrival at either end.

func SS
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[2][18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3844    0.3844   clock network delay (propagated)
      0.0000    0.3844 ^ u_step.operand_high[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.9844 v input external delay
      0.0044    0.9888 v step_valid (in)
      0.0187    1.0076 v input441/Y (BUFx12f_ASAP7_75t_SL)
      0.0354    1.0429 v rebuffer8943/Y (BUFx12f_ASAP7_75t_SL)
      0.0643    1.1073 v fanout7183/Y (BUFx12f_ASAP7_75t_SL)
      0.0240    1.1312 ^ _112312_/Y (NAND2x2_ASAP7_75t_SL)
      0.0224    1.1536 ^ fanout2734/Y (BUFx6f_ASAP7_75t_SL)
      0.0176    1.1711 ^ fanout2732/Y (BUFx6f_ASAP7_75t_SL)
      0.0087    1.1799 v _112313_/Y (INVx2_ASAP7_75t_L)
      0.0214    1.2013 v fanout2136/Y (BUFx6f_ASAP7_75t_SL)
      0.0214    1.2227 v fanout2135/Y (BUFx6f_ASAP7_75t_SL)
      0.0171    1.2398 v fanout2134/Y (BUFx6f_ASAP7_75t_SL)
      0.0228    1.2625 ^ _112316_/Y (NOR2x2_ASAP7_75t_SL)
      0.0253    1.2878 ^ fanout1763/Y (BUFx6f_ASAP7_75t_SL)
      0.0167    1.3045 ^ fanout1762/Y (BUFx12f_ASAP7_75t_SL)
      0.0340    1.3386 ^ _122172_/Y (AND3x4_ASAP7_75t_SL)
      0.0236    1.3621 ^ wire1524/Y (BUFx6f_ASAP7_75t_SL)
      0.0205    1.3826 ^ fanout1523/Y (BUFx12f_ASAP7_75t_SL)
      0.0192    1.4018 ^ fanout1521/Y (BUFx12f_ASAP7_75t_SL)
      0.0143    1.4161 v _123253_/Y (NAND2x2_ASAP7_75t_SL)
      0.0255    1.4416 v fanout1330/Y (BUFx6f_ASAP7_75t_SL)
      0.0189    1.4605 v fanout1329/Y (BUFx12f_ASAP7_75t_SL)
      0.0373    1.4979 v _124403_/Y (AO21x1_ASAP7_75t_SL)
      0.0118    1.5097 ^ _124405_/Y (AOI21x1_ASAP7_75t_SL)
      0.0001    1.5097 ^ u_regfile.sources[2][18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.5097   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3306    1.5806   clock network delay (propagated)
      0.0000    1.5806 ^ u_regfile.sources[2][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5426   clock uncertainty
      0.0000    1.5426   clock reconvergence pessimism
     -0.0282    1.5144   library setup time
                1.5144   data required time

                1.5144   data required time
               -1.5097   data arrival time
                0.0047   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2310    0.2310   clock network delay (propagated)
      0.0000    0.2310 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0616    0.2926 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0581    0.3508 ^ scan_hold_398983/Y (HB4xp67_ASAP7_75t_L)
      0.0556    0.4064 ^ scan_hold_108410028/Y (HB4xp67_ASAP7_75t_L)
      0.0209    0.4273 ^ scan_hold_131910263/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4273 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4273   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4081    0.4081   clock network delay (propagated)
      0.0000    0.4081 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4161   clock uncertainty
      0.0000    0.4161   clock reconvergence pessimism
     -0.0035    0.4126   library hold time
                0.4126   data required time

                0.4126   data required time
               -0.4273   data arrival time
                0.0148   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +4.7
     - ``step_valid``
   * - ``u_regfile.sources[3][30]$_DFFE_PP_/D``
     - +4.8
     - ``step_valid``
   * - ``u_regfile.sources[6][17]$_DFFE_PP_/D``
     - +5.2
     - ``step_valid``
   * - ``u_regfile.sources[6][5]$_DFFE_PP_/D``
     - +6.2
     - ``step_valid``
   * - ``u_regfile.sources[6][18]$_DFFE_PP_/D``
     - +6.2
     - ``step_valid``
   * - ``u_regfile.sources[6][20]$_DFFE_PP_/D``
     - +6.9
     - ``step_valid``
   * - ``u_regfile.sources[3][24]$_DFFE_PP_/D``
     - +7.5
     - ``step_valid``
   * - ``u_regfile.sources[6][30]$_DFFE_PP_/D``
     - +7.7
     - ``step_valid``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/D``
     - +7.8
     - ``step_valid``
   * - ``u_regfile.sources[6][15]$_DFFE_PP_/D``
     - +8.2
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_pending$_DFF_P_/SI``
     - +20.2
     - ``u_scratch.g_macro[5].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[0][6]$_DFFE_PP_/SI``
     - +20.4
     - ``u_cache.g_macro[11].u_sram.read_data[16]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[0][0]$_DFFE_PP_/SI``
     - +21.8
     - ``u_sequencer.u_writer.entry_data[0][94]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_pending$_DFF_P_/SI``
     - +22.5
     - ``u_scratch.g_macro[5].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s2_addend[57]$_DFF_P_/SI``
     - +22.7
     - ``u_cache.g_macro[10].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +22.8
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[3][31]$_DFFE_PP_/SI``
     - +23.1
     - ``u_cache.g_macro[10].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +23.2
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +23.3
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +700.8
     - no path
   * - clk
     - +4.7
     - +14.8
   * - hclk
     - +871.9
     - +38.7

func TT
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[2][18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2838    0.2838   clock network delay (propagated)
      0.0000    0.2838 ^ u_regfile.states[14][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8838 v input external delay
      0.0033    0.8872 v step_valid (in)
      0.0132    0.9004 v input441/Y (BUFx12f_ASAP7_75t_SL)
      0.0300    0.9304 v rebuffer8943/Y (BUFx12f_ASAP7_75t_SL)
      0.0581    0.9885 v fanout7183/Y (BUFx12f_ASAP7_75t_SL)
      0.0198    1.0083 ^ _112312_/Y (NAND2x2_ASAP7_75t_SL)
      0.0161    1.0244 ^ fanout2734/Y (BUFx6f_ASAP7_75t_SL)
      0.0134    1.0378 ^ fanout2732/Y (BUFx6f_ASAP7_75t_SL)
      0.0063    1.0441 v _112313_/Y (INVx2_ASAP7_75t_L)
      0.0150    1.0591 v fanout2136/Y (BUFx6f_ASAP7_75t_SL)
      0.0158    1.0750 v fanout2135/Y (BUFx6f_ASAP7_75t_SL)
      0.0123    1.0873 v fanout2134/Y (BUFx6f_ASAP7_75t_SL)
      0.0156    1.1029 ^ _112316_/Y (NOR2x2_ASAP7_75t_SL)
      0.0196    1.1224 ^ fanout1763/Y (BUFx6f_ASAP7_75t_SL)
      0.0126    1.1350 ^ fanout1762/Y (BUFx12f_ASAP7_75t_SL)
      0.0258    1.1608 ^ _122172_/Y (AND3x4_ASAP7_75t_SL)
      0.0178    1.1786 ^ wire1524/Y (BUFx6f_ASAP7_75t_SL)
      0.0155    1.1941 ^ fanout1523/Y (BUFx12f_ASAP7_75t_SL)
      0.0147    1.2088 ^ fanout1521/Y (BUFx12f_ASAP7_75t_SL)
      0.0111    1.2199 v _123253_/Y (NAND2x2_ASAP7_75t_SL)
      0.0182    1.2381 v fanout1330/Y (BUFx6f_ASAP7_75t_SL)
      0.0135    1.2516 v fanout1329/Y (BUFx12f_ASAP7_75t_SL)
      0.0315    1.2831 v _124403_/Y (AO21x1_ASAP7_75t_SL)
      0.0086    1.2917 ^ _124405_/Y (AOI21x1_ASAP7_75t_SL)
      0.0001    1.2917 ^ u_regfile.sources[2][18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2917   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2415    1.4915   clock network delay (propagated)
      0.0000    1.4915 ^ u_regfile.sources[2][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4535   clock uncertainty
      0.0000    1.4535   clock reconvergence pessimism
     -0.0176    1.4359   library setup time
                1.4359   data required time

                1.4359   data required time
               -1.2917   data arrival time
                0.1442   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1940    0.1940   clock network delay (propagated)
      0.0000    0.1940 ^ u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0439    0.2378 v u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0181    0.2559 v scan_hold_4709414/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2560 v u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2560   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2364    0.2364   clock network delay (propagated)
      0.0000    0.2364 ^ u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2444   clock uncertainty
     -0.0132    0.2311   clock reconvergence pessimism
      0.0090    0.2402   library hold time
                0.2402   data required time

                0.2402   data required time
               -0.2560   data arrival time
                0.0158   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +144.2
     - ``step_valid``
   * - ``u_regfile.sources[3][30]$_DFFE_PP_/D``
     - +148.3
     - ``step_valid``
   * - ``u_regfile.sources[6][17]$_DFFE_PP_/D``
     - +148.7
     - ``step_valid``
   * - ``u_regfile.sources[6][18]$_DFFE_PP_/D``
     - +148.9
     - ``step_valid``
   * - ``u_regfile.sources[6][20]$_DFFE_PP_/D``
     - +149.9
     - ``step_valid``
   * - ``u_regfile.sources[6][5]$_DFFE_PP_/D``
     - +150.6
     - ``step_valid``
   * - ``u_regfile.sources[6][30]$_DFFE_PP_/D``
     - +150.7
     - ``step_valid``
   * - ``u_regfile.sources[3][24]$_DFFE_PP_/D``
     - +150.7
     - ``step_valid``
   * - ``u_regfile.sources[6][15]$_DFFE_PP_/D``
     - +151.2
     - ``step_valid``
   * - ``u_regfile.sources[3][8]$_DFFE_PP_/D``
     - +151.6
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +15.8
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[59]$_DFFE_PP_/SI``
     - +16.5
     - ``u_cache.g_macro[2].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``g_lane[0].u_lane.fma.s4_mantissa[17]$_DFF_P_/SI``
     - +16.8
     - ``u_sequencer.u_fill.low_part[1][138]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[9]$_DFFE_PP_/SI``
     - +17.0
     - ``u_scratch.g_macro[2].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +17.1
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +17.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +17.7
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_data[10]$_DFFE_PP_/SI``
     - +17.8
     - ``u_cache.g_macro[6].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +18.0
     - ``u_scratch.g_macro[1].u_sram.read_data[50]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][74]$_DFFE_PP_/SI``
     - +18.1
     - ``u_scratch.g_macro[1].u_sram.read_data[36]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +856.5
     - no path
   * - clk
     - +144.2
     - +15.8
   * - hclk
     - +1008.7
     - +22.9

func FF
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[2][18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2284    0.2284   clock network delay (propagated)
      0.0000    0.2284 ^ u_sequencer.u_operand.pivot_row[3][8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8284 v input external delay
      0.0028    0.8312 v step_valid (in)
      0.0104    0.8416 v input441/Y (BUFx12f_ASAP7_75t_SL)
      0.0272    0.8688 v rebuffer8943/Y (BUFx12f_ASAP7_75t_SL)
      0.0546    0.9235 v fanout7183/Y (BUFx12f_ASAP7_75t_SL)
      0.0178    0.9412 ^ _112312_/Y (NAND2x2_ASAP7_75t_SL)
      0.0129    0.9541 ^ fanout2734/Y (BUFx6f_ASAP7_75t_SL)
      0.0112    0.9653 ^ fanout2732/Y (BUFx6f_ASAP7_75t_SL)
      0.0051    0.9704 v _112313_/Y (INVx2_ASAP7_75t_L)
      0.0116    0.9819 v fanout2136/Y (BUFx6f_ASAP7_75t_SL)
      0.0126    0.9945 v fanout2135/Y (BUFx6f_ASAP7_75t_SL)
      0.0098    1.0043 v fanout2134/Y (BUFx6f_ASAP7_75t_SL)
      0.0116    1.0159 ^ _112316_/Y (NOR2x2_ASAP7_75t_SL)
      0.0163    1.0321 ^ fanout1763/Y (BUFx6f_ASAP7_75t_SL)
      0.0104    1.0425 ^ fanout1762/Y (BUFx12f_ASAP7_75t_SL)
      0.0212    1.0637 ^ _122172_/Y (AND3x4_ASAP7_75t_SL)
      0.0148    1.0785 ^ wire1524/Y (BUFx6f_ASAP7_75t_SL)
      0.0130    1.0915 ^ fanout1523/Y (BUFx12f_ASAP7_75t_SL)
      0.0123    1.1038 ^ fanout1521/Y (BUFx12f_ASAP7_75t_SL)
      0.0093    1.1132 v _123253_/Y (NAND2x2_ASAP7_75t_SL)
      0.0145    1.1276 v fanout1330/Y (BUFx6f_ASAP7_75t_SL)
      0.0108    1.1385 v fanout1329/Y (BUFx12f_ASAP7_75t_SL)
      0.0289    1.1673 v _124403_/Y (AO21x1_ASAP7_75t_SL)
      0.0067    1.1741 ^ _124405_/Y (AOI21x1_ASAP7_75t_SL)
      0.0001    1.1741 ^ u_regfile.sources[2][18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1741   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1917    1.4417   clock network delay (propagated)
      0.0000    1.4417 ^ u_regfile.sources[2][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4037   clock uncertainty
      0.0000    1.4037   clock reconvergence pessimism
     -0.0136    1.3901   library setup time
                1.3901   data required time

                1.3901   data required time
               -1.1741   data arrival time
                0.2160   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1614    0.1614   clock network delay (propagated)
      0.0000    0.1614 ^ u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0286    0.1900 v u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0120    0.2020 v scan_hold_5399483/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2021 v u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2021   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1928    0.1928   clock network delay (propagated)
      0.0000    0.1928 ^ u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2008   clock uncertainty
     -0.0146    0.1862   clock reconvergence pessimism
      0.0056    0.1918   library hold time
                0.1918   data required time

                0.1918   data required time
               -0.2021   data arrival time
                0.0103   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +216.0
     - ``step_valid``
   * - ``u_regfile.sources[3][30]$_DFFE_PP_/D``
     - +222.3
     - ``step_valid``
   * - ``u_regfile.sources[2][26]$_DFFE_PP_/D``
     - +223.6
     - ``step_valid``
   * - ``u_regfile.sources[2][19]$_DFFE_PP_/D``
     - +223.9
     - ``step_valid``
   * - ``u_regfile.sources[3][24]$_DFFE_PP_/D``
     - +224.8
     - ``step_valid``
   * - ``u_regfile.sources[0][17]$_DFFE_PP_/D``
     - +225.2
     - ``step_valid``
   * - ``u_regfile.sources[2][8]$_DFFE_PP_/D``
     - +225.2
     - ``step_valid``
   * - ``u_regfile.sources[2][15]$_DFFE_PP_/D``
     - +225.4
     - ``step_valid``
   * - ``u_regfile.sources[2][7]$_DFFE_PP_/D``
     - +225.5
     - ``step_valid``
   * - ``u_regfile.sources[3][8]$_DFFE_PP_/D``
     - +225.5
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI``
     - +10.2
     - ``u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.saved_sum[0][12]$_DFFE_PP_/SI``
     - +10.3
     - ``u_step.state_data[99]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +10.3
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_cache.macro_address[1][4]$_DFFE_PP_/SI``
     - +10.4
     - ``u_step.slot[3]$_DFF_P_/QN``
   * - ``u_cache.select_1[2][0]$_DFF_P_/SI``
     - +10.4
     - ``g_lane[2].u_lane.fma.s2_product_sum[52]$_DFF_P_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[59]$_DFFE_PP_/SI``
     - +10.8
     - ``u_cache.g_macro[2].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[13].u_sram.read_data[2]$_DFFE_PP_/SI``
     - +11.4
     - ``u_cache.g_macro[12].u_sram.read_data[7]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[9].u_sram.read_pending$_DFF_P_/SI``
     - +11.4
     - ``g_lane[2].u_lane.fma.s2_product_carry[8]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_data[6]$_DFFE_PP_/SI``
     - +11.4
     - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +938.5
     - no path
   * - clk
     - +216.0
     - +10.3
   * - hclk
     - +1081.8
     - +14.4

shift SS
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0830    0.0830 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0622    0.1452 v _124075_/Y (OR3x1_ASAP7_75t_R)
      0.0436    0.1888 ^ _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0604    0.2492 ^ fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0599    0.3091 ^ fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0605    0.3695 ^ fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0697    0.4392 ^ fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0502    0.4894 v _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0413    0.5307 v _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.5307 v u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.5307   data arrival time

      1.2500    1.2500   max_delay
     -0.0184    1.2316   library setup time
                1.2316   data required time

                1.2316   data required time
               -0.5307   data arrival time
                0.7008   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2310    0.2310   clock network delay (propagated)
      0.0000    0.2310 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0616    0.2926 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0581    0.3508 ^ scan_hold_398983/Y (HB4xp67_ASAP7_75t_L)
      0.0556    0.4064 ^ scan_hold_108410028/Y (HB4xp67_ASAP7_75t_L)
      0.0209    0.4273 ^ scan_hold_131910263/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4273 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4273   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4081    0.4081   clock network delay (propagated)
      0.0000    0.4081 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4161   clock uncertainty
      0.0000    0.4161   clock reconvergence pessimism
     -0.0035    0.4126   library hold time
                0.4126   data required time

                0.4126   data required time
               -0.4273   data arrival time
                0.0148   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +700.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +720.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +723.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +725.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +729.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +729.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +731.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +731.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +733.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +734.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_pending$_DFF_P_/SI``
     - +20.2
     - ``u_scratch.g_macro[5].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[0][6]$_DFFE_PP_/SI``
     - +20.4
     - ``u_cache.g_macro[11].u_sram.read_data[16]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[0][0]$_DFFE_PP_/SI``
     - +21.8
     - ``u_sequencer.u_writer.entry_data[0][94]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_pending$_DFF_P_/SI``
     - +22.5
     - ``u_scratch.g_macro[5].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s2_addend[57]$_DFF_P_/SI``
     - +22.7
     - ``u_cache.g_macro[10].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +22.8
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[3][31]$_DFFE_PP_/SI``
     - +23.1
     - ``u_cache.g_macro[10].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +23.2
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +23.3
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +700.8
     - no path
   * - clk
     - +1348.5
     - +14.8
   * - hclk
     - +1330.4
     - +38.7

shift TT
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0574    0.0574 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0420    0.0994 v _124075_/Y (OR3x1_ASAP7_75t_R)
      0.0281    0.1275 ^ _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0404    0.1679 ^ fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0418    0.2097 ^ fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0422    0.2520 ^ fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0479    0.2999 ^ fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0337    0.3336 v _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0281    0.3618 v _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.3618 v u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3618   data arrival time

      1.2500    1.2500   max_delay
     -0.0109    1.2391   library setup time
                1.2391   data required time

                1.2391   data required time
               -0.3618   data arrival time
                0.8773   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1940    0.1940   clock network delay (propagated)
      0.0000    0.1940 ^ u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0439    0.2378 v u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0181    0.2559 v scan_hold_4709414/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2560 v u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2560   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2364    0.2364   clock network delay (propagated)
      0.0000    0.2364 ^ u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2444   clock uncertainty
     -0.0132    0.2311   clock reconvergence pessimism
      0.0090    0.2402   library hold time
                0.2402   data required time

                0.2402   data required time
               -0.2560   data arrival time
                0.0158   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +877.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +890.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +892.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +894.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +895.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +895.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +896.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +897.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +897.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +898.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +15.8
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[59]$_DFFE_PP_/SI``
     - +16.5
     - ``u_cache.g_macro[2].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``g_lane[0].u_lane.fma.s4_mantissa[17]$_DFF_P_/SI``
     - +16.8
     - ``u_sequencer.u_fill.low_part[1][138]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[9]$_DFFE_PP_/SI``
     - +17.0
     - ``u_scratch.g_macro[2].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +17.1
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +17.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +17.7
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_data[10]$_DFFE_PP_/SI``
     - +17.8
     - ``u_cache.g_macro[6].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +18.0
     - ``u_scratch.g_macro[1].u_sram.read_data[50]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][74]$_DFFE_PP_/SI``
     - +18.1
     - ``u_scratch.g_macro[1].u_sram.read_data[36]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +877.3
     - no path
   * - clk
     - +1507.7
     - +15.8
   * - hclk
     - +1491.1
     - +22.9

shift FF
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0430    0.0430 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0201    0.0631 ^ _124074_/Y (NAND2x1_ASAP7_75t_R)
      0.0186    0.0817 v _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0291    0.1108 v fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0327    0.1435 v fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0325    0.1759 v fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0356    0.2116 v fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0299    0.2414 ^ _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0212    0.2626 ^ _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.2627 ^ u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2627   data arrival time

      1.2500    1.2500   max_delay
     -0.0127    1.2373   library setup time
                1.2373   data required time

                1.2373   data required time
               -0.2627   data arrival time
                0.9746   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1614    0.1614   clock network delay (propagated)
      0.0000    0.1614 ^ u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0286    0.1900 v u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0120    0.2020 v scan_hold_5399483/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2021 v u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2021   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1928    0.1928   clock network delay (propagated)
      0.0000    0.1928 ^ u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2008   clock uncertainty
     -0.0146    0.1862   clock reconvergence pessimism
      0.0056    0.1918   library hold time
                0.1918   data required time

                0.1918   data required time
               -0.2021   data arrival time
                0.0103   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +974.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +983.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +984.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +985.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +986.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +987.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +987.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +988.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +989.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +990.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI``
     - +10.2
     - ``u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.saved_sum[0][12]$_DFFE_PP_/SI``
     - +10.3
     - ``u_step.state_data[99]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +10.3
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_cache.macro_address[1][4]$_DFFE_PP_/SI``
     - +10.4
     - ``u_step.slot[3]$_DFF_P_/QN``
   * - ``u_cache.select_1[2][0]$_DFF_P_/SI``
     - +10.4
     - ``g_lane[2].u_lane.fma.s2_product_sum[52]$_DFF_P_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[59]$_DFFE_PP_/SI``
     - +10.8
     - ``u_cache.g_macro[2].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[13].u_sram.read_data[2]$_DFFE_PP_/SI``
     - +11.4
     - ``u_cache.g_macro[12].u_sram.read_data[7]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[9].u_sram.read_pending$_DFF_P_/SI``
     - +11.4
     - ``g_lane[2].u_lane.fma.s2_product_carry[8]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_data[6]$_DFFE_PP_/SI``
     - +11.4
     - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +974.6
     - no path
   * - clk
     - +1596.4
     - +10.3
   * - hclk
     - +1580.9
     - +14.4
