Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, in both modes at SS, TT and FF,
against the top's constraints of the mode. The register-file SRAMs keep the
derate that exu_thread's constraints of the same mode give them. Each partition is also timed alone
with its own constraints of the mode and corner for the comparison.

The runs started between 2026-12-25 06:01 UTC and 2026-12-25 06:13 UTC, on these final layouts:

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
     - ``ff7aa8dd7cd2d69cfb9917c52921ecf7``
   * - ``build/exu_top/final/exu_top.v``
     - ``b126bec327836173da20f73163d5a16b``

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
     - setup, shift, TT
     - hold, shift, TT
     - setup, shift, FF
     - hold, shift, FF
   * - Issue loop out
     - 303.2 (u_thread0)
     - 89.0 (u_thread3)
     - 547.8 (u_thread2)
     - 57.7 (u_thread3)
     - 682.3 (u_thread2)
     - 39.1 (u_thread3)
     - 9053.2 (u_thread0)
     - 89.0 (u_thread3)
     - 9297.8 (u_thread2)
     - 57.7 (u_thread3)
     - 9432.3 (u_thread2)
     - 39.1 (u_thread3)
   * - Issue loop in
     - 303.2 (u_thread0)
     - 219.4 (u_thread1)
     - 547.8 (u_thread0)
     - 158.5 (u_thread1)
     - 682.3 (u_thread0)
     - 124.5 (u_thread1)
     - 9053.2 (u_thread0)
     - 219.4 (u_thread1)
     - 9297.8 (u_thread0)
     - 158.5 (u_thread1)
     - 9432.3 (u_thread0)
     - 124.5 (u_thread1)
   * - Writeback in
     - 346.5 (u_thread0)
     - 148.5 (u_thread1)
     - 571.2 (u_thread2)
     - 100.4 (u_thread1)
     - 695.1 (u_thread2)
     - 73.5 (u_thread0)
     - 9096.5 (u_thread0)
     - 148.5 (u_thread1)
     - 9321.2 (u_thread2)
     - 100.4 (u_thread1)
     - 9445.1 (u_thread2)
     - 73.5 (u_thread0)
   * - Registered inputs of the thread
     - 306.8 (u_thread0)
     - 84.1 (u_thread2)
     - 419.0 (u_thread3)
     - 50.9 (u_thread2)
     - 474.7 (u_thread3)
     - 33.9 (u_thread2)
     - 5557.3 (u_thread0)
     - 83.9 (u_thread2)
     - 5668.7 (u_thread3)
     - 50.1 (u_thread2)
     - 5724.9 (u_thread3)
     - 33.7 (u_thread2)
   * - Registered outputs of the thread
     - 300.1 (u_thread0)
     - 98.1 (u_thread1)
     - 397.3 (u_thread0)
     - 67.1 (u_thread1)
     - 451.3 (u_thread0)
     - 45.1 (u_thread1)
     - 5599.7 (u_thread0)
     - 98.1 (u_thread1)
     - 5697.6 (u_thread0)
     - 67.1 (u_thread1)
     - 5751.1 (u_thread0)
     - 45.1 (u_thread1)
   * - Registered inputs of exu_exec
     - 283.6 (u_exec)
     - 85.9 (u_exec)
     - 530.4 (u_exec)
     - 60.8 (u_exec)
     - 566.7 (u_exec)
     - 45.6 (u_exec)
     - 5725.3 (u_exec)
     - 85.7 (u_exec)
     - 5785.0 (u_exec)
     - 60.0 (u_exec)
     - 5820.2 (u_exec)
     - 45.6 (u_exec)
   * - Registered outputs of exu_exec
     - 265.9 (u_exec)
     - 58.8 (u_exec)
     - 507.4 (u_exec)
     - 39.5 (u_exec)
     - 542.3 (u_exec)
     - 27.8 (u_exec)
     - 5744.0 (u_exec)
     - 58.8 (u_exec)
     - 5807.6 (u_exec)
     - 39.5 (u_exec)
     - 5842.1 (u_exec)
     - 27.8 (u_exec)
   * - East inputs of exu_exec
     - 227.0 (u_exec)
     - 50.9 (u_exec)
     - 324.7 (u_exec)
     - 28.7 (u_exec)
     - 378.2 (u_exec)
     - 17.4 (u_exec)
     - 5627.5 (u_exec)
     - 50.7 (u_exec)
     - 5724.4 (u_exec)
     - 27.9 (u_exec)
     - 5778.4 (u_exec)
     - 17.3 (u_exec)
   * - East outputs of exu_exec
     - 399.7 (u_exec)
     - 112.1 (u_exec)
     - 484.5 (u_exec)
     - 75.3 (u_exec)
     - 530.2 (u_exec)
     - 52.9 (u_exec)
     - 5709.2 (u_exec)
     - 112.3 (u_exec)
     - 5794.7 (u_exec)
     - 76.2 (u_exec)
     - 5840.0 (u_exec)
     - 53.0 (u_exec)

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
     - 204.0
     - 37.3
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
     - 511.1
     - 23.9
   * - func, TT
     - u_exec
     - exu_exec
     - 116.2
     - 17.2
     - 324.7
     - 21.6
   * - func, TT
     - u_thread0
     - exu_thread
     - 78.6
     - 20.9
     - 429.6
     - 20.9
   * - func, TT
     - u_thread1
     - exu_thread
     - 78.6
     - 20.9
     - 419.4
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
     - 419.0
     - 20.9
   * - func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 589.6
     - 16.0
   * - func, FF
     - u_exec
     - exu_exec
     - 138.0
     - 10.8
     - 378.2
     - 14.0
   * - func, FF
     - u_thread0
     - exu_thread
     - 111.3
     - 14.0
     - 494.3
     - 14.1
   * - func, FF
     - u_thread1
     - exu_thread
     - 111.3
     - 14.0
     - 475.1
     - 14.1
   * - func, FF
     - u_thread2
     - exu_thread
     - 111.3
     - 14.0
     - 508.2
     - 14.1
   * - func, FF
     - u_thread3
     - exu_thread
     - 111.3
     - 14.0
     - 474.7
     - 14.1
   * - shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5637.3
     - 37.3
   * - shift, SS
     - u_exec
     - exu_exec
     - 5676.1
     - 29.8
     - 5627.5
     - 33.7
   * - shift, SS
     - u_thread0
     - exu_thread
     - 5471.3
     - 31.8
     - 5557.3
     - 31.8
   * - shift, SS
     - u_thread1
     - exu_thread
     - 5471.3
     - 31.8
     - 5571.7
     - 31.8
   * - shift, SS
     - u_thread2
     - exu_thread
     - 5471.3
     - 31.8
     - 5593.5
     - 31.8
   * - shift, SS
     - u_thread3
     - exu_thread
     - 5471.3
     - 31.8
     - 5571.3
     - 31.8
   * - shift, TT
     - exu_top
     - exu_top
     - -
     - -
     - 5728.7
     - 23.9
   * - shift, TT
     - u_exec
     - exu_exec
     - 5760.3
     - 17.2
     - 5724.4
     - 21.6
   * - shift, TT
     - u_thread0
     - exu_thread
     - 5606.7
     - 20.9
     - 5679.4
     - 20.9
   * - shift, TT
     - u_thread1
     - exu_thread
     - 5606.7
     - 20.9
     - 5669.2
     - 20.9
   * - shift, TT
     - u_thread2
     - exu_thread
     - 5606.7
     - 20.9
     - 5699.8
     - 20.9
   * - shift, TT
     - u_thread3
     - exu_thread
     - 5606.7
     - 20.9
     - 5668.7
     - 20.9
   * - shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5777.6
     - 16.0
   * - shift, FF
     - u_exec
     - exu_exec
     - 5807.4
     - 10.8
     - 5778.4
     - 14.0
   * - shift, FF
     - u_thread0
     - exu_thread
     - 5675.6
     - 14.0
     - 5744.5
     - 14.1
   * - shift, FF
     - u_thread1
     - exu_thread
     - 5675.6
     - 14.0
     - 5725.4
     - 14.1
   * - shift, FF
     - u_thread2
     - exu_thread
     - 5675.6
     - 14.0
     - 5758.5
     - 14.1
   * - shift, FF
     - u_thread3
     - exu_thread
     - 5675.6
     - 14.0
     - 5724.9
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
     - 346.5
     - 77.6
   * - func, TT
     - 447.1
     - 199.8
     - 571.2
     - 39.5
   * - func, FF
     - 574.9
     - 195.1
     - 695.1
     - 16.8
   * - shift, SS
     - 8965.5
     - 207.3
     - 9096.5
     - 77.6
   * - shift, TT
     - 9197.1
     - 199.8
     - 9321.2
     - 39.5
   * - shift, FF
     - 9324.9
     - 195.1
     - 9445.1
     - 16.8

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.head[44]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     321.5  321.5   clock network delay (propagated)
       0.0  321.5 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      57.8  473.3 ^ u_thread0/output1216/Y (BUFx2_ASAP7_75t_SL)
      74.3  547.6 ^ max_length17811/Y (BUFx3_ASAP7_75t_L)
       ...
     110.7 1012.3 v load_slew18753/Y (BUFx2_ASAP7_75t_L)
      25.8 1038.1 v u_thread0/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.1 1190.0 ^ u_thread0/u_ibuf.head[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
           1190.0   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     272.6 1522.6   clock network delay (propagated)
     -35.0 1487.6   clock uncertainty
      23.1 1510.7   clock reconvergence pessimism
           1510.7 ^ u_thread0/u_ibuf.head[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     -17.5 1493.2   library setup time
           1493.2   data required time
    -------------------------------------------------------
           1493.2   data required time
           -1190.0   data arrival time
    -------------------------------------------------------
            303.2   slack (MET)

Issue loop out, hold, func, FF, worst at ``u_thread3``::

    Startpoint: u_thread3/u_ibuf.head[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pick.div_busy$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     173.4  173.4   clock network delay (propagated)
       0.0  173.4 ^ u_thread3/u_ibuf.head[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      18.5  232.9 v u_thread3/output1208/Y (BUFx2_ASAP7_75t_SL)
      22.0  254.8 v _23179_/Y (AO32x1_ASAP7_75t_L)
       0.2  255.0 v u_pick.div_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            255.0   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     209.5  209.5   clock network delay (propagated)
       8.0  217.5   clock uncertainty
      -8.3  209.2   clock reconvergence pessimism
            209.2 ^ u_pick.div_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.7  215.9   library hold time
            215.9   data required time
    -------------------------------------------------------
            215.9   data required time
           -255.0   data arrival time
    -------------------------------------------------------
             39.1   slack (MET)

Issue loop in, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.head[44]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     321.5  321.5   clock network delay (propagated)
       0.0  321.5 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      57.8  473.3 ^ u_thread0/output1216/Y (BUFx2_ASAP7_75t_SL)
      74.3  547.6 ^ max_length17811/Y (BUFx3_ASAP7_75t_L)
       ...
     110.7 1012.3 v load_slew18753/Y (BUFx2_ASAP7_75t_L)
      25.8 1038.1 v u_thread0/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.1 1190.0 ^ u_thread0/u_ibuf.head[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
           1190.0   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     272.6 1522.6   clock network delay (propagated)
     -35.0 1487.6   clock uncertainty
      23.1 1510.7   clock reconvergence pessimism
           1510.7 ^ u_thread0/u_ibuf.head[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     -17.5 1493.2   library setup time
           1493.2   data required time
    -------------------------------------------------------
           1493.2   data required time
           -1190.0   data arrival time
    -------------------------------------------------------
            303.2   slack (MET)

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
     180.4  180.4   clock network delay (propagated)
       0.0  180.4 ^ u_pick.precedes[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      22.0  261.7 ^ _16108_/Y (OR4x2_ASAP7_75t_SL)
      17.2  278.9 ^ u_thread1/input1110/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0  330.4 v u_thread1/u_ibuf.head[269]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            330.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     199.2  199.2   clock network delay (propagated)
       8.0  207.2   clock uncertainty
      -8.3  198.9   clock reconvergence pessimism
            198.9 ^ u_thread1/u_ibuf.head[269]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       7.0  205.9   library hold time
            205.9   data required time
    -------------------------------------------------------
            205.9   data required time
           -330.4   data arrival time
    -------------------------------------------------------
            124.5   slack (MET)

Writeback in, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_writeback.wb_data[30]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_regfile.g_copy[2].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     336.3  336.3   clock network delay (propagated)
       0.0  336.3 ^ u_writeback.wb_data[30]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       ...
     153.8  684.8 ^ _15979_/Y (INVx1_ASAP7_75t_L)
      72.5  757.3 ^ u_thread0/input1153/Y (BUFx2_ASAP7_75t_L)
       ...
      44.8 1126.3 ^ u_thread0/u_regfile.g_copy[2].u_sram.u_macro/wdata_in[32] (fakeregfile_32x46)
           1126.3   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     294.8 1544.8   clock network delay (propagated)
     -35.0 1509.8   clock uncertainty
      13.1 1522.9   clock reconvergence pessimism
           1522.9 ^ u_thread0/u_regfile.g_copy[2].u_sram.u_macro/wclk (fakeregfile_32x46)
     -50.0 1472.9   library setup time
           1472.9   data required time
    -------------------------------------------------------
           1472.9   data required time
           -1126.3   data arrival time
    -------------------------------------------------------
            346.5   slack (MET)

Writeback in, hold, func, FF, worst at ``u_thread0``::

    Startpoint: u_writeback.wb_flip[8]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_regfile.g_copy[0].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     188.3  188.3   clock network delay (propagated)
       0.0  188.3 ^ u_writeback.wb_flip[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       6.0  229.8 v _16024_/Y (INVx1_ASAP7_75t_L)
      11.8  241.7 v u_thread0/input1199/Y (BUFx2_ASAP7_75t_L)
       ...
       7.7  332.8 v u_thread0/u_regfile.g_copy[0].u_sram.u_macro/wdata_in[8] (fakeregfile_32x46)
            332.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     209.6  209.6   clock network delay (propagated)
       8.0  217.6   clock uncertainty
      -8.3  209.3   clock reconvergence pessimism
            209.3 ^ u_thread0/u_regfile.g_copy[0].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  259.3   library hold time
            259.3   data required time
    -------------------------------------------------------
            259.3   data required time
           -332.8   data arrival time
    -------------------------------------------------------
             73.5   slack (MET)

Registered inputs of the thread, setup, func, SS, worst at ``u_thread0``::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.arrival_op[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.8  337.8   clock network delay (propagated)
     500.0  837.8 ^ input external delay
      12.0  849.8 ^ scan_in[0] (in)
       ...
      51.3 1028.8 ^ load_slew17099/Y (BUFx3_ASAP7_75t_L)
      43.7 1072.5 ^ u_thread0/hold6560/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1 1165.3 ^ u_thread0/u_ibuf.arrival_op[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
           1165.3   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     275.4 1525.4   clock network delay (propagated)
     -35.0 1490.4   clock uncertainty
       0.0 1490.4   clock reconvergence pessimism
           1490.4 ^ u_thread0/u_ibuf.arrival_op[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -18.3 1472.1   library setup time
           1472.1   data required time
    -------------------------------------------------------
           1472.1   data required time
           -1165.3   data arrival time
    -------------------------------------------------------
            306.8   slack (MET)

Registered inputs of the thread, hold, shift, FF, worst at ``u_thread2``::

    Startpoint: fe_valid (input port clocked by scan_clk)
    Endpoint: u_thread2/u_ibuf.arrival_valid[0]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     181.5  181.5   clock network delay (propagated)
       0.0  181.5 v input external delay
       1.2  182.7 v fe_valid (in)
       ...
       9.8  206.4 v _16272_/Y (AND3x1_ASAP7_75t_L)
      10.8  217.3 v u_thread2/input1109/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  249.5 v u_thread2/u_ibuf.arrival_valid[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            249.5   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     200.9  200.9   clock network delay (propagated)
       8.0  208.9   clock uncertainty
       0.0  208.9   clock reconvergence pessimism
            208.9 ^ u_thread2/u_ibuf.arrival_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  215.8   library hold time
            215.8   data required time
    -------------------------------------------------------
            215.8   data required time
           -249.5   data arrival time
    -------------------------------------------------------
             33.7   slack (MET)

Registered outputs of the thread, setup, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_ibuf.g_entry[14].fields[60]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[0] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     316.2  316.2   clock network delay (propagated)
       0.0  316.2 ^ u_thread0/u_ibuf.g_entry[14].fields[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      52.1  468.4 ^ u_thread0/output1557/Y (BUFx3_ASAP7_75t_SL)
      80.5  548.9 ^ max_length18240/Y (BUFx2_ASAP7_75t_L)
       ...
       0.9  702.7 ^ scan_out[0] (out)
            702.7   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     337.8 1587.8   clock network delay (propagated)
     -35.0 1552.8   clock uncertainty
       0.0 1552.8   clock reconvergence pessimism
           1552.8 ^ u_writeback.pending_data[165]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    -550.0 1002.8   output external delay
           1002.8   data required time
    -------------------------------------------------------
           1002.8   data required time
           -702.7   data arrival time
    -------------------------------------------------------
            300.1   slack (MET)

Registered outputs of the thread, hold, func, FF, worst at ``u_thread1``::

    Startpoint: u_thread1/u_operand.g_operand[1].operand_q[141]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_crossbar.slot_op[141]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     172.3  172.3   clock network delay (propagated)
       0.0  172.3 ^ u_thread1/u_operand.g_operand[1].operand_q[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      15.6  221.7 v u_thread1/output1436/Y (BUFx2_ASAP7_75t_SL)
      18.8  240.4 v remap19315/Y (AO22x1_ASAP7_75t_L)
       ...
       0.3  259.5 v u_crossbar.slot_op[141]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            259.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     208.5  208.5   clock network delay (propagated)
       8.0  216.5   clock uncertainty
      -8.3  208.3   clock reconvergence pessimism
            208.3 ^ u_crossbar.slot_op[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.1  214.4   library hold time
            214.4   data required time
    -------------------------------------------------------
            214.4   data required time
           -259.5   data arrival time
    -------------------------------------------------------
             45.1   slack (MET)

Registered inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[1][21]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.7  337.7   clock network delay (propagated)
       0.0  337.7 ^ u_crossbar.slot_tid[2]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
       ...
      22.3 1133.2 ^ _15349_/Y (INVx1_ASAP7_75t_L)
      26.4 1159.6 ^ u_exec/input606/Y (BUFx2_ASAP7_75t_SL)
       ...
       0.0 1214.9 ^ u_exec/op_q[1][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1214.9   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     287.9 1537.9   clock network delay (propagated)
     -35.0 1502.9   clock uncertainty
      17.5 1520.4   clock reconvergence pessimism
           1520.4 ^ u_exec/op_q[1][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -21.9 1498.5   library setup time
           1498.5   data required time
    -------------------------------------------------------
           1498.5   data required time
           -1214.9   data arrival time
    -------------------------------------------------------
            283.6   slack (MET)

Registered inputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_op[148]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[0][134]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     180.8  180.8   clock network delay (propagated)
       0.0  180.8 ^ u_crossbar.slot_op[148]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       5.0  217.5 v _15026_/Y (INVx1_ASAP7_75t_L)
      10.3  227.8 v u_exec/input576/Y (BUFx2_ASAP7_75t_SL)
       ...
       0.1  259.6 v u_exec/op_q[0][134]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
            259.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     210.5  210.5   clock network delay (propagated)
       8.0  218.5   clock uncertainty
     -10.9  207.6   clock reconvergence pessimism
            207.6 ^ u_exec/op_q[0][134]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       6.5  214.0   library hold time
            214.0   data required time
    -------------------------------------------------------
            214.0   data required time
           -259.6   data arrival time
    -------------------------------------------------------
             45.6   slack (MET)

Registered outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/mul_result_q[35]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[110]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     339.4  339.4   clock network delay (propagated)
       0.0  339.4 ^ u_exec/mul_result_q[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      33.7  443.5 v u_exec/output1243/Y (BUFx3_ASAP7_75t_SL)
      67.1  510.7 v _16726_/Y (OR5x2_ASAP7_75t_SL)
       ...
       2.7 1230.9 ^ u_writeback.wb_flip[110]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           1230.9   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     299.9 1549.9   clock network delay (propagated)
     -35.0 1514.9   clock uncertainty
      17.5 1532.4   clock reconvergence pessimism
           1532.4 ^ u_writeback.wb_flip[110]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -35.6 1496.8   library setup time
           1496.8   data required time
    -------------------------------------------------------
           1496.8   data required time
           -1230.9   data arrival time
    -------------------------------------------------------
            265.9   slack (MET)

Registered outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_divider.result[17]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.pending_data[273]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     180.7  180.7   clock network delay (propagated)
       0.0  180.7 ^ u_exec/u_divider.result[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      12.2  226.8 v u_exec/output901/Y (BUFx3_ASAP7_75t_SL)
      13.5  240.2 v _21510_/Y (AO32x1_ASAP7_75t_L)
       0.0  240.3 v u_writeback.pending_data[273]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
            240.3   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     209.0  209.0   clock network delay (propagated)
       8.0  217.0   clock uncertainty
     -10.9  206.1   clock reconvergence pessimism
            206.1 ^ u_writeback.pending_data[273]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
       6.4  212.5   library hold time
            212.5   data required time
    -------------------------------------------------------
            212.5   data required time
           -240.3   data arrival time
    -------------------------------------------------------
             27.8   slack (MET)

East inputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.body_count_q[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.8  337.8   clock network delay (propagated)
     650.0  987.8 v input external delay
       6.3  994.1 v dc_req_ready (in)
      24.6 1018.8 v input16377/Y (BUFx2_ASAP7_75t_L)
      25.6 1044.3 v u_exec/input503/Y (BUFx3_ASAP7_75t_SL)
       ...
       0.0 1244.5 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1244.5   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     280.9 1530.9   clock network delay (propagated)
     -35.0 1495.9   clock uncertainty
       0.0 1495.9   clock reconvergence pessimism
           1495.9 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -24.4 1471.5   library setup time
           1471.5   data required time
    -------------------------------------------------------
           1471.5   data required time
           -1244.5   data arrival time
    -------------------------------------------------------
            227.0   slack (MET)

East inputs of exu_exec, hold, shift, FF, worst at ``u_exec``::

    Startpoint: dc_rsp_data[30] (input port clocked by scan_clk)
    Endpoint: u_exec/u_load_align.data_q[30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     181.5  181.5   clock network delay (propagated)
       0.0  181.5 v input external delay
       3.6  185.1 v dc_rsp_data[30] (in)
      11.2  196.3 v input16401/Y (BUFx2_ASAP7_75t_L)
      10.9  207.2 v u_exec/input527/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1  241.4 v u_exec/u_load_align.data_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            241.4   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     209.3  209.3   clock network delay (propagated)
       8.0  217.3   clock uncertainty
       0.0  217.3   clock reconvergence pessimism
            217.3 ^ u_exec/u_load_align.data_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  224.1   library hold time
            224.1   data required time
    -------------------------------------------------------
            224.1   data required time
           -241.4   data arrival time
    -------------------------------------------------------
             17.3   slack (MET)

East outputs of exu_exec, setup, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[46]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_addr[0] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     332.3  332.3   clock network delay (propagated)
       0.0  332.3 ^ u_exec/u_request_queue.head_q[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      31.5  549.1 ^ u_exec/output821/Y (BUFx2_ASAP7_75t_L)
      42.1  591.3 ^ output16656/Y (BUFx3_ASAP7_75t_L)
       1.9  593.1 ^ dc_req_addr[0] (out)
            593.1   data arrival time

    1250.0 1250.0   clock core_clk (rise edge)
     337.8 1587.8   clock network delay (propagated)
     -35.0 1552.8   clock uncertainty
       0.0 1552.8   clock reconvergence pessimism
           1552.8 ^ u_writeback.pending_data[165]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    -560.0  992.8   output external delay
            992.8   data required time
    -------------------------------------------------------
            992.8   data required time
           -593.1   data arrival time
    -------------------------------------------------------
            399.7   slack (MET)

East outputs of exu_exec, hold, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[31]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_wdata[17] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     173.2  173.2   clock network delay (propagated)
       0.0  173.2 ^ u_exec/u_request_queue.head_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      11.2  222.6 v u_exec/output868/Y (BUFx2_ASAP7_75t_L)
      14.9  237.4 v output16703/Y (BUFx3_ASAP7_75t_L)
       5.1  242.6 v dc_req_wdata[17] (out)
            242.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     181.7  181.7   clock network delay (propagated)
       8.0  189.7   clock uncertainty
       0.0  189.7   clock reconvergence pessimism
            189.7 ^ u_writeback.wb_data[84]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.0  189.7   output external delay
            189.7   data required time
    -------------------------------------------------------
            189.7   data required time
           -242.6   data arrival time
    -------------------------------------------------------
             52.9   slack (MET)
