Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, in func mode at SS, TT and FF and in
shift mode at SS and FF, against the top's constraints of the mode. The register-file SRAMs keep the
derate that exu_thread's constraints of the same mode give them. Each partition is also timed alone
with its own constraints of the mode and corner for the comparison.

The runs started between 2026-12-25 01:59 UTC and 2026-12-25 02:10 UTC, on these final layouts:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/exu_exec/final/exu_exec.spef``
     - ``d3a2e659c48a7e0e7588911b6491aa8b``
   * - ``build/exu_exec/final/exu_exec.v``
     - ``f4a7d44776b568c583e693b66ab45dcb``
   * - ``build/exu_thread/final/exu_thread.spef``
     - ``c730565b0aa19633b97b2b60db816fac``
   * - ``build/exu_thread/final/exu_thread.v``
     - ``23e3d4b66d9f0c9bdf606ee16d60d481``
   * - ``build/exu_top/final/exu_top.spef``
     - ``b3dad08dedb674d9e84504ad0fcab01a``
   * - ``build/exu_top/final/exu_top.v``
     - ``22b336e48e348ff0fe1fedeb9b83aeab``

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
     - 277.4 (u_thread0)
     - 100.7 (u_thread1)
     - 524.2 (u_thread0)
     - 62.4 (u_thread1)
     - 657.7 (u_thread0)
     - 41.1 (u_thread1)
     - 9027.4 (u_thread0)
     - 100.7 (u_thread1)
     - 9407.7 (u_thread0)
     - 41.1 (u_thread1)
   * - Issue loop in
     - 277.4 (u_thread2)
     - 264.7 (u_thread1)
     - 524.2 (u_thread2)
     - 195.2 (u_thread1)
     - 657.7 (u_thread2)
     - 155.4 (u_thread1)
     - 9027.4 (u_thread2)
     - 264.7 (u_thread1)
     - 9407.7 (u_thread2)
     - 155.4 (u_thread1)
   * - Writeback in
     - 293.6 (u_thread0)
     - 207.3 (u_thread3)
     - 554.1 (u_thread0)
     - 135.8 (u_thread2)
     - 692.8 (u_thread0)
     - 87.7 (u_thread2)
     - 9043.6 (u_thread0)
     - 207.3 (u_thread3)
     - 9442.8 (u_thread0)
     - 87.7 (u_thread2)
   * - Registered inputs of the thread
     - 333.9 (u_thread1)
     - 82.1 (u_thread0)
     - 415.1 (u_thread1)
     - 50.2 (u_thread0)
     - 463.2 (u_thread1)
     - 34.6 (u_thread0)
     - 5581.7 (u_thread1)
     - 81.1 (u_thread0)
     - 5712.7 (u_thread1)
     - 34.0 (u_thread0)
   * - Registered outputs of the thread
     - 282.1 (u_thread0)
     - 78.8 (u_thread1)
     - 383.1 (u_thread0)
     - 48.8 (u_thread1)
     - 440.9 (u_thread0)
     - 30.1 (u_thread1)
     - 5584.3 (u_thread0)
     - 78.8 (u_thread1)
     - 5741.4 (u_thread0)
     - 30.1 (u_thread1)
   * - Registered inputs of exu_exec
     - 254.0 (u_exec)
     - 92.7 (u_exec)
     - 532.0 (u_exec)
     - 60.1 (u_exec)
     - 573.5 (u_exec)
     - 43.0 (u_exec)
     - 5724.8 (u_exec)
     - 91.6 (u_exec)
     - 5825.3 (u_exec)
     - 42.5 (u_exec)
   * - Registered outputs of exu_exec
     - 206.5 (u_exec)
     - 55.6 (u_exec)
     - 477.7 (u_exec)
     - 39.4 (u_exec)
     - 533.0 (u_exec)
     - 29.7 (u_exec)
     - 5726.0 (u_exec)
     - 55.6 (u_exec)
     - 5833.5 (u_exec)
     - 29.7 (u_exec)
   * - East inputs of exu_exec
     - 222.1 (u_exec)
     - 54.4 (u_exec)
     - 320.8 (u_exec)
     - 34.6 (u_exec)
     - 375.6 (u_exec)
     - 21.0 (u_exec)
     - 5619.9 (u_exec)
     - 53.3 (u_exec)
     - 5775.1 (u_exec)
     - 20.5 (u_exec)
   * - East outputs of exu_exec
     - 376.0 (u_exec)
     - 128.2 (u_exec)
     - 467.9 (u_exec)
     - 88.3 (u_exec)
     - 517.2 (u_exec)
     - 64.5 (u_exec)
     - 5688.3 (u_exec)
     - 129.2 (u_exec)
     - 5827.7 (u_exec)
     - 65.0 (u_exec)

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
     - 77.0
     - 34.2
   * - func, SS
     - u_exec
     - exu_exec
     - 74.6
     - 29.8
     - 128.4
     - 33.7
   * - func, SS
     - u_thread0
     - exu_thread
     - 23.5
     - 31.8
     - 172.9
     - 31.8
   * - func, SS
     - u_thread1
     - exu_thread
     - 23.5
     - 31.8
     - 172.9
     - 31.8
   * - func, SS
     - u_thread2
     - exu_thread
     - 23.5
     - 31.8
     - 172.9
     - 31.8
   * - func, SS
     - u_thread3
     - exu_thread
     - 23.5
     - 31.8
     - 172.9
     - 31.8
   * - func, TT
     - exu_top
     - exu_top
     - -
     - -
     - 122.2
     - 21.0
   * - func, TT
     - u_exec
     - exu_exec
     - 116.2
     - 17.2
     - 320.8
     - 21.6
   * - func, TT
     - u_thread0
     - exu_thread
     - 78.6
     - 20.9
     - 447.0
     - 20.9
   * - func, TT
     - u_thread1
     - exu_thread
     - 78.6
     - 20.9
     - 415.1
     - 20.9
   * - func, TT
     - u_thread2
     - exu_thread
     - 78.6
     - 20.9
     - 447.1
     - 20.9
   * - func, TT
     - u_thread3
     - exu_thread
     - 78.6
     - 20.9
     - 415.6
     - 20.9
   * - func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 143.2
     - 14.1
   * - func, FF
     - u_exec
     - exu_exec
     - 138.0
     - 10.8
     - 375.6
     - 14.0
   * - func, FF
     - u_thread0
     - exu_thread
     - 111.3
     - 14.0
     - 495.4
     - 14.1
   * - func, FF
     - u_thread1
     - exu_thread
     - 111.3
     - 14.0
     - 463.2
     - 14.1
   * - func, FF
     - u_thread2
     - exu_thread
     - 111.3
     - 14.0
     - 496.2
     - 14.1
   * - func, FF
     - u_thread3
     - exu_thread
     - 111.3
     - 14.0
     - 463.6
     - 14.1
   * - shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5680.2
     - 34.2
   * - shift, SS
     - u_exec
     - exu_exec
     - 5676.1
     - 29.8
     - 5619.9
     - 33.7
   * - shift, SS
     - u_thread0
     - exu_thread
     - 5471.3
     - 31.8
     - 5600.0
     - 31.8
   * - shift, SS
     - u_thread1
     - exu_thread
     - 5471.3
     - 31.8
     - 5581.7
     - 31.8
   * - shift, SS
     - u_thread2
     - exu_thread
     - 5471.3
     - 31.8
     - 5626.8
     - 31.8
   * - shift, SS
     - u_thread3
     - exu_thread
     - 5471.3
     - 31.8
     - 5582.1
     - 31.8
   * - shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5806.2
     - 7.0
   * - shift, FF
     - u_exec
     - exu_exec
     - 5807.4
     - 10.8
     - 5775.1
     - 14.0
   * - shift, FF
     - u_thread0
     - exu_thread
     - 5675.6
     - 14.0
     - 5744.9
     - 14.1
   * - shift, FF
     - u_thread1
     - exu_thread
     - 5675.6
     - 14.0
     - 5712.7
     - 14.1
   * - shift, FF
     - u_thread2
     - exu_thread
     - 5675.6
     - 14.0
     - 5745.7
     - 14.1
   * - shift, FF
     - u_thread3
     - exu_thread
     - 5675.6
     - 14.0
     - 5713.1
     - 14.1

exu_top is not timed alone here, so its columns of slack alone show a dash.

.. list-table:: Worst slack of the paths from and into the register-file SRAMs, flat, in ps
   :header-rows: 1

   * - run
     - read setup
     - read hold
     - write setup
     - write hold
   * - func, SS
     - 215.5
     - 207.3
     - 300.1
     - 77.6
   * - func, TT
     - 447.1
     - 199.8
     - 554.1
     - 39.5
   * - func, FF
     - 574.9
     - 195.1
     - 692.8
     - 16.8
   * - shift, SS
     - 8965.5
     - 207.3
     - 9050.1
     - 77.6
   * - shift, FF
     - 9324.9
     - 195.1
     - 9442.8
     - 16.8

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     318.9  318.9   clock network delay (propagated)
       0.0  318.9 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      63.2  476.0 ^ u_thread0/output1216/Y (BUFx2_ASAP7_75t_SL)
      82.1  558.1 ^ max_length5609/Y (BUFx3_ASAP7_75t_L)
       ...
      38.8  960.9 v rebuffer4730/Y (BUFx16f_ASAP7_75t_L)
      89.3 1050.2 v u_thread2/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1214.7 ^ u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
           1214.7   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     275.9 1525.9   clock network delay (propagated)
     -35.0 1490.9   clock uncertainty
      18.7 1509.6   clock reconvergence pessimism
           1509.6 ^ u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     -17.5 1492.1   library setup time
           1492.1   data required time
    -------------------------------------------------------
           1492.1   data required time
           -1214.7   data arrival time
    -------------------------------------------------------
            277.4   slack (MET)

Issue loop out, hold, func, FF, worst at ``u_thread1``::

    Startpoint: u_thread1/u_ibuf.head[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pick.div_busy$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     170.3  170.3   clock network delay (propagated)
       0.0  170.3 ^ u_thread1/u_ibuf.head[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      19.3  230.6 v u_thread1/output1208/Y (BUFx2_ASAP7_75t_SL)
      24.6  255.2 v _23116_/Y (AO332x1_ASAP7_75t_L)
       ...
       0.1  268.8 v u_pick.div_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            268.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     220.7  220.7   clock network delay (propagated)
       8.0  228.7   clock uncertainty
      -7.5  221.2   clock reconvergence pessimism
            221.2 ^ u_pick.div_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.6  227.8   library hold time
            227.8   data required time
    -------------------------------------------------------
            227.8   data required time
           -268.8   data arrival time
    -------------------------------------------------------
             41.1   slack (MET)

Issue loop in, setup, func, SS, worst at ``u_thread2``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     318.9  318.9   clock network delay (propagated)
       0.0  318.9 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      63.2  476.0 ^ u_thread0/output1216/Y (BUFx2_ASAP7_75t_SL)
      82.1  558.1 ^ max_length5609/Y (BUFx3_ASAP7_75t_L)
       ...
      38.8  960.9 v rebuffer4730/Y (BUFx16f_ASAP7_75t_L)
      89.3 1050.2 v u_thread2/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1214.7 ^ u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
           1214.7   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     275.9 1525.9   clock network delay (propagated)
     -35.0 1490.9   clock uncertainty
      18.7 1509.6   clock reconvergence pessimism
           1509.6 ^ u_thread2/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     -17.5 1492.1   library setup time
           1492.1   data required time
    -------------------------------------------------------
           1492.1   data required time
           -1214.7   data arrival time
    -------------------------------------------------------
            277.4   slack (MET)

Issue loop in, hold, func, FF, worst at ``u_thread1``::

    Startpoint: u_pick.precedes[13]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.head[269]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     193.0  193.0   clock network delay (propagated)
       0.0  193.0 ^ u_pick.precedes[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      25.6  279.3 ^ _16052_/Y (OR4x2_ASAP7_75t_SL)
      27.5  306.9 ^ u_thread1/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0  358.5 v u_thread1/u_ibuf.head[269]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            358.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     195.6  195.6   clock network delay (propagated)
       8.0  203.6   clock uncertainty
      -7.5  196.1   clock reconvergence pessimism
            196.1 ^ u_thread1/u_ibuf.head[269]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       7.0  203.1   library hold time
            203.1   data required time
    -------------------------------------------------------
            203.1   data required time
           -358.5   data arrival time
    -------------------------------------------------------
            155.4   slack (MET)

Writeback in, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_writeback.rel_rd[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     353.9  353.9   clock network delay (propagated)
       0.0  353.9 ^ u_writeback.rel_rd[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      56.0  756.0 ^ load_slew8077/Y (BUFx2_ASAP7_75t_L)
      42.0  798.0 ^ u_thread0/input1112/Y (BUFx3_ASAP7_75t_SL)
       ...
       0.0 1192.2 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
           1192.2   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     276.0 1526.0   clock network delay (propagated)
     -35.0 1491.0   clock uncertainty
      12.3 1503.3   clock reconvergence pessimism
           1503.3 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     -17.5 1485.8   library setup time
           1485.8   data required time
    -------------------------------------------------------
           1485.8   data required time
           -1192.2   data arrival time
    -------------------------------------------------------
            293.6   slack (MET)

Writeback in, hold, func, FF, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_flip[91]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[0].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     191.4  191.4   clock network delay (propagated)
       0.0  191.4 ^ u_writeback.wb_flip[91]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
       ...
       7.9  238.0 ^ _16340_/Y (INVx1_ASAP7_75t_L)
      12.3  250.2 ^ u_thread2/input1166/Y (BUFx2_ASAP7_75t_L)
       ...
       0.6  344.9 ^ u_thread2/u_regfile.g_copy[0].u_sram.u_macro/wdata_in[13] (fakeregfile_32x46)
            344.9   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     206.7  206.7   clock network delay (propagated)
       8.0  214.7   clock uncertainty
      -7.5  207.2   clock reconvergence pessimism
            207.2 ^ u_thread2/u_regfile.g_copy[0].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  257.2   library hold time
            257.2   data required time
    -------------------------------------------------------
            257.2   data required time
           -344.9   data arrival time
    -------------------------------------------------------
             87.7   slack (MET)

Registered inputs of the thread, setup, func, SS, worst at ``u_thread1``::

    Startpoint: fe_op1[5] (input port clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.arrival_op[85]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     349.8  349.8   clock network delay (propagated)
     500.0  849.8 v input external delay
       1.0  850.8 v fe_op1[5] (in)
       ...
     134.8 1038.7 v rebuffer4211/Y (BUFx5_ASAP7_75t_L)
      31.4 1070.1 v u_thread1/hold7410/Y (BUFx2_ASAP7_75t_L)
       ...
       5.1 1139.6 v u_thread1/u_ibuf.arrival_op[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1139.6   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     274.4 1524.4   clock network delay (propagated)
     -35.0 1489.4   clock uncertainty
       0.0 1489.4   clock reconvergence pessimism
           1489.4 ^ u_thread1/u_ibuf.arrival_op[85]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -15.9 1473.5   library setup time
           1473.5   data required time
    -------------------------------------------------------
           1473.5   data required time
           -1139.6   data arrival time
    -------------------------------------------------------
            333.9   slack (MET)

Registered inputs of the thread, hold, shift, FF, worst at ``u_thread0``::

    Startpoint: fe_op_valid[0] (input port clocked by scan_clk)
    Endpoint: u_thread0/u_ibuf.arrival_valid[0]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     188.5  188.5   clock network delay (propagated)
       0.0  188.5 v input external delay
       1.1  189.6 v fe_op_valid[0] (in)
      12.7  202.3 v input5163/Y (BUFx2_ASAP7_75t_L)
      11.8  214.2 v u_thread0/input1107/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  247.1 v u_thread0/u_ibuf.arrival_valid[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            247.1   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     198.1  198.1   clock network delay (propagated)
       8.0  206.1   clock uncertainty
       0.0  206.1   clock reconvergence pessimism
            206.1 ^ u_thread0/u_ibuf.arrival_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  213.0   library hold time
            213.0   data required time
    -------------------------------------------------------
            213.0   data required time
           -247.1   data arrival time
    -------------------------------------------------------
             34.0   slack (MET)

Registered outputs of the thread, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_ibuf.g_entry[15].fields[56]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[1] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     318.4  318.4   clock network delay (propagated)
       0.0  318.4 ^ u_thread0/u_ibuf.g_entry[15].fields[56]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       ...
      45.1  461.3 ^ u_thread0/output1558/Y (BUFx3_ASAP7_75t_SL)
      75.6  536.9 ^ max_length5815/Y (BUFx5_ASAP7_75t_L)
       ...
       0.9  732.7 ^ scan_out[1] (out)
            732.7   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     349.8 1599.8   clock network delay (propagated)
     -35.0 1564.8   clock uncertainty
       0.0 1564.8   clock reconvergence pessimism
           1564.8 ^ u_control_registers.ecc_corrected[16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    -550.0 1014.8   output external delay
           1014.8   data required time
    -------------------------------------------------------
           1014.8   data required time
           -732.7   data arrival time
    -------------------------------------------------------
            282.1   slack (MET)

Registered outputs of the thread, hold, func, FF, worst at ``u_thread1``::

    Startpoint: u_thread1/u_operand.g_operand[1].operand_q[137]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_crossbar.slot_op[137]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     169.8  169.8   clock network delay (propagated)
       0.0  169.8 ^ u_thread1/u_operand.g_operand[1].operand_q[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      16.8  219.4 v u_thread1/output1431/Y (BUFx2_ASAP7_75t_SL)
      21.6  241.0 v _17772_/Y (AO32x1_ASAP7_75t_L)
       ...
       0.1  258.0 v u_crossbar.slot_op[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            258.0   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     220.9  220.9   clock network delay (propagated)
       8.0  228.9   clock uncertainty
      -7.5  221.4   clock reconvergence pessimism
            221.4 ^ u_crossbar.slot_op[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  227.8   library hold time
            227.8   data required time
    -------------------------------------------------------
            227.8   data required time
           -258.0   data arrival time
    -------------------------------------------------------
             30.1   slack (MET)

Registered inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[1][20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     354.8  354.8   clock network delay (propagated)
       0.0  354.8 ^ u_crossbar.slot_tid[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      25.3 1176.6 ^ _15292_/Y (INVx2_ASAP7_75t_L)
      29.3 1205.9 ^ u_exec/input605/Y (BUFx2_ASAP7_75t_SL)
       ...
       0.1 1257.5 ^ u_exec/op_q[1][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1257.5   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     295.1 1545.1   clock network delay (propagated)
     -35.0 1510.1   clock uncertainty
      23.4 1533.5   clock reconvergence pessimism
           1533.5 ^ u_exec/op_q[1][20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -21.9 1511.5   library setup time
           1511.5   data required time
    -------------------------------------------------------
           1511.5   data required time
           -1257.5   data arrival time
    -------------------------------------------------------
            254.0   slack (MET)

Registered inputs of exu_exec, hold, shift, FF, worst at ``u_exec``::

    Startpoint: scan_in[8] (input port clocked by scan_clk)
    Endpoint: u_exec/u_multiplier.stage1_q[1][15]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     188.5  188.5   clock network delay (propagated)
       0.0  188.5 v input external delay
      10.0  198.6 v scan_in[8] (in)
      23.2  221.7 v rebuffer288/Y (BUFx4_ASAP7_75t_L)
      31.3  253.0 v u_exec/hold2415/Y (BUFx4_ASAP7_75t_L)
       ...
       0.0  275.9 v u_exec/u_multiplier.stage1_q[1][15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            275.9   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     218.3  218.3   clock network delay (propagated)
       8.0  226.3   clock uncertainty
       0.0  226.3   clock reconvergence pessimism
            226.3 ^ u_exec/u_multiplier.stage1_q[1][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       7.1  233.4   library hold time
            233.4   data required time
    -------------------------------------------------------
            233.4   data required time
           -275.9   data arrival time
    -------------------------------------------------------
             42.5   slack (MET)

Registered outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/result_q[1][118]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[113]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     348.5  348.5   clock network delay (propagated)
       0.0  348.5 ^ u_exec/result_q[1][118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      32.7  453.4 ^ u_exec/output1087/Y (BUFx3_ASAP7_75t_SL)
      57.6  511.1 ^ rebuffer770/Y (BUFx4_ASAP7_75t_L)
       ...
       0.0 1321.9 v u_writeback.wb_flip[113]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           1321.9   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     309.6 1559.6   clock network delay (propagated)
     -35.0 1524.6   clock uncertainty
      18.9 1543.6   clock reconvergence pessimism
           1543.6 ^ u_writeback.wb_flip[113]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -15.1 1528.4   library setup time
           1528.4   data required time
    -------------------------------------------------------
           1528.4   data required time
           -1321.9   data arrival time
    -------------------------------------------------------
            206.5   slack (MET)

Registered outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_divider.result[25]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.pending_data[281]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     188.4  188.4   clock network delay (propagated)
       0.0  188.4 ^ u_exec/u_divider.result[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      11.3  232.7 v u_exec/output910/Y (BUFx3_ASAP7_75t_SL)
      12.4  245.1 v _21465_/Y (AO32x1_ASAP7_75t_L)
       0.1  245.2 v u_writeback.pending_data[281]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            245.2   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     215.4  215.4   clock network delay (propagated)
       8.0  223.4   clock uncertainty
     -14.6  208.8   clock reconvergence pessimism
            208.8 ^ u_writeback.pending_data[281]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.7  215.5   library hold time
            215.5   data required time
    -------------------------------------------------------
            215.5   data required time
           -245.2   data arrival time
    -------------------------------------------------------
             29.7   slack (MET)

East inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.body_count_q[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     349.8  349.8   clock network delay (propagated)
     650.0  999.8 v input external delay
       6.5 1006.2 v dc_req_ready (in)
      24.6 1030.9 v input5073/Y (BUFx2_ASAP7_75t_L)
      25.6 1056.5 v u_exec/input503/Y (BUFx3_ASAP7_75t_SL)
       ...
       0.0 1256.6 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1256.6   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     288.1 1538.1   clock network delay (propagated)
     -35.0 1503.1   clock uncertainty
       0.0 1503.1   clock reconvergence pessimism
           1503.1 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -24.4 1478.7   library setup time
           1478.7   data required time
    -------------------------------------------------------
           1478.7   data required time
           -1256.6   data arrival time
    -------------------------------------------------------
            222.1   slack (MET)

East inputs of exu_exec, hold, shift, FF, worst at ``u_exec``::

    Startpoint: dc_rsp_data[23] (input port clocked by scan_clk)
    Endpoint: u_exec/u_load_align.data_q[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     188.5  188.5   clock network delay (propagated)
       0.0  188.5 v input external delay
       3.5  192.0 v dc_rsp_data[23] (in)
      15.0  207.0 v input5089/Y (BUFx4_ASAP7_75t_L)
      11.1  218.1 v u_exec/input519/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1  253.3 v u_exec/u_load_align.data_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            253.3   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     218.0  218.0   clock network delay (propagated)
       8.0  226.0   clock uncertainty
       0.0  226.0   clock reconvergence pessimism
            226.0 ^ u_exec/u_load_align.data_q[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  232.8   library hold time
            232.8   data required time
    -------------------------------------------------------
            232.8   data required time
           -253.3   data arrival time
    -------------------------------------------------------
             20.5   slack (MET)

East outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[46]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_addr[0] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     341.5  341.5   clock network delay (propagated)
       0.0  341.5 ^ u_exec/u_request_queue.head_q[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      25.6  552.5 ^ u_exec/output821/Y (BUFx2_ASAP7_75t_L)
      31.1  583.5 ^ rebuffer1511/Y (BUFx2_ASAP7_75t_L)
       ...
       1.1  628.7 ^ dc_req_addr[0] (out)
            628.7   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     349.8 1599.8   clock network delay (propagated)
     -35.0 1564.8   clock uncertainty
       0.0 1564.8   clock reconvergence pessimism
           1564.8 ^ u_control_registers.ecc_corrected[16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    -560.0 1004.8   output external delay
           1004.8   data required time
    -------------------------------------------------------
           1004.8   data required time
           -628.7   data arrival time
    -------------------------------------------------------
            376.0   slack (MET)

East outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[31]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_wdata[17] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     180.8  180.8   clock network delay (propagated)
       0.0  180.8 ^ u_exec/u_request_queue.head_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      10.6  229.2 ^ u_exec/output868/Y (BUFx2_ASAP7_75t_L)
       9.5  238.7 ^ rebuffer1558/Y (BUFx2_ASAP7_75t_L)
       ...
       9.1  261.6 ^ dc_req_wdata[17] (out)
            261.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     189.1  189.1   clock network delay (propagated)
       8.0  197.1   clock uncertainty
       0.0  197.1   clock reconvergence pessimism
            197.1 ^ u_bypass.g_thread[0].g_age[2].data_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  197.1   output external delay
            197.1   data required time
    -------------------------------------------------------
            197.1   data required time
           -261.6   data arrival time
    -------------------------------------------------------
             64.5   slack (MET)
