Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, against the top's constraints of the
grade and mode. The 900 MHz grade is timed in both modes at SS, TT and FF, and the 800 MHz grade in func
mode at SS and FF. Scan shift runs at 100 MHz in both grades, so its runs are listed under 900 MHz
alone. The register-file SRAMs keep the derate that exu_thread's constraints of the same grade and mode
give them. Each partition is also timed alone with its own constraints of the grade, mode and corner
for the comparison.

The runs started between 2026-12-25 19:59 UTC and 2026-12-25 20:17 UTC, on these final layouts:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/exu_exec/final/exu_exec.spef``
     - ``a64aaf0c56daaa517fd35ece4825f8a1``
   * - ``build/exu_exec/final/exu_exec.v``
     - ``39680a9219b066af673ba280f740f058``
   * - ``build/exu_thread/final/exu_thread.spef``
     - ``538e253f5c78ee7698ac7946da08eb1e``
   * - ``build/exu_thread/final/exu_thread.v``
     - ``b380693fd04c939b0651f437da9589b0``
   * - ``build/exu_top/final/exu_top.spef``
     - ``368c5be30dc8d27201b2f890a2109a90``
   * - ``build/exu_top/final/exu_top.v``
     - ``237f637d46e281895f07a270e5b7a2e3``

The derate lines taken from the thread's constraints were these::

    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

The first two tables give the worst slack over the instances of each boundary class of the partitions'
port budgets, one table for each grade, with the instance where it occurs. The reports at the end give
the worst setup and hold path of each class in the run where its margin is least, cut to the launch,
every crossing of a partition boundary, the capture and the slack. Lines left out are marked with an
ellipsis. The other runs' paths are in their logs and are not copied here.

.. list-table:: Worst slack over the instances of each class at 900 MHz, in ps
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
     - 179.1 (u_thread0)
     - 116.6 (u_thread3)
     - 430.8 (u_thread0)
     - 76.4 (u_thread3)
     - 570.6 (u_thread0)
     - 54.2 (u_thread3)
     - 9068.1 (u_thread0)
     - 116.6 (u_thread3)
     - 9319.8 (u_thread0)
     - 76.4 (u_thread3)
     - 9459.6 (u_thread0)
     - 54.2 (u_thread3)
   * - Issue loop in
     - 179.1 (u_thread2)
     - 219.3 (u_thread1)
     - 430.8 (u_thread2)
     - 154.3 (u_thread1)
     - 570.6 (u_thread2)
     - 116.2 (u_thread1)
     - 9068.1 (u_thread2)
     - 219.3 (u_thread1)
     - 9319.8 (u_thread2)
     - 154.3 (u_thread1)
     - 9459.6 (u_thread2)
     - 116.2 (u_thread1)
   * - Writeback in
     - 206.5 (u_thread0)
     - 172.6 (u_thread0)
     - 445.3 (u_thread0)
     - 109.4 (u_thread2)
     - 583.0 (u_thread0)
     - 67.0 (u_thread2)
     - 9095.5 (u_thread0)
     - 172.6 (u_thread0)
     - 9334.3 (u_thread0)
     - 109.4 (u_thread2)
     - 9472.0 (u_thread0)
     - 67.0 (u_thread2)
   * - Registered inputs of the thread
     - 166.4 (u_thread1)
     - 84.3 (u_thread2)
     - 285.3 (u_thread1)
     - 49.8 (u_thread0)
     - 349.9 (u_thread3)
     - 33.7 (u_thread0)
     - 5555.5 (u_thread1)
     - 83.7 (u_thread2)
     - 5675.0 (u_thread1)
     - 50.6 (u_thread0)
     - 5739.1 (u_thread3)
     - 34.0 (u_thread0)
   * - Registered outputs of the thread
     - 257.6 (u_thread1)
     - 57.7 (u_thread0)
     - 330.3 (u_thread2)
     - 36.4 (u_thread0)
     - 367.3 (u_thread2)
     - 20.8 (u_thread0)
     - 5696.4 (u_thread1)
     - 57.7 (u_thread0)
     - 5768.7 (u_thread2)
     - 36.4 (u_thread0)
     - 5806.1 (u_thread2)
     - 20.8 (u_thread0)
   * - Registered inputs of exu_exec
     - 219.5 (u_exec)
     - 108.3 (u_exec)
     - 389.3 (u_exec)
     - 71.1 (u_exec)
     - 430.5 (u_exec)
     - 52.1 (u_exec)
     - 5703.0 (u_exec)
     - 107.7 (u_exec)
     - 5779.0 (u_exec)
     - 72.0 (u_exec)
     - 5819.7 (u_exec)
     - 52.5 (u_exec)
   * - Registered outputs of exu_exec
     - 222.4 (u_exec)
     - 54.4 (u_exec)
     - 384.0 (u_exec)
     - 34.2 (u_exec)
     - 416.4 (u_exec)
     - 23.5 (u_exec)
     - 5763.6 (u_exec)
     - 54.4 (u_exec)
     - 5822.4 (u_exec)
     - 34.2 (u_exec)
     - 5855.3 (u_exec)
     - 23.5 (u_exec)
   * - East inputs of exu_exec
     - 150.5 (u_exec)
     - 42.3 (u_exec)
     - 225.7 (u_exec)
     - 25.2 (u_exec)
     - 267.3 (u_exec)
     - 16.8 (u_exec)
     - 5689.6 (u_exec)
     - 41.7 (u_exec)
     - 5765.4 (u_exec)
     - 26.0 (u_exec)
     - 5806.5 (u_exec)
     - 17.2 (u_exec)
   * - East outputs of exu_exec
     - 296.8 (u_exec)
     - 117.3 (u_exec)
     - 366.8 (u_exec)
     - 81.5 (u_exec)
     - 404.7 (u_exec)
     - 57.7 (u_exec)
     - 5745.7 (u_exec)
     - 117.9 (u_exec)
     - 5815.2 (u_exec)
     - 80.6 (u_exec)
     - 5853.6 (u_exec)
     - 57.3 (u_exec)

.. list-table:: Worst slack over the instances of each class at 800 MHz, in ps
   :header-rows: 1

   * - class
     - setup, func, SS
     - hold, func, SS
     - setup, func, FF
     - hold, func, FF
   * - Issue loop out
     - 318.1 (u_thread0)
     - 116.6 (u_thread3)
     - 709.6 (u_thread0)
     - 54.2 (u_thread3)
   * - Issue loop in
     - 318.1 (u_thread2)
     - 219.3 (u_thread1)
     - 709.6 (u_thread2)
     - 116.2 (u_thread1)
   * - Writeback in
     - 345.5 (u_thread0)
     - 172.6 (u_thread0)
     - 722.0 (u_thread0)
     - 67.0 (u_thread2)
   * - Registered inputs of the thread
     - 305.4 (u_thread1)
     - 84.3 (u_thread2)
     - 488.9 (u_thread3)
     - 33.7 (u_thread0)
   * - Registered outputs of the thread
     - 396.6 (u_thread1)
     - 57.7 (u_thread0)
     - 506.3 (u_thread2)
     - 20.8 (u_thread0)
   * - Registered inputs of exu_exec
     - 358.5 (u_exec)
     - 108.3 (u_exec)
     - 569.5 (u_exec)
     - 52.1 (u_exec)
   * - Registered outputs of exu_exec
     - 361.4 (u_exec)
     - 54.4 (u_exec)
     - 555.4 (u_exec)
     - 23.5 (u_exec)
   * - East inputs of exu_exec
     - 289.5 (u_exec)
     - 42.3 (u_exec)
     - 406.3 (u_exec)
     - 16.8 (u_exec)
   * - East outputs of exu_exec
     - 435.8 (u_exec)
     - 117.3 (u_exec)
     - 543.7 (u_exec)
     - 57.7 (u_exec)

.. list-table:: Worst slack at the registers of each instance, timed alone and flat, in ps
   :header-rows: 1

   * - run
     - instance
     - level
     - setup alone
     - hold alone
     - setup flat
     - hold flat
   * - 900 MHz, func, SS
     - exu_top
     - exu_top
     - -
     - -
     - 150.9
     - 10.3
   * - 900 MHz, func, SS
     - u_exec
     - exu_exec
     - 51.3
     - 32.8
     - 97.6
     - 32.7
   * - 900 MHz, func, SS
     - u_thread0
     - exu_thread
     - 26.7
     - 29.4
     - 138.0
     - 29.4
   * - 900 MHz, func, SS
     - u_thread1
     - exu_thread
     - 26.7
     - 29.4
     - 138.0
     - 29.4
   * - 900 MHz, func, SS
     - u_thread2
     - exu_thread
     - 26.7
     - 29.4
     - 138.0
     - 29.4
   * - 900 MHz, func, SS
     - u_thread3
     - exu_thread
     - 26.7
     - 29.4
     - 138.0
     - 29.4
   * - 900 MHz, func, TT
     - exu_top
     - exu_top
     - -
     - -
     - 431.4
     - 7.0
   * - 900 MHz, func, TT
     - u_exec
     - exu_exec
     - 99.3
     - 21.0
     - 225.7
     - 21.0
   * - 900 MHz, func, TT
     - u_thread0
     - exu_thread
     - 82.4
     - 19.8
     - 340.4
     - 20.1
   * - 900 MHz, func, TT
     - u_thread1
     - exu_thread
     - 82.4
     - 19.8
     - 285.3
     - 20.1
   * - 900 MHz, func, TT
     - u_thread2
     - exu_thread
     - 82.4
     - 19.8
     - 333.9
     - 20.1
   * - 900 MHz, func, TT
     - u_thread3
     - exu_thread
     - 82.4
     - 19.8
     - 285.6
     - 20.1
   * - 900 MHz, func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 472.1
     - 5.2
   * - 900 MHz, func, FF
     - u_exec
     - exu_exec
     - 125.8
     - 14.0
     - 267.3
     - 14.0
   * - 900 MHz, func, FF
     - u_thread0
     - exu_thread
     - 106.7
     - 14.0
     - 388.0
     - 14.0
   * - 900 MHz, func, FF
     - u_thread1
     - exu_thread
     - 106.7
     - 14.0
     - 350.2
     - 14.0
   * - 900 MHz, func, FF
     - u_thread2
     - exu_thread
     - 106.7
     - 14.0
     - 380.4
     - 14.0
   * - 900 MHz, func, FF
     - u_thread3
     - exu_thread
     - 106.7
     - 14.0
     - 349.9
     - 14.0
   * - 900 MHz, shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5661.2
     - 10.3
   * - 900 MHz, shift, SS
     - u_exec
     - exu_exec
     - 5739.2
     - 32.8
     - 5689.6
     - 32.7
   * - 900 MHz, shift, SS
     - u_thread0
     - exu_thread
     - 5487.0
     - 29.4
     - 5646.6
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread1
     - exu_thread
     - 5487.0
     - 29.4
     - 5555.5
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread2
     - exu_thread
     - 5487.0
     - 29.4
     - 5626.7
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread3
     - exu_thread
     - 5487.0
     - 29.4
     - 5555.8
     - 29.4
   * - 900 MHz, shift, TT
     - exu_top
     - exu_top
     - -
     - -
     - 5747.7
     - 7.0
   * - 900 MHz, shift, TT
     - u_exec
     - exu_exec
     - 5803.0
     - 21.2
     - 5765.4
     - 21.2
   * - 900 MHz, shift, TT
     - u_thread0
     - exu_thread
     - 5614.0
     - 19.8
     - 5730.0
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread1
     - exu_thread
     - 5614.0
     - 19.8
     - 5675.0
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread2
     - exu_thread
     - 5614.0
     - 19.8
     - 5723.5
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread3
     - exu_thread
     - 5614.0
     - 19.8
     - 5675.2
     - 20.1
   * - 900 MHz, shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5795.0
     - 4.0
   * - 900 MHz, shift, FF
     - u_exec
     - exu_exec
     - 5838.4
     - 14.0
     - 5806.5
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread0
     - exu_thread
     - 5678.2
     - 14.0
     - 5777.2
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread1
     - exu_thread
     - 5678.2
     - 14.0
     - 5739.3
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread2
     - exu_thread
     - 5678.2
     - 14.0
     - 5769.5
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread3
     - exu_thread
     - 5678.2
     - 14.0
     - 5739.1
     - 14.0
   * - 800 MHz, func, SS
     - exu_top
     - exu_top
     - -
     - -
     - 289.9
     - 10.3
   * - 800 MHz, func, SS
     - u_exec
     - exu_exec
     - 81.9
     - 32.8
     - 236.6
     - 32.7
   * - 800 MHz, func, SS
     - u_thread0
     - exu_thread
     - 57.3
     - 29.4
     - 277.0
     - 29.4
   * - 800 MHz, func, SS
     - u_thread1
     - exu_thread
     - 57.3
     - 29.4
     - 277.0
     - 29.4
   * - 800 MHz, func, SS
     - u_thread2
     - exu_thread
     - 57.3
     - 29.4
     - 277.0
     - 29.4
   * - 800 MHz, func, SS
     - u_thread3
     - exu_thread
     - 57.3
     - 29.4
     - 277.0
     - 29.4
   * - 800 MHz, func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 611.1
     - 5.2
   * - 800 MHz, func, FF
     - u_exec
     - exu_exec
     - 156.4
     - 14.0
     - 406.3
     - 14.0
   * - 800 MHz, func, FF
     - u_thread0
     - exu_thread
     - 137.3
     - 14.0
     - 527.0
     - 14.0
   * - 800 MHz, func, FF
     - u_thread1
     - exu_thread
     - 137.3
     - 14.0
     - 489.2
     - 14.0
   * - 800 MHz, func, FF
     - u_thread2
     - exu_thread
     - 137.3
     - 14.0
     - 519.4
     - 14.0
   * - 800 MHz, func, FF
     - u_thread3
     - exu_thread
     - 137.3
     - 14.0
     - 488.9
     - 14.0

exu_top is not timed alone here, so its columns of slack alone show a dash.

.. list-table:: Worst slack of the paths from and into the register-file SRAMs, flat, in ps
   :header-rows: 1

   * - run
     - read setup
     - read hold
     - write setup
     - write hold
   * - 900 MHz, func, SS
     - 138.0
     - 203.1
     - 206.5
     - 76.9
   * - 900 MHz, func, TT
     - 350.1
     - 196.7
     - 445.3
     - 38.8
   * - 900 MHz, func, FF
     - 465.0
     - 193.2
     - 583.0
     - 16.2
   * - 900 MHz, shift, SS
     - 9027.0
     - 203.1
     - 9095.5
     - 76.9
   * - 900 MHz, shift, TT
     - 9239.1
     - 196.7
     - 9334.3
     - 38.8
   * - 900 MHz, shift, FF
     - 9354.0
     - 193.2
     - 9472.0
     - 16.2
   * - 800 MHz, func, SS
     - 277.0
     - 203.1
     - 345.5
     - 76.9
   * - 800 MHz, func, FF
     - 604.0
     - 193.2
     - 722.0
     - 16.2

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_ibuf.head[137]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     319.1  319.1   clock network delay (propagated)
       0.0  319.1 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      49.5  456.8 v u_thread0/output1185/Y (BUFx2_ASAP7_75t_SL)
      64.9  521.7 v max_length17686/Y (BUFx3_ASAP7_75t_SL)
       ...
      48.0  975.9 ^ load_slew18657/Y (BUFx2_ASAP7_75t_SL)
      27.0 1002.9 ^ u_thread2/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1155.0 ^ u_thread2/u_ibuf.head[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1155.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     265.2 1376.2   clock network delay (propagated)
     -35.0 1341.2   clock uncertainty
      16.1 1357.3   clock reconvergence pessimism
           1357.3 ^ u_thread2/u_ibuf.head[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.2 1334.1   library setup time
           1334.1   data required time
    -------------------------------------------------------
           1334.1   data required time
           -1155.0   data arrival time
    -------------------------------------------------------
            179.1   slack (MET)

Issue loop out, hold, 900 MHz, func, FF, worst at ``u_thread3``::

    Startpoint: u_thread3/u_ibuf.head[149]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pick.div_busy$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     165.8  165.8   clock network delay (propagated)
       0.0  165.8 ^ u_thread3/u_ibuf.head[149]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      17.5  225.8 v u_thread3/output1178/Y (BUFx2_ASAP7_75t_SL)
      23.5  249.3 v _22741_/Y (AO221x1_ASAP7_75t_L)
       ...
       0.1  266.5 v u_pick.div_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            266.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     205.2  205.2   clock network delay (propagated)
       8.0  213.2   clock uncertainty
      -7.6  205.6   clock reconvergence pessimism
            205.6 ^ u_pick.div_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.7  212.3   library hold time
            212.3   data required time
    -------------------------------------------------------
            212.3   data required time
           -266.5   data arrival time
    -------------------------------------------------------
             54.2   slack (MET)

Issue loop in, setup, 900 MHz, func, SS, worst at ``u_thread2``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_ibuf.head[137]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     319.1  319.1   clock network delay (propagated)
       0.0  319.1 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      49.5  456.8 v u_thread0/output1185/Y (BUFx2_ASAP7_75t_SL)
      64.9  521.7 v max_length17686/Y (BUFx3_ASAP7_75t_SL)
       ...
      48.0  975.9 ^ load_slew18657/Y (BUFx2_ASAP7_75t_SL)
      27.0 1002.9 ^ u_thread2/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1155.0 ^ u_thread2/u_ibuf.head[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1155.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     265.2 1376.2   clock network delay (propagated)
     -35.0 1341.2   clock uncertainty
      16.1 1357.3   clock reconvergence pessimism
           1357.3 ^ u_thread2/u_ibuf.head[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.2 1334.1   library setup time
           1334.1   data required time
    -------------------------------------------------------
           1334.1   data required time
           -1155.0   data arrival time
    -------------------------------------------------------
            179.1   slack (MET)

Issue loop in, hold, 900 MHz, func, FF, worst at ``u_thread1``::

    Startpoint: u_pick.precedes[9]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.head[181]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     172.5  172.5   clock network delay (propagated)
       0.0  172.5 ^ u_pick.precedes[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      22.7  253.1 ^ _15958_/Y (OR4x2_ASAP7_75t_L)
      18.2  271.3 ^ u_thread1/input1079/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.3  321.6 v u_thread1/u_ibuf.head[181]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            321.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     198.5  198.5   clock network delay (propagated)
       8.0  206.5   clock uncertainty
      -7.6  199.0   clock reconvergence pessimism
            199.0 ^ u_thread1/u_ibuf.head[181]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  205.4   library hold time
            205.4   data required time
    -------------------------------------------------------
            205.4   data required time
           -321.6   data arrival time
    -------------------------------------------------------
            116.2   slack (MET)

Writeback in, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_writeback.wb_rd[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_regfile.g_copy[0].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     328.0  328.0   clock network delay (propagated)
       0.0  328.0 ^ u_writeback.wb_rd[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      34.8  842.5 v load_slew22688/Y (BUFx2_ASAP7_75t_L)
      35.0  877.5 v u_thread0/input1171/Y (BUFx2_ASAP7_75t_L)
       ...
       4.6 1112.0 v u_thread0/u_regfile.g_copy[0].u_sram.u_macro/waddr_in[0] (fakeregfile_32x46)
           1112.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     280.4 1391.4   clock network delay (propagated)
     -35.0 1356.4   clock uncertainty
      12.2 1368.6   clock reconvergence pessimism
           1368.6 ^ u_thread0/u_regfile.g_copy[0].u_sram.u_macro/wclk (fakeregfile_32x46)
     -50.0 1318.6   library setup time
           1318.6   data required time
    -------------------------------------------------------
           1318.6   data required time
           -1112.0   data arrival time
    -------------------------------------------------------
            206.5   slack (MET)

Writeback in, hold, 900 MHz, func, FF, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_flip[90]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[2].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.9  175.9   clock network delay (propagated)
       0.0  175.9 ^ u_writeback.wb_flip[90]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       7.2  213.3 ^ _16246_/Y (INVx1_ASAP7_75t_L)
      12.0  225.3 ^ u_thread2/input1134/Y (BUFx2_ASAP7_75t_L)
       ...
      15.1  326.4 ^ u_thread2/u_regfile.g_copy[2].u_sram.u_macro/wdata_in[12] (fakeregfile_32x46)
            326.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     209.0  209.0   clock network delay (propagated)
       8.0  217.0   clock uncertainty
      -7.6  209.4   clock reconvergence pessimism
            209.4 ^ u_thread2/u_regfile.g_copy[2].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  259.4   library hold time
            259.4   data required time
    -------------------------------------------------------
            259.4   data required time
           -326.4   data arrival time
    -------------------------------------------------------
             67.0   slack (MET)

Registered inputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread1``::

    Startpoint: fe_op1[2] (input port clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.arrival_op[82]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     329.3  329.3   clock network delay (propagated)
     500.0  829.3 v input external delay
      11.5  840.8 v fe_op1[2] (in)
       ...
      50.7 1037.3 v load_slew21728/Y (BUFx2_ASAP7_75t_L)
      33.1 1070.4 v u_thread1/input1018/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1 1162.1 v u_thread1/u_ibuf.arrival_op[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1162.1   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     266.5 1377.5   clock network delay (propagated)
     -35.0 1342.5   clock uncertainty
       0.0 1342.5   clock reconvergence pessimism
           1342.5 ^ u_thread1/u_ibuf.arrival_op[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -14.1 1328.5   library setup time
           1328.5   data required time
    -------------------------------------------------------
           1328.5   data required time
           -1162.1   data arrival time
    -------------------------------------------------------
            166.4   slack (MET)

Registered inputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread0``::

    Startpoint: fe_op0[6] (input port clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.arrival_op[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     176.4  176.4   clock network delay (propagated)
       0.0  176.4 v input external delay
       0.8  177.2 v fe_op0[6] (in)
      12.7  189.9 v input16598/Y (BUFx3_ASAP7_75t_L)
      12.8  202.6 v u_thread0/input982/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1  244.2 v u_thread0/u_ibuf.arrival_op[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            244.2   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     195.7  195.7   clock network delay (propagated)
       8.0  203.7   clock uncertainty
       0.0  203.7   clock reconvergence pessimism
            203.7 ^ u_thread0/u_ibuf.arrival_op[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  210.5   library hold time
            210.5   data required time
    -------------------------------------------------------
            210.5   data required time
           -244.2   data arrival time
    -------------------------------------------------------
             33.7   slack (MET)

Registered outputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread1``::

    Startpoint: u_thread1/u_control.credit_valid$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: fe_credit_valid[1] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     310.9  310.9   clock network delay (propagated)
       0.0  310.9 ^ u_thread1/u_control.credit_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      26.8  420.2 v u_thread1/output1192/Y (BUFx2_ASAP7_75t_SL)
      33.2  453.3 v output16867/Y (BUFx4_ASAP7_75t_SL)
       ...
       2.8  597.7 v fe_credit_valid[1] (out)
            597.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     329.3 1440.3   clock network delay (propagated)
     -35.0 1405.3   clock uncertainty
       0.0 1405.3   clock reconvergence pessimism
           1405.3 ^ u_bypass.g_thread[3].data_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -550.0  855.3   output external delay
            855.3   data required time
    -------------------------------------------------------
            855.3   data required time
           -597.7   data arrival time
    -------------------------------------------------------
            257.6   slack (MET)

Registered outputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread0``::

    Startpoint: u_thread0/u_control.redir_pc[31]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_redirect_merge.g_target[0].target_q[31]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     166.0  166.0   clock network delay (propagated)
       0.0  166.0 ^ u_thread0/u_control.redir_pc[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.9  216.5 v u_thread0/output1516/Y (BUFx2_ASAP7_75t_SL)
      15.4  231.9 v remap20274/Y (AO22x1_ASAP7_75t_L)
       0.1  231.9 v u_redirect_merge.g_target[0].target_q[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            231.9   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     206.0  206.0   clock network delay (propagated)
       8.0  214.0   clock uncertainty
      -7.6  206.4   clock reconvergence pessimism
            206.4 ^ u_redirect_merge.g_target[0].target_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       4.7  211.1   library hold time
            211.1   data required time
    -------------------------------------------------------
            211.1   data required time
           -231.9   data arrival time
    -------------------------------------------------------
             20.8   slack (MET)

Registered inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[0][49]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     328.8  328.8   clock network delay (propagated)
       0.0  328.8 ^ u_crossbar.slot_tid[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       ...
      34.6 1033.5 ^ _14587_/Y (INVx1_ASAP7_75t_L)
      39.5 1073.0 ^ u_exec/hold3868/Y (BUFx4_ASAP7_75t_L)
       ...
       0.0 1127.9 ^ u_exec/op_q[0][49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1127.9   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     274.3 1385.3   clock network delay (propagated)
     -35.0 1350.3   clock uncertainty
      19.1 1369.5   clock reconvergence pessimism
           1369.5 ^ u_exec/op_q[0][49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -22.0 1347.4   library setup time
           1347.4   data required time
    -------------------------------------------------------
           1347.4   data required time
           -1127.9   data arrival time
    -------------------------------------------------------
            219.5   slack (MET)

Registered inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: scan_in[9] (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.loads[0][5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     176.4  176.4   clock network delay (propagated)
       0.0  176.4 v input external delay
      10.0  186.3 v scan_in[9] (in)
      20.7  207.1 v input16772/Y (BUFx2_ASAP7_75t_L)
      25.7  232.7 v u_exec/input903/Y (BUFx2_ASAP7_75t_SL)
       ...
       0.0  274.7 v u_exec/u_request_queue.loads[0][5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
            274.7   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     207.8  207.8   clock network delay (propagated)
       8.0  215.8   clock uncertainty
       0.0  215.8   clock reconvergence pessimism
            215.8 ^ u_exec/u_request_queue.loads[0][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.7  222.5   library hold time
            222.5   data required time
    -------------------------------------------------------
            222.5   data required time
           -274.7   data arrival time
    -------------------------------------------------------
             52.1   slack (MET)

Registered outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/result_q[1][118]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[8]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     324.8  324.8   clock network delay (propagated)
       0.0  324.8 ^ u_exec/result_q[1][118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      36.8  429.3 v u_exec/output1170/Y (BUFx3_ASAP7_75t_SL)
      51.7  481.0 ^ _16577_/Y (NOR2x1_ASAP7_75t_L)
       ...
       2.1 1129.7 v u_writeback.wb_flip[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           1129.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     281.0 1392.0   clock network delay (propagated)
     -35.0 1357.0   clock uncertainty
      19.1 1376.2   clock reconvergence pessimism
           1376.2 ^ u_writeback.wb_flip[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -24.1 1352.1   library setup time
           1352.1   data required time
    -------------------------------------------------------
           1352.1   data required time
           -1129.7   data arrival time
    -------------------------------------------------------
            222.4   slack (MET)

Registered outputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_divider.result[8]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.pending_data[264]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     172.4  172.4   clock network delay (propagated)
       0.0  172.4 ^ u_exec/u_divider.result[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      11.6  217.0 v u_exec/output1015/Y (BUFx3_ASAP7_75t_SL)
      13.3  230.4 v _21200_/Y (AO32x1_ASAP7_75t_L)
       0.0  230.4 v u_writeback.pending_data[264]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            230.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     203.9  203.9   clock network delay (propagated)
       8.0  211.9   clock uncertainty
     -11.7  200.2   clock reconvergence pessimism
            200.2 ^ u_writeback.pending_data[264]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  206.9   library hold time
            206.9   data required time
    -------------------------------------------------------
            206.9   data required time
           -230.4   data arrival time
    -------------------------------------------------------
             23.5   slack (MET)

East inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.head_q[21]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     329.3  329.3   clock network delay (propagated)
     650.0  979.3 v input external delay
       7.5  986.8 v dc_req_ready (in)
      23.2 1010.0 v input16495/Y (BUFx6f_ASAP7_75t_L)
      19.9 1029.9 v u_exec/input586/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1173.7 ^ u_exec/u_request_queue.head_q[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           1173.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     270.7 1381.7   clock network delay (propagated)
     -35.0 1346.7   clock uncertainty
       0.0 1346.7   clock reconvergence pessimism
           1346.7 ^ u_exec/u_request_queue.head_q[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -22.5 1324.2   library setup time
           1324.2   data required time
    -------------------------------------------------------
           1324.2   data required time
           -1173.7   data arrival time
    -------------------------------------------------------
            150.5   slack (MET)

East inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.load_write_q[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     176.4  176.4   clock network delay (propagated)
       0.0  176.4 ^ input external delay
       3.9  180.2 ^ dc_req_ready (in)
      10.2  190.5 ^ input16495/Y (BUFx6f_ASAP7_75t_L)
      10.2  200.6 ^ u_exec/input586/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0  230.8 v u_exec/u_request_queue.load_write_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            230.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     199.2  199.2   clock network delay (propagated)
       8.0  207.2   clock uncertainty
       0.0  207.2   clock reconvergence pessimism
            207.2 ^ u_exec/u_request_queue.load_write_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  214.0   library hold time
            214.0   data required time
    -------------------------------------------------------
            214.0   data required time
           -230.8   data arrival time
    -------------------------------------------------------
             16.8   slack (MET)

East outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_valid_q$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     317.7  317.7   clock network delay (propagated)
       0.0  317.7 ^ u_exec/u_request_queue.head_valid_q$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
       ...
      34.6  496.9 ^ u_exec/output942/Y (BUFx2_ASAP7_75t_L)
      50.8  547.7 ^ output16812/Y (BUFx2_ASAP7_75t_L)
       0.8  548.5 ^ dc_req_valid (out)
            548.5   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     329.3 1440.3   clock network delay (propagated)
     -35.0 1405.3   clock uncertainty
       0.0 1405.3   clock reconvergence pessimism
           1405.3 ^ u_bypass.g_thread[3].data_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -560.0  845.3   output external delay
            845.3   data required time
    -------------------------------------------------------
            845.3   data required time
           -548.5   data arrival time
    -------------------------------------------------------
            296.8   slack (MET)

East outputs of exu_exec, hold, 900 MHz, shift, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[45]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: dc_req_wdata[31] (output port clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     168.1  168.1   clock network delay (propagated)
       0.0  168.1 ^ u_exec/u_request_queue.head_q[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.3  218.4 ^ u_exec/output967/Y (BUFx2_ASAP7_75t_L)
      22.7  241.1 ^ output16837/Y (BUFx2_ASAP7_75t_L)
       1.0  242.0 ^ dc_req_wdata[31] (out)
            242.0   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     176.7  176.7   clock network delay (propagated)
       8.0  184.7   clock uncertainty
       0.0  184.7   clock reconvergence pessimism
            184.7 ^ u_writeback.wb_data[109]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.0  184.7   output external delay
            184.7   data required time
    -------------------------------------------------------
            184.7   data required time
           -242.0   data arrival time
    -------------------------------------------------------
             57.3   slack (MET)
