Flat timing across the partition boundaries
===========================================

Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top
with each partition's netlist and parasitics under its instances, against the top's constraints of the
grade and mode. The 900 MHz grade is timed in both modes at SS, TT and FF, and the 800 MHz grade in func
mode at SS and FF. Scan shift runs at 100 MHz in both grades, so its runs are listed under 900 MHz
alone. The register-file SRAMs keep the derate that exu_thread's constraints of the same grade and mode
give them. Each partition is also timed alone with its own constraints of the grade, mode and corner
for the comparison.

The runs started between 2026-12-26 00:22 UTC and 2026-12-26 00:42 UTC, on these final layouts:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/exu_exec/final/exu_exec.spef``
     - ``547678f8593b1d12720475820682c127``
   * - ``build/exu_exec/final/exu_exec.v``
     - ``7c41753ed7bdf766cd26e7ca05bd6def``
   * - ``build/exu_thread/final/exu_thread.spef``
     - ``3cafe90171be8d1d980775a622cd315d``
   * - ``build/exu_thread/final/exu_thread.v``
     - ``1080597217bae7ae2986d61d261222c4``
   * - ``build/exu_top/final/exu_top.spef``
     - ``8911d754972d344b2f31739124d26350``
   * - ``build/exu_top/final/exu_top.v``
     - ``a73676b4aabc8ca977d9fc9b84269479``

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
     - 147.1 (u_thread0)
     - 125.0 (u_thread1)
     - 414.6 (u_thread0)
     - 83.7 (u_thread1)
     - 563.2 (u_thread0)
     - 62.0 (u_thread1)
     - 9036.1 (u_thread0)
     - 125.0 (u_thread1)
     - 9303.6 (u_thread0)
     - 83.7 (u_thread1)
     - 9452.2 (u_thread0)
     - 62.0 (u_thread1)
   * - Issue loop in
     - 147.1 (u_thread2)
     - 199.7 (u_thread1)
     - 414.6 (u_thread2)
     - 138.5 (u_thread1)
     - 563.2 (u_thread2)
     - 104.0 (u_thread1)
     - 9036.1 (u_thread2)
     - 199.7 (u_thread1)
     - 9303.6 (u_thread2)
     - 138.5 (u_thread1)
     - 9452.2 (u_thread2)
     - 104.0 (u_thread1)
   * - Writeback in
     - 160.9 (u_thread2)
     - 113.7 (u_thread0)
     - 414.1 (u_thread2)
     - 66.4 (u_thread2)
     - 553.8 (u_thread2)
     - 34.9 (u_thread2)
     - 9049.9 (u_thread2)
     - 113.7 (u_thread0)
     - 9303.1 (u_thread2)
     - 66.4 (u_thread2)
     - 9442.8 (u_thread2)
     - 34.9 (u_thread2)
   * - Registered inputs of the thread
     - 164.6 (u_thread1)
     - 67.9 (u_thread2)
     - 290.9 (u_thread1)
     - 37.3 (u_thread2)
     - 361.4 (u_thread1)
     - 19.3 (u_thread2)
     - 5548.9 (u_thread1)
     - 67.9 (u_thread2)
     - 5679.9 (u_thread1)
     - 37.3 (u_thread2)
     - 5751.6 (u_thread1)
     - 19.3 (u_thread2)
   * - Registered outputs of the thread
     - 226.2 (u_thread0)
     - 44.1 (u_thread0)
     - 292.2 (u_thread0)
     - 32.4 (u_thread2)
     - 331.1 (u_thread0)
     - 25.0 (u_thread2)
     - 5669.9 (u_thread0)
     - 44.1 (u_thread0)
     - 5731.2 (u_thread0)
     - 32.4 (u_thread2)
     - 5768.9 (u_thread0)
     - 25.0 (u_thread2)
   * - Registered inputs of exu_exec
     - 231.5 (u_exec)
     - 49.2 (u_exec)
     - 432.1 (u_exec)
     - 32.3 (u_exec)
     - 463.1 (u_exec)
     - 18.4 (u_exec)
     - 5755.0 (u_exec)
     - 47.1 (u_exec)
     - 5821.2 (u_exec)
     - 32.3 (u_exec)
     - 5853.3 (u_exec)
     - 19.4 (u_exec)
   * - Registered outputs of exu_exec
     - 187.2 (u_exec)
     - 46.9 (u_exec)
     - 366.4 (u_exec)
     - 34.1 (u_exec)
     - 402.9 (u_exec)
     - 27.4 (u_exec)
     - 5746.1 (u_exec)
     - 46.9 (u_exec)
     - 5805.4 (u_exec)
     - 34.1 (u_exec)
     - 5840.7 (u_exec)
     - 27.4 (u_exec)
   * - East inputs of exu_exec
     - 145.6 (u_exec)
     - 34.9 (u_exec)
     - 224.5 (u_exec)
     - 19.0 (u_exec)
     - 265.4 (u_exec)
     - 7.0 (u_exec)
     - 5679.9 (u_exec)
     - 32.8 (u_exec)
     - 5763.5 (u_exec)
     - 19.0 (u_exec)
     - 5805.6 (u_exec)
     - 7.9 (u_exec)
   * - East outputs of exu_exec
     - 289.5 (u_exec)
     - 125.1 (u_exec)
     - 360.0 (u_exec)
     - 85.1 (u_exec)
     - 400.2 (u_exec)
     - 62.6 (u_exec)
     - 5743.2 (u_exec)
     - 127.2 (u_exec)
     - 5808.9 (u_exec)
     - 85.1 (u_exec)
     - 5848.0 (u_exec)
     - 61.6 (u_exec)

.. list-table:: Worst slack over the instances of each class at 800 MHz, in ps
   :header-rows: 1

   * - class
     - setup, func, SS
     - hold, func, SS
     - setup, func, FF
     - hold, func, FF
   * - Issue loop out
     - 286.1 (u_thread0)
     - 125.0 (u_thread1)
     - 702.2 (u_thread0)
     - 62.0 (u_thread1)
   * - Issue loop in
     - 286.1 (u_thread2)
     - 199.7 (u_thread1)
     - 702.2 (u_thread2)
     - 104.0 (u_thread1)
   * - Writeback in
     - 299.9 (u_thread2)
     - 113.7 (u_thread0)
     - 692.8 (u_thread2)
     - 34.9 (u_thread2)
   * - Registered inputs of the thread
     - 303.6 (u_thread1)
     - 67.9 (u_thread2)
     - 500.4 (u_thread1)
     - 19.3 (u_thread2)
   * - Registered outputs of the thread
     - 365.2 (u_thread0)
     - 44.1 (u_thread0)
     - 470.1 (u_thread0)
     - 25.0 (u_thread2)
   * - Registered inputs of exu_exec
     - 370.5 (u_exec)
     - 49.2 (u_exec)
     - 602.1 (u_exec)
     - 18.4 (u_exec)
   * - Registered outputs of exu_exec
     - 326.2 (u_exec)
     - 46.9 (u_exec)
     - 541.9 (u_exec)
     - 27.4 (u_exec)
   * - East inputs of exu_exec
     - 284.6 (u_exec)
     - 34.9 (u_exec)
     - 404.4 (u_exec)
     - 7.0 (u_exec)
   * - East outputs of exu_exec
     - 428.5 (u_exec)
     - 125.1 (u_exec)
     - 539.2 (u_exec)
     - 62.6 (u_exec)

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
     - 179.4
     - 16.6
   * - 900 MHz, func, SS
     - u_exec
     - exu_exec
     - 92.3
     - 1.2
     - 117.4
     - 18.1
   * - 900 MHz, func, SS
     - u_thread0
     - exu_thread
     - 40.1
     - 5.6
     - 128.6
     - 11.9
   * - 900 MHz, func, SS
     - u_thread1
     - exu_thread
     - 40.1
     - 5.6
     - 128.6
     - 11.9
   * - 900 MHz, func, SS
     - u_thread2
     - exu_thread
     - 40.1
     - 5.6
     - 128.6
     - 11.9
   * - 900 MHz, func, SS
     - u_thread3
     - exu_thread
     - 40.1
     - 5.6
     - 128.6
     - 11.9
   * - 900 MHz, func, TT
     - exu_top
     - exu_top
     - -
     - -
     - 432.1
     - 8.5
   * - 900 MHz, func, TT
     - u_exec
     - exu_exec
     - 131.0
     - 0.6
     - 224.5
     - 10.0
   * - 900 MHz, func, TT
     - u_thread0
     - exu_thread
     - 94.3
     - 7.7
     - 335.9
     - 8.5
   * - 900 MHz, func, TT
     - u_thread1
     - exu_thread
     - 94.3
     - 7.7
     - 290.9
     - 8.5
   * - 900 MHz, func, TT
     - u_thread2
     - exu_thread
     - 94.3
     - 7.7
     - 335.9
     - 8.5
   * - 900 MHz, func, TT
     - u_thread3
     - exu_thread
     - 94.3
     - 7.7
     - 291.2
     - 8.5
   * - 900 MHz, func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 454.5
     - 5.1
   * - 900 MHz, func, FF
     - u_exec
     - exu_exec
     - 153.0
     - 5.0
     - 265.4
     - 5.0
   * - 900 MHz, func, FF
     - u_thread0
     - exu_thread
     - 123.1
     - 5.0
     - 396.9
     - 5.0
   * - 900 MHz, func, FF
     - u_thread1
     - exu_thread
     - 123.1
     - 5.0
     - 361.4
     - 5.0
   * - 900 MHz, func, FF
     - u_thread2
     - exu_thread
     - 123.1
     - 5.0
     - 392.6
     - 5.0
   * - 900 MHz, func, FF
     - u_thread3
     - exu_thread
     - 123.1
     - 5.0
     - 361.7
     - 5.0
   * - 900 MHz, shift, SS
     - exu_top
     - exu_top
     - -
     - -
     - 5695.4
     - 16.6
   * - 900 MHz, shift, SS
     - u_exec
     - exu_exec
     - 5731.3
     - 1.2
     - 5679.9
     - 18.1
   * - 900 MHz, shift, SS
     - u_thread0
     - exu_thread
     - 5490.7
     - 5.6
     - 5612.2
     - 11.9
   * - 900 MHz, shift, SS
     - u_thread1
     - exu_thread
     - 5490.7
     - 5.6
     - 5548.9
     - 11.9
   * - 900 MHz, shift, SS
     - u_thread2
     - exu_thread
     - 5490.7
     - 5.6
     - 5616.3
     - 11.9
   * - 900 MHz, shift, SS
     - u_thread3
     - exu_thread
     - 5490.7
     - 5.6
     - 5549.3
     - 11.9
   * - 900 MHz, shift, TT
     - exu_top
     - exu_top
     - -
     - -
     - 5778.0
     - 8.5
   * - 900 MHz, shift, TT
     - u_exec
     - exu_exec
     - 5798.5
     - 0.6
     - 5763.5
     - 10.4
   * - 900 MHz, shift, TT
     - u_thread0
     - exu_thread
     - 5614.4
     - 7.7
     - 5725.0
     - 8.5
   * - 900 MHz, shift, TT
     - u_thread1
     - exu_thread
     - 5614.4
     - 7.7
     - 5679.9
     - 8.5
   * - 900 MHz, shift, TT
     - u_thread2
     - exu_thread
     - 5614.4
     - 7.7
     - 5725.0
     - 8.5
   * - 900 MHz, shift, TT
     - u_thread3
     - exu_thread
     - 5614.4
     - 7.7
     - 5680.2
     - 8.5
   * - 900 MHz, shift, FF
     - exu_top
     - exu_top
     - -
     - -
     - 5816.0
     - 5.1
   * - 900 MHz, shift, FF
     - u_exec
     - exu_exec
     - 5827.4
     - 5.0
     - 5805.6
     - 5.0
   * - 900 MHz, shift, FF
     - u_thread0
     - exu_thread
     - 5683.8
     - 5.0
     - 5787.1
     - 5.0
   * - 900 MHz, shift, FF
     - u_thread1
     - exu_thread
     - 5683.8
     - 5.0
     - 5751.6
     - 5.0
   * - 900 MHz, shift, FF
     - u_thread2
     - exu_thread
     - 5683.8
     - 5.0
     - 5782.8
     - 5.0
   * - 900 MHz, shift, FF
     - u_thread3
     - exu_thread
     - 5683.8
     - 5.0
     - 5751.9
     - 5.0
   * - 800 MHz, func, SS
     - exu_top
     - exu_top
     - -
     - -
     - 318.4
     - 16.6
   * - 800 MHz, func, SS
     - u_exec
     - exu_exec
     - 131.7
     - 1.2
     - 256.4
     - 18.1
   * - 800 MHz, func, SS
     - u_thread0
     - exu_thread
     - 70.7
     - 5.6
     - 267.6
     - 11.9
   * - 800 MHz, func, SS
     - u_thread1
     - exu_thread
     - 70.7
     - 5.6
     - 267.6
     - 11.9
   * - 800 MHz, func, SS
     - u_thread2
     - exu_thread
     - 70.7
     - 5.6
     - 267.6
     - 11.9
   * - 800 MHz, func, SS
     - u_thread3
     - exu_thread
     - 70.7
     - 5.6
     - 267.6
     - 11.9
   * - 800 MHz, func, FF
     - exu_top
     - exu_top
     - -
     - -
     - 593.5
     - 5.1
   * - 800 MHz, func, FF
     - u_exec
     - exu_exec
     - 183.6
     - 5.0
     - 404.4
     - 5.0
   * - 800 MHz, func, FF
     - u_thread0
     - exu_thread
     - 153.7
     - 5.0
     - 535.9
     - 5.0
   * - 800 MHz, func, FF
     - u_thread1
     - exu_thread
     - 153.7
     - 5.0
     - 500.4
     - 5.0
   * - 800 MHz, func, FF
     - u_thread2
     - exu_thread
     - 153.7
     - 5.0
     - 531.6
     - 5.0
   * - 800 MHz, func, FF
     - u_thread3
     - exu_thread
     - 153.7
     - 5.0
     - 500.7
     - 5.0

exu_top is not timed alone here, so its columns of slack alone show a dash.

.. list-table:: Worst slack of the paths from and into the register-file SRAMs, flat, in ps
   :header-rows: 1

   * - run
     - read setup
     - read hold
     - write setup
     - write hold
   * - 900 MHz, func, SS
     - 133.5
     - 213.9
     - 160.9
     - 59.2
   * - 900 MHz, func, TT
     - 348.4
     - 200.1
     - 414.1
     - 30.8
   * - 900 MHz, func, FF
     - 463.7
     - 191.9
     - 553.8
     - 13.5
   * - 900 MHz, shift, SS
     - 9022.5
     - 213.9
     - 9049.9
     - 59.2
   * - 900 MHz, shift, TT
     - 9237.4
     - 200.1
     - 9303.1
     - 30.8
   * - 900 MHz, shift, FF
     - 9352.7
     - 191.9
     - 9442.8
     - 13.5
   * - 800 MHz, func, SS
     - 272.5
     - 213.9
     - 299.9
     - 59.2
   * - 800 MHz, func, FF
     - 602.7
     - 191.9
     - 692.8
     - 13.5

The SRAM has a typical view only, which every corner reads, so these figures are estimates.

Paths
-----

Issue loop out, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_ibuf.head[219]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     327.5  327.5   clock network delay (propagated)
       0.0  327.5 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      46.6  466.8 v u_thread0/output1185/Y (BUFx2_ASAP7_75t_SL)
      86.1  552.9 v max_length17734/Y (BUFx4_ASAP7_75t_L)
       ...
      43.9 1009.7 ^ load_slew22324/Y (BUFx2_ASAP7_75t_L)
      23.5 1033.2 ^ u_thread2/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1185.3 ^ u_thread2/u_ibuf.head[219]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1185.3   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     262.7 1373.7   clock network delay (propagated)
     -35.0 1338.7   clock uncertainty
      16.7 1355.5   clock reconvergence pessimism
           1355.5 ^ u_thread2/u_ibuf.head[219]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.1 1332.4   library setup time
           1332.4   data required time
    -------------------------------------------------------
           1332.4   data required time
           -1185.3   data arrival time
    -------------------------------------------------------
            147.1   slack (MET)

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
     167.4  167.4   clock network delay (propagated)
       0.0  167.4 ^ u_thread1/u_ibuf.head[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      14.3  218.7 v u_thread1/output1177/Y (BUFx2_ASAP7_75t_SL)
      27.5  246.2 v _22738_/Y (AO332x1_ASAP7_75t_L)
       ...
       0.0  271.5 v u_pick.div_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            271.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     202.2  202.2   clock network delay (propagated)
       8.0  210.2   clock uncertainty
      -7.0  203.2   clock reconvergence pessimism
            203.2 ^ u_pick.div_busy$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  209.5   library hold time
            209.5   data required time
    -------------------------------------------------------
            209.5   data required time
           -271.5   data arrival time
    -------------------------------------------------------
             62.0   slack (MET)

Issue loop in, setup, 900 MHz, func, SS, worst at ``u_thread2``::

    Startpoint: u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_ibuf.head[219]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     327.5  327.5   clock network delay (propagated)
       0.0  327.5 ^ u_thread0/u_scoreboard.cand_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      46.6  466.8 v u_thread0/output1185/Y (BUFx2_ASAP7_75t_SL)
      86.1  552.9 v max_length17734/Y (BUFx4_ASAP7_75t_L)
       ...
      43.9 1009.7 ^ load_slew22324/Y (BUFx2_ASAP7_75t_L)
      23.5 1033.2 ^ u_thread2/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0 1185.3 ^ u_thread2/u_ibuf.head[219]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1185.3   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     262.7 1373.7   clock network delay (propagated)
     -35.0 1338.7   clock uncertainty
      16.7 1355.5   clock reconvergence pessimism
           1355.5 ^ u_thread2/u_ibuf.head[219]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -23.1 1332.4   library setup time
           1332.4   data required time
    -------------------------------------------------------
           1332.4   data required time
           -1185.3   data arrival time
    -------------------------------------------------------
            147.1   slack (MET)

Issue loop in, hold, 900 MHz, func, FF, worst at ``u_thread1``::

    Startpoint: u_pick.block_second[1]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread1/u_scoreboard.count[20]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     173.2  173.2   clock network delay (propagated)
       0.0  173.2 ^ u_pick.block_second[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      18.8  245.6 v remap20620/Y (AND2x2_ASAP7_75t_L)
      16.3  261.9 v u_thread1/input1080/Y (BUFx12f_ASAP7_75t_SL)
       ...
       0.0  309.4 v u_thread1/u_scoreboard.count[20]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            309.4   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     197.6  197.6   clock network delay (propagated)
       8.0  205.6   clock uncertainty
      -7.0  198.6   clock reconvergence pessimism
            198.6 ^ u_thread1/u_scoreboard.count[20]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  205.4   library hold time
            205.4   data required time
    -------------------------------------------------------
            205.4   data required time
           -309.4   data arrival time
    -------------------------------------------------------
            104.0   slack (MET)

Writeback in, setup, 900 MHz, func, SS, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_data[69]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[3].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     340.7  340.7   clock network delay (propagated)
       0.0  340.7 ^ u_writeback.wb_data[69]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       ...
      44.2  811.7 ^ load_slew22094/Y (BUFx2_ASAP7_75t_L)
      34.9  846.6 ^ u_thread2/input1126/Y (BUFx2_ASAP7_75t_L)
       ...
      53.2 1173.0 ^ u_thread2/u_regfile.g_copy[3].u_sram.u_macro/wdata_in[32] (fakeregfile_32x46)
           1173.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     296.2 1407.2   clock network delay (propagated)
     -35.0 1372.2   clock uncertainty
      11.7 1383.9   clock reconvergence pessimism
           1383.9 ^ u_thread2/u_regfile.g_copy[3].u_sram.u_macro/wclk (fakeregfile_32x46)
     -50.0 1333.9   library setup time
           1333.9   data required time
    -------------------------------------------------------
           1333.9   data required time
           -1173.0   data arrival time
    -------------------------------------------------------
            160.9   slack (MET)

Writeback in, hold, 900 MHz, func, FF, worst at ``u_thread2``::

    Startpoint: u_writeback.wb_flip[91]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/u_regfile.g_copy[1].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     178.1  178.1   clock network delay (propagated)
       0.0  178.1 ^ u_writeback.wb_flip[91]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       5.7  216.5 v _16247_/Y (INVx1_ASAP7_75t_L)
      12.2  228.7 v u_thread2/input1135/Y (BUFx2_ASAP7_75t_L)
       ...
       8.3  290.0 v u_thread2/u_regfile.g_copy[1].u_sram.u_macro/wdata_in[13] (fakeregfile_32x46)
            290.0   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     204.1  204.1   clock network delay (propagated)
       8.0  212.1   clock uncertainty
      -7.0  205.1   clock reconvergence pessimism
            205.1 ^ u_thread2/u_regfile.g_copy[1].u_sram.u_macro/wclk (fakeregfile_32x46)
      50.0  255.1   library hold time
            255.1   data required time
    -------------------------------------------------------
            255.1   data required time
           -290.0   data arrival time
    -------------------------------------------------------
             34.9   slack (MET)

Registered inputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread1``::

    Startpoint: fe_op1[3] (input port clocked by core_clk)
    Endpoint: u_thread1/u_ibuf.arrival_op[83]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.5  337.5   clock network delay (propagated)
     500.0  837.5 v input external delay
       9.2  846.7 v fe_op1[3] (in)
       ...
      46.6 1063.4 v load_slew21230/Y (BUFx3_ASAP7_75t_L)
      37.4 1100.8 v u_thread1/input1029/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0 1158.3 v u_thread1/u_ibuf.arrival_op[83]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1158.3   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     263.0 1374.0   clock network delay (propagated)
     -35.0 1339.0   clock uncertainty
       0.0 1339.0   clock reconvergence pessimism
           1339.0 ^ u_thread1/u_ibuf.arrival_op[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -16.0 1323.0   library setup time
           1323.0   data required time
    -------------------------------------------------------
           1323.0   data required time
           -1158.3   data arrival time
    -------------------------------------------------------
            164.6   slack (MET)

Registered inputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread2``::

    Startpoint: u_writeback.evt_pc[68]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_thread2/event_pc[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     175.3  175.3   clock network delay (propagated)
       0.0  175.3 ^ u_writeback.evt_pc[68]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
       8.0  215.5 v _16204_/Y (INVx1_ASAP7_75t_L)
      12.9  228.4 v u_thread2/input909/Y (BUFx2_ASAP7_75t_L)
       0.2  228.6 v u_thread2/event_pc[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            228.6   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     202.3  202.3   clock network delay (propagated)
       8.0  210.3   clock uncertainty
      -7.0  203.2   clock reconvergence pessimism
            203.2 ^ u_thread2/event_pc[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.1  209.3   library hold time
            209.3   data required time
    -------------------------------------------------------
            209.3   data required time
           -228.6   data arrival time
    -------------------------------------------------------
             19.3   slack (MET)

Registered outputs of the thread, setup, 900 MHz, func, SS, worst at ``u_thread0``::

    Startpoint: u_thread0/u_ibuf.g_entry[18].fields[60]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[0] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     320.9  320.9   clock network delay (propagated)
       0.0  320.9 ^ u_thread0/u_ibuf.g_entry[18].fields[60]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       ...
      54.0  456.9 v u_thread0/output1526/Y (BUFx2_ASAP7_75t_SL)
      38.3  495.2 v load_slew18123/Y (BUFx12f_ASAP7_75t_L)
       ...
       3.2  637.3 v scan_out[0] (out)
            637.3   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     337.5 1448.5   clock network delay (propagated)
     -35.0 1413.5   clock uncertainty
       0.0 1413.5   clock reconvergence pessimism
           1413.5 ^ u_redirect_merge.g_target[0].target_q[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -550.0  863.5   output external delay
            863.5   data required time
    -------------------------------------------------------
            863.5   data required time
           -637.3   data arrival time
    -------------------------------------------------------
            226.2   slack (MET)

Registered outputs of the thread, hold, 900 MHz, func, FF, worst at ``u_thread2``::

    Startpoint: u_thread2/u_control.redir_pc[11]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_redirect_merge.g_target[2].target_q[11]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     165.6  165.6   clock network delay (propagated)
       0.0  165.6 ^ u_thread2/u_control.redir_pc[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      14.8  217.1 v u_thread2/output1494/Y (BUFx2_ASAP7_75t_SL)
      16.1  233.2 v remap20298/Y (AO21x1_ASAP7_75t_L)
       0.0  233.2 v u_redirect_merge.g_target[2].target_q[11]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
            233.2   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     200.9  200.9   clock network delay (propagated)
       8.0  208.9   clock uncertainty
      -7.0  201.8   clock reconvergence pessimism
            201.8 ^ u_redirect_merge.g_target[2].target_q[11]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
       6.4  208.2   library hold time
            208.2   data required time
    -------------------------------------------------------
            208.2   data required time
           -233.2   data arrival time
    -------------------------------------------------------
             25.0   slack (MET)

Registered inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_crossbar.slot_tid[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_exec/op_q[1][25]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     340.8  340.8   clock network delay (propagated)
       0.0  340.8 ^ u_crossbar.slot_tid[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       ...
      24.5 1077.3 ^ _15280_/Y (INVx1_ASAP7_75t_L)
      50.5 1127.8 ^ u_exec/input693/Y (HB2xp67_ASAP7_75t_L)
       0.3 1128.0 ^ u_exec/op_q[1][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1128.0   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     291.6 1402.6   clock network delay (propagated)
     -35.0 1367.6   clock uncertainty
      17.5 1385.1   clock reconvergence pessimism
           1385.1 ^ u_exec/op_q[1][25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -25.6 1359.5   library setup time
           1359.5   data required time
    -------------------------------------------------------
           1359.5   data required time
           -1128.0   data arrival time
    -------------------------------------------------------
            231.5   slack (MET)

Registered inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: scan_in[8] (input port clocked by core_clk)
    Endpoint: u_exec/u_multiplier.stage1_q[0][20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     173.8  173.8   clock network delay (propagated)
       0.0  173.8 v input external delay
       8.8  182.6 v scan_in[8] (in)
      21.0  203.6 v input16782/Y (BUFx2_ASAP7_75t_L)
      30.2  233.8 v u_exec/input902/Y (BUFx2_ASAP7_75t_L)
       5.0  238.8 v u_exec/u_multiplier.stage1_q[0][20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            238.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     205.9  205.9   clock network delay (propagated)
       8.0  213.9   clock uncertainty
       0.0  213.9   clock reconvergence pessimism
            213.9 ^ u_exec/u_multiplier.stage1_q[0][20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.6  220.4   library hold time
            220.4   data required time
    -------------------------------------------------------
            220.4   data required time
           -238.8   data arrival time
    -------------------------------------------------------
             18.4   slack (MET)

Registered outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/result_q[0][119]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.wb_flip[28]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.0  337.0   clock network delay (propagated)
       0.0  337.0 ^ u_exec/result_q[0][119]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       ...
      22.8  429.5 ^ u_exec/output1038/Y (BUFx3_ASAP7_75t_SL)
      35.2  464.7 ^ _13688_/Y (AND2x4_ASAP7_75t_L)
       ...
       0.1 1176.4 v u_writeback.wb_flip[28]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           1176.4   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     294.5 1405.5   clock network delay (propagated)
     -35.0 1370.5   clock uncertainty
      11.7 1382.2   clock reconvergence pessimism
           1382.2 ^ u_writeback.wb_flip[28]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -18.6 1363.5   library setup time
           1363.5   data required time
    -------------------------------------------------------
           1363.5   data required time
           -1176.4   data arrival time
    -------------------------------------------------------
            187.2   slack (MET)

Registered outputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_divider.result[15]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_writeback.pending_data[271]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     174.4  174.4   clock network delay (propagated)
       0.0  174.4 ^ u_exec/u_divider.result[15]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       ...
      10.8  215.7 v u_exec/output982/Y (BUFx3_ASAP7_75t_SL)
      12.7  228.4 v _21207_/Y (AO32x1_ASAP7_75t_L)
       0.0  228.5 v u_writeback.pending_data[271]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            228.5   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     197.0  197.0   clock network delay (propagated)
       8.0  205.0   clock uncertainty
     -10.7  194.3   clock reconvergence pessimism
            194.3 ^ u_writeback.pending_data[271]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8  201.1   library hold time
            201.1   data required time
    -------------------------------------------------------
            201.1   data required time
           -228.5   data arrival time
    -------------------------------------------------------
             27.4   slack (MET)

East inputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: dc_req_ready (input port clocked by core_clk)
    Endpoint: u_exec/u_request_queue.body_count_q[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     337.5  337.5   clock network delay (propagated)
     650.0  987.5 ^ input external delay
       2.9  990.4 ^ dc_req_ready (in)
      20.8 1011.2 ^ input16506/Y (BUFx6f_ASAP7_75t_L)
      22.9 1034.1 ^ u_exec/input586/Y (BUFx6f_ASAP7_75t_SL)
       ...
       0.0 1201.6 v u_exec/u_request_queue.body_count_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1201.6   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     284.7 1395.7   clock network delay (propagated)
     -35.0 1360.7   clock uncertainty
       0.0 1360.7   clock reconvergence pessimism
           1360.7 ^ u_exec/u_request_queue.body_count_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -13.5 1347.2   library setup time
           1347.2   data required time
    -------------------------------------------------------
           1347.2   data required time
           -1201.6   data arrival time
    -------------------------------------------------------
            145.6   slack (MET)

East inputs of exu_exec, hold, 900 MHz, func, FF, worst at ``u_exec``::

    Startpoint: dc_rsp_data[11] (input port clocked by core_clk)
    Endpoint: u_exec/u_load_align.data_q[11]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     173.8  173.8   clock network delay (propagated)
       0.0  173.8 v input external delay
       2.9  176.7 v dc_rsp_data[11] (in)
      10.8  187.5 v input16509/Y (BUFx2_ASAP7_75t_L)
      10.1  197.7 v u_exec/input589/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0  222.8 v u_exec/u_load_align.data_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            222.8   data arrival time

       0.0    0.0   clock core_clk (rise edge)
     201.5  201.5   clock network delay (propagated)
       8.0  209.5   clock uncertainty
       0.0  209.5   clock reconvergence pessimism
            209.5 ^ u_exec/u_load_align.data_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.4  215.9   library hold time
            215.9   data required time
    -------------------------------------------------------
            215.9   data required time
           -222.8   data arrival time
    -------------------------------------------------------
              7.0   slack (MET)

East outputs of exu_exec, setup, 900 MHz, func, SS, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[57]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dc_req_addr[11] (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     334.2  334.2   clock network delay (propagated)
       0.0  334.2 ^ u_exec/u_request_queue.head_q[57]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      36.6  511.9 ^ u_exec/output906/Y (BUFx2_ASAP7_75t_L)
      51.3  563.2 ^ output16787/Y (BUFx2_ASAP7_75t_L)
       0.8  563.9 ^ dc_req_addr[11] (out)
            563.9   data arrival time

    1111.0 1111.0   clock core_clk (rise edge)
     337.5 1448.5   clock network delay (propagated)
     -35.0 1413.5   clock uncertainty
       0.0 1413.5   clock reconvergence pessimism
           1413.5 ^ u_redirect_merge.g_target[0].target_q[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -560.0  853.5   output external delay
            853.5   data required time
    -------------------------------------------------------
            853.5   data required time
           -563.9   data arrival time
    -------------------------------------------------------
            289.5   slack (MET)

East outputs of exu_exec, hold, 900 MHz, shift, FF, worst at ``u_exec``::

    Startpoint: u_exec/u_request_queue.head_q[40]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: dc_req_wdata[26] (output port clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock scan_clk (rise edge)
     170.7  170.7   clock network delay (propagated)
       0.0  170.7 ^ u_exec/u_request_queue.head_q[40]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       ...
      13.3  220.8 ^ u_exec/output961/Y (BUFx2_ASAP7_75t_L)
      22.8  243.6 ^ output16842/Y (BUFx2_ASAP7_75t_L)
       0.8  244.4 ^ dc_req_wdata[26] (out)
            244.4   data arrival time

       0.0    0.0   clock scan_clk (rise edge)
     174.8  174.8   clock network delay (propagated)
       8.0  182.8   clock uncertainty
       0.0  182.8   clock reconvergence pessimism
            182.8 ^ u_axi_slave.s_axi_rdata[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  182.8   output external delay
            182.8   data required time
    -------------------------------------------------------
            182.8   data required time
           -244.4   data arrival time
    -------------------------------------------------------
             61.6   slack (MET)
