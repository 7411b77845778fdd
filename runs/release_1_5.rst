Release 1.5
===========

Release 1.5 adds a 900 MHz speed grade. The layouts are built for core_clk at 1.111 ns (axi_clk 2.222 ns),
and the same final layouts sign off at 900 MHz and at 800 MHz. ``make signoff SIGNOFF_THREADS=8`` ran on a clean
clone of commit 5a1829e with an empty build folder and signed off both grades, and each of the six
configurations was then run again with ``signoff run signoff/NAME.toml --release -j 7`` on the same build.
The testbench is the locked one, unchanged. An earlier clean run, of 0f2930c, built the same layouts and
failed only the 900 MHz power runs (see the last section).

All six configurations reach SIGNOFF PASS (exu_thread and exu_thread_900 28 checks each, exu_exec and
exu_exec_900 27, exu_top and exu_top_900 29), and every own check of the run passes: IR sums 1.094% at
900 MHz and 1.033% at 800 MHz, the clock reports, the layout figures (SLVT 14.4%, 11.7% and 2.7%, channels
11.88 um and 10.00 um, outline 1.500), flat timing at 900 MHz in both modes at SS, TT and FF and at 800 MHz
in func mode at SS and FF, the four-state reset check (5 of 5), the scan shift through all twelve chains,
the spare lists (216, 180 and 198 cells) with their failing case, the GDS XOR's failing case, the
route-stage overflow (0 tracks at the top and at the thread) and the hand-off with its constraint check of
both grades and its failing case. The release runs pass in all six configurations (exu_thread 29 checks,
exu_exec 28 and exu_top 30 at each grade).

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4 (800 MHz)
     - release 1.5, 800 MHz
     - release 1.5, 900 MHz
   * - setup at SS, thread / exec / top
     - +25.5 / +77.2 / +208.5 ps
     - +59.1 / +84.2 / +264.1 ps
     - +28.5 / +53.6 / +125.1 ps
   * - hold at FF, func and shift, thread / exec / top
     - +11.9 / +10.0 / +14.1 ps
     - +13.1 / +13.2 / +15.1 ps
     - +13.1 / +13.2 / +15.1 ps
   * - flat setup / hold at SS, func
     - +128.4 / +31.8 ps
     - +236.7 / +29.4 ps
     - +97.7 / +29.4 ps
   * - power, whole cluster
     - 58.5 mW
     - 59.0 mW
     - 62.3 mW
   * - top's own cell area
     - 2,468.0 um2
     - 2,581.0 um2
     - (same layout)
   * - first global route of the top
     - 1 track over
     - none
     -
   * - route-stage hold buffers at the top
     - 76
     - 6
     -

Paths of release 1.4 at 1.111 ns
--------------------------------

Before any change the release 1.4 layouts were timed with the 900 MHz constraints and the shares of
release 1.4 (``signoff run signoff/NAME_900.toml --only timing`` with its own output folder). The thread
missed by 21.9 ps and exu_exec by 3.0 ps, and the top met with +69.5 ps but failed ``min_period`` on
``u_exec/clk`` by 12.0 ps, the exu_exec view's own internal miss. ``scripts/path_classes.tcl`` then gave
each level's worst setup path by class at SS, func mode, on the sign-off parasitics:

.. list-table:: Release 1.4 layouts at 1.111 ns, shares of release 1.4
   :header-rows: 1

   * - level
     - class
     - slack, ps
     - path
   * - exu_thread
     - writeback in
     - -21.9
     - ``rel_rd[4]`` to ``u_scoreboard.cand_valid[1]``
   * - exu_thread
     - grant in
     - -6.5
     - ``grant[0]`` to ``u_scoreboard.cand_valid[1]``
   * - exu_thread
     - registered in
     - +12.6
     - ``evt_valid`` to the enable of ``u_event_gate``
   * - exu_thread
     - scoreboard, instruction buffer, credits
     - +16.9 to +19.7
     - from ``grant[0]``
   * - exu_thread
     - issue loop out, registered out
     - +106.1, +44.1
     - ``u_ibuf.head`` to ``cand_mem``, ``operand_q`` to ``iss``
   * - exu_exec
     - ALU result, pipe 0
     - -3.0
     - ``op_q[0][1]`` to ``result_q[0][78]``
   * - exu_exec
     - multiplier, last stage
     - +0.4
     - ``u_multiplier.stage2_q`` to ``mul_result_q[31]``
   * - exu_exec
     - divider step
     - +14.5
     - ``u_divider.divisor_q[0]`` to ``u_divider.remainder_q[8]``
   * - exu_exec
     - branch and events, address generation
     - +27.8, +58.9
     - ``op_q`` to ``result_q[0][68]``, ``op_q[1]`` to ``u_request_queue.head_q``
   * - exu_exec
     - east in, request queue, carry-less multiply
     - +42.2, +322.6, +305.9
     - ``dc_req_ready`` to ``body_count_q``
   * - exu_top
     - own registers
     - +69.5
     - ``retired[64]`` to ``retired[95]``
   * - exu_top
     - east ports, issue loop, operands, results
     - +89.5, +161.4, +158.3, +134.0
     - ``dc_req_ready`` to ``u_exec``, ``u_thread0/cand_valid`` to ``u_thread0/grant``

The thread's two misses end at the scoreboard's ``cand_valid`` register::

    Startpoint: rel_rd[4] (input port clocked by core_clk)
    Endpoint: u_scoreboard.cand_valid[1]$_SDFF_PP0_
       178.8 ^ u_ibuf.g_entry[15].fields[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       611.1  789.9 v input external delay
      1234.6   data arrival time
      1265.4 ^ u_scoreboard.cand_valid[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
       -21.9   slack (VIOLATED)

The port delay counts from the mean clock arrival of the thread's registers, 178.8 ps at SS, which the
instruction buffer's gated registers set. ``cand_valid`` sits on an ungated branch and sees its clock
154.4 ps after the pin, so every thread input that ends there pays about 25 ps. Flat, the same layouts had
the issue loop at +164.2 ps and the writeback at +207.5 ps at 1.111 ns (``make flat-timing`` at 900 MHz
on a copy of the release 1.4 build), and the only flat miss was exu_exec's own -10.6 ps on the router's
parasitics. The split was wrong, not the loop.

Budgets and the flow's target
-----------------------------

The plan moved the shares to what the release 1.4 layouts took at 1.111 ns (``doc/plan.rst``, the 900 MHz
grade): issue loop 25% thread out, 42% top, 28% thread in and 5% margin (was 27, 45, 23), writeback 50%
and 50% (was 55, 45), registered boundaries 22%, 56% and 22% (was 20, 60, 20). The 800 MHz constraints
take the same shares. Synthesis, placement, repair, the eco stage and the views read the 900 MHz
constraints.

With these alone, the first 900 MHz partitions met at sign-off: exu_thread +28.5 ps setup at SS and +13.1 ps
hold at FF, exu_exec +71.9 ps and +6.6 ps. exu_exec's hold was below release 1.4's +10.0 ps because its eco
stage kept its 80 ps setup aim in the hold repair, above the partition's worst slack at 900 MHz, so the
registers on critical drivers got no buffer (``RSZ-0064``). With 30 ps kept, as at the top, the stage ended
at 14.0 ps and sign-off at +13.2 ps, setup +53.6 ps.

The top's channel
-----------------

The top's trial global route in the tree stage failed on the first 900 MHz netlists::

    [WARNING GRT-1285] 2446 nets must cross the edge of the area from (85.5, 74.7) to (136.2, 86.1) um,
    but at these settings the router counts 2414 tracks across it, so the route can't finish.
    Macros there: u_thread1, u_thread3.

That stretch of the horizontal channel lies in front of the pins of ``u_thread1`` and ``u_thread3``, which
all face the channel, 690 pins a thread. After placement 1,235 top cells stood there, and 608 of them were
``max_length`` repeaters and 184 ``load_slew`` buffers of placement's repair. Repair puts a buffer on the
straight line of its net, which for a net from the west threads to the top's logic in the east column runs
along the channel, and the channels' density limits had already been removed, since legalization refuses
them. Each such buffer made a net that could pass over the partitions on M6 cross the stretch's edge twice.

Placement now spreads repair's buffers once more under the density limits (``global_placement
-incremental``) before it removes them. ``make channel-cut`` counts the nets with a pin inside the stretch
(the span of ``u_thread1``'s pins, the channel and 0.6 um over each thread's edge) and one outside:

.. list-table:: Nets out of the channel in front of u_thread1 and u_thread3
   :header-rows: 1

   * - layout and stage
     - top cells inside
     - nets crossing its edge
     - of them from thread pins only
   * - release 1.4, after placement
     - 1,230
     - 2,591
     - 873
   * - release 1.4, after the tree
     - 986
     - 2,100
     - 827
   * - 900 MHz netlists with release 1.4's placement, after the spare cells
     - 1,349
     - 2,796
     - 890
   * - release 1.5, after placement
     - 459
     - 1,416
     - 856
   * - release 1.5, after the tree
     - 424
     - 1,549
     - 974

The router's count of 2,414 tracks is for its own slightly smaller box; the project has no count of its
own. The first global route then ended 4 tracks over the reserve-adjusted capacity, all single tracks in
gcells with free tracks. Three trials moved them without removing them: a crossing density of 5% (4
tracks), a crossing reach of 18 um (9) and 10% density in the stretch itself (8; routability-driven
spreading gave the same). The remaining gcells sat at x = 86.6 to 87.8 um, 2 um inside ``u_thread1``'s
west edge, where the vertical channel's traffic turns along the threads' first pins. An M5 strap pair at
x = 87.24 um joined the channel's rails there, and its via stacks cut M2 to 21 tracks a gcell against 28
beside it. No strap pair now joins the rails in the first 3 um east of ``u_thread1``, and the rails there
are fed by the pairs 8.64 um to either side: 3 tracks over, 2 after the route stage's repair. The last
overflows were single M2 tracks at the same turning points, and M2 keeps a 5% reserve at the top instead
of 10% (M4 and M7 keep none): the first global route then ended with none. Detailed routing stayed clean
(0 markers in every trial).

The eco stage's slew round
--------------------------

In release 1.4 the eco stage's round of buffering for slew failed twice when it rerouted over 200 nets.
The round now stops the stage when more than 50 nets are over its aim (``eco_slew_nets``). A trial with
no other slew change stopped there, at 68 nets, which shows the bound acting. Buffering the nets over a
lower aim in the route stage failed twice: ``repair_design`` there buffered 5,475 nets (7,580 buffers) for
its other criteria, and limited to the nets over 261 ps it put 366 buffers into the channel, where the
route stage's global route then failed (1,816 nets across 1,552 tracks at the SRAM end of the same
stretch). The cause is earlier: long nets that meet their limits on placement's estimate read up to 518 ps
on drawn wires. Placement's repair now keeps 35% of the slew limit in hand at the top (20% left 40 nets
and a 1-track overflow), so their buffers are placed and spread with the rest. The release layout's round
buffered 50 nets, then 3, then none, and the stage ended with no router marker. The bound stays at 50, at
the release layout's count, so the next change that raises it stops the stage instead of leaving shorts.

Paths of release 1.5
--------------------

.. list-table:: Release 1.5 layouts, worst setup by class at SS, func mode, 1.111 ns
   :header-rows: 1

   * - level
     - class
     - release 1.4 at 1.111 ns, ps
     - release 1.5, ps
     - path of release 1.5
   * - exu_thread
     - writeback in
     - -21.9
     - +49.0
     - ``wb_data[26]`` to an SRAM's ``wdata_in``
   * - exu_thread
     - grant in
     - -6.5
     - +29.9
     - ``grant[0]`` to ``u_scoreboard.busy[9]``
   * - exu_thread
     - registered in
     - +12.6
     - +28.5
     - ``fe_valid`` to ``u_ibuf.arrival_valid[1]``
   * - exu_thread
     - issue loop out
     - +106.1
     - +102.2
     - ``u_ibuf.head[1]`` to ``cand_mem[0]``
   * - exu_exec
     - ALU result
     - -3.0
     - +108.5
     - ``op_q[1][134]`` to ``result_q[1][108]``
   * - exu_exec
     - multiplier
     - +0.4
     - +102.2
     - ``u_multiplier.stage2_q[0][0]`` to ``mul_result_q[30]``
   * - exu_exec
     - divider step
     - +14.5
     - +166.7
     - ``u_divider.divisor_q[0]`` to ``u_divider.remainder_q[5]``
   * - exu_exec
     - address generation
     - +58.9
     - +218.3
     - ``op_q[1][100]`` to a request queue entry
   * - exu_exec
     - east in
     - +42.2
     - +103.4
     - ``dc_req_ready`` to ``u_request_queue.head_q[21]``
   * - exu_exec
     - registered in
     - +49.4
     - +53.6
     - ``scan_in[1]`` to ``u_request_queue.loads[0][5]``
   * - exu_top
     - east ports
     - +89.5
     - +125.1
     - ``dc_req_ready`` to ``u_exec``
   * - exu_top
     - own registers
     - +69.5
     - +154.7
     - ``ecc_uncorrectable_count`` to ``u_control_registers``
   * - exu_top
     - issue loop
     - +161.4
     - +214.4
     - ``u_thread2/cand_valid[0]`` to ``u_thread2/grant[1]``

Synthesis at 1.111 ns and the flow's repair took exu_exec's pipes more than 100 ps forward, for no more
area (2,190.6 um2 against 2,191.6). Flat, across the levels, the classes read at 1.111 ns at SS (``make flat-timing``; worst over the
instances of each partition, before on a copy of the release 1.4 build):

.. list-table:: Flat setup by boundary class at 1.111 ns, SS, func mode, ps
   :header-rows: 1

   * - class
     - release 1.4
     - release 1.5
   * - issue loop out / in
     - +164.2 / +164.2
     - +217.4 / +217.4
   * - writeback into the threads
     - +207.5
     - +234.4
   * - registered into / out of the threads
     - +167.8 / +161.1
     - +188.9 / +237.6
   * - registered into / out of exu_exec
     - +144.6 / +126.9
     - +195.6 / +230.1
   * - east inputs / outputs of exu_exec
     - +88.0 / +260.7
     - +123.4 / +310.0
   * - SRAM read / write
     - +76.5 / +207.5
     - +138.0 / +256.3
   * - worst of the flat design
     - -10.6 (exu_exec inside)
     - +97.7 (exu_exec inside)

The least flat hold at FF is +14.0 ps in both releases and both modes.

Clock insertion and OCV
-----------------------

The trees are those of the layouts of both grades (``make clock-report``, func mode):

.. list-table:: Insertion and skew, ps
   :header-rows: 1

   * - level and clock
     - SS
     - FF
     - release 1.4 at SS
   * - exu_top, core_clk
     - 304.2 to 338.0, skew 33.8
     - 186.7 to 215.3, skew 28.6
     - 317.4 to 350.4, skew 33.0
   * - exu_top, axi_clk
     - 326.0 to 328.0, skew 2.0
     - 194.3 to 195.8, skew 1.5
     - 324.8 to 327.8, skew 3.0
   * - exu_thread, core_clk
     - 170.7 to 200.9, skew 30.1
     - 104.4 to 123.3, skew 18.9
     - 169.9 to 202.3, skew 32.4
   * - exu_exec, core_clk
     - 133.6 to 152.4, skew 18.7
     - 79.1 to 92.4, skew 13.3
     - 137.6 to 152.5, skew 14.8

A thread's registers see their clock about 300 ps after the die's clock port at SS, about 130 ps of it
in the top's tree and 170 to 200 ps in the thread's. The flat issue loop at 900 MHz shows what OCV costs
on the uncommon part (``make flat-timing``, 900 MHz, func, SS)::

    Startpoint: u_thread2/u_ibuf.head[1]$_DFF_P_
    Endpoint: u_thread0/u_ibuf.head[137]$_DFF_P_
      31.2  121.3 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L)
       4.1  307.2 ^ u_thread2/u_ibuf.head[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          1113.7   data arrival time
      27.1 1216.4 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L)
       1.3 1373.5 ^ u_thread0/u_ibuf.head[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -35.0 1338.5   clock uncertainty
      15.8 1354.4   clock reconvergence pessimism
           217.4   slack (MET)

Launch and capture share the top's tree down to ``clkbuf_leaf_0_clk``, whose derate the pessimism credit
gives back (15.8 ps). Below it the launch branch takes 185.9 ps late and the capture branch 157.1 ps
early, so the 5% derates cost 8.9 and 8.3 ps, 17 ps of the 1.111 ns cycle. Paths inside one partition
were not measured this way.

Area, cells and Vt
------------------

.. list-table:: Own cells by level (layout figures and ``scripts/cell_classes.py`` on the final DEFs)
   :header-rows: 1

   * - level
     - cells, 1.4 / 1.5
     - cell area um2, 1.4 / 1.5
     - SLVT, 1.4 / 1.5
   * - exu_thread
     - 17,187 / 17,469
     - 2,664.6 / 2,685.0
     - 12.9% / 14.4%
   * - exu_exec
     - 14,736 / 14,760
     - 2,191.6 / 2,190.6
     - 10.9% / 11.7%
   * - exu_top
     - 16,630 / 16,743
     - 2,468.0 / 2,581.0
     - 5.5% / 2.7%

The grade cost the top 113 um2: repeaters of long nets +49 um2 (fewer and larger, 1,677 against 2,127),
setup repair +31 um2, hold buffers +31 um2 (1,883 against 1,442) and port buffers +19 um2. The top stays
under its goal of 2,600 um2 by 19 um2. The thread's synthesized logic grew by 163 um2 and its setup repair
shrank by 159 um2.

The top's hold buffers come from the tree stage (1,056, of them 339 on the trial global route), the route
stage (6, against 76 in release 1.4 and the target of at most 400) and the eco stage (820, against 487).
The eco stage found the extracted hold at -5.0 ps in shift mode at FF where the route stage's estimate had
read its margin met, and it pads every end under 16 ps.

Timing and power by grade
-------------------------

.. list-table:: Setup and hold of the whole runs, ps (setup at SS; hold at FF, the worst corner)
   :header-rows: 1

   * - level
     - 900 MHz setup
     - 800 MHz setup
     - hold, func and shift, both grades
     - release 1.4 at 800 MHz
   * - exu_thread
     - +28.5
     - +59.1
     - +13.1
     - +25.5 / +11.9
   * - exu_exec
     - +53.6
     - +84.2
     - +13.2
     - +77.2 / +10.0
   * - exu_top
     - +125.1
     - +264.1
     - +15.1
     - +208.5 / +14.1

By corner, at 900 MHz in func mode, exu_thread reads +28.5 / +82.8 / +106.5 ps of setup at SS, TT and FF,
exu_exec +53.6 / +101.0 / +124.4 and exu_top +125.1 / +215.4 / +260.5, and hold +29.2 / +19.9 / +13.1,
+32.0 / +20.5 / +13.2 and +28.0 / +19.4 / +15.1. Shift mode holds the same at every corner, with setup
over 5.4 ns.

.. list-table:: Flat timing across the levels, setup / hold, ps
   :header-rows: 1

   * - run
     - SS
     - TT
     - FF
   * - 900 MHz, func mode
     - +97.7 / +29.4
     - +215.6 / +20.1
     - +260.7 / +14.0
   * - 900 MHz, shift mode
     - +5577.5 / +29.4
     - +5696.3 / +20.1
     - +5751.3 / +14.0
   * - 800 MHz, func mode
     - +236.7 / +29.4
     -
     - +399.7 / +14.0

.. list-table:: Power at the typical corner on the workload, mW
   :header-rows: 1

   * - level
     - 800 MHz
     - 900 MHz
     - release 1.4 at 800 MHz
   * - exu_thread (each, with 8 mW of SRAMs)
     - 11.97
     - 12.46
     - 11.94
   * - exu_exec
     - 4.46
     - 5.00
     - 4.43
   * - whole cluster
     - 59.02
     - 62.34
     - 58.5

The 800 MHz goal of 62.7 mW holds. The cluster's drop at 900 MHz is 0.86% at the top, 0.20% in the thread
and 0.23% in exu_exec, 1.09% summed (800 MHz: 1.03%).

The top's first global route ends with no overflow against the reserve-adjusted capacity (release 1.4: 1
track over) and the route stage's repair with none at the top and the thread. The route stage added 6 hold
buffers at the top (release 1.4: 76).

Documents against release 1.4
-----------------------------

``git diff --stat dcbfff3`` over the documents, with their lengths in lines before and after:

.. list-table::
   :header-rows: 1

   * - document
     - release 1.4
     - release 1.5
     - change
   * - ``README.rst``
     - 202
     - 227
     - release 1.5, both grades in the targets, new open items
   * - ``doc/plan.rst``
     - 1,516
     - 1,667
     - the 900 MHz grade, new shares, review fixes, targets of release 1.5
   * - ``doc/integration.rst``
     - 118
     - 458
     - the sections that commit 0d5139e had cut, restored, and both grades
   * - ``doc/design_review.rst``
     - 275
     - 336
     - rows J1 to J8
   * - ``doc/interface.rst``
     - 657
     - 657
     - one figure at both grades
   * - ``tools/README.rst``
     - 116
     - 117
     - synthesis reads the 900 MHz constraints
   * - ``runs/flat_timing_boundaries.rst``
     - 1,091
     - 1,242
     - written again from this release's eight flat runs

No document shrank. The integration notes had shrunk from 402 to 118 lines in release 1.4 by mistake;
their sections came back first, in commit a081d1c, before any work on the grade.

What failed or was not checked
------------------------------

* The first clean ``make signoff`` of both grades, of commit 0f2930c, failed power and ir in all three
  900 MHz configurations, and the top's 900 MHz run failed levels in turn. The workload ran the bench's
  clock at the design's 1.25 ns while func mode signs off at 1.111 ns (``period/clk``). The 900 MHz
  configurations now pass ``+period_ns=1.111`` to the workload (3384a69). Every other check and own check
  of that run passed, on layouts equal to the release's.
* The trials of the top are in ``runs/runs.csv``: the first 900 MHz top failed the tree stage's trial
  global route, slew repair in the route stage failed the route stage's global route twice, one trial
  stopped at the eco bound, and the density, reach, routability and router-effort trials moved the first
  global route's 2 to 9 overflowing tracks without removing them.
* The top's own cell area, 2,581.0 um2, is 19 um2 under its goal.
* The eco stage adds 820 hold buffers at the top, against 487 in release 1.4. The tree stage's hold repair
  on its trial global route (339 buffers) and the route stage's (6) read the hold as met where the
  extraction then read -5.0 ps in shift mode at FF.
* The eco stage's slew round took exactly its bound of 50 nets. The bound was seen to stop the stage once,
  at 68 nets.
* The first global route meets its target with M2's reserve at 5%; the overflows that this removed were
  single tracks in gcells with free tracks, and the channel's margin is small.
* The channel cut counts nets with the project's own box; the track count is the router's, for its own
  box, and only for the layout whose route failed.
* Paths inside one partition were not measured for OCV; the cost is given for the flat issue loop only.
* Flat timing compares each partition alone on the router's parasitics, not on sign-off's.
* Carried from release 1.4: no timing run covers a release of ``s_axi_aresetn`` inside a forced divider
  (row H1); the four-state reset check runs on the RTL only (H2) and from all-X only; the scan shift has no
  delays; row G2 is not forced, since the testbench is locked; mutant rows M1 and M3 survive; power, drop
  and SRAM paths rest on the typical-only SRAM view and the 2 mW estimate; the shift-mode hand-off
  constraints need the sequential libraries without the clock-gate arc condition.
