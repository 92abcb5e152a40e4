=======================
Timing of the ECO level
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

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3836    0.3836   clock network delay (propagated)
      0.0000    0.3836 ^ u_sequencer.u_operand.seq_a[15]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
      0.6500    1.0336 v input external delay
      0.0021    1.0358 v state_ready (in)
      0.0253    1.0610 v input168/Y (BUFx4f_ASAP7_75t_SL)
      0.0452    1.1062 ^ _123588_/Y (NOR2x2_ASAP7_75t_SL)
      0.0273    1.1336 v _123589_/Y (NOR3x1_ASAP7_75t_SL)
      0.0384    1.1720 v _123590_/Y (OA21x2_ASAP7_75t_SL)
      0.0323    1.2043 v fanout1351/Y (BUFx6f_ASAP7_75t_SL)
      0.0402    1.2445 v fanout1350/Y (BUFx3_ASAP7_75t_SL)
      0.0333    1.2778 v fanout1349/Y (BUFx3_ASAP7_75t_SL)
      0.0344    1.3122 v fanout1348/Y (BUFx4f_ASAP7_75t_SL)
      0.0251    1.3373 ^ _123592_/Y (INVx3_ASAP7_75t_SL)
      0.0302    1.3675 ^ fanout1198/Y (BUFx2_ASAP7_75t_SL)
      0.0195    1.3870 ^ wire1199/Y (BUFx12f_ASAP7_75t_SL)
      0.0396    1.4266 ^ fanout1194/Y (BUFx3_ASAP7_75t_SL)
      0.0321    1.4587 ^ fanout1193/Y (BUFx4f_ASAP7_75t_SL)
      0.0276    1.4863 ^ fanout1192/Y (BUFx6f_ASAP7_75t_SL)
      0.0368    1.5231 ^ _124363_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.5232 ^ u_step.state_data[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.5232   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3481    1.5981   clock network delay (propagated)
      0.0000    1.5981 ^ u_step.state_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5601   clock uncertainty
      0.0000    1.5601   clock reconvergence pessimism
     -0.0240    1.5361   library setup time
                1.5361   data required time

                1.5361   data required time
               -1.5232   data arrival time
                0.0130   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_operand.seq_b[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[2].u_lane.fma.s2_infinite$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3442    0.3442   clock network delay (propagated)
      0.0000    0.3442 ^ u_sequencer.u_operand.seq_b[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0752    0.4194 v u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0005    0.4199 v g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4199   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4088    0.4088   clock network delay (propagated)
      0.0000    0.4088 ^ g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4168   clock uncertainty
     -0.0237    0.3930   clock reconvergence pessimism
      0.0083    0.4013   library hold time
                0.4013   data required time

                0.4013   data required time
               -0.4199   data arrival time
                0.0186   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[25]$_DFFE_PP_/D``
     - +13.0
     - ``state_ready``
   * - ``u_step.state_data[103]$_DFFE_PP_/D``
     - +13.3
     - ``state_ready``
   * - ``u_step.state_data[48]$_DFFE_PP_/D``
     - +14.0
     - ``state_ready``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[36]$_DFF_P_/D``
     - +14.1
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[3].u_lane.fma.s2_product_sum[26]$_DFF_P_/D``
     - +14.2
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_step.state_data[1]$_DFFE_PP_/D``
     - +14.2
     - ``state_ready``
   * - ``u_step.state_data[46]$_DFFE_PP_/D``
     - +14.2
     - ``state_ready``
   * - ``u_step.state_data[26]$_DFFE_PP_/D``
     - +14.3
     - ``state_ready``
   * - ``u_step.state_data[47]$_DFFE_PP_/D``
     - +14.4
     - ``state_ready``
   * - ``u_step.state_data[2]$_DFFE_PP_/D``
     - +14.4
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +18.6
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +18.7
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +20.1
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +20.9
     - ``step_data[137]``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +20.9
     - ``step_data[163]``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +21.1
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[56]$_DFFE_PP_/SI``
     - +21.6
     - ``u_scratch.g_macro[4].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s2_nan$_DFF_P_/SI``
     - +22.2
     - ``u_sequencer.u_operand.seq_b[52]$_DFF_P_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[37]$_DFF_P_/SI``
     - +22.3
     - ``u_cache.g_macro[10].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +22.4
     - ``step_data[140]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +665.4
     - no path
   * - clk
     - +13.0
     - +18.6
   * - hclk
     - +882.9
     - +40.0

func TT
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2828    0.2828   clock network delay (propagated)
      0.0000    0.2828 ^ u_cache.lane_write_word[3][12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.9328 v input external delay
      0.0016    0.9344 v state_ready (in)
      0.0164    0.9508 v input168/Y (BUFx4f_ASAP7_75t_SL)
      0.0416    0.9924 ^ _123588_/Y (NOR2x2_ASAP7_75t_SL)
      0.0197    1.0121 v _123589_/Y (NOR3x1_ASAP7_75t_SL)
      0.0272    1.0393 v _123590_/Y (OA21x2_ASAP7_75t_SL)
      0.0236    1.0629 v fanout1351/Y (BUFx6f_ASAP7_75t_SL)
      0.0321    1.0950 v fanout1350/Y (BUFx3_ASAP7_75t_SL)
      0.0240    1.1190 v fanout1349/Y (BUFx3_ASAP7_75t_SL)
      0.0252    1.1442 v fanout1348/Y (BUFx4f_ASAP7_75t_SL)
      0.0175    1.1617 ^ _123592_/Y (INVx3_ASAP7_75t_SL)
      0.0219    1.1835 ^ fanout1198/Y (BUFx2_ASAP7_75t_SL)
      0.0142    1.1978 ^ wire1199/Y (BUFx12f_ASAP7_75t_SL)
      0.0306    1.2284 ^ fanout1194/Y (BUFx3_ASAP7_75t_SL)
      0.0229    1.2512 ^ fanout1193/Y (BUFx4f_ASAP7_75t_SL)
      0.0197    1.2709 ^ fanout1192/Y (BUFx6f_ASAP7_75t_SL)
      0.0264    1.2973 ^ _124363_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.2974 ^ u_step.state_data[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2974   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2561    1.5061   clock network delay (propagated)
      0.0000    1.5061 ^ u_step.state_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4681   clock uncertainty
      0.0000    1.4681   clock reconvergence pessimism
     -0.0162    1.4519   library setup time
                1.4519   data required time

                1.4519   data required time
               -1.2974   data arrival time
                0.1546   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[4].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2574    0.2574   clock network delay (propagated)
      0.0000    0.2574 ^ u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0425    0.2999 v u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0001    0.3000 v u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3000   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2901    0.2901   clock network delay (propagated)
      0.0000    0.2901 ^ u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2981   clock uncertainty
     -0.0192    0.2789   clock reconvergence pessimism
      0.0061    0.2850   library hold time
                0.2850   data required time

                0.2850   data required time
               -0.3000   data arrival time
                0.0150   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[25]$_DFFE_PP_/D``
     - +154.6
     - ``state_ready``
   * - ``u_step.state_data[103]$_DFFE_PP_/D``
     - +154.9
     - ``state_ready``
   * - ``u_step.state_data[48]$_DFFE_PP_/D``
     - +155.0
     - ``state_ready``
   * - ``u_step.state_data[46]$_DFFE_PP_/D``
     - +155.3
     - ``state_ready``
   * - ``u_step.state_data[26]$_DFFE_PP_/D``
     - +155.3
     - ``state_ready``
   * - ``u_step.state_data[43]$_DFFE_PP_/D``
     - +155.5
     - ``state_ready``
   * - ``u_step.state_data[121]$_DFFE_PP_/D``
     - +155.7
     - ``state_ready``
   * - ``u_step.state_data[62]$_DFFE_PP_/D``
     - +155.7
     - ``state_ready``
   * - ``u_step.state_data[1]$_DFFE_PP_/D``
     - +158.5
     - ``state_ready``
   * - ``u_step.state_data[2]$_DFFE_PP_/D``
     - +158.7
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +15.0
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +16.2
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +16.4
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[13]$_SDFF_PN0_/SI``
     - +16.5
     - ``u_sequencer.u_operand.scratch_wdata[90]$_DFF_P_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +17.0
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +17.1
     - ``step_data[163]``
   * - ``u_regfile.sources[7][6]$_DFFE_PP_/D``
     - +17.2
     - ``step_data[246]``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +17.2
     - ``u_sequencer.u_operand.scratch_wdata[88]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +17.4
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +17.5
     - ``step_data[137]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +820.3
     - no path
   * - clk
     - +154.6
     - +15.0
   * - hclk
     - +1024.6
     - +23.6

func FF
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2265    0.2265   clock network delay (propagated)
      0.0000    0.2265 ^ u_sequencer.u_operand.seq_a[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.8765 v input external delay
      0.0013    0.8778 v state_ready (in)
      0.0121    0.8898 v input168/Y (BUFx4f_ASAP7_75t_SL)
      0.0388    0.9287 ^ _123588_/Y (NOR2x2_ASAP7_75t_SL)
      0.0167    0.9454 v _123589_/Y (NOR3x1_ASAP7_75t_SL)
      0.0206    0.9660 v _123590_/Y (OA21x2_ASAP7_75t_SL)
      0.0188    0.9848 v fanout1351/Y (BUFx6f_ASAP7_75t_SL)
      0.0277    1.0125 v fanout1350/Y (BUFx3_ASAP7_75t_SL)
      0.0185    1.0311 v fanout1349/Y (BUFx3_ASAP7_75t_SL)
      0.0200    1.0511 v fanout1348/Y (BUFx4f_ASAP7_75t_SL)
      0.0131    1.0642 ^ _123592_/Y (INVx3_ASAP7_75t_SL)
      0.0173    1.0815 ^ fanout1198/Y (BUFx2_ASAP7_75t_SL)
      0.0114    1.0930 ^ wire1199/Y (BUFx12f_ASAP7_75t_SL)
      0.0257    1.1187 ^ fanout1194/Y (BUFx3_ASAP7_75t_SL)
      0.0178    1.1365 ^ fanout1193/Y (BUFx4f_ASAP7_75t_SL)
      0.0153    1.1518 ^ fanout1192/Y (BUFx6f_ASAP7_75t_SL)
      0.0206    1.1724 ^ _124363_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.1725 ^ u_step.state_data[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1725   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2042    1.4542   clock network delay (propagated)
      0.0000    1.4542 ^ u_step.state_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4162   clock uncertainty
      0.0000    1.4162   clock reconvergence pessimism
     -0.0128    1.4034   library setup time
                1.4034   data required time

                1.4034   data required time
               -1.1725   data arrival time
                0.2309   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1534    0.1534   clock network delay (propagated)
      0.0000    0.1534 ^ u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0336    0.1870 v u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0214    0.2084 v scan_hold_1248987/Y (HB2xp67_ASAP7_75t_L)
      0.0106    0.2191 v scan_hold_11199982/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2191 v u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2191   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2062    0.2062   clock network delay (propagated)
      0.0000    0.2062 ^ u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2142   clock uncertainty
     -0.0102    0.2041   clock reconvergence pessimism
      0.0049    0.2089   library hold time
                0.2089   data required time

                0.2089   data required time
               -0.2191   data arrival time
                0.0102   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[25]$_DFFE_PP_/D``
     - +230.9
     - ``state_ready``
   * - ``u_step.state_data[48]$_DFFE_PP_/D``
     - +231.0
     - ``state_ready``
   * - ``u_step.state_data[103]$_DFFE_PP_/D``
     - +231.2
     - ``state_ready``
   * - ``u_step.state_data[46]$_DFFE_PP_/D``
     - +231.4
     - ``state_ready``
   * - ``u_step.state_data[26]$_DFFE_PP_/D``
     - +231.4
     - ``state_ready``
   * - ``u_step.state_data[43]$_DFFE_PP_/D``
     - +231.6
     - ``state_ready``
   * - ``u_step.state_data[62]$_DFFE_PP_/D``
     - +231.8
     - ``state_ready``
   * - ``u_step.state_data[121]$_DFFE_PP_/D``
     - +231.8
     - ``state_ready``
   * - ``u_step.state_data[17]$_DFFE_PP_/D``
     - +232.8
     - ``state_ready``
   * - ``u_step.state_data[24]$_DFFE_PP_/D``
     - +232.9
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/SI``
     - +10.2
     - ``u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[55]$_DFFE_PP_/SI``
     - +10.2
     - ``u_cache.g_macro[13].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[4][13]$_DFF_P_/D``
     - +10.7
     - ``u_sequencer.u_operand.stage[3][13]$_DFF_P_/QN``
   * - ``u_cache.g_macro[8].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +11.0
     - ``u_cache.g_macro[9].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.low_part[0][16]$_DFFE_PP_/SI``
     - +11.0
     - ``u_sequencer.u_fill.sum[0][6]$_DFF_P_/QN``
   * - ``u_regfile.sources[5][16]$_DFFE_PP_/SI``
     - +11.1
     - ``u_regfile.sources[5][18]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[13].u_sram.read_data[53]$_DFFE_PP_/SI``
     - +11.1
     - ``u_scratch.g_macro[1].u_sram.read_data[4]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[58]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[14].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[4][16]$_DFF_P_/D``
     - +11.2
     - ``u_sequencer.u_operand.stage[3][16]$_DFF_P_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[26]$_DFFE_PP_/SI``
     - +11.3
     - ``u_cache.g_macro[13].u_sram.read_data[25]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +906.8
     - no path
   * - clk
     - +230.9
     - +10.2
   * - hclk
     - +1103.5
     - +14.6

shift SS
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0844    0.0844 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0648    0.1492 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0543    0.2035 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0769    0.2804 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0719    0.3523 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0628    0.4151 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0007    0.4158 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4158   data arrival time

      1.2500    1.2500   max_delay
     -0.0260    1.2240   library setup time
                1.2240   data required time

                1.2240   data required time
               -0.4158   data arrival time
                0.8082   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_operand.seq_b[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[2].u_lane.fma.s2_infinite$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3442    0.3442   clock network delay (propagated)
      0.0000    0.3442 ^ u_sequencer.u_operand.seq_b[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0752    0.4194 v u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0005    0.4199 v g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4199   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4088    0.4088   clock network delay (propagated)
      0.0000    0.4088 ^ g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4168   clock uncertainty
     -0.0237    0.3930   clock reconvergence pessimism
      0.0083    0.4013   library hold time
                0.4013   data required time

                0.4013   data required time
               -0.4199   data arrival time
                0.0186   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +808.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +810.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +818.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +819.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +819.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +819.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +819.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +820.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +820.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +820.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +18.6
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +18.7
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +20.1
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +20.9
     - ``step_data[137]``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +20.9
     - ``step_data[163]``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +21.1
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[56]$_DFFE_PP_/SI``
     - +21.6
     - ``u_scratch.g_macro[4].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s2_nan$_DFF_P_/SI``
     - +22.2
     - ``u_sequencer.u_operand.seq_b[52]$_DFF_P_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[37]$_DFF_P_/SI``
     - +22.3
     - ``u_cache.g_macro[10].u_sram.read_data[30]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +22.4
     - ``step_data[140]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +808.2
     - no path
   * - clk
     - +1318.2
     - +18.6
   * - hclk
     - +1382.6
     - +40.0

shift TT
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0582    0.0582 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0439    0.1022 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0348    0.1369 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0522    0.1891 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0490    0.2380 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0433    0.2814 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0007    0.2820 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2820   data arrival time

      1.2500    1.2500   max_delay
     -0.0166    1.2334   library setup time
                1.2334   data required time

                1.2334   data required time
               -0.2820   data arrival time
                0.9513   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[4].u_sram.read_pending$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2574    0.2574   clock network delay (propagated)
      0.0000    0.2574 ^ u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0425    0.2999 v u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0001    0.3000 v u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3000   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2901    0.2901   clock network delay (propagated)
      0.0000    0.2901 ^ u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2981   clock uncertainty
     -0.0192    0.2789   clock reconvergence pessimism
      0.0061    0.2850   library hold time
                0.2850   data required time

                0.2850   data required time
               -0.3000   data arrival time
                0.0150   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +951.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +952.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +957.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +958.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +958.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +958.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +958.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +959.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[9]$_DFFE_PP_/D``
     - +960.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +960.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +15.0
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +16.2
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +16.4
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[13]$_SDFF_PN0_/SI``
     - +16.5
     - ``u_sequencer.u_operand.scratch_wdata[90]$_DFF_P_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +17.0
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +17.1
     - ``step_data[163]``
   * - ``u_regfile.sources[7][6]$_DFFE_PP_/D``
     - +17.2
     - ``step_data[246]``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[1]$_SDFF_PN0_/SI``
     - +17.2
     - ``u_sequencer.u_operand.scratch_wdata[88]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +17.4
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +17.5
     - ``step_data[137]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +951.3
     - no path
   * - clk
     - +1465.3
     - +15.0
   * - hclk
     - +1539.9
     - +23.6

shift FF
========

Worst setup path
----------------

::

   Startpoint: u_ahb.slave.request_tag$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_ahb.registers.wdata[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000 ^ u_ahb.slave.request_tag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0436    0.0436 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0320    0.0755 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0238    0.0993 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0387    0.1380 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0361    0.1741 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0322    0.2063 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0007    0.2070 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2070   data arrival time

      1.2500    1.2500   max_delay
     -0.0129    1.2371   library setup time
                1.2371   data required time

                1.2371   data required time
               -0.2070   data arrival time
                1.0301   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1534    0.1534   clock network delay (propagated)
      0.0000    0.1534 ^ u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0336    0.1870 v u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0214    0.2084 v scan_hold_1248987/Y (HB2xp67_ASAP7_75t_L)
      0.0106    0.2191 v scan_hold_11199982/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.2191 v u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                0.2191   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2062    0.2062   clock network delay (propagated)
      0.0000    0.2062 ^ u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2142   clock uncertainty
     -0.0102    0.2041   clock reconvergence pessimism
      0.0049    0.2089   library hold time
                0.2089   data required time

                0.2089   data required time
               -0.2191   data arrival time
                0.0102   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1030.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1031.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1034.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +1035.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +1035.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +1035.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1035.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1035.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +1036.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[9]$_DFFE_PP_/D``
     - +1037.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_cache.g_macro[12].u_sram.read_data[48]$_DFFE_PP_/SI``
     - +10.2
     - ``u_cache.g_macro[14].u_sram.read_data[32]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[55]$_DFFE_PP_/SI``
     - +10.2
     - ``u_cache.g_macro[13].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[4][13]$_DFF_P_/D``
     - +10.7
     - ``u_sequencer.u_operand.stage[3][13]$_DFF_P_/QN``
   * - ``u_cache.g_macro[8].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +11.0
     - ``u_cache.g_macro[9].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.low_part[0][16]$_DFFE_PP_/SI``
     - +11.0
     - ``u_sequencer.u_fill.sum[0][6]$_DFF_P_/QN``
   * - ``u_regfile.sources[5][16]$_DFFE_PP_/SI``
     - +11.1
     - ``u_regfile.sources[5][18]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[13].u_sram.read_data[53]$_DFFE_PP_/SI``
     - +11.1
     - ``u_scratch.g_macro[1].u_sram.read_data[4]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[58]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[14].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.stage[4][16]$_DFF_P_/D``
     - +11.2
     - ``u_sequencer.u_operand.stage[3][16]$_DFF_P_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[26]$_DFFE_PP_/SI``
     - +11.3
     - ``u_cache.g_macro[13].u_sram.read_data[25]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1030.1
     - no path
   * - clk
     - +1546.0
     - +10.2
   * - hclk
     - +1630.0
     - +14.6
