========================
Timing of the base level
========================

This file was written by ``scripts/timing_excerpts.py``. Its excerpts are read from the sign-off run
in ``build/signoff/release_11``, for every mode and corner. The worst setup and hold paths are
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
   Endpoint: g_lane[2].u_lane.fma.s2_product_sum[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.3806    0.3806   clock network delay (propagated)
      0.0000    0.3806 ^ u_step.issue$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
      0.0570    0.4376 v u_step.issue$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
      0.0368    0.4744 v fanout6959/Y (BUFx5_ASAP7_75t_SL)
      0.0349    0.5093 v load_slew6961/Y (BUFx12_ASAP7_75t_SL)
      0.0537    0.5630 v wire6960/Y (BUFx12_ASAP7_75t_SL)
      0.0306    0.5936 v fanout6929/Y (BUFx2_ASAP7_75t_SL)
      0.0274    0.6210 v wire6930/Y (BUFx12_ASAP7_75t_SL)
      0.0466    0.6676 ^ _074954_/Y (INVx4_ASAP7_75t_SL)
      0.0343    0.7019 ^ fanout6508/Y (BUFx6f_ASAP7_75t_SL)
      0.0344    0.7363 ^ fanout6502/Y (BUFx3_ASAP7_75t_SL)
      0.0328    0.7692 ^ fanout6501/Y (BUFx4f_ASAP7_75t_SL)
      0.0618    0.8309 ^ _099976_/Y (AO21x1_ASAP7_75t_SL)
      0.0704    0.9013 ^ fanout3285/Y (BUFx2_ASAP7_75t_SL)
      0.0838    0.9851 v _100025_/Y (NOR2x1_ASAP7_75t_SL)
      0.0642    1.0492 v fanout2309/Y (BUFx2_ASAP7_75t_SL)
      0.0400    1.0892 v _101107_/Y (AO21x1_ASAP7_75t_SL)
      0.0341    1.1233 v _101108_/Y (AO21x1_ASAP7_75t_R)
      0.0452    1.1685 v _101110_/Y (AO21x1_ASAP7_75t_R)
      0.0519    1.2204 ^ _101129_/Y (XNOR2x2_ASAP7_75t_R)
      0.0365    1.2569 v _101130_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0522    1.3091 ^ _101193_/Y (XOR2x2_ASAP7_75t_R)
      0.0618    1.3709 v _101194_/Y (XNOR2x2_ASAP7_75t_R)
      0.0321    1.4030 ^ _101223_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0268    1.4298 ^ _101287_/Y (MAJx2_ASAP7_75t_SL)
      0.0341    1.4638 v _107572_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0336    1.4974 ^ _107573_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0219    1.5193 ^ _107574_/Y (AND2x2_ASAP7_75t_SL)
      0.0001    1.5194 ^ g_lane[2].u_lane.fma.s2_product_sum[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                1.5194   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.3309    1.5809   clock network delay (propagated)
      0.0000    1.5809 ^ g_lane[2].u_lane.fma.s2_product_sum[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.5429   clock uncertainty
      0.0160    1.5589   clock reconvergence pessimism
     -0.0231    1.5358   library setup time
                1.5358   data required time

                1.5358   data required time
               -1.5194   data arrival time
                0.0164   slack (MET)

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
      0.2249    0.2249   clock network delay (propagated)
      0.0000    0.2249 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0612    0.2861 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0579    0.3440 ^ scan_hold_398983/Y (HB4xp67_ASAP7_75t_L)
      0.0553    0.3993 ^ scan_hold_108410028/Y (HB4xp67_ASAP7_75t_L)
      0.0208    0.4201 ^ scan_hold_131910263/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4202 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4202   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4019    0.4019   clock network delay (propagated)
      0.0000    0.4019 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4099   clock uncertainty
      0.0000    0.4099   clock reconvergence pessimism
     -0.0036    0.4063   library hold time
                0.4063   data required time

                0.4063   data required time
               -0.4202   data arrival time
                0.0139   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``g_lane[2].u_lane.fma.s2_product_sum[21]$_DFF_P_/D``
     - +16.4
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[7][9]$_DFFE_PP_/D``
     - +16.5
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``u_regfile.sources[0][5]$_DFFE_PP_/D``
     - +17.5
     - ``step_valid``
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +17.6
     - ``step_valid``
   * - ``g_lane[0].u_lane.fma.s2_product_carry[18]$_DFF_P_/D``
     - +17.6
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[24]$_DFF_P_/D``
     - +17.8
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_directory.entry_key[7][2]$_DFFE_PP_/D``
     - +18.1
     - ``u_step.lookup_valid$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.fma.s2_product_sum[22]$_DFF_P_/D``
     - +18.1
     - ``u_step.issue$_SDFF_PP0_/QN``
   * - ``u_regfile.sources[2][8]$_DFFE_PP_/D``
     - +18.3
     - ``step_valid``
   * - ``u_directory.entry_key[9][12]$_DFFE_PP_/D``
     - +18.3
     - ``u_ahb.registers.wdata[14]$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI``
     - +13.9
     - ``u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_pending$_DFF_P_/SI``
     - +18.5
     - ``u_scratch.g_macro[5].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +19.5
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][92]$_DFFE_PP_/D``
     - +19.6
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +20.1
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[41]$_DFFE_PP_/D``
     - +20.2
     - ``u_scratch.g_macro[4].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[1][12]$_DFFE_PP_/D``
     - +20.3
     - ``u_scratch.g_macro[4].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_pending$_DFF_P_/SI``
     - +20.6
     - ``u_scratch.g_macro[5].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[1][76]$_DFFE_PP_/D``
     - +21.0
     - ``u_scratch.g_macro[4].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[0][6]$_DFFE_PP_/SI``
     - +21.1
     - ``u_cache.g_macro[11].u_sram.read_data[16]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +708.3
     - no path
   * - clk
     - +16.4
     - +13.9
   * - hclk
     - +882.5
     - +38.6

func TT
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[116]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2795    0.2795   clock network delay (propagated)
      0.0000    0.2795 ^ u_step.step_a[116]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.9295 v input external delay
      0.0011    0.9306 v state_ready (in)
      0.0226    0.9532 v input168/Y (BUFx3_ASAP7_75t_SL)
      0.0597    1.0129 v _120900_/Y (OA211x2_ASAP7_75t_SL)
      0.0230    1.0359 v _120901_/Y (OA21x2_ASAP7_75t_R)
      0.0238    1.0597 v fanout1363/Y (BUFx2_ASAP7_75t_SL)
      0.0302    1.0899 v wire1364/Y (BUFx12_ASAP7_75t_L)
      0.0417    1.1316 ^ _120902_/Y (INVx1_ASAP7_75t_SL)
      0.0219    1.1535 ^ fanout1193/Y (BUFx3_ASAP7_75t_SL)
      0.0225    1.1760 ^ load_slew1194/Y (BUFx6f_ASAP7_75t_L)
      0.0294    1.2055 ^ fanout1189/Y (BUFx4f_ASAP7_75t_SL)
      0.0342    1.2396 ^ fanout1188/Y (BUFx3_ASAP7_75t_SL)
      0.0315    1.2712 ^ _136523_/Y (AO21x1_ASAP7_75t_R)
      0.0000    1.2712 ^ u_step.state_data[116]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.2712   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.2328    1.4828   clock network delay (propagated)
      0.0000    1.4828 ^ u_step.state_data[116]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.4448   clock uncertainty
      0.0000    1.4448   clock reconvergence pessimism
     -0.0160    1.4288   library setup time
                1.4288   data required time

                1.4288   data required time
               -1.2712   data arrival time
                0.1576   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1803    0.1803   clock network delay (propagated)
      0.0000    0.1803 ^ u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0427    0.2230 ^ u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0201    0.2431 ^ hold10381/Y (BUFx2_ASAP7_75t_R)
      0.0071    0.2502 v _118393_/Y (NAND2x1_ASAP7_75t_R)
      0.0325    0.2827 v _118394_/Y (OA211x2_ASAP7_75t_R)
      0.0230    0.3056 ^ _118395_/Y (AOI21x1_ASAP7_75t_R)
      0.0160    0.3217 v _139873_/Y (AOI21x1_ASAP7_75t_R)
      0.0000    0.3217 v u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3217   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2933    0.2933   clock network delay (propagated)
      0.0000    0.2933 ^ u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3013   clock uncertainty
      0.0000    0.3013   clock reconvergence pessimism
      0.0053    0.3066   library hold time
                0.3066   data required time

                0.3066   data required time
               -0.3217   data arrival time
                0.0151   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[116]$_DFFE_PP_/D``
     - +157.6
     - ``state_ready``
   * - ``u_step.state_data[109]$_DFFE_PP_/D``
     - +158.4
     - ``state_ready``
   * - ``u_step.state_data[125]$_DFFE_PP_/D``
     - +158.7
     - ``state_ready``
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +158.7
     - ``step_valid``
   * - ``u_step.state_data[63]$_DFFE_PP_/D``
     - +158.8
     - ``state_ready``
   * - ``u_step.state_data[47]$_DFFE_PP_/D``
     - +158.8
     - ``state_ready``
   * - ``u_step.state_data[123]$_DFFE_PP_/D``
     - +158.8
     - ``state_ready``
   * - ``u_step.state_data[127]$_DFFE_PP_/D``
     - +159.0
     - ``state_ready``
   * - ``u_step.state_data[100]$_DFFE_PP_/D``
     - +159.0
     - ``state_ready``
   * - ``u_step.state_data[119]$_DFFE_PP_/D``
     - +159.1
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +15.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +15.2
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[55]$_DFFE_PP_/D``
     - +15.5
     - ``u_scratch.g_macro[4].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +15.7
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_data[10]$_DFFE_PP_/SI``
     - +15.9
     - ``u_cache.g_macro[6].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[23]$_DFFE_PP_/D``
     - +15.9
     - ``u_scratch.g_macro[5].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[41]$_DFFE_PP_/D``
     - +16.1
     - ``u_scratch.g_macro[4].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +16.1
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``g_lane[0].u_lane.fma.s4_mantissa[17]$_DFF_P_/SI``
     - +16.2
     - ``u_sequencer.u_fill.low_part[1][138]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][92]$_DFFE_PP_/D``
     - +16.3
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +863.5
     - no path
   * - clk
     - +157.6
     - +15.1
   * - hclk
     - +1016.2
     - +22.8

func FF
=======

Worst setup path
----------------

::

   Startpoint: state_ready (input port clocked by clk)
   Endpoint: u_step.state_data[116]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2249    0.2249   clock network delay (propagated)
      0.0000    0.2249 ^ g_lane[3].u_lane.saved_sum[0][19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.6500    0.8749 v input external delay
      0.0009    0.8758 v state_ready (in)
      0.0164    0.8922 v input168/Y (BUFx3_ASAP7_75t_SL)
      0.0527    0.9449 v _120900_/Y (OA211x2_ASAP7_75t_SL)
      0.0168    0.9617 v _120901_/Y (OA21x2_ASAP7_75t_R)
      0.0184    0.9802 v fanout1363/Y (BUFx2_ASAP7_75t_SL)
      0.0231    1.0033 v wire1364/Y (BUFx12_ASAP7_75t_L)
      0.0393    1.0426 ^ _120902_/Y (INVx1_ASAP7_75t_SL)
      0.0170    1.0595 ^ fanout1193/Y (BUFx3_ASAP7_75t_SL)
      0.0170    1.0765 ^ load_slew1194/Y (BUFx6f_ASAP7_75t_L)
      0.0240    1.1005 ^ fanout1189/Y (BUFx4f_ASAP7_75t_SL)
      0.0280    1.1286 ^ fanout1188/Y (BUFx3_ASAP7_75t_SL)
      0.0245    1.1530 ^ _136523_/Y (AO21x1_ASAP7_75t_R)
      0.0001    1.1531 ^ u_step.state_data[116]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                1.1531   data arrival time

      1.2500    1.2500   clock clk (rise edge)
      0.0000    1.2500   clock source latency
      0.1844    1.4344   clock network delay (propagated)
      0.0000    1.4344 ^ u_step.state_data[116]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0380    1.3964   clock uncertainty
      0.0000    1.3964   clock reconvergence pessimism
     -0.0128    1.3836   library setup time
                1.3836   data required time

                1.3836   data required time
               -1.1531   data arrival time
                0.2305   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_step.operand_high[124]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1368    0.1368   clock network delay (propagated)
      0.0000    0.1368 ^ u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0295    0.1663 ^ u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0137    0.1800 ^ hold10445/Y (BUFx2_ASAP7_75t_R)
      0.0055    0.1855 v _111895_/Y (INVx1_ASAP7_75t_R)
      0.0138    0.1993 v _111897_/Y (AO21x1_ASAP7_75t_R)
      0.0220    0.2214 v _111901_/Y (AO21x1_ASAP7_75t_R)
      0.0223    0.2437 v _124203_/Y (OA21x2_ASAP7_75t_R)
      0.0001    0.2438 v u_step.operand_high[124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2438   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2204    0.2204   clock network delay (propagated)
      0.0000    0.2204 ^ u_step.operand_high[124]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2284   clock uncertainty
      0.0000    0.2284   clock reconvergence pessimism
      0.0053    0.2337   library hold time
                0.2337   data required time

                0.2337   data required time
               -0.2438   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.state_data[116]$_DFFE_PP_/D``
     - +230.5
     - ``state_ready``
   * - ``u_step.state_data[109]$_DFFE_PP_/D``
     - +231.6
     - ``state_ready``
   * - ``u_regfile.sources[2][18]$_DFFE_PP_/D``
     - +231.7
     - ``step_valid``
   * - ``u_step.state_data[125]$_DFFE_PP_/D``
     - +231.8
     - ``state_ready``
   * - ``u_step.state_data[63]$_DFFE_PP_/D``
     - +231.8
     - ``state_ready``
   * - ``u_step.state_data[123]$_DFFE_PP_/D``
     - +231.8
     - ``state_ready``
   * - ``u_step.state_data[119]$_DFFE_PP_/D``
     - +232.0
     - ``state_ready``
   * - ``u_step.state_data[47]$_DFFE_PP_/D``
     - +232.3
     - ``state_ready``
   * - ``u_step.state_data[39]$_DFFE_PP_/D``
     - +232.4
     - ``state_ready``
   * - ``u_step.state_data[127]$_DFFE_PP_/D``
     - +232.4
     - ``state_ready``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.operand_high[124]$_DFFE_PP_/D``
     - +10.0
     - ``u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI``
     - +10.6
     - ``u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +10.7
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +10.7
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_cache.select_1[2][0]$_DFF_P_/SI``
     - +10.9
     - ``g_lane[2].u_lane.fma.s2_product_sum[52]$_DFF_P_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[35]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[15].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +11.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +11.1
     - ``u_cache.g_macro[1].u_sram.read_data[1]$_DFFE_PP_/QN``
   * - ``u_cache.macro_address[1][4]$_DFFE_PP_/SI``
     - +11.2
     - ``u_step.slot[3]$_DFF_P_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +943.9
     - no path
   * - clk
     - +230.5
     - +10.0
   * - hclk
     - +1087.9
     - +14.3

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
      0.0825    0.0825 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0620    0.1445 v _124075_/Y (OR3x1_ASAP7_75t_R)
      0.0419    0.1864 ^ _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0587    0.2451 ^ fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0589    0.3040 ^ fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0600    0.3639 ^ fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0692    0.4332 ^ fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0491    0.4823 v _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0408    0.5231 v _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.5232 v u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.5232   data arrival time

      1.2500    1.2500   max_delay
     -0.0185    1.2315   library setup time
                1.2315   data required time

                1.2315   data required time
               -0.5232   data arrival time
                0.7083   slack (MET)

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
      0.2249    0.2249   clock network delay (propagated)
      0.0000    0.2249 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0612    0.2861 ^ u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0579    0.3440 ^ scan_hold_398983/Y (HB4xp67_ASAP7_75t_L)
      0.0553    0.3993 ^ scan_hold_108410028/Y (HB4xp67_ASAP7_75t_L)
      0.0208    0.4201 ^ scan_hold_131910263/Y (BUFx2_ASAP7_75t_L)
      0.0000    0.4202 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                0.4202   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.4019    0.4019   clock network delay (propagated)
      0.0000    0.4019 ^ u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.4099   clock uncertainty
      0.0000    0.4099   clock reconvergence pessimism
     -0.0036    0.4063   library hold time
                0.4063   data required time

                0.4063   data required time
               -0.4202   data arrival time
                0.0139   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +708.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +727.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +730.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +732.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +735.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +736.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +737.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +737.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +739.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +740.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.scratch_wdata[121]$_DFF_P_/SI``
     - +13.9
     - ``u_scratch.g_macro[4].u_sram.read_data[19]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[3].u_sram.read_pending$_DFF_P_/SI``
     - +18.5
     - ``u_scratch.g_macro[5].u_sram.read_data[17]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +19.5
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][92]$_DFFE_PP_/D``
     - +19.6
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +20.1
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[41]$_DFFE_PP_/D``
     - +20.2
     - ``u_scratch.g_macro[4].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[1][12]$_DFFE_PP_/D``
     - +20.3
     - ``u_scratch.g_macro[4].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_pending$_DFF_P_/SI``
     - +20.6
     - ``u_scratch.g_macro[5].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[1][76]$_DFFE_PP_/D``
     - +21.0
     - ``u_scratch.g_macro[4].u_sram.read_data[44]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.saved_sum[0][6]$_DFFE_PP_/SI``
     - +21.1
     - ``u_cache.g_macro[11].u_sram.read_data[16]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +708.3
     - no path
   * - clk
     - +1364.0
     - +13.9
   * - hclk
     - +1348.1
     - +38.6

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
      0.0571    0.0571 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0418    0.0989 v _124075_/Y (OR3x1_ASAP7_75t_R)
      0.0271    0.1260 ^ _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0394    0.1654 ^ fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0412    0.2066 ^ fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0419    0.2486 ^ fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0476    0.2962 ^ fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0330    0.3292 v _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0277    0.3569 v _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.3570 v u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3570   data arrival time

      1.2500    1.2500   max_delay
     -0.0110    1.2390   library setup time
                1.2390   data required time

                1.2390   data required time
               -0.3570   data arrival time
                0.8820   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1803    0.1803   clock network delay (propagated)
      0.0000    0.1803 ^ u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0427    0.2230 ^ u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0201    0.2431 ^ hold10381/Y (BUFx2_ASAP7_75t_R)
      0.0071    0.2502 v _118393_/Y (NAND2x1_ASAP7_75t_R)
      0.0325    0.2827 v _118394_/Y (OA211x2_ASAP7_75t_R)
      0.0230    0.3056 ^ _118395_/Y (AOI21x1_ASAP7_75t_R)
      0.0160    0.3217 v _139873_/Y (AOI21x1_ASAP7_75t_R)
      0.0000    0.3217 v u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.3217   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2933    0.2933   clock network delay (propagated)
      0.0000    0.2933 ^ u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.3013   clock uncertainty
      0.0000    0.3013   clock reconvergence pessimism
      0.0053    0.3066   library hold time
                0.3066   data required time

                0.3066   data required time
               -0.3217   data arrival time
                0.0151   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +882.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +895.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +897.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +898.3
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +899.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +899.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +900.1
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +901.2
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +901.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +902.4
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +15.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +15.2
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[55]$_DFFE_PP_/D``
     - +15.5
     - ``u_scratch.g_macro[4].u_sram.read_data[55]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[35]$_DFFE_PP_/D``
     - +15.7
     - ``u_scratch.g_macro[5].u_sram.read_data[35]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[4].u_sram.read_data[10]$_DFFE_PP_/SI``
     - +15.9
     - ``u_cache.g_macro[6].u_sram.read_data[2]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[23]$_DFFE_PP_/D``
     - +15.9
     - ``u_scratch.g_macro[5].u_sram.read_data[23]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[41]$_DFFE_PP_/D``
     - +16.1
     - ``u_scratch.g_macro[4].u_sram.read_data[41]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][28]$_DFFE_PP_/D``
     - +16.1
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``
   * - ``g_lane[0].u_lane.fma.s4_mantissa[17]$_DFF_P_/SI``
     - +16.2
     - ``u_sequencer.u_fill.low_part[1][138]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.multiplier[0][92]$_DFFE_PP_/D``
     - +16.3
     - ``u_scratch.g_macro[4].u_sram.read_data[28]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +882.0
     - no path
   * - clk
     - +1519.7
     - +15.1
   * - hclk
     - +1504.7
     - +22.8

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
      0.0428    0.0428 v u_ahb.slave.request_tag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0200    0.0628 ^ _124074_/Y (NAND2x1_ASAP7_75t_R)
      0.0180    0.0809 v _124077_/Y (AOI21x1_ASAP7_75t_R)
      0.0283    0.1092 v fanout1983/Y (BUFx2_ASAP7_75t_L)
      0.0322    0.1414 v fanout1982/Y (BUFx2_ASAP7_75t_L)
      0.0322    0.1737 v fanout1981/Y (BUFx2_ASAP7_75t_L)
      0.0354    0.2091 v fanout1980/Y (BUFx2_ASAP7_75t_L)
      0.0293    0.2384 ^ _130934_/Y (NAND2x1_ASAP7_75t_R)
      0.0210    0.2594 ^ _130935_/Y (OA21x2_ASAP7_75t_R)
      0.0000    0.2594 ^ u_ahb.registers.wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2594   data arrival time

      1.2500    1.2500   max_delay
     -0.0127    1.2373   library setup time
                1.2373   data required time

                1.2373   data required time
               -0.2594   data arrival time
                0.9779   slack (MET)

Worst hold path
---------------

::

   Startpoint: u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_step.operand_high[124]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

       Delay      Time   Description
      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.1368    0.1368   clock network delay (propagated)
      0.0000    0.1368 ^ u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0295    0.1663 ^ u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0137    0.1800 ^ hold10445/Y (BUFx2_ASAP7_75t_R)
      0.0055    0.1855 v _111895_/Y (INVx1_ASAP7_75t_R)
      0.0138    0.1993 v _111897_/Y (AO21x1_ASAP7_75t_R)
      0.0220    0.2214 v _111901_/Y (AO21x1_ASAP7_75t_R)
      0.0223    0.2437 v _124203_/Y (OA21x2_ASAP7_75t_R)
      0.0001    0.2438 v u_step.operand_high[124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                0.2438   data arrival time

      0.0000    0.0000   clock clk (rise edge)
      0.0000    0.0000   clock source latency
      0.2204    0.2204   clock network delay (propagated)
      0.0000    0.2204 ^ u_step.operand_high[124]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2284   clock uncertainty
      0.0000    0.2284   clock reconvergence pessimism
      0.0053    0.2337   library hold time
                0.2337   data required time

                0.2337   data required time
               -0.2438   data arrival time
                0.0100   slack (MET)

Worst setup endpoints
---------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_ahb.registers.wdata[29]$_DFFE_PP_/D``
     - +977.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[3]$_DFFE_PP_/D``
     - +986.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[20]$_DFFE_PP_/D``
     - +987.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[17]$_DFFE_PP_/D``
     - +988.6
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[22]$_DFFE_PP_/D``
     - +989.7
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[19]$_DFFE_PP_/D``
     - +989.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[24]$_DFFE_PP_/D``
     - +990.0
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[27]$_DFFE_PP_/D``
     - +991.5
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[23]$_DFFE_PP_/D``
     - +991.8
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``
   * - ``u_ahb.registers.wdata[26]$_DFFE_PP_/D``
     - +992.9
     - ``u_ahb.slave.request_tag$_DFFE_PP_/QN``

Worst hold endpoints
--------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Startpoint
   * - ``u_step.operand_high[124]$_DFFE_PP_/D``
     - +10.0
     - ``u_cache.g_macro[12].u_sram.read_data[60]$_DFFE_PP_/QN``
   * - ``u_scratch.g_macro[5].u_sram.read_data[29]$_DFFE_PP_/SI``
     - +10.6
     - ``u_scratch.g_macro[4].u_sram.read_data[33]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[62]$_DFFE_PP_/SI``
     - +10.7
     - ``u_cache.g_macro[2].u_sram.read_data[62]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[15]$_DFFE_PP_/D``
     - +10.7
     - ``u_scratch.g_macro[4].u_sram.read_data[15]$_DFFE_PP_/QN``
   * - ``u_cache.select_1[2][0]$_DFF_P_/SI``
     - +10.9
     - ``g_lane[2].u_lane.fma.s2_product_sum[52]$_DFF_P_/QN``
   * - ``u_cache.g_macro[12].u_sram.read_data[35]$_DFFE_PP_/SI``
     - +10.9
     - ``u_cache.g_macro[15].u_sram.read_data[31]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_operand.broadcast_next[8]$_DFFE_PP_/D``
     - +11.1
     - ``u_scratch.g_macro[4].u_sram.read_data[8]$_DFFE_PP_/QN``
   * - ``u_cache.g_macro[1].u_sram.read_pending$_DFF_P_/SI``
     - +11.1
     - ``u_cache.g_macro[1].u_sram.read_data[1]$_DFFE_PP_/QN``
   * - ``u_cache.macro_address[1][4]$_DFFE_PP_/SI``
     - +11.2
     - ``u_step.slot[3]$_DFF_P_/QN``
   * - ``u_cache.g_macro[3].u_sram.read_data[56]$_DFFE_PP_/SI``
     - +11.2
     - ``u_cache.g_macro[2].u_sram.read_data[56]$_DFFE_PP_/QN``

Worst slack by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup (ps)
     - Hold (ps)
   * - path delay
     - +977.9
     - no path
   * - clk
     - +1606.1
     - +10.0
   * - hclk
     - +1592.3
     - +14.3
