Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, in func mode at SS, TT and FF and in
shift mode at SS and FF, against the top's constraints of the mode. The register-file SRAMs keep the
derate that exu_thread's constraints of the same mode give them. Each partition is also timed alone
with its own constraints of the mode and corner for the comparison.

The runs started between 2026-12-24 15:40 UTC and 2026-12-24 15:55 UTC, on these final layouts:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/exu_exec/final/exu_exec.spef``
     - ``909603c453252be5afcd489e2ab5d556``
   * - ``build/exu_exec/final/exu_exec.v``
     - ``ba0f57ac0867ba60d225feeb5d16532b``
   * - ``build/exu_thread/final/exu_thread.spef``
     - ``2ba98e7c33bc5d821e4a8e7136c1d516``
   * - ``build/exu_thread/final/exu_thread.v``
     - ``6161688997e8abd5f942d7dd89038f6b``
   * - ``build/exu_top/final/exu_top.spef``
     - ``a315866bfa5007adb2437052805d530a``
   * - ``build/exu_top/final/exu_top.v``
     - ``7d23ee23afcbc00ad1cac98fcdba75c3``

The derate lines taken from the thread's constraints were these::

    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

The first table gives the worst slack over the instances of each boundary class of the partitions'
port budgets, with the instance where it occurs. The reports at the end give the worst setup and hold
path of each class in the run where its margin is least, cut to the launch, every crossing of a
partition boundary, the capture and the slack. Lines left out are marked with an ellipsis. The other
runs' paths are in their logs and are not copied here.

.. list-table:: Worst slack over the instances of each class, in ps
   :header-rows: 1

   * - class
     - setup, func, SS
     - hold, func, SS
     - setup, func, TT
     - hold, func, TT
     - setup, func, FF
     - hold, func, FF
     - setup, shift, SS
     - hold, shift, SS
     - setup, shift, FF
     - hold, shift, FF
   * - Issue loop out
     - 283.4 (u_thread0)
     - 176.4 (u_thread1)
     - 550.5 (u_thread2)
     - 117.1 (u_thread1)
     - 673.4 (u_thread2)
     - 83.2 (u_thread1)
     - 9033.4 (u_thread0)
     - 176.4 (u_thread1)
     - 9423.4 (u_thread2)
     - 83.2 (u_thread1)
   * - Issue loop in
     - 283.4 (u_thread0)
     - 234.4 (u_thread3)
     - 550.5 (u_thread0)
     - 169.3 (u_thread3)
     - 673.4 (u_thread0)
     - 133.5 (u_thread3)
     - 9033.4 (u_thread0)
     - 234.4 (u_thread3)
     - 9423.4 (u_thread0)
     - 133.5 (u_thread3)
   * - Writeback in
     - 238.1 (u_thread2)
     - 166.7 (u_thread1)
     - 522.7 (u_thread2)
     - 123.6 (u_thread1)
     - 678.8 (u_thread2)
     - 84.0 (u_thread2)
     - 8988.1 (u_thread2)
     - 166.7 (u_thread1)
     - 9428.8 (u_thread2)
     - 84.0 (u_thread2)
   * - Registered inputs of the thread
     - 266.3 (u_thread1)
     - 58.1 (u_thread0)
     - 392.5 (u_thread1)
     - 35.0 (u_thread0)
     - 464.5 (u_thread1)
     - 19.6 (u_thread0)
     - 5514.4 (u_thread1)
     - 59.7 (u_thread0)
     - 5714.5 (u_thread1)
     - 19.6 (u_thread0)
   * - Registered outputs of the thread
     - 172.9 (u_thread0)
     - 119.8 (u_thread2)
     - 312.9 (u_thread0)
     - 85.4 (u_thread2)
     - 389.0 (u_thread0)
     - 64.4 (u_thread2)
     - 5621.2 (u_thread1)
     - 119.8 (u_thread2)
     - 5789.0 (u_thread3)
     - 64.4 (u_thread2)
   * - Registered inputs of exu_exec
     - 297.1 (u_exec)
     - 80.5 (u_exec)
     - 539.9 (u_exec)
     - 59.1 (u_exec)
     - 576.6 (u_exec)
     - 43.1 (u_exec)
     - 5728.5 (u_exec)
     - 82.1 (u_exec)
     - 5826.6 (u_exec)
     - 43.1 (u_exec)
   * - Registered outputs of exu_exec
     - 125.9 (u_exec)
     - 86.2 (u_exec)
     - 436.7 (u_exec)
     - 59.1 (u_exec)
     - 504.3 (u_exec)
     - 44.3 (u_exec)
     - 5656.2 (u_exec)
     - 86.2 (u_exec)
     - 5804.3 (u_exec)
     - 44.3 (u_exec)
   * - East inputs of exu_exec
     - 126.0 (u_exec)
     - 41.8 (u_exec)
     - 244.6 (u_exec)
     - 26.8 (u_exec)
     - 311.4 (u_exec)
     - 15.9 (u_exec)
     - 5524.1 (u_exec)
     - 43.4 (u_exec)
     - 5711.4 (u_exec)
     - 15.9 (u_exec)
   * - East outputs of exu_exec
     - 414.1 (u_exec)
     - 148.8 (u_exec)
     - 495.4 (u_exec)
     - 97.5 (u_exec)
     - 536.7 (u_exec)
     - 70.9 (u_exec)
     - 5726.0 (u_exec)
     - 147.2 (u_exec)
     - 5846.7 (u_exec)
     - 70.9 (u_exec)

.. list-table:: Worst slack at the registers of each instance, timed alone and flat, in ps
   :header-rows: 1

   * - run
     - instance
     - level
     - setup alone
     - hold alone
     - setup flat
     - hold flat
   * - func, SS
     - exu_top
     - exu_top
     - -
     - -
     - 55.0
     - 29.8
   * - func, SS
     - u_exec
     - exu_exec
     - 62.1
     - 29.2
     - 62.1
     - 29.2
   * - func, SS
     - u_thread0
     - exu_thread
     - 14.4
     - 28.1
     - 160.2
     - 29.3
   * - func, SS
     - u_thread1
     - exu_thread
     - 14.4
     - 28.1
     - 160.2
     - 29.3
   * - func, SS
     - u_thread2
     - exu_thread
     - 14.4
     - 28.1
     - 160.2
     - 29.3
   * - func, SS
     - u_thread3
     - exu_thread
     - 14.4
     - 28.1
     - 160.2
     - 29.3
   * - func, TT
     - exu_top
     - exu_top
     - -
     - -
     - 104.7
     - 19.0
   * - func, TT
     - u_exec
     - exu_exec
     - 113.8
     - 16.8
     - 244.6
     - 18.6
   * - func, TT
     - u_thread0
     - exu_thread
     - 72.3
     - 17.8
     - 438.5
     - 18.1
   * - func, TT
     - u_thread1
     - exu_thread
     - 72.3
     - 17.8
     - 392.5
     - 18.1
   * - func, TT
     - u_thread2
     - exu_thread
     - 72.3
     - 17.8
     - 419.6
     - 18.1
   * - func, TT
     - u_thread3
     - exu_thread
     - 72.3
     - 17.8
     - 393.2
     - 18.1
   * - func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 128.1
     - 11.4
   * - func, FF
     - u_exec
     - exu_exec
     - 139.3
     - 9.5
     - 311.4
     - 11.1
   * - func, FF
     - u_thread0
     - exu_thread
     - 103.7
     - 9.3
     - 500.5
     - 10.7
   * - func, FF
     - u_thread1
     - exu_thread
     - 103.7
     - 9.3
     - 464.5
     - 10.7
   * - func, FF
     - u_thread2
     - exu_thread
     - 103.7
     - 9.3
     - 485.2
     - 10.7
   * - func, FF
     - u_thread3
     - exu_thread
     - 103.7
     - 9.3
     - 465.2
     - 10.7
   * - shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5767.5
     - 29.8
   * - shift, SS
     - u_exec
     - exu_exec
     - 5593.4
     - 29.2
     - 5524.1
     - 29.2
   * - shift, SS
     - u_thread0
     - exu_thread
     - 5463.4
     - 27.6
     - 5601.5
     - 29.3
   * - shift, SS
     - u_thread1
     - exu_thread
     - 5463.4
     - 27.6
     - 5514.4
     - 29.3
   * - shift, SS
     - u_thread2
     - exu_thread
     - 5463.4
     - 27.6
     - 5562.5
     - 29.3
   * - shift, SS
     - u_thread3
     - exu_thread
     - 5463.4
     - 27.6
     - 5515.0
     - 29.3
   * - shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5844.9
     - 11.4
   * - shift, FF
     - u_exec
     - exu_exec
     - 5754.7
     - 8.8
     - 5711.4
     - 11.1
   * - shift, FF
     - u_thread0
     - exu_thread
     - 5662.3
     - 9.1
     - 5750.5
     - 11.3
   * - shift, FF
     - u_thread1
     - exu_thread
     - 5662.3
     - 9.1
     - 5714.5
     - 11.3
   * - shift, FF
     - u_thread2
     - exu_thread
     - 5662.3
     - 9.1
     - 5735.2
     - 11.3
   * - shift, FF
     - u_thread3
     - exu_thread
     - 5662.3
     - 9.1
     - 5715.2
     - 11.3

exu_top is not timed alone here, so its columns of slack alone show a dash.

.. list-table:: Worst slack of the paths from and into the register-file SRAMs, flat, in ps
   :header-rows: 1

   * - run
     - read setup
     - read hold
     - write setup
     - write hold
   * - func, SS
     - 212.8
     - 214.0
     - 238.1
     - 85.1
   * - func, TT
     - 438.5
     - 206.8
     - 522.7
     - 44.8
   * - func, FF
     - 561.8
     - 200.5
     - 678.8
     - 20.5
   * - shift, SS
     - 8962.8
     - 214.0
     - 8988.1
     - 85.1
   * - shift, FF
     - 9311.8
     - 200.5
     - 9428.8
     - 20.5

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     317.9  317.9   clock network delay (propagated)
       0.0  317.9 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      34.9  448.8 ^ u_thread0/output1101/Y (BUFx2_ASAP7_75t_L)
      39.3  488.2 ^ rebuffer1963/Y (BUFx2_ASAP7_75t_L)
       ...
      68.1 1007.6 ^ max_length9364/Y (BUFx3_ASAP7_75t_L)
      34.2 1041.8 ^ u_thread0/input995/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1216.3 v u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
           1216.3   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     270.2 1520.2   clock network delay (propagated)
     -35.0 1485.2   clock uncertainty
      27.1 1512.3   clock reconvergence pessimism
           1512.3 ^ u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
     -12.6 1499.7   library setup time
           1499.7   data required time
    -------------------------------------------------------
           1499.7   data required time
           -1216.3   data arrival time
    -------------------------------------------------------
            283.4   slack (MET)

Issue loop out, hold, func, FF, worst at ``u_thread1``::

    Startpoint: u_thread1/u_ibuf.head[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pick.mem_full$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     169.8  169.8   clock network delay (propagated)
       0.0  169.8 ^ u_thread1/u_ibuf.head[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      18.4  232.3 ^ u_thread1/output1094/Y (BUFx2_ASAP7_75t_L)
      14.5  246.8 ^ _23008_/Y (AO332x1_ASAP7_75t_L)
       ...
       0.1  293.6 v u_pick.mem_full$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L)
            293.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     204.5  204.5   clock network delay (propagated)
       8.0  212.5   clock uncertainty
      -8.4  204.1   clock reconvergence pessimism
            204.1 ^ u_pick.mem_full$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
       6.4  210.5   library hold time
            210.5   data required time
    -------------------------------------------------------
            210.5   data required time
           -293.6   data arrival time
    -------------------------------------------------------
             83.2   slack (MET)

Issue loop in, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     317.9  317.9   clock network delay (propagated)
       0.0  317.9 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      34.9  448.8 ^ u_thread0/output1101/Y (BUFx2_ASAP7_75t_L)
      39.3  488.2 ^ rebuffer1963/Y (BUFx2_ASAP7_75t_L)
       ...
      68.1 1007.6 ^ max_length9364/Y (BUFx3_ASAP7_75t_L)
      34.2 1041.8 ^ u_thread0/input995/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1216.3 v u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
           1216.3   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     270.2 1520.2   clock network delay (propagated)
     -35.0 1485.2   clock uncertainty
      27.1 1512.3   clock reconvergence pessimism
           1512.3 ^ u_thread0/u_ibuf.read_select[20]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
     -12.6 1499.7   library setup time
           1499.7   data required time
    -------------------------------------------------------
           1499.7   data required time
           -1216.3   data arrival time
    -------------------------------------------------------
            283.4   slack (MET)

Issue loop in, hold, func, FF, worst at ``u_thread3``::

    Startpoint: u_pick.precedes[11]$_SDFF_PP1_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread3/u_ibuf.head[274]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     179.6  179.6   clock network delay (propagated)
       0.0  179.6 ^ u_pick.precedes[11]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      21.8  270.4 ^ rebuffer4070/Y (BUFx4_ASAP7_75t_L)
      22.9  293.3 ^ u_thread3/input994/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0  337.4 v u_thread3/u_ibuf.head[274]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            337.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     197.3  197.3   clock network delay (propagated)
       8.0  205.3   clock uncertainty
      -8.4  197.0   clock reconvergence pessimism
            197.0 ^ u_thread3/u_ibuf.head[274]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  203.8   library hold time
            203.8   data required time
    -------------------------------------------------------
            203.8   data required time
           -337.4   data arrival time
    -------------------------------------------------------
            133.5   slack (MET)

Writeback in, setup, func, SS, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_data[65]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[1].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     326.0  326.0   clock network delay (propagated)
       0.0  326.0 ^ u_writeback.wb_data[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      59.3  778.1 ^ load_slew9142/Y (BUFx3_ASAP7_75t_L)
      52.3  830.4 ^ u_thread2/input1025/Y (BUFx2_ASAP7_75t_L)
       ...
       4.0 1225.5 v u_thread2/u_regfile.g_copy[1].u_sram.u_macro/wdata_in[1] (fakeregfile_32x46)
           1225.5   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     285.6 1535.6   clock network delay (propagated)
     -35.0 1500.6   clock uncertainty
      13.0 1513.5   clock reconvergence pessimism
           1513.5 ^ u_thread2/u_regfile.g_copy[1].u_sram.u_macro/wclk (fakeregfile_32x46)
     -50.0 1463.5   library setup time
           1463.5   data required time
    -------------------------------------------------------
           1463.5   data required time
           -1225.5   data arrival time
    -------------------------------------------------------
            238.1   slack (MET)

Writeback in, hold, func, FF, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_flip[95]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[0].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     180.6  180.6   clock network delay (propagated)
       0.0  180.6 ^ u_writeback.wb_flip[95]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      11.7  224.7 ^ _16608_/Y (INVx1_ASAP7_75t_L)
      13.6  238.3 ^ u_thread2/input1054/Y (BUFx2_ASAP7_75t_L)
       ...
       0.8  343.5 ^ u_thread2/u_regfile.g_copy[0].u_sram.u_macro/wdata_in[17] (fakeregfile_32x46)
            343.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     209.9  209.9   clock network delay (propagated)
       8.0  217.9   clock uncertainty
      -8.4  209.5   clock reconvergence pessimism
            209.5 ^ u_thread2/u_regfile.g_copy[0].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  259.5   library hold time
            259.5   data required time
    -------------------------------------------------------
            259.5   data required time
           -343.5   data arrival time
    -------------------------------------------------------
             84.0   slack (MET)

Registered inputs of the thread, setup, func, SS, worst at ``u_thread1``::

    Startpoint: fe_op0[53] (input port clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.arrival_op[53]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     313.9  313.9   clock network delay (propagated)
     500.0  813.9 ^ input external delay
       1.2  815.1 ^ fe_op0[53] (in)
       ...
      55.8 1092.2 ^ rebuffer6119/Y (BUFx3_ASAP7_75t_L)
      58.3 1150.4 ^ u_thread1/input879/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0 1199.4 ^ u_thread1/u_ibuf.arrival_op[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1199.4   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     273.0 1523.0   clock network delay (propagated)
     -35.0 1488.0   clock uncertainty
       0.0 1488.0   clock reconvergence pessimism
           1488.0 ^ u_thread1/u_ibuf.arrival_op[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -22.3 1465.7   library setup time
           1465.7   data required time
    -------------------------------------------------------
           1465.7   data required time
           -1199.4   data arrival time
    -------------------------------------------------------
            266.3   slack (MET)

Registered inputs of the thread, hold, func, FF, worst at ``u_thread0``::

    Startpoint: fe_op0[5] (input port clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.arrival_op[5]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.7  175.7   clock network delay (propagated)
       0.0  175.7 v input external delay
       0.5  176.2 v fe_op0[5] (in)
      14.9  191.2 v input7474/Y (BUFx2_ASAP7_75t_L)
      14.9  206.0 v u_thread0/input886/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1  239.4 v u_thread0/u_ibuf.arrival_op[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            239.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     205.0  205.0   clock network delay (propagated)
       8.0  213.0   clock uncertainty
       0.0  213.0   clock reconvergence pessimism
            213.0 ^ u_thread0/u_ibuf.arrival_op[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  219.8   library hold time
            219.8   data required time
    -------------------------------------------------------
            219.8   data required time
           -239.4   data arrival time
    -------------------------------------------------------
             19.6   slack (MET)

Registered outputs of the thread, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_ibuf.g_entry[17].fields[54]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[0] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     315.9  315.9   clock network delay (propagated)
       0.0  315.9 ^ u_thread0/u_ibuf.g_entry[17].fields[54]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       ...
      39.1  459.2 v u_thread0/output1441/Y (BUFx3_ASAP7_75t_SL)
      57.8  517.0 v max_length8403/Y (BUFx3_ASAP7_75t_L)
       ...
       1.0  806.0 v scan_out[0] (out)
            806.0   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     313.9 1563.9   clock network delay (propagated)
     -35.0 1528.9   clock uncertainty
       0.0 1528.9   clock reconvergence pessimism
           1528.9 ^ u_thread0/u_control.reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -550.0  978.9   output external delay
            978.9   data required time
    -------------------------------------------------------
            978.9   data required time
           -806.0   data arrival time
    -------------------------------------------------------
            172.9   slack (MET)

Registered outputs of the thread, hold, func, FF, worst at ``u_thread2``::

    Startpoint: u_thread2/u_control.redir_pc[25]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_redirect_merge.pending_target[89]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.5  175.5   clock network delay (propagated)
       0.0  175.5 ^ u_thread2/u_control.redir_pc[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.6  227.0 v u_thread2/output1424/Y (BUFx2_ASAP7_75t_SL)
      20.9  247.9 v max_length8209/Y (BUFx5_ASAP7_75t_L)
       ...
       0.1  276.2 v u_redirect_merge.pending_target[89]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            276.2   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     205.5  205.5   clock network delay (propagated)
       8.0  213.5   clock uncertainty
      -8.4  205.1   clock reconvergence pessimism
            205.1 ^ u_redirect_merge.pending_target[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  211.8   library hold time
            211.8   data required time
    -------------------------------------------------------
            211.8   data required time
           -276.2   data arrival time
    -------------------------------------------------------
             64.4   slack (MET)

Registered inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[1][43]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     327.6  327.6   clock network delay (propagated)
       0.0  327.6 ^ u_crossbar.slot_tid[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      34.2 1105.8 ^ _15810_/Y (INVx1_ASAP7_75t_L)
      37.7 1143.5 ^ u_exec/input663/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0 1199.4 ^ u_exec/op_q[1][43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1199.4   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     286.6 1536.6   clock network delay (propagated)
     -35.0 1501.6   clock uncertainty
      16.8 1518.4   clock reconvergence pessimism
           1518.4 ^ u_exec/op_q[1][43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -21.9 1496.5   library setup time
           1496.5   data required time
    -------------------------------------------------------
           1496.5   data required time
           -1199.4   data arrival time
    -------------------------------------------------------
            297.1   slack (MET)

Registered inputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: scan_in[9] (input port clocked by core_clk)
    Endpoint: u_exec/u_multiplier.stage1_q[4][4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.7  175.7   clock network delay (propagated)
       0.0  175.7 v input external delay
       2.1  177.9 v scan_in[9] (in)
       ...
      21.6  212.2 v rebuffer412/Y (BUFx3_ASAP7_75t_L)
      30.4  242.7 v u_exec/input853/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  264.3 v u_exec/u_multiplier.stage1_q[4][4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            264.3   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     206.1  206.1   clock network delay (propagated)
       8.0  214.1   clock uncertainty
       0.0  214.1   clock reconvergence pessimism
            214.1 ^ u_exec/u_multiplier.stage1_q[4][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       7.1  221.2   library hold time
            221.2   data required time
    -------------------------------------------------------
            221.2   data required time
           -264.3   data arrival time
    -------------------------------------------------------
             43.1   slack (MET)

Registered outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/result_q[0][117]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[92]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     333.0  333.0   clock network delay (propagated)
       0.0  333.0 ^ u_exec/result_q[0][117]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      24.4  447.1 ^ u_exec/output986/Y (BUFx2_ASAP7_75t_L)
      32.2  479.4 ^ rebuffer5136/Y (BUFx3_ASAP7_75t_L)
       ...
       2.9 1370.5 ^ u_writeback.wb_flip[92]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
           1370.5   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     289.8 1539.8   clock network delay (propagated)
     -35.0 1504.8   clock uncertainty
      16.8 1521.6   clock reconvergence pessimism
           1521.6 ^ u_writeback.wb_flip[92]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     -25.2 1496.3   library setup time
           1496.3   data required time
    -------------------------------------------------------
           1496.3   data required time
           -1370.5   data arrival time
    -------------------------------------------------------
            125.9   slack (MET)

Registered outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_divider.result[6]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.pending_data[262]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     180.6  180.6   clock network delay (propagated)
       0.0  180.6 ^ u_exec/u_divider.result[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      17.0  234.3 v u_exec/output963/Y (BUFx2_ASAP7_75t_SL)
      16.1  250.4 v _21612_/Y (AO32x1_ASAP7_75t_L)
       0.0  250.5 v u_writeback.pending_data[262]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            250.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     201.7  201.7   clock network delay (propagated)
       8.0  209.7   clock uncertainty
     -10.2  199.5   clock reconvergence pessimism
            199.5 ^ u_writeback.pending_data[262]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.6  206.1   library hold time
            206.1   data required time
    -------------------------------------------------------
            206.1   data required time
           -250.5   data arrival time
    -------------------------------------------------------
             44.3   slack (MET)

East inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.body_count_q[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     313.9  313.9   clock network delay (propagated)
     650.0  963.9 v input external delay
       1.0  964.9 v dc_req_ready (in)
       ...
      26.2 1026.4 v hold11035/Y (BUFx2_ASAP7_75t_L)
      22.2 1048.5 v u_exec/input536/Y (BUFx2_ASAP7_75t_SL)
       ...
       0.0 1360.0 v u_exec/u_request_queue.body_count_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1360.0   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     284.4 1534.4   clock network delay (propagated)
     -35.0 1499.4   clock uncertainty
       0.0 1499.4   clock reconvergence pessimism
           1499.4 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -13.5 1485.9   library setup time
           1485.9   data required time
    -------------------------------------------------------
           1485.9   data required time
           -1360.0   data arrival time
    -------------------------------------------------------
            126.0   slack (MET)

East inputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: dc_rsp_data[1] (input port clocked by core_clk)
    Endpoint: u_exec/u_load_align.data_q[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.7  175.7   clock network delay (propagated)
       0.0  175.7 v input external delay
       0.5  176.2 v dc_rsp_data[1] (in)
      13.8  189.9 v input7444/Y (BUFx2_ASAP7_75t_L)
      14.2  204.1 v u_exec/input548/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  236.8 v u_exec/u_load_align.data_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            236.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     206.1  206.1   clock network delay (propagated)
       8.0  214.1   clock uncertainty
       0.0  214.1   clock reconvergence pessimism
            214.1 ^ u_exec/u_load_align.data_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  220.9   library hold time
            220.9   data required time
    -------------------------------------------------------
            220.9   data required time
           -236.8   data arrival time
    -------------------------------------------------------
             15.9   slack (MET)

East outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[78]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_write (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     330.6  330.6   clock network delay (propagated)
       0.0  330.6 ^ u_exec/u_request_queue.head_q[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      38.6  502.3 ^ u_exec/output925/Y (BUFx2_ASAP7_75t_L)
      51.7  554.0 ^ output7613/Y (BUFx2_ASAP7_75t_L)
       0.8  554.8 ^ dc_req_write (out)
            554.8   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     313.9 1563.9   clock network delay (propagated)
     -35.0 1528.9   clock uncertainty
       0.0 1528.9   clock reconvergence pessimism
           1528.9 ^ u_thread0/u_control.reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -560.0  968.9   output external delay
            968.9   data required time
    -------------------------------------------------------
            968.9   data required time
           -554.8   data arrival time
    -------------------------------------------------------
            414.1   slack (MET)

East outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[24]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_wdata[10] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     179.8  179.8   clock network delay (propagated)
       0.0  179.8 ^ u_exec/u_request_queue.head_q[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.8  230.7 ^ u_exec/output894/Y (BUFx2_ASAP7_75t_L)
      23.2  253.9 ^ output7582/Y (BUFx2_ASAP7_75t_L)
       0.7  254.6 ^ dc_req_wdata[10] (out)
            254.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     175.7  175.7   clock network delay (propagated)
       8.0  183.7   clock uncertainty
       0.0  183.7   clock reconvergence pessimism
            183.7 ^ u_thread0/spare_g10_flop_0/CLK (SDFHx1_ASAP7_75t_L)
       0.0  183.7   output external delay
            183.7   data required time
    -------------------------------------------------------
            183.7   data required time
           -254.6   data arrival time
    -------------------------------------------------------
             70.9   slack (MET)
