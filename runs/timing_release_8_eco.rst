=======================
Timing of the ECO level
=======================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/record_eco``, for every mode and corner. The worst setup and hold paths are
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

   Startpoint: u_step.issue$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane.fma.s2_product_sum[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3933    0.3933   clock network delay (propagated)
      0.0000    0.3933 ^ u_step.issue$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
      0.0524    0.4457 ^ u_step.issue$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
      0.0372    0.4829 ^ fanout7086/Y (BUFx2_ASAP7_75t_SL)
      0.0493    0.5322 ^ fanout7085/Y (BUFx3_ASAP7_75t_SL)
      0.0743    0.6066 ^ fanout7084/Y (BUFx2_ASAP7_75t_SL)
      0.0551    0.6616 ^ fanout7082/Y (BUFx2_ASAP7_75t_SL)
      0.1048    0.7665 ^ _105318_/Y (AND2x2_ASAP7_75t_R)
      0.0901    0.8566 v _105319_/Y (AOI21x1_ASAP7_75t_R)
      0.0653    0.9219 v fanout2950/Y (BUFx2_ASAP7_75t_L)
      0.0796    1.0015 v _105481_/Y (AND2x2_ASAP7_75t_R)
      0.0682    1.0696 v fanout2212/Y (BUFx2_ASAP7_75t_L)
      0.0518    1.1214 v _106013_/Y (AO21x1_ASAP7_75t_R)
      0.0355    1.1570 v _106014_/Y (AO21x1_ASAP7_75t_R)
      0.0425    1.1994 v _106016_/Y (AO21x1_ASAP7_75t_R)
      0.0313    1.2307 ^ _106110_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0598    1.2906 v _106111_/Y (XNOR2x2_ASAP7_75t_R)
      0.0586    1.3492 v _106126_/Y (MAJx2_ASAP7_75t_R)
      0.0587    1.4079 ^ _106130_/Y (XOR2x2_ASAP7_75t_R)
      0.0358    1.4437 v _106131_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0287    1.4724 ^ _106266_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0358    1.5082 v _106267_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0288    1.5370 ^ _108307_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0183    1.5553 ^ _108308_/Y (AND2x2_ASAP7_75t_SL)
      0.0001    1.5554 ^ g_lane[0].u_lane.fma.s2_product_sum[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                1.5554   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3666    1.6166   clock network delay (propagated)
      0.0000    1.6166 ^ g_lane[0].u_lane.fma.s2_product_sum[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5786   clock uncertainty
      0.0145    1.5931   clock reconvergence pessimism
     -0.0227    1.5704   library setup time
                1.5704   data required time

                1.5704   data required time
               -1.5554   data arrival time
                0.0150   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2517    0.2517   clock network delay (propagated)
      0.0000    0.2517 ^ u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0607    0.3124 ^ u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0601    0.3725 ^ scan_hold_129391/Y (HB4xp67_ASAP7_75t_L)
      0.0543    0.4268 ^ scan_hold_97910358/Y (HB4xp67_ASAP7_75t_L)
      0.0206    0.4474 ^ scan_hold_125810637/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4475 ^ g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4475   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4312    0.4312   clock network delay (propagated)
      0.0000    0.4312 ^ g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4392   clock uncertainty
      0.0000    0.4392   clock reconvergence pessimism
     -0.0034    0.4358   library hold time
                0.4358   data required time

                0.4358   data required time
               -0.4475   data arrival time
                0.0117   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[0].u_lane.fma.s2_product_sum[30]$_DFF_P_/D``
     - +15.0
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_sum[32]$_DFF_P_/D``
     - +15.1
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_carry[31]$_DFF_P_/D``
     - +15.5
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[25]$_DFF_P_/D``
     - +15.6
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[7][1]$_DFFE_PP_/D``
     - +16.0
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_sum[17]$_DFF_P_/D``
     - +16.2
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[7][0]$_DFFE_PP_/D``
     - +16.2
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[35]$_DFF_P_/D``
     - +17.5
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[35]$_DFF_P_/D``
     - +17.6
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[30]$_DFF_P_/D``
     - +17.8
     - ``u_step.issue$_SDFF_PP0_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +11.7
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +12.2
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[127]$_DFF_P_/SI``
     - +12.4
     - ``u_scratch.g_macro[4].u_sram.read_data[39]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +13.3
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +14.5
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[43]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[4].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +15.1
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[67]$_DFFE_PP_/SI``
     - +15.3
     - ``u_cache.g_macro[11].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[3]$_DFF_P_/SI``
     - +17.2
     - ``u_cache.g_macro[11].u_sram.read_data[24]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +689.9
     - no path
   * - clk
     - +15.0
     - +11.7
   * - hclk
     - +867.7
     - +39.4

func TT
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[6][3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2879    0.2879   clock network delay (propagated)
      0.0000    0.2879 ^ u_step.step_a[90]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8879 v input external delay
      0.0010    0.8889 v step_valid (in)
      0.0189    0.9078 v input441/Y (BUFx2_ASAP7_75t_SL)
      0.0184    0.9262 v wire7309/Y (BUFx12f_ASAP7_75t_SL)
      0.0386    0.9648 v wire7308/Y (BUFx12f_ASAP7_75t_SL)
      0.0277    0.9925 v wire7307/Y (BUFx12f_ASAP7_75t_SL)
      0.0489    1.0415 v _120762_/Y (AND3x2_ASAP7_75t_SL)
      0.0288    1.0703 v fanout3877/Y (BUFx2_ASAP7_75t_SL)
      0.0192    1.0895 ^ _124004_/Y (NOR2x1_ASAP7_75t_SL)
      0.0295    1.1190 ^ fanout2497/Y (BUFx2_ASAP7_75t_SL)
      0.0171    1.1361 ^ wire2498/Y (BUFx12f_ASAP7_75t_SL)
      0.0352    1.1713 v _124005_/Y (OAI21x1_ASAP7_75t_SL)
      0.0308    1.2021 v fanout1793/Y (BUFx3_ASAP7_75t_SL)
      0.0291    1.2312 v fanout1791/Y (BUFx2_ASAP7_75t_SL)
      0.0215    1.2526 v wire1792/Y (BUFx16f_ASAP7_75t_SL)
      0.0167    1.2693 ^ _128733_/Y (OAI22x1_ASAP7_75t_SL)
      0.0126    1.2819 ^ _128734_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2819 ^ u_regfile.sources[6][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2819   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2429    1.4929   clock network delay (propagated)
      0.0000    1.4929 ^ u_regfile.sources[6][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4549   clock uncertainty
      0.0000    1.4549   clock reconvergence pessimism
     -0.0159    1.4390   library setup time
                1.4390   data required time

                1.4390   data required time
               -1.2819   data arrival time
                0.1571   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1823    0.1823   clock network delay (propagated)
      0.0000    0.1823 ^ u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0442    0.2265 v u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0183    0.2448 v scan_hold_5119890/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2448 v u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2448   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2304    0.2304   clock network delay (propagated)
      0.0000    0.2304 ^ u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2384   clock uncertainty
     -0.0123    0.2261   clock reconvergence pessimism
      0.0087    0.2348   library hold time
                0.2348   data required time

                0.2348   data required time
               -0.2448   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[6][3]$_DFFE_PP_/D``
     - +157.1
     - ``step_valid``
   * - ``u_regfile.sources[4][0]$_DFFE_PP_/D``
     - +158.8
     - ``step_valid``
   * - ``u_step.state_data[54]$_DFFE_PP_/D``
     - +160.1
     - ``state_ready``
   * - ``u_regfile.sources[4][30]$_DFFE_PP_/D``
     - +160.3
     - ``step_valid``
   * - ``u_regfile.sources[4][2]$_DFFE_PP_/D``
     - +160.3
     - ``step_valid``
   * - ``u_step.state_data[86]$_DFFE_PP_/D``
     - +160.3
     - ``state_ready``
   * - ``u_regfile.sources[4][14]$_DFFE_PP_/D``
     - +160.9
     - ``step_valid``
   * - ``u_regfile.sources[4][18]$_DFFE_PP_/D``
     - +160.9
     - ``step_valid``
   * - ``u_step.state_data[82]$_DFFE_PP_/D``
     - +161.0
     - ``state_ready``
   * - ``u_step.state_data[51]$_DFFE_PP_/D``
     - +161.5
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.0
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.3
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +12.2
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +12.8
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +12.8
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +13.1
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_cache.macro_write[1]$_DFF_P_/SI``
     - +13.7
     - ``u_cache.g_macro[1].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[67]$_DFFE_PP_/SI``
     - +13.8
     - ``u_cache.g_macro[11].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +14.3
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +14.4
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +843.7
     - no path
   * - clk
     - +157.1
     - +10.0
   * - hclk
     - +997.8
     - +23.5

func FF
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[6][3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2326    0.2326   clock network delay (propagated)
      0.0000    0.2326 ^ u_sequencer.u_operand.stage[7][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8326 v input external delay
      0.0008    0.8334 v step_valid (in)
      0.0144    0.8478 v input441/Y (BUFx2_ASAP7_75t_SL)
      0.0154    0.8632 v wire7309/Y (BUFx12f_ASAP7_75t_SL)
      0.0355    0.8987 v wire7308/Y (BUFx12f_ASAP7_75t_SL)
      0.0248    0.9234 v wire7307/Y (BUFx12f_ASAP7_75t_SL)
      0.0422    0.9656 v _120762_/Y (AND3x2_ASAP7_75t_SL)
      0.0223    0.9879 v fanout3877/Y (BUFx2_ASAP7_75t_SL)
      0.0146    1.0026 ^ _124004_/Y (NOR2x1_ASAP7_75t_SL)
      0.0230    1.0256 ^ fanout2497/Y (BUFx2_ASAP7_75t_SL)
      0.0136    1.0392 ^ wire2498/Y (BUFx12f_ASAP7_75t_SL)
      0.0319    1.0711 v _124005_/Y (OAI21x1_ASAP7_75t_SL)
      0.0240    1.0950 v fanout1793/Y (BUFx3_ASAP7_75t_SL)
      0.0235    1.1185 v fanout1791/Y (BUFx2_ASAP7_75t_SL)
      0.0175    1.1360 v wire1792/Y (BUFx16f_ASAP7_75t_SL)
      0.0149    1.1509 ^ _128733_/Y (OAI22x1_ASAP7_75t_SL)
      0.0100    1.1609 ^ _128734_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.1610 ^ u_regfile.sources[6][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1610   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1921    1.4421   clock network delay (propagated)
      0.0000    1.4421 ^ u_regfile.sources[6][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4041   clock uncertainty
      0.0000    1.4041   clock reconvergence pessimism
     -0.0129    1.3913   library setup time
                1.3913   data required time

                1.3913   data required time
               -1.1610   data arrival time
                0.2303   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1586    0.1586   clock network delay (propagated)
      0.0000    0.1586 ^ u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0308    0.1893 ^ u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0309    0.2202 ^ scan_hold_09379/Y (HB4xp67_ASAP7_75t_L)
      0.0304    0.2506 ^ scan_hold_96610345/Y (HB4xp67_ASAP7_75t_L)
      0.0108    0.2614 ^ scan_hold_120810587/Y (BUFx2_ASAP7_75t_L)
      0.0096    0.2710 ^ scan_hold_130110680/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2711 ^ u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.2711   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2552    0.2552   clock network delay (propagated)
      0.0000    0.2552 ^ u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2632   clock uncertainty
      0.0000    0.2632   clock reconvergence pessimism
     -0.0023    0.2609   library hold time
                0.2609   data required time

                0.2609   data required time
               -0.2711   data arrival time
                0.0102   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[6][3]$_DFFE_PP_/D``
     - +230.3
     - ``step_valid``
   * - ``u_regfile.sources[4][0]$_DFFE_PP_/D``
     - +232.5
     - ``step_valid``
   * - ``u_regfile.sources[4][30]$_DFFE_PP_/D``
     - +234.0
     - ``step_valid``
   * - ``u_regfile.sources[4][2]$_DFFE_PP_/D``
     - +234.7
     - ``step_valid``
   * - ``u_regfile.sources[4][18]$_DFFE_PP_/D``
     - +235.0
     - ``step_valid``
   * - ``u_regfile.sources[4][14]$_DFFE_PP_/D``
     - +235.0
     - ``step_valid``
   * - ``u_step.state_data[75]$_DFFE_PP_/D``
     - +235.7
     - ``state_ready``
   * - ``u_step.state_data[69]$_DFFE_PP_/D``
     - +235.8
     - ``state_ready``
   * - ``u_regfile.sources[4][27]$_DFFE_PP_/D``
     - +235.9
     - ``step_valid``
   * - ``u_step.state_data[54]$_DFFE_PP_/D``
     - +236.1
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +10.2
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[10].u_sram.read_data[5]$_DFFE_PP_/SI``
     - +10.5
     - ``u_cache.g_macro[9].u_sram.read_data[54]$_DFFE_PP_/QN``
   * - ``u_cache.select_1[1][1]$_DFF_P_/SI``
     - +10.6
     - ``u_sequencer.u_fill.high_part[1][157]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[6].u_sram.read_pending$_DFF_P_/SI``
     - +10.7
     - ``u_cache.g_macro[5].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[11].u_sram.read_data[32]$_DFFE_PP_/SI``
     - +10.7
     - ``u_cache.g_macro[11].u_sram.read_data[26]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.7
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.8
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[11].u_sram.read_data[3]$_DFFE_PP_/SI``
     - +11.1
     - ``u_cache.g_macro[11].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +11.2
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_ahb.registers.address[2]$_DFFE_PP_/SI``
     - +11.2
     - ``u_directory.dir_error$_SDFF_PP0_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +928.0
     - no path
   * - clk
     - +230.3
     - +10.2
   * - hclk
     - +1072.1
     - +15.2

shift SS
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0905    0.0905 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0250    0.1155 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0534    0.1689 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0415    0.2104 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0599    0.2703 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0739    0.3443 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0750    0.4193 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0577    0.4770 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0003    0.4773 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4773   data arrival time

      1.2500    1.2500   max_delay
     -0.0269    1.2231   library setup time
                1.2231   data required time

                1.2231   data required time
               -0.4773   data arrival time
                0.7458   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2517    0.2517   clock network delay (propagated)
      0.0000    0.2517 ^ u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0607    0.3124 ^ u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0601    0.3725 ^ scan_hold_129391/Y (HB4xp67_ASAP7_75t_L)
      0.0543    0.4268 ^ scan_hold_97910358/Y (HB4xp67_ASAP7_75t_L)
      0.0206    0.4474 ^ scan_hold_125810637/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4475 ^ g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4475   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4312    0.4312   clock network delay (propagated)
      0.0000    0.4312 ^ g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4392   clock uncertainty
      0.0000    0.4392   clock reconvergence pessimism
     -0.0034    0.4358   library hold time
                0.4358   data required time

                0.4358   data required time
               -0.4475   data arrival time
                0.0117   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +745.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +750.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +751.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +751.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +752.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +752.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +753.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +753.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +754.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[10]$_DFFE_PP_/D``
     - +754.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +11.7
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +12.2
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[127]$_DFF_P_/SI``
     - +12.4
     - ``u_scratch.g_macro[4].u_sram.read_data[39]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +13.3
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +14.5
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[43]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[4].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +15.1
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[67]$_DFFE_PP_/SI``
     - +15.3
     - ``u_cache.g_macro[11].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[3]$_DFF_P_/SI``
     - +17.2
     - ``u_cache.g_macro[11].u_sram.read_data[24]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +745.8
     - no path
   * - clk
     - +1268.2
     - +11.7
   * - hclk
     - +1327.2
     - +39.4

shift TT
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0631    0.0631 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0162    0.0793 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0348    0.1141 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0267    0.1408 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0402    0.1810 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0510    0.2321 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0522    0.2842 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0384    0.3227 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0003    0.3230 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3230   data arrival time

      1.2500    1.2500   max_delay
     -0.0170    1.2330   library setup time
                1.2330   data required time

                1.2330   data required time
               -0.3230   data arrival time
                0.9100   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1823    0.1823   clock network delay (propagated)
      0.0000    0.1823 ^ u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0442    0.2265 v u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0183    0.2448 v scan_hold_5119890/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2448 v u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2448   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2304    0.2304   clock network delay (propagated)
      0.0000    0.2304 ^ u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2384   clock uncertainty
     -0.0123    0.2261   clock reconvergence pessimism
      0.0087    0.2348   library hold time
                0.2348   data required time

                0.2348   data required time
               -0.2448   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +910.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +912.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +912.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +912.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +912.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +913.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +913.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +914.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +915.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +915.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.0
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.3
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +12.2
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +12.8
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +12.8
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +13.1
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_cache.macro_write[1]$_DFF_P_/SI``
     - +13.7
     - ``u_cache.g_macro[1].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[67]$_DFFE_PP_/SI``
     - +13.8
     - ``u_cache.g_macro[11].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +14.3
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +14.4
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +910.0
     - no path
   * - clk
     - +1437.8
     - +10.0
   * - hclk
     - +1482.6
     - +23.5

shift FF
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0472    0.0472 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0113    0.0586 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0249    0.0834 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0182    0.1017 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0291    0.1307 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0385    0.1693 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0395    0.2088 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0273    0.2361 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0004    0.2365 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2365   data arrival time

      1.2500    1.2500   max_delay
     -0.0132    1.2368   library setup time
                1.2368   data required time

                1.2368   data required time
               -0.2365   data arrival time
                1.0003   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1586    0.1586   clock network delay (propagated)
      0.0000    0.1586 ^ u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0308    0.1893 ^ u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0309    0.2202 ^ scan_hold_09379/Y (HB4xp67_ASAP7_75t_L)
      0.0304    0.2506 ^ scan_hold_96610345/Y (HB4xp67_ASAP7_75t_L)
      0.0108    0.2614 ^ scan_hold_120810587/Y (BUFx2_ASAP7_75t_L)
      0.0096    0.2710 ^ scan_hold_130110680/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2711 ^ u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.2711   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2552    0.2552   clock network delay (propagated)
      0.0000    0.2552 ^ u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2632   clock uncertainty
      0.0000    0.2632   clock reconvergence pessimism
     -0.0023    0.2609   library hold time
                0.2609   data required time

                0.2609   data required time
               -0.2711   data arrival time
                0.0102   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1000.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1000.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +1001.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +1001.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1002.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1002.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +1002.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +1003.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +1003.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1003.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +10.2
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[10].u_sram.read_data[5]$_DFFE_PP_/SI``
     - +10.5
     - ``u_cache.g_macro[9].u_sram.read_data[54]$_DFFE_PP_/QN``
   * - ``u_cache.select_1[1][1]$_DFF_P_/SI``
     - +10.6
     - ``u_sequencer.u_fill.high_part[1][157]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[6].u_sram.read_pending$_DFF_P_/SI``
     - +10.7
     - ``u_cache.g_macro[5].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[11].u_sram.read_data[32]$_DFFE_PP_/SI``
     - +10.7
     - ``u_cache.g_macro[11].u_sram.read_data[26]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.7
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.8
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[11].u_sram.read_data[3]$_DFFE_PP_/SI``
     - +11.1
     - ``u_cache.g_macro[11].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +11.2
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_ahb.registers.address[2]$_DFFE_PP_/SI``
     - +11.2
     - ``u_directory.dir_error$_SDFF_PP0_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1000.3
     - no path
   * - clk
     - +1532.5
     - +10.2
   * - hclk
     - +1574.6
     - +15.2
