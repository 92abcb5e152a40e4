=======================
Timing of the eco level
=======================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/release_eco``, for every mode and corner. The worst setup and hold paths are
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
   Endpoint: g_lane[0].u_lane.fma.s2_product_sum[39]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3935    0.3935   clock network delay (propagated)
      0.0000    0.3935 ^ u_step.issue$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
      0.0492    0.4427 v u_step.issue$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
      0.0358    0.4785 v fanout7086/Y (BUFx2_ASAP7_75t_SL)
      0.0259    0.5044 v load_slew7087/Y (BUFx12f_ASAP7_75t_SL)
      0.0484    0.5528 v fanout7052/Y (BUFx4f_ASAP7_75t_SL)
      0.0388    0.5916 ^ _075141_/Y (INVx3_ASAP7_75t_SL)
      0.0527    0.6443 ^ fanout6616/Y (BUFx2_ASAP7_75t_SL)
      0.0223    0.6666 ^ load_slew6617/Y (BUFx12f_ASAP7_75t_SL)
      0.0369    0.7035 ^ fanout6612/Y (BUFx2_ASAP7_75t_SL)
      0.0492    0.7527 ^ fanout6608/Y (BUFx2_ASAP7_75t_SL)
      0.0690    0.8217 ^ _105147_/Y (AO21x2_ASAP7_75t_L)
      0.0652    0.8869 ^ fanout2975/Y (BUFx2_ASAP7_75t_L)
      0.0503    0.9372 ^ fanout2974/Y (BUFx2_ASAP7_75t_SL)
      0.0932    1.0304 v _105226_/Y (XNOR2x2_ASAP7_75t_R)
      0.0575    1.0879 v fanout2224/Y (BUFx2_ASAP7_75t_L)
      0.0614    1.1493 v _105407_/Y (AO32x1_ASAP7_75t_R)
      0.0434    1.1926 v _105408_/Y (AO21x1_ASAP7_75t_R)
      0.0225    1.2151 ^ _105409_/Y (INVx1_ASAP7_75t_R)
      0.0454    1.2605 ^ _105417_/Y (MAJx2_ASAP7_75t_R)
      0.0600    1.3205 v _105461_/Y (XNOR2x2_ASAP7_75t_R)
      0.0248    1.3453 v _105462_/Y (XNOR2x1_ASAP7_75t_SL)
      0.0325    1.3778 ^ _105500_/Y (NOR2x1_ASAP7_75t_R)
      0.0474    1.4252 ^ _108269_/Y (AND3x1_ASAP7_75t_R)
      0.0143    1.4394 v _108270_/Y (INVx1_ASAP7_75t_R)
      0.0263    1.4657 v _108271_/Y (OA21x2_ASAP7_75t_R)
      0.0281    1.4938 v _108272_/Y (OA21x2_ASAP7_75t_R)
      0.0320    1.5258 ^ _108273_/Y (XOR2x2_ASAP7_75t_SL)
      0.0280    1.5539 ^ _108274_/Y (AND2x2_ASAP7_75t_R)
      0.0000    1.5539 ^ g_lane[0].u_lane.fma.s2_product_sum[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                1.5539   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3655    1.6155   clock network delay (propagated)
      0.0000    1.6155 ^ g_lane[0].u_lane.fma.s2_product_sum[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5775   clock uncertainty
      0.0145    1.5920   clock reconvergence pessimism
     -0.0229    1.5690   library setup time
                1.5690   data required time

                1.5690   data required time
               -1.5539   data arrival time
                0.0151   slack (MET)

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
      0.2555    0.2555   clock network delay (propagated)
      0.0000    0.2555 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0711    0.3265 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0650    0.3915 ^ scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0327    0.4243 ^ scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.4243 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4243   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4084    0.4084   clock network delay (propagated)
      0.0000    0.4084 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4164   clock uncertainty
      0.0000    0.4164   clock reconvergence pessimism
     -0.0052    0.4112   library hold time
                0.4112   data required time

                0.4112   data required time
               -0.4243   data arrival time
                0.0131   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[0].u_lane.fma.s2_product_sum[39]$_DFF_P_/D``
     - +15.1
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_carry[18]$_DFF_P_/D``
     - +15.2
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[12][11]$_DFFE_PP_/D``
     - +15.2
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``u_directory.entry_key[5][11]$_DFFE_PP_/D``
     - +15.4
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``u_directory.entry_key[12][2]$_DFFE_PP_/D``
     - +15.4
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``u_directory.dir_rdata[7]$_SDFFCE_PN0P_/D``
     - +15.7
     - ``u_ahb.registers.address[3]$_DFFE_PP_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_sum[17]$_DFF_P_/D``
     - +15.7
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[12][1]$_DFFE_PP_/D``
     - +15.8
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[37]$_DFF_P_/D``
     - +15.9
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[3].u_lane.fma.s2_product_carry[23]$_DFF_P_/D``
     - +15.9
     - ``u_step.issue$_SDFF_PP0_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +13.1
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +15.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +15.6
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +15.8
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[10]$_DFF_P_/D``
     - +16.3
     - ``fill_data[10]``
   * - ``g_lane[1].u_lane.fma.s2_addend[54]$_DFF_P_/SI``
     - +17.1
     - ``u_cache.g_macro[11].u_sram.read_data[14]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +17.2
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[7]$_DFF_P_/D``
     - +17.4
     - ``fill_data[7]``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +17.7
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +18.2
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +685.0
     - no path
   * - clk
     - +15.1
     - +13.1
   * - hclk
     - +864.3
     - +39.2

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
      0.2898    0.2898   clock network delay (propagated)
      0.0000    0.2898 ^ u_regfile.sources[7][13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8898 v input external delay
      0.0010    0.8908 v step_valid (in)
      0.0190    0.9099 v input441/Y (BUFx2_ASAP7_75t_SL)
      0.0186    0.9285 v wire7309/Y (BUFx12f_ASAP7_75t_SL)
      0.0378    0.9663 v wire7308/Y (BUFx12f_ASAP7_75t_SL)
      0.0266    0.9929 v wire7307/Y (BUFx12f_ASAP7_75t_SL)
      0.0484    1.0413 v _120762_/Y (AND3x2_ASAP7_75t_SL)
      0.0289    1.0702 v fanout3877/Y (BUFx2_ASAP7_75t_SL)
      0.0198    1.0900 ^ _124004_/Y (NOR2x1_ASAP7_75t_SL)
      0.0304    1.1204 ^ fanout2497/Y (BUFx2_ASAP7_75t_SL)
      0.0176    1.1379 ^ wire2498/Y (BUFx12f_ASAP7_75t_SL)
      0.0339    1.1718 v _124005_/Y (OAI21x1_ASAP7_75t_SL)
      0.0302    1.2020 v fanout1793/Y (BUFx3_ASAP7_75t_SL)
      0.0296    1.2316 v fanout1791/Y (BUFx2_ASAP7_75t_SL)
      0.0213    1.2529 v wire1792/Y (BUFx16f_ASAP7_75t_SL)
      0.0167    1.2696 ^ _128733_/Y (OAI22x1_ASAP7_75t_SL)
      0.0124    1.2820 ^ _128734_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.2821 ^ u_regfile.sources[6][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2821   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2455    1.4955   clock network delay (propagated)
      0.0000    1.4955 ^ u_regfile.sources[6][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4575   clock uncertainty
      0.0000    1.4575   clock reconvergence pessimism
     -0.0160    1.4415   library setup time
                1.4415   data required time

                1.4415   data required time
               -1.2821   data arrival time
                0.1594   slack (MET)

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
      0.1995    0.1995   clock network delay (propagated)
      0.0000    0.1995 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0481    0.2476 v u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0527    0.3003 v scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0260    0.3263 v scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.3263 v u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3263   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2999    0.2999   clock network delay (propagated)
      0.0000    0.2999 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3079   clock uncertainty
      0.0000    0.3079   clock reconvergence pessimism
      0.0065    0.3144   library hold time
                0.3144   data required time

                0.3144   data required time
               -0.3263   data arrival time
                0.0119   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[6][3]$_DFFE_PP_/D``
     - +159.4
     - ``step_valid``
   * - ``u_regfile.sources[4][0]$_DFFE_PP_/D``
     - +161.6
     - ``step_valid``
   * - ``u_regfile.sources[1][17]$_DFFE_PP_/D``
     - +161.8
     - ``step_valid``
   * - ``u_regfile.sources[1][8]$_DFFE_PP_/D``
     - +162.0
     - ``step_valid``
   * - ``u_regfile.sources[4][30]$_DFFE_PP_/D``
     - +162.3
     - ``step_valid``
   * - ``u_regfile.sources[1][22]$_DFFE_PP_/D``
     - +162.4
     - ``step_valid``
   * - ``u_regfile.sources[1][0]$_DFFE_PP_/D``
     - +162.6
     - ``step_valid``
   * - ``u_regfile.sources[6][21]$_DFFE_PP_/D``
     - +163.0
     - ``step_valid``
   * - ``u_regfile.sources[4][2]$_DFFE_PP_/D``
     - +163.0
     - ``step_valid``
   * - ``u_regfile.sources[1][18]$_DFFE_PP_/D``
     - +163.0
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +11.9
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +12.1
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +12.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +13.5
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +14.3
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[29]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[3].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +15.9
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +15.9
     - ``u_scratch.g_macro[1].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +15.9
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +840.8
     - no path
   * - clk
     - +159.4
     - +11.9
   * - hclk
     - +996.6
     - +23.9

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
      0.2339    0.2339   clock network delay (propagated)
      0.0000    0.2339 ^ u_sequencer.u_fill.low_part[0][68]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6000    0.8339 v input external delay
      0.0008    0.8347 v step_valid (in)
      0.0145    0.8492 v input441/Y (BUFx2_ASAP7_75t_SL)
      0.0156    0.8648 v wire7309/Y (BUFx12f_ASAP7_75t_SL)
      0.0347    0.8995 v wire7308/Y (BUFx12f_ASAP7_75t_SL)
      0.0237    0.9232 v wire7307/Y (BUFx12f_ASAP7_75t_SL)
      0.0415    0.9647 v _120762_/Y (AND3x2_ASAP7_75t_SL)
      0.0223    0.9870 v fanout3877/Y (BUFx2_ASAP7_75t_SL)
      0.0151    1.0021 ^ _124004_/Y (NOR2x1_ASAP7_75t_SL)
      0.0239    1.0261 ^ fanout2497/Y (BUFx2_ASAP7_75t_SL)
      0.0140    1.0401 ^ wire2498/Y (BUFx12f_ASAP7_75t_SL)
      0.0305    1.0706 v _124005_/Y (OAI21x1_ASAP7_75t_SL)
      0.0235    1.0941 v fanout1793/Y (BUFx3_ASAP7_75t_SL)
      0.0241    1.1182 v fanout1791/Y (BUFx2_ASAP7_75t_SL)
      0.0173    1.1355 v wire1792/Y (BUFx16f_ASAP7_75t_SL)
      0.0150    1.1505 ^ _128733_/Y (OAI22x1_ASAP7_75t_SL)
      0.0099    1.1604 ^ _128734_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.1604 ^ u_regfile.sources[6][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1604   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1941    1.4441   clock network delay (propagated)
      0.0000    1.4441 ^ u_regfile.sources[6][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4061   clock uncertainty
      0.0000    1.4061   clock reconvergence pessimism
     -0.0129    1.3931   library setup time
                1.3931   data required time

                1.3931   data required time
               -1.1604   data arrival time
                0.2327   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.select_2[1][0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2017    0.2017   clock network delay (propagated)
      0.0000    0.2017 ^ u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0281    0.2298 v u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0139    0.2437 v hold11169/Y (BUFx2_ASAP7_75t_R)
      0.0173    0.2610 v scan_hold_2609639/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.2610 v u_cache.select_2[1][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.2610   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2502    0.2502   clock network delay (propagated)
      0.0000    0.2502 ^ u_cache.select_2[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2582   clock uncertainty
     -0.0130    0.2451   clock reconvergence pessimism
      0.0058    0.2509   library hold time
                0.2509   data required time

                0.2509   data required time
               -0.2610   data arrival time
                0.0101   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[6][3]$_DFFE_PP_/D``
     - +232.7
     - ``step_valid``
   * - ``u_regfile.sources[4][0]$_DFFE_PP_/D``
     - +235.3
     - ``step_valid``
   * - ``u_regfile.sources[4][30]$_DFFE_PP_/D``
     - +236.1
     - ``step_valid``
   * - ``u_regfile.sources[6][30]$_DFFE_PP_/D``
     - +237.3
     - ``step_valid``
   * - ``u_regfile.sources[4][2]$_DFFE_PP_/D``
     - +237.5
     - ``step_valid``
   * - ``u_regfile.sources[6][1]$_DFFE_PP_/D``
     - +237.6
     - ``step_valid``
   * - ``u_regfile.sources[4][14]$_DFFE_PP_/D``
     - +237.7
     - ``step_valid``
   * - ``u_regfile.sources[4][18]$_DFFE_PP_/D``
     - +237.7
     - ``step_valid``
   * - ``u_regfile.sources[1][22]$_DFFE_PP_/D``
     - +237.7
     - ``step_valid``
   * - ``u_regfile.sources[6][8]$_DFFE_PP_/D``
     - +237.8
     - ``step_valid``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.select_2[1][0]$_DFF_P_/SI``
     - +10.1
     - ``u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[5][19]$_DFF_P_/D``
     - +10.3
     - ``u_sequencer.u_operand.stage[4][19]$_DFF_P_/QN``
   * - ``u_cache.select_2[1][1]$_DFF_P_/SI``
     - +10.4
     - ``u_sequencer.u_fill.high_part[0][150]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[1][58]$_DFFE_PP_/SI``
     - +10.5
     - ``u_cache.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast[21]$_DFFE_PP_/SI``
     - +10.6
     - ``u_sequencer.u_operand.broadcast[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +11.1
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_directory.g_age_row[1].g_age[5].age$_SDFFE_PP0P_/SI``
     - +11.1
     - ``u_cache.macro_address[9][5]$_DFFE_PP_/QN``
   * - ``u_cache.macro_write[8]$_DFF_P_/SI``
     - +11.2
     - ``g_lane[2].u_lane.fma.s4_mantissa[0]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.fetch_macro_stage[3][1]$_DFF_P_/D``
     - +11.4
     - ``u_sequencer.u_operand.fetch_macro_stage[2][1]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_data[6]$_DFFE_PP_/SI``
     - +11.4
     - ``u_scratch.g_macro[3].u_sram.read_data[54]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +926.0
     - no path
   * - clk
     - +232.7
     - +10.1
   * - hclk
     - +1071.7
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
      0.0879    0.0879 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0244    0.1123 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0532    0.1655 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0418    0.2073 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0604    0.2677 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0773    0.3450 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0745    0.4196 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0575    0.4771 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0005    0.4776 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4776   data arrival time

      1.2500    1.2500   max_delay
     -0.0266    1.2234   library setup time
                1.2234   data required time

                1.2234   data required time
               -0.4776   data arrival time
                0.7458   slack (MET)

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
      0.2555    0.2555   clock network delay (propagated)
      0.0000    0.2555 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0711    0.3265 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0650    0.3915 ^ scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0327    0.4243 ^ scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.4243 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4243   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4084    0.4084   clock network delay (propagated)
      0.0000    0.4084 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4164   clock uncertainty
      0.0000    0.4164   clock reconvergence pessimism
     -0.0052    0.4112   library hold time
                0.4112   data required time

                0.4112   data required time
               -0.4243   data arrival time
                0.0131   slack (MET)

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
     - +750.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +751.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +751.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +752.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +753.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +753.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +753.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +754.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +754.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +13.1
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +15.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +15.6
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +15.8
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[10]$_DFF_P_/D``
     - +16.3
     - ``fill_data[10]``
   * - ``g_lane[1].u_lane.fma.s2_addend[54]$_DFF_P_/SI``
     - +17.1
     - ``u_cache.g_macro[11].u_sram.read_data[14]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +17.2
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[7]$_DFF_P_/D``
     - +17.4
     - ``fill_data[7]``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +17.7
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +18.2
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``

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
     - +1263.7
     - +13.1
   * - hclk
     - +1299.2
     - +39.2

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
      0.0615    0.0615 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0158    0.0773 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0348    0.1121 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0269    0.1390 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0403    0.1793 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0536    0.2329 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0514    0.2843 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0382    0.3224 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0005    0.3230 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3230   data arrival time

      1.2500    1.2500   max_delay
     -0.0167    1.2333   library setup time
                1.2333   data required time

                1.2333   data required time
               -0.3230   data arrival time
                0.9103   slack (MET)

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
      0.1995    0.1995   clock network delay (propagated)
      0.0000    0.1995 ^ u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0481    0.2476 v u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0527    0.3003 v scan_hold_939472/Y (HB4xp67_ASAP7_75t_L)
      0.0260    0.3263 v scan_hold_107410453/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.3263 v u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3263   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2999    0.2999   clock network delay (propagated)
      0.0000    0.2999 ^ u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3079   clock uncertainty
      0.0000    0.3079   clock reconvergence pessimism
      0.0065    0.3144   library hold time
                0.3144   data required time

                0.3144   data required time
               -0.3263   data arrival time
                0.0119   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +910.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +912.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +912.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +912.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +913.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +913.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +914.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +915.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +915.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +916.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_scratch.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +11.9
     - ``u_scratch.g_macro[0].u_sram.read_data[27]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +12.1
     - ``u_cache.g_macro[11].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[52]$_DFF_P_/SI``
     - +12.5
     - ``u_cache.g_macro[10].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +13.5
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s2_addend[15]$_DFF_P_/SI``
     - +14.3
     - ``u_cache.g_macro[10].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[29]$_DFF_P_/SI``
     - +14.8
     - ``u_scratch.g_macro[3].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[7][0]$_DFFE_PP_/SI``
     - +15.9
     - ``u_sequencer.u_writer.entry_data[1][36]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +15.9
     - ``u_scratch.g_macro[1].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[11]$_DFFE_PP_/D``
     - +15.9
     - ``u_cache.g_macro[1].u_sram.read_data[43]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +910.3
     - no path
   * - clk
     - +1434.4
     - +11.9
   * - hclk
     - +1457.0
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
      0.0462    0.0462 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0109    0.0571 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0248    0.0819 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0184    0.1003 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0290    0.1293 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0408    0.1701 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0384    0.2085 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0270    0.2355 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0006    0.2360 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2360   data arrival time

      1.2500    1.2500   max_delay
     -0.0129    1.2371   library setup time
                1.2371   data required time

                1.2371   data required time
               -0.2360   data arrival time
                1.0011   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.select_2[1][0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2017    0.2017   clock network delay (propagated)
      0.0000    0.2017 ^ u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0281    0.2298 v u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0139    0.2437 v hold11169/Y (BUFx2_ASAP7_75t_R)
      0.0173    0.2610 v scan_hold_2609639/Y (HB2xp67_ASAP7_75t_L)
      0.0000    0.2610 v u_cache.select_2[1][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.2610   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2502    0.2502   clock network delay (propagated)
      0.0000    0.2502 ^ u_cache.select_2[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2582   clock uncertainty
     -0.0130    0.2451   clock reconvergence pessimism
      0.0058    0.2509   library hold time
                0.2509   data required time

                0.2509   data required time
               -0.2610   data arrival time
                0.0101   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1001.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +1001.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1001.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +1002.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1002.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1003.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +1003.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +1003.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +1004.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1004.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.select_2[1][0]$_DFF_P_/SI``
     - +10.1
     - ``u_sequencer.u_fill.high_part[0][104]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[5][19]$_DFF_P_/D``
     - +10.3
     - ``u_sequencer.u_operand.stage[4][19]$_DFF_P_/QN``
   * - ``u_cache.select_2[1][1]$_DFF_P_/SI``
     - +10.4
     - ``u_sequencer.u_fill.high_part[0][150]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[1][58]$_DFFE_PP_/SI``
     - +10.5
     - ``u_cache.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast[21]$_DFFE_PP_/SI``
     - +10.6
     - ``u_sequencer.u_operand.broadcast[27]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.high_part[1][131]$_DFFE_PP_/SI``
     - +11.1
     - ``u_cache.g_macro[6].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_directory.g_age_row[1].g_age[5].age$_SDFFE_PP0P_/SI``
     - +11.1
     - ``u_cache.macro_address[9][5]$_DFFE_PP_/QN``
   * - ``u_cache.macro_write[8]$_DFF_P_/SI``
     - +11.2
     - ``g_lane[2].u_lane.fma.s4_mantissa[0]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.fetch_macro_stage[3][1]$_DFF_P_/D``
     - +11.4
     - ``u_sequencer.u_operand.fetch_macro_stage[2][1]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_data[6]$_DFFE_PP_/SI``
     - +11.4
     - ``u_scratch.g_macro[3].u_sram.read_data[54]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1001.1
     - no path
   * - clk
     - +1528.8
     - +10.1
   * - hclk
     - +1551.6
     - +15.2
