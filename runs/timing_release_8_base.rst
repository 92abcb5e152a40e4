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

   Startpoint: u_step.issue$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[2].u_lane.fma.s2_addend[20]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3880    0.3880   clock network delay (propagated)
      0.0000    0.3880 ^ u_step.issue$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
      0.0519    0.4399 ^ u_step.issue$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
      0.0362    0.4761 ^ fanout7086/Y (BUFx2_ASAP7_75t_SL)
      0.0233    0.4993 ^ load_slew7087/Y (BUFx12f_ASAP7_75t_SL)
      0.0499    0.5492 ^ fanout7052/Y (BUFx4f_ASAP7_75t_SL)
      0.0307    0.5799 v _075141_/Y (INVx3_ASAP7_75t_SL)
      0.0565    0.6364 v fanout6616/Y (BUFx2_ASAP7_75t_SL)
      0.0239    0.6603 v load_slew6617/Y (BUFx12f_ASAP7_75t_SL)
      0.0347    0.6950 v fanout6612/Y (BUFx2_ASAP7_75t_SL)
      0.0489    0.7439 v fanout6609/Y (BUFx3_ASAP7_75t_L)
      0.0584    0.8023 v _076553_/Y (AND2x2_ASAP7_75t_R)
      0.0476    0.8499 v _082858_/Y (AO21x1_ASAP7_75t_R)
      0.0464    0.8963 v _082861_/Y (AND5x2_ASAP7_75t_SL)
      0.0295    0.9258 ^ _082862_/Y (NOR2x1_ASAP7_75t_SL)
      0.0403    0.9661 ^ fanout1976/Y (BUFx3_ASAP7_75t_SL)
      0.0509    1.0170 ^ fanout1970/Y (BUFx2_ASAP7_75t_SL)
      0.0388    1.0558 ^ fanout1969/Y (BUFx3_ASAP7_75t_SL)
      0.0347    1.0904 v _082863_/Y (INVx3_ASAP7_75t_SL)
      0.0563    1.1467 v _082864_/Y (AO21x1_ASAP7_75t_R)
      0.0478    1.1945 v _082865_/Y (AO221x1_ASAP7_75t_SL)
      0.0415    1.2360 v fanout848/Y (BUFx3_ASAP7_75t_SL)
      0.0361    1.2720 v _082957_/Y (OR3x1_ASAP7_75t_SL)
      0.0396    1.3116 v _082958_/Y (AO21x1_ASAP7_75t_SL)
      0.0426    1.3542 ^ _082967_/Y (NAND2x1_ASAP7_75t_SL)
      0.0384    1.3926 ^ fanout704/Y (BUFx2_ASAP7_75t_SL)
      0.0378    1.4305 ^ fanout703/Y (BUFx3_ASAP7_75t_SL)
      0.0427    1.4731 ^ _083754_/Y (AND2x2_ASAP7_75t_R)
      0.0494    1.5225 ^ _083769_/Y (AO221x1_ASAP7_75t_SL)
      0.0025    1.5250 ^ g_lane[2].u_lane.fma.s2_addend[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                1.5250   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3455    1.5955   clock network delay (propagated)
      0.0000    1.5955 ^ g_lane[2].u_lane.fma.s2_addend[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5575   clock uncertainty
      0.0144    1.5719   clock reconvergence pessimism
     -0.0326    1.5393   library setup time
                1.5393   data required time

                1.5393   data required time
               -1.5250   data arrival time
                0.0143   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3277    0.3277   clock network delay (propagated)
      0.0000    0.3277 ^ u_sequencer.u_fill.low_part[1][134]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.3277 v input external delay
      0.0008    0.3286 v fill_data[5] (in)
      0.0362    0.3648 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0264    0.3912 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.3912   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3768    0.3768   clock network delay (propagated)
      0.0000    0.3768 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3848   clock uncertainty
      0.0000    0.3848   clock reconvergence pessimism
      0.0007    0.3855   library hold time
                0.3855   data required time

                0.3855   data required time
               -0.3912   data arrival time
                0.0057   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[2].u_lane.fma.s2_addend[20]$_DFF_P_/D``
     - +14.3
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[3].u_lane.fma.s2_product_sum[32]$_DFF_P_/D``
     - +14.5
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[35]$_DFF_P_/D``
     - +14.8
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_sum[39]$_DFF_P_/D``
     - +14.8
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_carry[18]$_DFF_P_/D``
     - +15.2
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_regfile.sources[4][1]$_DFFE_PP_/D``
     - +15.4
     - ``step_valid``
   * - ``g_lane[1].u_lane.fma.s2_product_carry[18]$_DFF_P_/D``
     - +15.6
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[0].u_lane.fma.s2_product_sum[32]$_DFF_P_/D``
     - +15.7
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_step.state_data[31]$_DFFE_PP_/D``
     - +15.8
     - ``state_ready``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[31]$_DFF_P_/D``
     - +16.0
     - ``u_step.issue$_SDFF_PP0_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +5.7
     - ``fill_data[5]``
   * - ``u_sequencer.u_operand.scratch_wdata[127]$_DFF_P_/SI``
     - +11.1
     - ``u_scratch.g_macro[4].u_sram.read_data[39]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +11.8
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +11.9
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +12.8
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +12.9
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[43]$_DFF_P_/SI``
     - +13.4
     - ``u_scratch.g_macro[4].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +14.1
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[3]$_DFF_P_/D``
     - +14.2
     - ``fill_data[3]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +697.4
     - no path
   * - clk
     - +14.3
     - +5.7
   * - hclk
     - +877.5
     - +39.2

func TT
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[75]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2848    0.2848   clock network delay (propagated)
      0.0000    0.2848 ^ u_sequencer.u_operand.multiplier[1][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.9348 v input external delay
      0.0010    0.9357 v state_ready (in)
      0.0205    0.9562 v input168/Y (BUFx2_ASAP7_75t_L)
      0.0229    0.9791 v wire7915/Y (BUFx12f_ASAP7_75t_R)
      0.0584    1.0375 ^ _121288_/Y (NOR2x2_ASAP7_75t_SL)
      0.0199    1.0574 v _121289_/Y (NOR3x2_ASAP7_75t_SL)
      0.0287    1.0861 v _121290_/Y (OA21x2_ASAP7_75t_SL)
      0.0502    1.1362 v fanout1110/Y (BUFx2_ASAP7_75t_L)
      0.0461    1.1823 v fanout1109/Y (BUFx2_ASAP7_75t_L)
      0.0429    1.2252 v fanout1108/Y (BUFx2_ASAP7_75t_L)
      0.0282    1.2534 ^ _126137_/Y (NAND2x1_ASAP7_75t_R)
      0.0248    1.2782 ^ _126138_/Y (OA21x2_ASAP7_75t_R)
      0.0000    1.2783 ^ u_step.state_data[75]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2783   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2410    1.4910   clock network delay (propagated)
      0.0000    1.4910 ^ u_step.state_data[75]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4530   clock uncertainty
      0.0000    1.4530   clock reconvergence pessimism
     -0.0159    1.4370   library setup time
                1.4370   data required time

                1.4370   data required time
               -1.2783   data arrival time
                0.1588   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2439    0.2439   clock network delay (propagated)
      0.0000    0.2439 ^ u_sequencer.u_operand.multiplier[1][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.2439 v input external delay
      0.0006    0.2445 v fill_data[5] (in)
      0.0223    0.2668 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0264    0.2932 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2932   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2777    0.2777   clock network delay (propagated)
      0.0000    0.2777 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2857   clock uncertainty
      0.0000    0.2857   clock reconvergence pessimism
     -0.0019    0.2838   library hold time
                0.2838   data required time

                0.2838   data required time
               -0.2932   data arrival time
                0.0094   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[75]$_DFFE_PP_/D``
     - +158.8
     - ``state_ready``
   * - ``u_step.state_data[69]$_DFFE_PP_/D``
     - +158.9
     - ``state_ready``
   * - ``u_step.state_data[73]$_DFFE_PP_/D``
     - +159.0
     - ``state_ready``
   * - ``u_step.state_data[40]$_DFFE_PP_/D``
     - +159.7
     - ``state_ready``
   * - ``u_step.state_data[74]$_DFFE_PP_/D``
     - +160.0
     - ``state_ready``
   * - ``u_step.state_data[4]$_DFFE_PP_/D``
     - +160.1
     - ``state_ready``
   * - ``u_step.state_data[26]$_DFFE_PP_/D``
     - +161.3
     - ``state_ready``
   * - ``u_step.state_data[37]$_DFFE_PP_/D``
     - +161.9
     - ``state_ready``
   * - ``u_step.state_data[108]$_DFFE_PP_/D``
     - +162.2
     - ``state_ready``
   * - ``u_step.state_data[31]$_DFFE_PP_/D``
     - +162.7
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +9.4
     - ``fill_data[5]``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +9.4
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +9.7
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +10.9
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +11.9
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +12.4
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[58]$_DFFE_PP_/D``
     - +12.8
     - ``u_scratch.g_macro[5].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +13.1
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[54]$_DFFE_PP_/D``
     - +13.3
     - ``u_scratch.g_macro[5].u_sram.read_data[54]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[29]$_DFFE_PP_/D``
     - +13.4
     - ``u_scratch.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +849.1
     - no path
   * - clk
     - +158.8
     - +9.4
   * - hclk
     - +1005.1
     - +23.4

func FF
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[75]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2292    0.2292   clock network delay (propagated)
      0.0000    0.2292 ^ u_sequencer.u_fill.term[0][9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.8792 v input external delay
      0.0008    0.8799 v state_ready (in)
      0.0153    0.8952 v input168/Y (BUFx2_ASAP7_75t_L)
      0.0171    0.9123 v wire7915/Y (BUFx12f_ASAP7_75t_R)
      0.0541    0.9664 ^ _121288_/Y (NOR2x2_ASAP7_75t_SL)
      0.0168    0.9832 v _121289_/Y (NOR3x2_ASAP7_75t_SL)
      0.0217    1.0050 v _121290_/Y (OA21x2_ASAP7_75t_SL)
      0.0395    1.0445 v fanout1110/Y (BUFx2_ASAP7_75t_L)
      0.0369    1.0814 v fanout1109/Y (BUFx2_ASAP7_75t_L)
      0.0327    1.1141 v fanout1108/Y (BUFx2_ASAP7_75t_L)
      0.0221    1.1362 ^ _126137_/Y (NAND2x1_ASAP7_75t_R)
      0.0180    1.1542 ^ _126138_/Y (OA21x2_ASAP7_75t_R)
      0.0000    1.1542 ^ u_step.state_data[75]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1542   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1912    1.4412   clock network delay (propagated)
      0.0000    1.4412 ^ u_step.state_data[75]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4032   clock uncertainty
      0.0000    1.4032   clock reconvergence pessimism
     -0.0128    1.3904   library setup time
                1.3904   data required time

                1.3904   data required time
               -1.1542   data arrival time
                0.2362   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1973    0.1973   clock network delay (propagated)
      0.0000    0.1973 ^ u_sequencer.u_fill.term[0][9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.1973 v input external delay
      0.0005    0.1979 v fill_data[5] (in)
      0.0152    0.2131 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0261    0.2391 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2391   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2224    0.2224   clock network delay (propagated)
      0.0000    0.2224 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2304   clock uncertainty
      0.0000    0.2304   clock reconvergence pessimism
     -0.0001    0.2303   library hold time
                0.2303   data required time

                0.2303   data required time
               -0.2391   data arrival time
                0.0088   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[75]$_DFFE_PP_/D``
     - +236.2
     - ``state_ready``
   * - ``u_step.state_data[69]$_DFFE_PP_/D``
     - +236.3
     - ``state_ready``
   * - ``u_step.state_data[73]$_DFFE_PP_/D``
     - +236.7
     - ``state_ready``
   * - ``u_step.state_data[74]$_DFFE_PP_/D``
     - +237.6
     - ``state_ready``
   * - ``u_step.state_data[4]$_DFFE_PP_/D``
     - +238.3
     - ``state_ready``
   * - ``u_step.state_data[40]$_DFFE_PP_/D``
     - +238.8
     - ``state_ready``
   * - ``u_step.state_data[26]$_DFFE_PP_/D``
     - +238.8
     - ``state_ready``
   * - ``u_regfile.sources[6][3]$_DFFE_PP_/D``
     - +239.1
     - ``step_valid``
   * - ``u_step.state_data[108]$_DFFE_PP_/D``
     - +240.0
     - ``state_ready``
   * - ``u_step.state_data[54]$_DFFE_PP_/D``
     - +240.7
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +8.8
     - ``fill_data[5]``
   * - ``u_sequencer.u_operand.broadcast_next[9]$_DFFE_PP_/D``
     - +10.1
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.2
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +10.3
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.3
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_ahb.registers.address[2]$_DFFE_PP_/SI``
     - +10.4
     - ``u_directory.dir_error$_SDFF_PP0_/QN``
   * - ``u_regfile.sources[4][24]$_DFFE_PP_/SI``
     - +10.5
     - ``u_sequencer.u_operand.stage[3][7]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[29]$_DFFE_PP_/D``
     - +10.6
     - ``u_scratch.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +10.6
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.6
     - ``u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +933.1
     - no path
   * - clk
     - +236.2
     - +8.8
   * - hclk
     - +1078.2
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
      0.0894    0.0894 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0246    0.1140 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0532    0.1672 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0400    0.2072 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0584    0.2656 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0728    0.3384 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0741    0.4125 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0571    0.4696 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0003    0.4699 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.4699   data arrival time

      1.2500    1.2500   max_delay
     -0.0266    1.2234   library setup time
                1.2234   data required time

                1.2234   data required time
               -0.4699   data arrival time
                0.7535   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3277    0.3277   clock network delay (propagated)
      0.0000    0.3277 ^ u_sequencer.u_fill.low_part[1][134]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.3277 v input external delay
      0.0008    0.3286 v fill_data[5] (in)
      0.0362    0.3648 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0264    0.3912 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.3912   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3768    0.3768   clock network delay (propagated)
      0.0000    0.3768 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3848   clock uncertainty
      0.0000    0.3848   clock reconvergence pessimism
      0.0007    0.3855   library hold time
                0.3855   data required time

                0.3855   data required time
               -0.3912   data arrival time
                0.0057   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +753.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +757.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +758.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +758.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +759.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +760.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +760.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +760.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +761.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[10]$_DFFE_PP_/D``
     - +761.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +5.7
     - ``fill_data[5]``
   * - ``u_sequencer.u_operand.scratch_wdata[127]$_DFF_P_/SI``
     - +11.1
     - ``u_scratch.g_macro[4].u_sram.read_data[39]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +11.8
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +11.9
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +12.8
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +12.9
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.scratch_wdata[43]$_DFF_P_/SI``
     - +13.4
     - ``u_scratch.g_macro[4].u_sram.read_data[49]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +14.1
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +14.2
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_fill.beat_data[3]$_DFF_P_/D``
     - +14.2
     - ``fill_data[3]``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +753.5
     - no path
   * - clk
     - +1285.2
     - +5.7
   * - hclk
     - +1343.2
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
      0.0623    0.0623 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0160    0.0783 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0347    0.1131 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0258    0.1388 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0393    0.1782 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0503    0.2285 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0516    0.2801 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0380    0.3180 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0003    0.3184 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3184   data arrival time

      1.2500    1.2500   max_delay
     -0.0170    1.2330   library setup time
                1.2330   data required time

                1.2330   data required time
               -0.3184   data arrival time
                0.9146   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2439    0.2439   clock network delay (propagated)
      0.0000    0.2439 ^ u_sequencer.u_operand.multiplier[1][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.2439 v input external delay
      0.0006    0.2445 v fill_data[5] (in)
      0.0223    0.2668 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0264    0.2932 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2932   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2777    0.2777   clock network delay (propagated)
      0.0000    0.2777 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2857   clock uncertainty
      0.0000    0.2857   clock reconvergence pessimism
     -0.0019    0.2838   library hold time
                0.2838   data required time

                0.2838   data required time
               -0.2932   data arrival time
                0.0094   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +914.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +916.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +917.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +917.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +917.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +917.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +917.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +919.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +919.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +920.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +9.4
     - ``fill_data[5]``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +9.4
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +9.7
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_regfile.sources[3][27]$_DFFE_PP_/SI``
     - +10.9
     - ``u_sequencer.u_operand.stage[6][2]$_DFF_P_/QN``
   * - ``u_regfile.sources[3][4]$_DFFE_PP_/SI``
     - +11.9
     - ``u_sequencer.u_writer.entry_data[1][102]$_DFFE_PP_/QN``
   * - ``u_step.operand_high[75]$_DFFE_PP_/SI``
     - +12.4
     - ``u_cache.g_macro[11].u_sram.read_data[42]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[58]$_DFFE_PP_/D``
     - +12.8
     - ``u_scratch.g_macro[5].u_sram.read_data[58]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.fma.s3_exponent[8]$_DFF_P_/SI``
     - +13.1
     - ``u_cache.g_macro[11].u_sram.read_data[21]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[54]$_DFFE_PP_/D``
     - +13.3
     - ``u_scratch.g_macro[5].u_sram.read_data[54]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[29]$_DFFE_PP_/D``
     - +13.4
     - ``u_scratch.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +914.6
     - no path
   * - clk
     - +1451.4
     - +9.4
   * - hclk
     - +1495.1
     - +23.4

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
      0.0467    0.0467 ^ u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0112    0.0579 v _127426_/Y (INVx1_ASAP7_75t_R)
      0.0248    0.0827 v _127428_/Y (OR3x1_ASAP7_75t_R)
      0.0176    0.1003 ^ _127431_/Y (AOI21x1_ASAP7_75t_R)
      0.0285    0.1288 ^ fanout2469/Y (BUFx2_ASAP7_75t_L)
      0.0380    0.1667 ^ fanout2466/Y (BUFx2_ASAP7_75t_L)
      0.0391    0.2059 ^ fanout2465/Y (BUFx2_ASAP7_75t_L)
      0.0270    0.2329 ^ _131285_/Y (OA21x2_ASAP7_75t_R)
      0.0004    0.2332 ^ u_ahb.registers.wdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2332   data arrival time

      1.2500    1.2500   max_delay
     -0.0132    1.2368   library setup time
                1.2368   data required time

                1.2368   data required time
               -0.2332   data arrival time
                1.0036   slack (MET)

Worst hold path
---------------

::

   Startpoint: fill_data[5] (input port clocked by clk)
   Endpoint: u_sequencer.u_fill.beat_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1973    0.1973   clock network delay (propagated)
      0.0000    0.1973 ^ u_sequencer.u_fill.term[0][9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.1973 v input external delay
      0.0005    0.1979 v fill_data[5] (in)
      0.0152    0.2131 v input120/Y (BUFx2_ASAP7_75t_L)
      0.0261    0.2391 v u_sequencer.u_fill.beat_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.2391   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2224    0.2224   clock network delay (propagated)
      0.0000    0.2224 ^ u_sequencer.u_fill.beat_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2304   clock uncertainty
      0.0000    0.2304   clock reconvergence pessimism
     -0.0001    0.2303   library hold time
                0.2303   data required time

                0.2303   data required time
               -0.2391   data arrival time
                0.0088   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[25]$_DFFE_PP_/D``
     - +1003.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +1003.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +1004.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[11]$_DFFE_PP_/D``
     - +1004.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +1005.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +1005.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[6]$_DFFE_PP_/D``
     - +1005.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +1006.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +1006.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[30]$_DFFE_PP_/D``
     - +1006.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_fill.beat_data[5]$_DFF_P_/D``
     - +8.8
     - ``fill_data[5]``
   * - ``u_sequencer.u_operand.broadcast_next[9]$_DFFE_PP_/D``
     - +10.1
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[42]$_DFFE_PP_/SI``
     - +10.2
     - ``u_scratch.g_macro[4].u_sram.read_data[11]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[0].u_sram.read_pending$_DFF_P_/SI``
     - +10.3
     - ``u_cache.g_macro[0].u_sram.read_data[38]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_data[51]$_DFFE_PP_/SI``
     - +10.3
     - ``u_scratch.g_macro[4].u_sram.read_data[9]$_DFFE_PP_/QN``
   * - ``u_ahb.registers.address[2]$_DFFE_PP_/SI``
     - +10.4
     - ``u_directory.dir_error$_SDFF_PP0_/QN``
   * - ``u_regfile.sources[4][24]$_DFFE_PP_/SI``
     - +10.5
     - ``u_sequencer.u_operand.stage[3][7]$_DFF_P_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[29]$_DFFE_PP_/D``
     - +10.6
     - ``u_scratch.g_macro[4].u_sram.read_data[29]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +10.6
     - ``u_cache.g_macro[1].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[10].u_sram.read_data[9]$_DFFE_PP_/SI``
     - +10.6
     - ``u_cache.g_macro[8].u_sram.read_data[60]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +1003.6
     - no path
   * - clk
     - +1543.7
     - +8.8
   * - hclk
     - +1585.0
     - +15.2
