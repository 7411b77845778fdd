Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, against the top's constraints of the
grade and mode. The 900 MHz grade is timed in both modes at SS, TT and FF, and the 800 MHz grade in func
mode at SS and FF. Scan shift runs at 100 MHz in both grades, so its runs are listed under 900 MHz
alone. The register-file SRAMs keep the derate that exu_thread's constraints of the same grade and mode
give them. Each partition is also timed alone with its own constraints of the grade, mode and corner
for the comparison.

The runs started between 2026-12-25 11:13 UTC and 2026-12-25 11:38 UTC, on these final layouts:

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
     - ``eba4c4105797db0a4ef6ec4ca434b797``
   * - ``build/exu_top/final/exu_top.v``
     - ``d292a71ec00af29bfd4e26fa96c15acf``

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
     - 217.4 (u_thread2)
     - 115.6 (u_thread1)
     - 461.5 (u_thread2)
     - 82.4 (u_thread1)
     - 589.6 (u_thread0)
     - 63.9 (u_thread1)
     - 9106.4 (u_thread2)
     - 115.6 (u_thread1)
     - 9350.5 (u_thread2)
     - 82.4 (u_thread1)
     - 9478.6 (u_thread0)
     - 63.9 (u_thread1)
   * - Issue loop in
     - 217.4 (u_thread0)
     - 220.5 (u_thread3)
     - 461.5 (u_thread0)
     - 153.1 (u_thread1)
     - 589.6 (u_thread0)
     - 113.6 (u_thread1)
     - 9106.4 (u_thread0)
     - 220.5 (u_thread3)
     - 9350.5 (u_thread0)
     - 153.1 (u_thread1)
     - 9478.6 (u_thread0)
     - 113.6 (u_thread1)
   * - Writeback in
     - 234.4 (u_thread0)
     - 159.1 (u_thread3)
     - 482.5 (u_thread0)
     - 105.3 (u_thread3)
     - 610.7 (u_thread2)
     - 65.7 (u_thread2)
     - 9123.4 (u_thread0)
     - 159.1 (u_thread3)
     - 9371.5 (u_thread0)
     - 105.3 (u_thread3)
     - 9499.7 (u_thread2)
     - 65.7 (u_thread2)
   * - Registered inputs of the thread
     - 188.9 (u_thread1)
     - 72.5 (u_thread2)
     - 309.1 (u_thread1)
     - 47.1 (u_thread2)
     - 362.7 (u_thread1)
     - 27.5 (u_thread2)
     - 5577.5 (u_thread1)
     - 72.0 (u_thread2)
     - 5696.3 (u_thread1)
     - 46.6 (u_thread2)
     - 5751.3 (u_thread1)
     - 28.1 (u_thread2)
   * - Registered outputs of the thread
     - 237.6 (u_thread2)
     - 85.3 (u_thread1)
     - 307.0 (u_thread2)
     - 62.9 (u_thread1)
     - 350.4 (u_thread2)
     - 49.4 (u_thread0)
     - 5677.0 (u_thread2)
     - 85.3 (u_thread1)
     - 5747.8 (u_thread2)
     - 62.9 (u_thread1)
     - 5789.8 (u_thread2)
     - 49.4 (u_thread0)
   * - Registered inputs of exu_exec
     - 195.6 (u_exec)
     - 112.7 (u_exec)
     - 386.7 (u_exec)
     - 68.1 (u_exec)
     - 428.3 (u_exec)
     - 43.2 (u_exec)
     - 5690.6 (u_exec)
     - 112.7 (u_exec)
     - 5773.9 (u_exec)
     - 68.1 (u_exec)
     - 5816.9 (u_exec)
     - 43.2 (u_exec)
   * - Registered outputs of exu_exec
     - 230.1 (u_exec)
     - 51.1 (u_exec)
     - 387.4 (u_exec)
     - 37.1 (u_exec)
     - 416.5 (u_exec)
     - 28.7 (u_exec)
     - 5781.0 (u_exec)
     - 51.1 (u_exec)
     - 5828.2 (u_exec)
     - 37.1 (u_exec)
     - 5855.9 (u_exec)
     - 28.7 (u_exec)
   * - East inputs of exu_exec
     - 123.4 (u_exec)
     - 65.0 (u_exec)
     - 215.6 (u_exec)
     - 39.6 (u_exec)
     - 260.7 (u_exec)
     - 21.5 (u_exec)
     - 5662.0 (u_exec)
     - 64.5 (u_exec)
     - 5752.7 (u_exec)
     - 39.2 (u_exec)
     - 5799.3 (u_exec)
     - 22.0 (u_exec)
   * - East outputs of exu_exec
     - 310.0 (u_exec)
     - 110.3 (u_exec)
     - 366.9 (u_exec)
     - 77.4 (u_exec)
     - 403.2 (u_exec)
     - 59.5 (u_exec)
     - 5759.4 (u_exec)
     - 110.8 (u_exec)
     - 5817.7 (u_exec)
     - 77.9 (u_exec)
     - 5852.6 (u_exec)
     - 58.9 (u_exec)

.. list-table:: Worst slack over the instances of each class at 800 MHz, in ps
   :header-rows: 1

   * - class
     - setup, func, SS
     - hold, func, SS
     - setup, func, FF
     - hold, func, FF
   * - Issue loop out
     - 356.4 (u_thread2)
     - 115.6 (u_thread1)
     - 728.6 (u_thread0)
     - 63.9 (u_thread1)
   * - Issue loop in
     - 356.4 (u_thread0)
     - 220.5 (u_thread3)
     - 728.6 (u_thread0)
     - 113.6 (u_thread1)
   * - Writeback in
     - 373.4 (u_thread0)
     - 159.1 (u_thread3)
     - 749.7 (u_thread2)
     - 65.7 (u_thread2)
   * - Registered inputs of the thread
     - 327.9 (u_thread1)
     - 72.5 (u_thread2)
     - 501.7 (u_thread1)
     - 27.5 (u_thread2)
   * - Registered outputs of the thread
     - 376.6 (u_thread2)
     - 85.3 (u_thread1)
     - 489.4 (u_thread2)
     - 49.4 (u_thread0)
   * - Registered inputs of exu_exec
     - 334.6 (u_exec)
     - 112.7 (u_exec)
     - 567.3 (u_exec)
     - 43.2 (u_exec)
   * - Registered outputs of exu_exec
     - 369.1 (u_exec)
     - 51.1 (u_exec)
     - 555.5 (u_exec)
     - 28.7 (u_exec)
   * - East inputs of exu_exec
     - 262.4 (u_exec)
     - 65.0 (u_exec)
     - 399.7 (u_exec)
     - 21.5 (u_exec)
   * - East outputs of exu_exec
     - 449.0 (u_exec)
     - 110.3 (u_exec)
     - 542.2 (u_exec)
     - 59.5 (u_exec)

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
     - 148.7
     - 29.6
   * - 900 MHz, func, SS
     - u_exec
     - exu_exec
     - 51.3
     - 32.8
     - 97.7
     - 32.9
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
     - 428.1
     - 20.7
   * - 900 MHz, func, TT
     - u_exec
     - exu_exec
     - 99.3
     - 21.0
     - 215.6
     - 21.1
   * - 900 MHz, func, TT
     - u_thread0
     - exu_thread
     - 82.4
     - 19.8
     - 330.0
     - 20.1
   * - 900 MHz, func, TT
     - u_thread1
     - exu_thread
     - 82.4
     - 19.8
     - 309.1
     - 20.1
   * - 900 MHz, func, TT
     - u_thread2
     - exu_thread
     - 82.4
     - 19.8
     - 348.7
     - 20.1
   * - 900 MHz, func, TT
     - u_thread3
     - exu_thread
     - 82.4
     - 19.8
     - 313.5
     - 20.1
   * - 900 MHz, func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 462.4
     - 15.9
   * - 900 MHz, func, FF
     - u_exec
     - exu_exec
     - 125.8
     - 14.0
     - 260.7
     - 14.0
   * - 900 MHz, func, FF
     - u_thread0
     - exu_thread
     - 106.7
     - 14.0
     - 386.1
     - 14.0
   * - 900 MHz, func, FF
     - u_thread1
     - exu_thread
     - 106.7
     - 14.0
     - 362.7
     - 14.0
   * - 900 MHz, func, FF
     - u_thread2
     - exu_thread
     - 106.7
     - 14.0
     - 396.0
     - 14.0
   * - 900 MHz, func, FF
     - u_thread3
     - exu_thread
     - 106.7
     - 14.0
     - 363.1
     - 14.0
   * - 900 MHz, shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5646.5
     - 29.6
   * - 900 MHz, shift, SS
     - u_exec
     - exu_exec
     - 5739.2
     - 32.8
     - 5662.0
     - 32.9
   * - 900 MHz, shift, SS
     - u_thread0
     - exu_thread
     - 5487.0
     - 29.4
     - 5612.6
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread1
     - exu_thread
     - 5487.0
     - 29.4
     - 5577.5
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread2
     - exu_thread
     - 5487.0
     - 29.4
     - 5649.2
     - 29.4
   * - 900 MHz, shift, SS
     - u_thread3
     - exu_thread
     - 5487.0
     - 29.4
     - 5596.4
     - 29.4
   * - 900 MHz, shift, TT
     - exu_top
     - exu_top
     - -
     - -
     - 5738.6
     - 20.7
   * - 900 MHz, shift, TT
     - u_exec
     - exu_exec
     - 5803.0
     - 21.2
     - 5752.7
     - 21.2
   * - 900 MHz, shift, TT
     - u_thread0
     - exu_thread
     - 5614.0
     - 19.8
     - 5717.2
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread1
     - exu_thread
     - 5614.0
     - 19.8
     - 5696.3
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread2
     - exu_thread
     - 5614.0
     - 19.8
     - 5735.9
     - 20.1
   * - 900 MHz, shift, TT
     - u_thread3
     - exu_thread
     - 5614.0
     - 19.8
     - 5700.7
     - 20.1
   * - 900 MHz, shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5787.0
     - 15.9
   * - 900 MHz, shift, FF
     - u_exec
     - exu_exec
     - 5838.4
     - 14.0
     - 5799.3
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread0
     - exu_thread
     - 5678.2
     - 14.0
     - 5774.7
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread1
     - exu_thread
     - 5678.2
     - 14.0
     - 5751.3
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread2
     - exu_thread
     - 5678.2
     - 14.0
     - 5784.6
     - 14.0
   * - 900 MHz, shift, FF
     - u_thread3
     - exu_thread
     - 5678.2
     - 14.0
     - 5751.6
     - 14.0
   * - 800 MHz, func, SS
     - exu_top
     - exu_top
     - -
     - -
     - 287.7
     - 29.6
   * - 800 MHz, func, SS
     - u_exec
     - exu_exec
     - 81.9
     - 32.8
     - 236.7
     - 32.9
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
     - 601.4
     - 15.9
   * - 800 MHz, func, FF
     - u_exec
     - exu_exec
     - 156.4
     - 14.0
     - 399.7
     - 14.0
   * - 800 MHz, func, FF
     - u_thread0
     - exu_thread
     - 137.3
     - 14.0
     - 525.1
     - 14.0
   * - 800 MHz, func, FF
     - u_thread1
     - exu_thread
     - 137.3
     - 14.0
     - 501.7
     - 14.0
   * - 800 MHz, func, FF
     - u_thread2
     - exu_thread
     - 137.3
     - 14.0
     - 535.0
     - 14.0
   * - 800 MHz, func, FF
     - u_thread3
     - exu_thread
     - 137.3
     - 14.0
     - 502.1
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
     - 256.3
     - 76.9
   * - 900 MHz, func, TT
     - 350.1
     - 196.7
     - 497.4
     - 38.8
   * - 900 MHz, func, FF
     - 465.0
     - 193.2
     - 610.7
     - 16.2
   * - 900 MHz, shift, SS
     - 9027.0
     - 203.1
     - 9145.3
     - 76.9
   * - 900 MHz, shift, TT
     - 9239.1
     - 196.7
     - 9386.4
     - 38.8
   * - 900 MHz, shift, FF
     - 9354.0
     - 193.2
     - 9499.7
     - 16.2
   * - 800 MHz, func, SS
     - 277.0
     - 203.1
     - 395.3
     - 76.9
   * - 800 MHz, func, FF
     - 604.0
     - 193.2
     - 749.7
     - 16.2

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, 900 MHz, func, SS, worst at ``u_thread2``::

    Startpoint: u_thread2/u_ibuf.head[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.head[137]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     307.2  307.2   clock network delay (propagated)
       0.0  307.2 ^ u_thread2/u_ibuf.head[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      56.8  467.4 ^ u_thread2/output1179/Y (BUFx2_ASAP7_75t_SL)
      60.6  527.9 ^ max_length17964/Y (BUFx6f_ASAP7_75t_L)
       ...
      80.9  935.5 ^ load_slew18655/Y (BUFx2_ASAP7_75t_L)
      26.1  961.6 ^ u_thread0/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1113.7 ^ u_thread0/u_ibuf.head[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1113.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     262.5 1373.5   clock network delay (propagated)
     -35.0 1338.5   clock uncertainty
      15.8 1354.4   clock reconvergence pessimism
           1354.4 ^ u_thread0/u_ibuf.head[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.2 1331.1   library setup time
           1331.1   data required time
    -------------------------------------------------------
           1331.1   data required time
           -1113.7   data arrival time
    -------------------------------------------------------
            217.4   slack (MET)

Issue loop out, hold, 900 MHz, func, FF, worst at ``u_thread1``::

    Startpoint: u_thread1/u_ibuf.head[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_pick.div_busy$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     163.5  163.5   clock network delay (propagated)
       0.0  163.5 ^ u_thread1/u_ibuf.head[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      16.7  223.4 v u_thread1/output1177/Y (BUFx2_ASAP7_75t_SL)
      20.4  243.8 v _22738_/Y (AO332x1_ASAP7_75t_L)
       ...
       0.1  262.5 v u_pick.div_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            262.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     191.3  191.3   clock network delay (propagated)
       8.0  199.3   clock uncertainty
      -7.2  192.1   clock reconvergence pessimism
            192.1 ^ u_pick.div_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.5  198.5   library hold time
            198.5   data required time
    -------------------------------------------------------
            198.5   data required time
           -262.5   data arrival time
    -------------------------------------------------------
             63.9   slack (MET)

Issue loop in, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread2/u_ibuf.head[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_ibuf.head[137]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     307.2  307.2   clock network delay (propagated)
       0.0  307.2 ^ u_thread2/u_ibuf.head[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      56.8  467.4 ^ u_thread2/output1179/Y (BUFx2_ASAP7_75t_SL)
      60.6  527.9 ^ max_length17964/Y (BUFx6f_ASAP7_75t_L)
       ...
      80.9  935.5 ^ load_slew18655/Y (BUFx2_ASAP7_75t_L)
      26.1  961.6 ^ u_thread0/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1113.7 ^ u_thread0/u_ibuf.head[137]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1113.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     262.5 1373.5   clock network delay (propagated)
     -35.0 1338.5   clock uncertainty
      15.8 1354.4   clock reconvergence pessimism
           1354.4 ^ u_thread0/u_ibuf.head[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.2 1331.1   library setup time
           1331.1   data required time
    -------------------------------------------------------
           1331.1   data required time
           -1113.7   data arrival time
    -------------------------------------------------------
            217.4   slack (MET)

Issue loop in, hold, 900 MHz, func, FF, worst at ``u_thread1``::

    Startpoint: u_pick.precedes[13]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.head[181]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     164.6  164.6   clock network delay (propagated)
       0.0  164.6 ^ u_pick.precedes[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      20.7  245.1 ^ _15958_/Y (OR4x2_ASAP7_75t_SL)
      20.2  265.3 ^ u_thread1/input1079/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.3  315.6 v u_thread1/u_ibuf.head[181]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            315.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     194.8  194.8   clock network delay (propagated)
       8.0  202.8   clock uncertainty
      -7.2  195.6   clock reconvergence pessimism
            195.6 ^ u_thread1/u_ibuf.head[181]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  202.0   library hold time
            202.0   data required time
    -------------------------------------------------------
            202.0   data required time
           -315.6   data arrival time
    -------------------------------------------------------
            113.6   slack (MET)

Writeback in, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_writeback.rel_rd[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     325.7  325.7   clock network delay (propagated)
       0.0  325.7 ^ u_writeback.rel_rd[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      64.4  680.1 ^ load_slew21251/Y (BUFx2_ASAP7_75t_L)
      44.2  724.4 ^ u_thread0/input1082/Y (BUFx3_ASAP7_75t_SL)
       ...
       0.0 1105.3 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
           1105.3   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     268.5 1379.5   clock network delay (propagated)
     -35.0 1344.5   clock uncertainty
      11.7 1356.2   clock reconvergence pessimism
           1356.2 ^ u_thread0/u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     -16.5 1339.7   library setup time
           1339.7   data required time
    -------------------------------------------------------
           1339.7   data required time
           -1105.3   data arrival time
    -------------------------------------------------------
            234.4   slack (MET)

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
     175.4  175.4   clock network delay (propagated)
       0.0  175.4 ^ u_writeback.wb_flip[90]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       7.1  213.5 ^ _16246_/Y (INVx1_ASAP7_75t_L)
      12.0  225.5 ^ u_thread2/input1134/Y (BUFx2_ASAP7_75t_L)
       ...
      15.1  326.6 ^ u_thread2/u_regfile.g_copy[2].u_sram.u_macro/wdata_in[12] (fakeregfile_32x46)
            326.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     210.1  210.1   clock network delay (propagated)
       8.0  218.1   clock uncertainty
      -7.2  210.8   clock reconvergence pessimism
            210.8 ^ u_thread2/u_regfile.g_copy[2].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  260.8   library hold time
            260.8   data required time
    -------------------------------------------------------
            260.8   data required time
           -326.6   data arrival time
    -------------------------------------------------------
             65.7   slack (MET)

Registered inputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread1``::

    Startpoint: fe_tid[1] (input port clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.arrival_valid[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     323.5  323.5   clock network delay (propagated)
     500.0  823.5 v input external delay
       1.3  824.8 v fe_tid[1] (in)
       ...
      53.7  993.2 ^ rebuffer19162/Y (BUFx2_ASAP7_75t_L)
      27.2 1020.4 ^ u_thread1/input1078/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0 1126.0 ^ u_thread1/u_ibuf.arrival_valid[1]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L)
           1126.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     260.3 1371.3   clock network delay (propagated)
     -35.0 1336.3   clock uncertainty
       0.0 1336.3   clock reconvergence pessimism
           1336.3 ^ u_thread1/u_ibuf.arrival_valid[1]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
     -21.5 1314.8   library setup time
           1314.8   data required time
    -------------------------------------------------------
           1314.8   data required time
           -1126.0   data arrival time
    -------------------------------------------------------
            188.9   slack (MET)

Registered inputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread2``::

    Startpoint: fe_op1[70] (input port clocked by core_clk)
    Endpoint: u_thread2/u_ibuf.arrival_op[150]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     167.8  167.8   clock network delay (propagated)
       0.0  167.8 v input external delay
       0.9  168.7 v fe_op1[70] (in)
      16.4  185.1 v input16679/Y (BUFx2_ASAP7_75t_L)
      18.4  203.5 v u_thread2/input1063/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  239.0 v u_thread2/u_ibuf.arrival_op[150]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            239.0   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     196.6  196.6   clock network delay (propagated)
       8.0  204.6   clock uncertainty
       0.0  204.6   clock reconvergence pessimism
            204.6 ^ u_thread2/u_ibuf.arrival_op[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  211.5   library hold time
            211.5   data required time
    -------------------------------------------------------
            211.5   data required time
           -239.0   data arrival time
    -------------------------------------------------------
             27.5   slack (MET)

Registered outputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread2``::

    Startpoint: u_thread2/u_ibuf.g_entry[18].fields[60]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[4] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     312.7  312.7   clock network delay (propagated)
       0.0  312.7 ^ u_thread2/u_ibuf.g_entry[18].fields[60]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       ...
      38.4  441.7 v u_thread2/output1526/Y (BUFx3_ASAP7_75t_SL)
      66.9  508.6 v load_slew18071/Y (BUFx4_ASAP7_75t_L)
       ...
       0.9  612.0 v scan_out[4] (out)
            612.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     323.5 1434.5   clock network delay (propagated)
     -35.0 1399.5   clock uncertainty
       0.0 1399.5   clock reconvergence pessimism
           1399.5 ^ u_writeback.pending_data[224]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -550.0  849.5   output external delay
            849.5   data required time
    -------------------------------------------------------
            849.5   data required time
           -612.0   data arrival time
    -------------------------------------------------------
            237.6   slack (MET)

Registered outputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread0``::

    Startpoint: u_thread0/u_control.redir_pc[21]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_redirect_merge.fe_redirect_pc[21]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     166.8  166.8   clock network delay (propagated)
       0.0  166.8 ^ u_thread0/u_control.redir_pc[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      15.4  220.3 v u_thread0/output1505/Y (BUFx2_ASAP7_75t_SL)
      20.8  241.1 v _21480_/Y (AO32x1_ASAP7_75t_L)
       ...
       0.1  256.9 v u_redirect_merge.fe_redirect_pc[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            256.9   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     200.3  200.3   clock network delay (propagated)
       8.0  208.3   clock uncertainty
      -7.2  201.0   clock reconvergence pessimism
            201.0 ^ u_redirect_merge.fe_redirect_pc[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  207.4   library hold time
            207.4   data required time
    -------------------------------------------------------
            207.4   data required time
           -256.9   data arrival time
    -------------------------------------------------------
             49.4   slack (MET)

Registered inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[0][19]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     323.8  323.8   clock network delay (propagated)
       0.0  323.8 ^ u_crossbar.slot_tid[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      73.7 1037.0 v _14187_/Y (OR3x4_ASAP7_75t_L)
      46.9 1084.0 v u_exec/hold3870/Y (BUFx4_ASAP7_75t_L)
       ...
       0.0 1148.9 v u_exec/op_q[0][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1148.9   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     266.9 1377.9   clock network delay (propagated)
     -35.0 1342.9   clock uncertainty
      15.6 1358.5   clock reconvergence pessimism
           1358.5 ^ u_exec/op_q[0][19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -14.0 1344.5   library setup time
           1344.5   data required time
    -------------------------------------------------------
           1344.5   data required time
           -1148.9   data arrival time
    -------------------------------------------------------
            195.6   slack (MET)

Registered inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_op[83]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[0][81]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     164.0  164.0   clock network delay (propagated)
       0.0  164.0 ^ u_crossbar.slot_op[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       5.7  201.7 v _14695_/Y (INVx1_ASAP7_75t_L)
       9.6  211.3 v u_exec/input880/Y (BUFx3_ASAP7_75t_SL)
       ...
       0.1  241.4 v u_exec/op_q[0][81]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            241.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     192.7  192.7   clock network delay (propagated)
       8.0  200.7   clock uncertainty
      -9.4  191.3   clock reconvergence pessimism
            191.3 ^ u_exec/op_q[0][81]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  198.2   library hold time
            198.2   data required time
    -------------------------------------------------------
            198.2   data required time
           -241.4   data arrival time
    -------------------------------------------------------
             43.2   slack (MET)

Registered outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/result_q[0][118]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[147]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     315.8  315.8   clock network delay (propagated)
       0.0  315.8 ^ u_exec/result_q[0][118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      33.5  419.1 ^ u_exec/output1037/Y (BUFx3_ASAP7_75t_SL)
      57.1  476.2 ^ _16867_/Y (AND2x2_ASAP7_75t_L)
       ...
       2.7 1123.9 v u_writeback.wb_flip[147]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
           1123.9   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     293.8 1404.8   clock network delay (propagated)
     -35.0 1369.8   clock uncertainty
      15.6 1385.4   clock reconvergence pessimism
           1385.4 ^ u_writeback.wb_flip[147]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     -31.4 1354.0   library setup time
           1354.0   data required time
    -------------------------------------------------------
           1354.0   data required time
           -1123.9   data arrival time
    -------------------------------------------------------
            230.1   slack (MET)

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
     169.1  169.1   clock network delay (propagated)
       0.0  169.1 ^ u_exec/u_divider.result[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      11.8  213.9 v u_exec/output1015/Y (BUFx3_ASAP7_75t_SL)
      13.6  227.5 v _21200_/Y (AO32x1_ASAP7_75t_L)
       0.0  227.5 v u_writeback.pending_data[264]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            227.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     193.4  193.4   clock network delay (propagated)
       8.0  201.4   clock uncertainty
      -9.4  192.0   clock reconvergence pessimism
            192.0 ^ u_writeback.pending_data[264]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  198.8   library hold time
            198.8   data required time
    -------------------------------------------------------
            198.8   data required time
           -227.5   data arrival time
    -------------------------------------------------------
             28.7   slack (MET)

East inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.head_q[21]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     323.5  323.5   clock network delay (propagated)
     650.0  973.5 v input external delay
       7.5  981.0 v dc_req_ready (in)
       ...
      25.6 1028.0 v hold21594/Y (BUFx2_ASAP7_75t_L)
      21.8 1049.8 v u_exec/input586/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1193.7 ^ u_exec/u_request_queue.head_q[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           1193.7   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     263.6 1374.6   clock network delay (propagated)
     -35.0 1339.6   clock uncertainty
       0.0 1339.6   clock reconvergence pessimism
           1339.6 ^ u_exec/u_request_queue.head_q[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -22.5 1317.0   library setup time
           1317.0   data required time
    -------------------------------------------------------
           1317.0   data required time
           -1193.7   data arrival time
    -------------------------------------------------------
            123.4   slack (MET)

East inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: dc_rsp_valid (input port clocked by core_clk)
    Endpoint: u_exec/u_load_align.valid_q$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     167.8  167.8   clock network delay (propagated)
       0.0  167.8 v input external delay
       3.0  170.8 v dc_rsp_valid (in)
      11.0  181.8 v input16531/Y (BUFx2_ASAP7_75t_L)
      11.6  193.4 v u_exec/input620/Y (BUFx2_ASAP7_75t_L)
       ...
       0.1  229.3 v u_exec/u_load_align.valid_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            229.3   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     192.9  192.9   clock network delay (propagated)
       8.0  200.9   clock uncertainty
       0.0  200.9   clock reconvergence pessimism
            200.9 ^ u_exec/u_load_align.valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.9  207.8   library hold time
            207.8   data required time
    -------------------------------------------------------
            207.8   data required time
           -229.3   data arrival time
    -------------------------------------------------------
             21.5   slack (MET)

East outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_valid_q$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     309.0  309.0   clock network delay (propagated)
       0.0  309.0 ^ u_exec/u_request_queue.head_valid_q$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
       ...
      30.7  484.4 ^ u_exec/output942/Y (BUFx2_ASAP7_75t_L)
      39.1  523.4 ^ output16812/Y (BUFx3_ASAP7_75t_L)
       6.1  529.6 ^ dc_req_valid (out)
            529.6   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     323.5 1434.5   clock network delay (propagated)
     -35.0 1399.5   clock uncertainty
       0.0 1399.5   clock reconvergence pessimism
           1399.5 ^ u_writeback.pending_data[224]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -560.0  839.5   output external delay
            839.5   data required time
    -------------------------------------------------------
            839.5   data required time
           -529.6   data arrival time
    -------------------------------------------------------
            310.0   slack (MET)

East outputs of exu_exec, hold, 900 MHz, shift, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[43]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: dc_req_wdata[29] (output port clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     165.0  165.0   clock network delay (propagated)
       0.0  165.0 ^ u_exec/u_request_queue.head_q[43]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.4  215.7 ^ u_exec/output964/Y (BUFx2_ASAP7_75t_L)
      18.7  234.4 ^ output16834/Y (BUFx3_ASAP7_75t_L)
       0.9  235.3 ^ dc_req_wdata[29] (out)
            235.3   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     168.3  168.3   clock network delay (propagated)
       8.0  176.3   clock uncertainty
       0.0  176.3   clock reconvergence pessimism
            176.3 ^ u_axi_slave.s_axi_rresp[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  176.3   output external delay
            176.3   data required time
    -------------------------------------------------------
            176.3   data required time
           -235.3   data arrival time
    -------------------------------------------------------
             58.9   slack (MET)
