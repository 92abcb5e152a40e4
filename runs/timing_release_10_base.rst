========================
Timing of the base level
========================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/release_b``, for every mode and corner. The worst setup and hold paths are copied
from ``setup.rpt`` and ``hold.rpt``, in ns as the reports print them, with each clock tree folded
into its network delay. The worst endpoints come from ``sta.tsv``, which holds the slack of every
endpoint, and the worst slack of each path group is the first path of that group in the reports.
Slacks in the tables are in ps.

At an input or output port, the clock network delay is that of the port delay's reference pin. The
``set_max_delay`` paths between the clocks and from the resets ignore clock latency, so a path of
the path delay group has no clock arrival at either end.

func SS
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3875    0.3875   clock network delay (propagated)
      0.0000    0.3875 ^ u_sequencer.u_fill.high_part[0][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    1.0375 v input external delay
      0.0013    1.0387 v state_ready (in)
      0.0300    1.0688 v input168/Y (BUFx2_ASAP7_75t_L)
      0.0335    1.1023 v wire7915/Y (BUFx12f_ASAP7_75t_R)
      0.0625    1.1648 ^ _121288_/Y (NOR2x2_ASAP7_75t_SL)
      0.0262    1.1910 v _121289_/Y (NOR3x2_ASAP7_75t_SL)
      0.0422    1.2332 ^ _121295_/Y (NAND2x2_ASAP7_75t_L)
      0.0498    1.2831 ^ fanout1832/Y (BUFx2_ASAP7_75t_SL)
      0.0447    1.3278 ^ fanout1831/Y (BUFx3_ASAP7_75t_SL)
      0.0571    1.3849 ^ fanout1830/Y (BUFx2_ASAP7_75t_SL)
      0.0724    1.4573 ^ _126033_/Y (AO21x1_ASAP7_75t_R)
      0.0233    1.4805 v _126034_/Y (NAND2x1_ASAP7_75t_R)
      0.0302    1.5108 v _126035_/Y (OA21x2_ASAP7_75t_R)
      0.0001    1.5108 v u_step.state_data[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.5108   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3322    1.5822   clock network delay (propagated)
      0.0000    1.5822 ^ u_step.state_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5442   clock uncertainty
      0.0000    1.5442   clock reconvergence pessimism
     -0.0184    1.5258   library setup time
                1.5258   data required time

                1.5258   data required time
               -1.5108   data arrival time
                0.0149   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2499    0.2499   clock network delay (propagated)
      0.0000    0.2499 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0703    0.3202 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0643    0.3845 ^ scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0326    0.4171 ^ scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.4172 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4172   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4018    0.4018   clock network delay (propagated)
      0.0000    0.4018 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4098   clock uncertainty
      0.0000    0.4098   clock reconvergence pessimism
     -0.0052    0.4046   library hold time
                0.4046   data required time

                0.4046   data required time
               -0.4172   data arrival time
                0.0126   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[27]$_DFFE_PP_/D``
     - +14.9
     - ``state_ready``
   * - ``u_directory.dir_rdata[4]$_SDFFCE_PN0P_/D``
     - +15.4
     - ``u_ahb.registers.address[3]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.fma.s2_product_carry[18]$_DFF_P_/D``
     - +15.5
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[37]$_DFF_P_/D``
     - +16.2
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[3].u_lane.fma.s4_round_up$_DFF_P_/D``
     - +16.8
     - ``g_lane[3].u_lane.fma.s3_magnitude[69]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_magnitude[67]$_DFF_P_/D``
     - +16.9
     - ``g_lane[2].u_lane.fma.s2_product_sum[1]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_addend[21]$_DFF_P_/D``
     - +16.9
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[2].u_lane.fma.s2_addend[43]$_DFF_P_/D``
     - +16.9
     - ``u_sequencer.u_operand.seq_slot[4]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_magnitude[66]$_DFF_P_/D``
     - +17.0
     - ``g_lane[2].u_lane.fma.s2_product_sum[1]$_DFF_P_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[30]$_DFF_P_/D``
     - +17.0
     - ``u_step.issue$_SDFF_PP0_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +12.6
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[10]$_DFF_P_/D``
     - +12.6
     - ``fill_data[10]``
   * - ``u_sequencer.u_fill.beat_data[7]$_DFF_P_/D``
     - +12.9
     - ``fill_data[7]``
   * - ``u_sequencer.u_fill.beat_data[9]$_DFF_P_/D``
     - +13.2
     - ``fill_data[9]``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +14.2
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +15.6
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +16.5
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +16.7
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[54]$_DFF_P_/SI``
     - +17.4
     - ``u_cache.g_macro[11].u_sram.read_data[14]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[38]$_DFF_P_/D``
     - +17.6
     - ``fill_data[38]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +694.2
     - no path
   * - clk
     - +14.9
     - +12.6
   * - hclk
     - +874.5
     - +39.1

func TT
=======

Worst setup path
----------------

::

   Startpoint: step_valid (input port clocked by clk)
   Endpoint: u_regfile.sources[1][22]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2846    0.2846   clock network delay (propagated)
      0.0000    0.2846 ^ u_step.step_a[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8846 v input external delay
      0.0010    0.8855 v step_valid (in)
      0.0187    0.9042 v input441/Y (BUFx2_ASAP7_75t_SL)
      0.0183    0.9225 v wire7309/Y (BUFx12f_ASAP7_75t_SL)
      0.0361    0.9586 v wire7308/Y (BUFx12f_ASAP7_75t_SL)
      0.0259    0.9846 v wire7307/Y (BUFx12f_ASAP7_75t_SL)
      0.0477    1.0323 v _123390_/Y (AO21x1_ASAP7_75t_SL)
      0.0229    1.0552 v load_slew2601/Y (BUFx3_ASAP7_75t_SL)
      0.0375    1.0928 v _123972_/Y (AO21x1_ASAP7_75t_SL)
      0.0373    1.1300 v fanout1596/Y (BUFx2_ASAP7_75t_SL)
      0.0324    1.1624 v load_slew1597/Y (BUFx12f_ASAP7_75t_R)
      0.0454    1.2078 v fanout1594/Y (BUFx2_ASAP7_75t_SL)
      0.0287    1.2365 v load_slew1595/Y (BUFx6f_ASAP7_75t_L)
      0.0172    1.2537 ^ _128752_/Y (OAI22x1_ASAP7_75t_R)
      0.0221    1.2758 ^ _128753_/Y (AO21x1_ASAP7_75t_R)
      0.0000    1.2758 ^ u_regfile.sources[1][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2758   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2419    1.4919   clock network delay (propagated)
      0.0000    1.4919 ^ u_regfile.sources[1][22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4539   clock uncertainty
      0.0000    1.4539   clock reconvergence pessimism
     -0.0162    1.4378   library setup time
                1.4378   data required time

                1.4378   data required time
               -1.2758   data arrival time
                0.1620   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1952    0.1952   clock network delay (propagated)
      0.0000    0.1952 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0476    0.2428 v u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0523    0.2951 v scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0259    0.3209 v scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.3210 v u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3210   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2952    0.2952   clock network delay (propagated)
      0.0000    0.2952 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3032   clock uncertainty
      0.0000    0.3032   clock reconvergence pessimism
      0.0064    0.3096   library hold time
                0.3096   data required time

                0.3096   data required time
               -0.3210   data arrival time
                0.0113   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[1][22]$_DFFE_PP_/D``
     - +162.0
     - ``step_valid``
   * - ``u_regfile.sources[1][18]$_DFFE_PP_/D``
     - +162.4
     - ``step_valid``
   * - ``u_regfile.sources[1][16]$_DFFE_PP_/D``
     - +162.6
     - ``step_valid``
   * - ``u_step.state_data[37]$_DFFE_PP_/D``
     - +163.1
     - ``state_ready``
   * - ``u_regfile.sources[1][1]$_DFFE_PP_/D``
     - +163.2
     - ``step_valid``
   * - ``u_regfile.sources[1][3]$_DFFE_PP_/D``
     - +163.4
     - ``step_valid``
   * - ``u_regfile.sources[1][27]$_DFFE_PP_/D``
     - +163.7
     - ``step_valid``
   * - ``u_step.state_data[73]$_DFFE_PP_/D``
     - +163.7
     - ``state_ready``
   * - ``u_regfile.sources[1][2]$_DFFE_PP_/D``
     - +163.9
     - ``step_valid``
   * - ``u_step.state_data[75]$_DFFE_PP_/D``
     - +163.9
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +11.3
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +12.3
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +12.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +13.3
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +13.5
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +13.6
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +13.9
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +14.5
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +14.9
     - ``u_scratch.g_macro[1].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[29]$_DFF_P_/SI``
     - +14.9
     - ``u_scratch.g_macro[3].u_sram.read_data[60]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +848.5
     - no path
   * - clk
     - +162.0
     - +11.3
   * - hclk
     - +1004.3
     - +23.9

func FF
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[73]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2299    0.2299   clock network delay (propagated)
      0.0000    0.2299 ^ g_lane[2].u_lane.fma.s2_product_sum[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.8799 v input external delay
      0.0008    0.8807 v state_ready (in)
      0.0153    0.8960 v input168/Y (BUFx2_ASAP7_75t_L)
      0.0171    0.9131 v wire7915/Y (BUFx12f_ASAP7_75t_R)
      0.0532    0.9663 ^ _121288_/Y (NOR2x2_ASAP7_75t_SL)
      0.0168    0.9831 v _121289_/Y (NOR3x2_ASAP7_75t_SL)
      0.0221    1.0052 v _121290_/Y (OA21x2_ASAP7_75t_SL)
      0.0384    1.0436 v fanout1110/Y (BUFx2_ASAP7_75t_L)
      0.0364    1.0801 v fanout1109/Y (BUFx2_ASAP7_75t_L)
      0.0330    1.1131 v fanout1108/Y (BUFx2_ASAP7_75t_L)
      0.0206    1.1337 ^ _126240_/Y (NAND2x1_ASAP7_75t_R)
      0.0181    1.1518 ^ _126241_/Y (OA21x2_ASAP7_75t_R)
      0.0001    1.1519 ^ u_step.state_data[73]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1519   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1923    1.4423   clock network delay (propagated)
      0.0000    1.4423 ^ u_step.state_data[73]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4043   clock uncertainty
      0.0000    1.4043   clock reconvergence pessimism
     -0.0128    1.3915   library setup time
                1.3915   data required time

                1.3915   data required time
               -1.1519   data arrival time
                0.2396   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1556    0.1556   clock network delay (propagated)
      0.0000    0.1556 ^ u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0285    0.1840 v u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0207    0.2047 v scan_hold_1699548/Y (HB2xp67_ASAP7_75t_L)
      0.0111    0.2158 v scan_hold_111210491/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2158 v u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2158   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2023    0.2023   clock network delay (propagated)
      0.0000    0.2023 ^ u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2103   clock uncertainty
     -0.0101    0.2002   clock reconvergence pessimism
      0.0056    0.2058   library hold time
                0.2058   data required time

                0.2058   data required time
               -0.2158   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[73]$_DFFE_PP_/D``
     - +239.6
     - ``state_ready``
   * - ``u_step.state_data[75]$_DFFE_PP_/D``
     - +239.7
     - ``state_ready``
   * - ``u_step.state_data[69]$_DFFE_PP_/D``
     - +239.8
     - ``state_ready``
   * - ``u_step.state_data[74]$_DFFE_PP_/D``
     - +240.1
     - ``state_ready``
   * - ``u_regfile.sources[1][22]$_DFFE_PP_/D``
     - +240.5
     - ``step_valid``
   * - ``u_regfile.sources[1][18]$_DFFE_PP_/D``
     - +240.6
     - ``step_valid``
   * - ``u_regfile.sources[1][16]$_DFFE_PP_/D``
     - +240.6
     - ``step_valid``
   * - ``u_step.state_data[4]$_DFFE_PP_/D``
     - +240.7
     - ``state_ready``
   * - ``u_step.state_data[37]$_DFFE_PP_/D``
     - +240.8
     - ``state_ready``
   * - ``u_regfile.sources[1][1]$_DFFE_PP_/D``
     - +240.9
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.0
     - ``u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +10.3
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[5][19]$_DFF_P_/D``
     - +10.5
     - ``u_sequencer.u_operand.stage[4][19]$_DFF_P_/QN``
   * - ``u_cache.select_2[1][0]$_DFF_P_/SI``
     - +10.7
     - ``u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast[21]$_DFFE_PP_/SI``
     - +10.8
     - ``u_sequencer.u_operand.broadcast[27]$_DFFE_PP_/QN``
   * - ``u_cache.select_2[1][1]$_DFF_P_/SI``
     - +10.8
     - ``u_sequencer.u_fill.high_part[0][150]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +11.1
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.seq_b[0]$_DFF_P_/SI``
     - +11.1
     - ``u_cache.g_macro[11].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_directory.g_age_row[1].g_age[5].age$_SDFFE_PP0P_/SI``
     - +11.2
     - ``u_cache.macro_address[9][5]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[40]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[13].u_sram.read_data[40]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +931.8
     - no path
   * - clk
     - +239.6
     - +10.0
   * - hclk
     - +1078.0
     - +15.1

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
      0.0870    0.0870 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0240    0.1110 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0530    0.1640 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0406    0.2046 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0590    0.2636 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0758    0.3394 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0735    0.4129 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0567    0.4696 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0005    0.4701 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4701   data arrival time

      1.2500    1.2500   max_delay
     -0.0263    1.2237   library setup time
                1.2237   data required time

                1.2237   data required time
               -0.4701   data arrival time
                0.7536   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2499    0.2499   clock network delay (propagated)
      0.0000    0.2499 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0703    0.3202 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0643    0.3845 ^ scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0326    0.4171 ^ scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.4172 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4172   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4018    0.4018   clock network delay (propagated)
      0.0000    0.4018 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4098   clock uncertainty
      0.0000    0.4098   clock reconvergence pessimism
     -0.0052    0.4046   library hold time
                0.4046   data required time

                0.4046   data required time
               -0.4172   data arrival time
                0.0126   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +753.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +757.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +758.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +758.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +759.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +759.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +760.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +760.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +761.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +761.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +12.6
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[10]$_DFF_P_/D``
     - +12.6
     - ``fill_data[10]``
   * - ``u_sequencer.u_fill.beat_data[7]$_DFF_P_/D``
     - +12.9
     - ``fill_data[7]``
   * - ``u_sequencer.u_fill.beat_data[9]$_DFF_P_/D``
     - +13.2
     - ``fill_data[9]``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +14.2
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +15.6
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +16.5
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +16.7
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[54]$_DFF_P_/SI``
     - +17.4
     - ``u_cache.g_macro[11].u_sram.read_data[14]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[38]$_DFF_P_/D``
     - +17.6
     - ``fill_data[38]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +753.6
     - no path
   * - clk
     - +1280.4
     - +12.6
   * - hclk
     - +1317.8
     - +39.1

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
      0.0609    0.0609 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0157    0.0765 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0347    0.1112 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0261    0.1373 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0395    0.1768 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0527    0.2295 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0507    0.2802 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0376    0.3178 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0005    0.3183 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3183   data arrival time

      1.2500    1.2500   max_delay
     -0.0167    1.2333   library setup time
                1.2333   data required time

                1.2333   data required time
               -0.3183   data arrival time
                0.9150   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1952    0.1952   clock network delay (propagated)
      0.0000    0.1952 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0476    0.2428 v u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0523    0.2951 v scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0259    0.3209 v scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.3210 v u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3210   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2952    0.2952   clock network delay (propagated)
      0.0000    0.2952 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3032   clock uncertainty
      0.0000    0.3032   clock reconvergence pessimism
      0.0064    0.3096   library hold time
                0.3096   data required time

                0.3096   data required time
               -0.3210   data arrival time
                0.0113   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +915.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +916.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +916.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +917.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +917.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +917.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +918.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +919.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +920.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +920.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +11.3
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +12.3
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +12.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +13.3
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +13.5
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +13.6
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +13.9
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +14.5
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +14.9
     - ``u_scratch.g_macro[1].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[29]$_DFF_P_/SI``
     - +14.9
     - ``u_scratch.g_macro[3].u_sram.read_data[60]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +915.0
     - no path
   * - clk
     - +1447.5
     - +11.3
   * - hclk
     - +1472.0
     - +23.9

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
      0.0457    0.0457 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0108    0.0565 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0247    0.0812 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0179    0.0991 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0285    0.1276 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0401    0.1677 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0380    0.2056 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0266    0.2323 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0005    0.2328 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2328   data arrival time

      1.2500    1.2500   max_delay
     -0.0129    1.2371   library setup time
                1.2371   data required time

                1.2371   data required time
               -0.2328   data arrival time
                1.0043   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1556    0.1556   clock network delay (propagated)
      0.0000    0.1556 ^ u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0285    0.1840 v u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0207    0.2047 v scan_hold_1699548/Y (HB2xp67_ASAP7_75t_L)
      0.0111    0.2158 v scan_hold_111210491/Y (BUFx2_ASAP7_75t_L)
      0.0001    0.2158 v u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2158   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2023    0.2023   clock network delay (propagated)
      0.0000    0.2023 ^ u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2103   clock uncertainty
     -0.0101    0.2002   clock reconvergence pessimism
      0.0056    0.2058   library hold time
                0.2058   data required time

                0.2058   data required time
               -0.2158   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1004.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +1004.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1004.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +1005.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1005.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1006.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +1006.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +1006.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +1007.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1007.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.0
     - ``u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +10.3
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[5][19]$_DFF_P_/D``
     - +10.5
     - ``u_sequencer.u_operand.stage[4][19]$_DFF_P_/QN``
   * - ``u_cache.select_2[1][0]$_DFF_P_/SI``
     - +10.7
     - ``u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast[21]$_DFFE_PP_/SI``
     - +10.8
     - ``u_sequencer.u_operand.broadcast[27]$_DFFE_PP_/QN``
   * - ``u_cache.select_2[1][1]$_DFF_P_/SI``
     - +10.8
     - ``u_sequencer.u_fill.high_part[0][150]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +11.1
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.seq_b[0]$_DFF_P_/SI``
     - +11.1
     - ``u_cache.g_macro[11].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_directory.g_age_row[1].g_age[5].age$_SDFFE_PP0P_/SI``
     - +11.2
     - ``u_cache.macro_address[9][5]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[40]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[13].u_sram.read_data[40]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1004.3
     - no path
   * - clk
     - +1539.8
     - +10.0
   * - hclk
     - +1564.2
     - +15.1
