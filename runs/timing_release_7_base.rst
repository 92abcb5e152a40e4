========================
Timing of the base level
========================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/release``, for every mode and corner. The worst setup and hold paths are copied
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

   Startpoint: u_ahb.registers.wdata[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_directory.entry_key[14][10]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4005    0.4005   clock network delay (propagated)
      0.0000    0.4005 ^ u_ahb.registers.wdata[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      0.0794    0.4799 v u_ahb.registers.wdata[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      0.0523    0.5322 v fanout7150/Y (BUFx2_ASAP7_75t_L)
      0.0396    0.5717 v wire7151/Y (BUFx12f_ASAP7_75t_R)
      0.0618    0.6335 ^ _110987_/Y (INVx1_ASAP7_75t_SL)
      0.0552    0.6887 ^ _110989_/Y (OA21x2_ASAP7_75t_SL)
      0.0645    0.7532 ^ fanout2673/Y (BUFx2_ASAP7_75t_SL)
      0.0799    0.8331 v _111583_/Y (XNOR2x2_ASAP7_75t_R)
      0.0478    0.8809 v _111584_/Y (OR5x1_ASAP7_75t_SL)
      0.0350    0.9159 v _111588_/Y (OR4x1_ASAP7_75t_SL)
      0.0608    0.9767 v _111589_/Y (OR4x1_ASAP7_75t_SL)
      0.0912    1.0679 v _116819_/Y (OR3x1_ASAP7_75t_R)
      0.0789    1.1468 v _116822_/Y (AND5x1_ASAP7_75t_R)
      0.0521    1.1989 v _116823_/Y (AND4x2_ASAP7_75t_L)
      0.0454    1.2443 v fanout841/Y (BUFx4f_ASAP7_75t_SL)
      0.0324    1.2766 ^ _130562_/Y (NAND2x1_ASAP7_75t_R)
      0.0265    1.3031 ^ _130563_/Y (AND2x2_ASAP7_75t_SL)
      0.0161    1.3192 v _131408_/Y (NOR2x1_ASAP7_75t_R)
      0.0481    1.3673 v _131409_/Y (AO21x1_ASAP7_75t_SL)
      0.0557    1.4230 v fanout676/Y (BUFx3_ASAP7_75t_SL)
      0.0497    1.4726 v fanout675/Y (BUFx3_ASAP7_75t_SL)
      0.0330    1.5056 ^ _133914_/Y (NOR2x1_ASAP7_75t_R)
      0.0164    1.5220 ^ _133915_/Y (AO21x1_ASAP7_75t_SL)
      0.0000    1.5220 ^ u_directory.entry_key[14][10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.5220   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3297    1.5797   clock network delay (propagated)
      0.0000    1.5797 ^ u_directory.entry_key[14][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5417   clock uncertainty
      0.0180    1.5597   clock reconvergence pessimism
     -0.0236    1.5360   library setup time
                1.5360   data required time

                1.5360   data required time
               -1.5220   data arrival time
                0.0140   slack (MET)

Worst hold path
---------------

::

   Startpoint: step_data[137] (input port clocked by clk)
   Endpoint: u_regfile.sources[3][25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3206    0.3206   clock network delay (propagated)
      0.0000    0.3206 ^ u_sequencer.u_schedule.broadcast_matrix[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.3206 v input external delay
      0.0009    0.3215 v step_data[137] (in)
      0.0381    0.3597 v input210/Y (BUFx2_ASAP7_75t_L)
      0.0637    0.4234 v _127152_/Y (AO21x1_ASAP7_75t_R)
      0.0001    0.4235 v u_regfile.sources[3][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4235   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3927    0.3927   clock network delay (propagated)
      0.0000    0.3927 ^ u_regfile.sources[3][25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4007   clock uncertainty
      0.0000    0.4007   clock reconvergence pessimism
      0.0054    0.4061   library hold time
                0.4061   data required time

                0.4061   data required time
               -0.4235   data arrival time
                0.0173   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_directory.entry_key[14][10]$_DFFE_PP_/D``
     - +14.0
     - ``u_ahb.registers.wdata[4]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.fma.s2_product_sum[22]$_DFF_P_/D``
     - +14.4
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_step.state_data[23]$_DFFE_PP_/D``
     - +14.9
     - ``state_ready``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[32]$_DFF_P_/D``
     - +15.0
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[21]$_DFF_P_/D``
     - +15.0
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[14][3]$_DFFE_PP_/D``
     - +15.2
     - ``u_ahb.registers.wdata[4]$_DFFE_PP_/QN``
   * - ``u_directory.g_age_row[7].g_age[11].age$_SDFFE_PP0P_/D``
     - +15.7
     - ``u_ahb.registers.address[5]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[26]$_DFF_P_/D``
     - +15.7
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[19]$_DFF_P_/D``
     - +15.9
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[1].u_lane.fma.s2_product_sum[20]$_DFF_P_/D``
     - +15.9
     - ``u_step.issue$_SDFF_PP0_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +17.3
     - ``step_data[137]``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +17.4
     - ``step_data[163]``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +17.5
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +17.5
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +18.5
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +18.6
     - ``step_data[140]``
   * - ``u_regfile.sources[4][27]$_DFFE_PP_/D``
     - +19.3
     - ``step_data[171]``
   * - ``u_sequencer.u_operand.broadcast_next[56]$_DFFE_PP_/SI``
     - +19.4
     - ``u_scratch.g_macro[4].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +19.7
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][9]$_DFFE_PP_/D``
     - +20.0
     - ``step_data[153]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +676.5
     - no path
   * - clk
     - +14.0
     - +17.3
   * - hclk
     - +894.4
     - +39.9

func TT
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2784    0.2784   clock network delay (propagated)
      0.0000    0.2784 ^ u_sequencer.u_operand.error[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.9284 v input external delay
      0.0016    0.9300 v state_ready (in)
      0.0162    0.9462 v input168/Y (BUFx4f_ASAP7_75t_SL)
      0.0401    0.9863 ^ _123588_/Y (NOR2x2_ASAP7_75t_SL)
      0.0193    1.0056 v _123589_/Y (NOR3x1_ASAP7_75t_SL)
      0.0268    1.0324 v _123590_/Y (OA21x2_ASAP7_75t_SL)
      0.0233    1.0557 v fanout1351/Y (BUFx6f_ASAP7_75t_SL)
      0.0314    1.0870 v fanout1350/Y (BUFx3_ASAP7_75t_SL)
      0.0235    1.1106 v fanout1349/Y (BUFx3_ASAP7_75t_SL)
      0.0248    1.1353 v fanout1348/Y (BUFx4f_ASAP7_75t_SL)
      0.0170    1.1523 ^ _123592_/Y (INVx3_ASAP7_75t_SL)
      0.0217    1.1740 ^ fanout1198/Y (BUFx2_ASAP7_75t_SL)
      0.0141    1.1881 ^ wire1199/Y (BUFx12f_ASAP7_75t_SL)
      0.0299    1.2180 ^ fanout1194/Y (BUFx3_ASAP7_75t_SL)
      0.0226    1.2405 ^ fanout1193/Y (BUFx4f_ASAP7_75t_SL)
      0.0192    1.2598 ^ fanout1192/Y (BUFx6f_ASAP7_75t_SL)
      0.0239    1.2836 ^ _124445_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.2837 ^ u_step.state_data[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2837   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2466    1.4966   clock network delay (propagated)
      0.0000    1.4966 ^ u_step.state_data[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4586   clock uncertainty
      0.0000    1.4586   clock reconvergence pessimism
     -0.0160    1.4427   library setup time
                1.4427   data required time

                1.4427   data required time
               -1.2837   data arrival time
                0.1590   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1897    0.1897   clock network delay (propagated)
      0.0000    0.1897 ^ u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0656    0.2553 v u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0656    0.3208 v scan_hold_908953/Y (HB4xp67_ASAP7_75t_L)
      0.0001    0.3209 v g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3209   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2917    0.2917   clock network delay (propagated)
      0.0000    0.2917 ^ g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2997   clock uncertainty
      0.0000    0.2997   clock reconvergence pessimism
      0.0069    0.3066   library hold time
                0.3066   data required time

                0.3066   data required time
               -0.3209   data arrival time
                0.0143   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[17]$_DFFE_PP_/D``
     - +159.0
     - ``state_ready``
   * - ``u_step.state_data[24]$_DFFE_PP_/D``
     - +159.0
     - ``state_ready``
   * - ``u_step.state_data[16]$_DFFE_PP_/D``
     - +159.2
     - ``state_ready``
   * - ``u_step.state_data[22]$_DFFE_PP_/D``
     - +159.3
     - ``state_ready``
   * - ``u_step.state_data[44]$_DFFE_PP_/D``
     - +159.6
     - ``state_ready``
   * - ``u_step.state_data[64]$_DFFE_PP_/D``
     - +159.6
     - ``state_ready``
   * - ``u_step.state_data[25]$_DFFE_PP_/D``
     - +162.9
     - ``state_ready``
   * - ``u_step.state_data[103]$_DFFE_PP_/D``
     - +163.2
     - ``state_ready``
   * - ``u_step.state_data[48]$_DFFE_PP_/D``
     - +163.3
     - ``state_ready``
   * - ``u_step.state_data[46]$_DFFE_PP_/D``
     - +163.6
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +14.3
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +15.0
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +15.0
     - ``step_data[163]``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +15.1
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +15.3
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +15.3
     - ``step_data[137]``
   * - ``u_regfile.sources[6][27]$_DFFE_PP_/D``
     - +15.5
     - ``step_data[235]``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +15.5
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +15.5
     - ``step_data[140]``
   * - ``u_regfile.sources[7][6]$_DFFE_PP_/D``
     - +15.8
     - ``step_data[246]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +829.3
     - no path
   * - clk
     - +159.0
     - +14.3
   * - hclk
     - +1032.5
     - +23.5

func FF
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2236    0.2236   clock network delay (propagated)
      0.0000    0.2236 ^ g_lane[0].u_lane.saved_sum[2][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.8736 v input external delay
      0.0013    0.8749 v state_ready (in)
      0.0119    0.8868 v input168/Y (BUFx4f_ASAP7_75t_SL)
      0.0374    0.9242 ^ _123588_/Y (NOR2x2_ASAP7_75t_SL)
      0.0164    0.9406 v _123589_/Y (NOR3x1_ASAP7_75t_SL)
      0.0204    0.9610 v _123590_/Y (OA21x2_ASAP7_75t_SL)
      0.0186    0.9795 v fanout1351/Y (BUFx6f_ASAP7_75t_SL)
      0.0270    1.0065 v fanout1350/Y (BUFx3_ASAP7_75t_SL)
      0.0182    1.0248 v fanout1349/Y (BUFx3_ASAP7_75t_SL)
      0.0197    1.0444 v fanout1348/Y (BUFx4f_ASAP7_75t_SL)
      0.0128    1.0572 ^ _123592_/Y (INVx3_ASAP7_75t_SL)
      0.0172    1.0744 ^ fanout1198/Y (BUFx2_ASAP7_75t_SL)
      0.0114    1.0858 ^ wire1199/Y (BUFx12f_ASAP7_75t_SL)
      0.0251    1.1109 ^ fanout1194/Y (BUFx3_ASAP7_75t_SL)
      0.0176    1.1285 ^ fanout1193/Y (BUFx4f_ASAP7_75t_SL)
      0.0150    1.1435 ^ fanout1192/Y (BUFx6f_ASAP7_75t_SL)
      0.0179    1.1614 ^ _124445_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.1615 ^ u_step.state_data[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1615   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1963    1.4463   clock network delay (propagated)
      0.0000    1.4463 ^ u_step.state_data[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4083   clock uncertainty
      0.0000    1.4083   clock reconvergence pessimism
     -0.0127    1.3956   library setup time
                1.3956   data required time

                1.3956   data required time
               -1.1615   data arrival time
                0.2341   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2011    0.2011   clock network delay (propagated)
      0.0000    0.2011 ^ u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0370    0.2381 v u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0009    0.2390 v g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/SI (SDFHx3_ASAP7_75t_R)
                0.2390   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2304    0.2304   clock network delay (propagated)
      0.0000    0.2304 ^ g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
      0.0080    0.2384   clock uncertainty
     -0.0144    0.2240   clock reconvergence pessimism
      0.0048    0.2288   library hold time
                0.2288   data required time

                0.2288   data required time
               -0.2390   data arrival time
                0.0103   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[17]$_DFFE_PP_/D``
     - +234.1
     - ``state_ready``
   * - ``u_step.state_data[24]$_DFFE_PP_/D``
     - +234.2
     - ``state_ready``
   * - ``u_step.state_data[22]$_DFFE_PP_/D``
     - +234.4
     - ``state_ready``
   * - ``u_step.state_data[16]$_DFFE_PP_/D``
     - +234.6
     - ``state_ready``
   * - ``u_step.state_data[64]$_DFFE_PP_/D``
     - +234.6
     - ``state_ready``
   * - ``u_step.state_data[44]$_DFFE_PP_/D``
     - +234.7
     - ``state_ready``
   * - ``u_step.state_data[25]$_DFFE_PP_/D``
     - +237.2
     - ``state_ready``
   * - ``u_step.state_data[48]$_DFFE_PP_/D``
     - +237.3
     - ``state_ready``
   * - ``u_step.state_data[103]$_DFFE_PP_/D``
     - +237.5
     - ``state_ready``
   * - ``u_step.state_data[46]$_DFFE_PP_/D``
     - +237.6
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/SI``
     - +10.3
     - ``u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/QN``
   * - ``u_step.step_a[35]$_DFFE_PP_/SI``
     - +10.3
     - ``g_lane[1].u_lane.fma.s2_product_carry[43]$_DFF_P_/QN``
   * - ``u_step.operand_high[100]$_DFFE_PP_/SI``
     - +10.5
     - ``u_sequencer.u_operand.seq_b[103]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.stage[4][13]$_DFF_P_/D``
     - +10.7
     - ``u_sequencer.u_operand.stage[3][13]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +10.8
     - ``u_sequencer.u_operand.scratch_wdata[55]$_DFF_P_/QN``
   * - ``u_cache.g_macro[8].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.8
     - ``u_cache.g_macro[9].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[56]$_DFFE_PP_/D``
     - +10.9
     - ``u_cache.g_macro[7].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[1][54]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[7].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.low_part[0][16]$_DFFE_PP_/SI``
     - +10.9
     - ``u_sequencer.u_fill.sum[0][6]$_DFF_P_/QN``
   * - ``u_regfile.sources[5][16]$_DFFE_PP_/SI``
     - +11.0
     - ``u_regfile.sources[5][18]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +913.2
     - no path
   * - clk
     - +234.1
     - +10.3
   * - hclk
     - +1109.2
     - +14.5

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
      0.0839    0.0839 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0644    0.1482 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0520    0.2002 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0755    0.2757 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0710    0.3467 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0619    0.4086 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0006    0.4092 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4092   data arrival time

      1.2500    1.2500   max_delay
     -0.0258    1.2242   library setup time
                1.2242   data required time

                1.2242   data required time
               -0.4092   data arrival time
                0.8150   slack (MET)

Worst hold path
---------------

::

   Startpoint: step_data[137] (input port clocked by clk)
   Endpoint: u_regfile.sources[3][25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3206    0.3206   clock network delay (propagated)
      0.0000    0.3206 ^ u_sequencer.u_schedule.broadcast_matrix[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.3206 v input external delay
      0.0009    0.3215 v step_data[137] (in)
      0.0381    0.3597 v input210/Y (BUFx2_ASAP7_75t_L)
      0.0637    0.4234 v _127152_/Y (AO21x1_ASAP7_75t_R)
      0.0001    0.4235 v u_regfile.sources[3][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4235   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3927    0.3927   clock network delay (propagated)
      0.0000    0.3927 ^ u_regfile.sources[3][25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4007   clock uncertainty
      0.0000    0.4007   clock reconvergence pessimism
      0.0054    0.4061   library hold time
                0.4061   data required time

                0.4061   data required time
               -0.4235   data arrival time
                0.0173   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +815.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +816.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +824.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +824.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +825.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +825.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +825.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +826.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +826.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +826.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +17.3
     - ``step_data[137]``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +17.4
     - ``step_data[163]``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +17.5
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +17.5
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +18.5
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +18.6
     - ``step_data[140]``
   * - ``u_regfile.sources[4][27]$_DFFE_PP_/D``
     - +19.3
     - ``step_data[171]``
   * - ``u_sequencer.u_operand.broadcast_next[56]$_DFFE_PP_/SI``
     - +19.4
     - ``u_scratch.g_macro[4].u_sram.read_data[12]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +19.7
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][9]$_DFFE_PP_/D``
     - +20.0
     - ``step_data[153]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +815.0
     - no path
   * - clk
     - +1333.9
     - +17.3
   * - hclk
     - +1397.7
     - +39.9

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
      0.0579    0.0579 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0437    0.1016 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0334    0.1349 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0512    0.1861 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0484    0.2345 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0427    0.2772 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0006    0.2778 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2778   data arrival time

      1.2500    1.2500   max_delay
     -0.0166    1.2334   library setup time
                1.2334   data required time

                1.2334   data required time
               -0.2778   data arrival time
                0.9556   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1897    0.1897   clock network delay (propagated)
      0.0000    0.1897 ^ u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0656    0.2553 v u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0656    0.3208 v scan_hold_908953/Y (HB4xp67_ASAP7_75t_L)
      0.0001    0.3209 v g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.3209   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2917    0.2917   clock network delay (propagated)
      0.0000    0.2917 ^ g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2997   clock uncertainty
      0.0000    0.2997   clock reconvergence pessimism
      0.0069    0.3066   library hold time
                0.3066   data required time

                0.3066   data required time
               -0.3209   data arrival time
                0.0143   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +955.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +956.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +961.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +961.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +961.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +961.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +962.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +963.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[9]$_DFFE_PP_/D``
     - +964.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +964.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[3].u_lane.fma.s4_mantissa[16]$_DFF_P_/SI``
     - +14.3
     - ``u_scratch.g_macro[0].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +15.0
     - ``u_sequencer.u_writer.entry_data[0][87]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[4][19]$_DFFE_PP_/D``
     - +15.0
     - ``step_data[163]``
   * - ``g_lane[2].u_lane.fma.s3_sign$_DFF_P_/SI``
     - +15.1
     - ``u_sequencer.u_operand.seq_b[36]$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_infinite$_DFF_P_/SI``
     - +15.3
     - ``u_sequencer.u_operand.seq_b[37]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][25]$_DFFE_PP_/D``
     - +15.3
     - ``step_data[137]``
   * - ``u_regfile.sources[6][27]$_DFFE_PP_/D``
     - +15.5
     - ``step_data[235]``
   * - ``u_scratch.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +15.5
     - ``u_scratch.g_macro[1].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][28]$_DFFE_PP_/D``
     - +15.5
     - ``step_data[140]``
   * - ``u_regfile.sources[7][6]$_DFFE_PP_/D``
     - +15.8
     - ``step_data[246]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +955.6
     - no path
   * - clk
     - +1477.9
     - +14.3
   * - hclk
     - +1551.5
     - +23.5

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
      0.0433    0.0433 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0318    0.0751 v _115634_/Y (OR3x1_ASAP7_75t_R)
      0.0229    0.0979 ^ _115636_/Y (AOI21x1_ASAP7_75t_R)
      0.0381    0.1360 ^ fanout2148/Y (BUFx2_ASAP7_75t_L)
      0.0357    0.1717 ^ fanout2147/Y (BUFx2_ASAP7_75t_L)
      0.0317    0.2035 ^ _131063_/Y (OA21x2_ASAP7_75t_R)
      0.0007    0.2041 ^ u_ahb.registers.wdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2041   data arrival time

      1.2500    1.2500   max_delay
     -0.0129    1.2371   library setup time
                1.2371   data required time

                1.2371   data required time
               -0.2041   data arrival time
                1.0329   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2011    0.2011   clock network delay (propagated)
      0.0000    0.2011 ^ u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0370    0.2381 v u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.0009    0.2390 v g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/SI (SDFHx3_ASAP7_75t_R)
                0.2390   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2304    0.2304   clock network delay (propagated)
      0.0000    0.2304 ^ g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
      0.0080    0.2384   clock uncertainty
     -0.0144    0.2240   clock reconvergence pessimism
      0.0048    0.2288   library hold time
                0.2288   data required time

                0.2288   data required time
               -0.2390   data arrival time
                0.0103   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1032.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1033.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1036.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[28]$_DFFE_PP_/D``
     - +1037.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +1037.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +1037.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1038.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1038.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[31]$_DFFE_PP_/D``
     - +1039.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[9]$_DFFE_PP_/D``
     - +1039.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[3].u_lane.fma.result[4]$_SDFF_PP0_/SI``
     - +10.3
     - ``u_sequencer.u_operand.scratch_wdata[101]$_DFF_P_/QN``
   * - ``u_step.step_a[35]$_DFFE_PP_/SI``
     - +10.3
     - ``g_lane[1].u_lane.fma.s2_product_carry[43]$_DFF_P_/QN``
   * - ``u_step.operand_high[100]$_DFFE_PP_/SI``
     - +10.5
     - ``u_sequencer.u_operand.seq_b[103]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.stage[4][13]$_DFF_P_/D``
     - +10.7
     - ``u_sequencer.u_operand.stage[3][13]$_DFF_P_/QN``
   * - ``u_scratch.g_macro[4].u_sram.read_pending$_DFF_P_/SI``
     - +10.8
     - ``u_sequencer.u_operand.scratch_wdata[55]$_DFF_P_/QN``
   * - ``u_cache.g_macro[8].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.8
     - ``u_cache.g_macro[9].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[56]$_DFFE_PP_/D``
     - +10.9
     - ``u_cache.g_macro[7].u_sram.read_data[56]$_DFFE_PP_/QN``
   * - ``u_cache.lane_write_word[1][54]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[7].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.low_part[0][16]$_DFFE_PP_/SI``
     - +10.9
     - ``u_sequencer.u_fill.sum[0][6]$_DFF_P_/QN``
   * - ``u_regfile.sources[5][16]$_DFFE_PP_/SI``
     - +11.0
     - ``u_regfile.sources[5][18]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1032.9
     - no path
   * - clk
     - +1556.6
     - +10.3
   * - hclk
     - +1639.0
     - +14.5
