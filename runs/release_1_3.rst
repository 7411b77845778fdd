Release 1.3
===========

Release 1.3 is the next base after the metal-only change of release 1.2. The counter clear change now
stands in the RTL, idle register banks have clock gates (12 in exu_exec, 19 at the top and 6 in each
thread), and the top's flow was changed at the causes of
the area and margin that release 1.1 lost. ``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of
commit ff7919c with an empty build folder. Before the top's sign-off started, the clone was brought to
109877b, which adds only the pending row of the top's area and a line of ``.ci/run``, neither of them an
input of the build. Each level was then run again with ``signoff run signoff/NAME.toml --release -j 7``
on the same build.

exu_thread and exu_exec reach SIGNOFF PASS (28 and 27 checks passed) and pass the release runs (29 and
28). exu_top reaches SIGNOFF OPEN: its 28 other checks pass, and the goal on its own cell area stays in
``signoff/pending`` with its best figure. Its release run fails on that goal alone (29 passed).

The own checks of the run pass: IR sum 1.041% (top 0.826%, thread 0.182%, exu_exec 0.215%), clock
reports, layout figures (SLVT 12.9%, 10.9% and 0.8%, channels 10.01 um, outline 1.500), the four-state
reset check (5 of 5), the scan shift through all twelve chains, the spare lists (216, 180 and 198 cells)
with their failing case, the GDS XOR's failing case, the route-stage overflow (0 tracks at the top and at
the thread) and the hand-off with its constraint check and failing case. The flat timing failed in shift
mode at first::

    FAIL: no max path on the sram read side
    flat timing shift_slow exu_top: FAIL, see build/exu_top/flat_timing_shift_slow_exu_top.log

sta passes no edge through a clock gate whose SE is held at 1, and the operand registers that take the
SRAMs' read data are now gated, so they went untimed. Commit 6344f70 has the flat timing read the
sequential libraries without that arc condition, as the hand-off check does, and ``make flat-timing``
ran again on the same build. It then passed four of its five runs and failed in shift mode at FF, with
-11.9 ps of hold on the top's own path from ``s_axi_aresetn`` into ``u_clock_reset.axi_rst_q1``, which
sign-off of the top reads at +6.3 ps::

    169.6  169.6   clock network delay (propagated)
      0.0  169.6 v input external delay
    ...
           221.2   data arrival time
    218.7  218.7   clock network delay (propagated)
           -11.9   slack (VIOLATED)

Sign-off refers the top's input budgets to ``u_bypass.g_thread[2].g_age[2].rd_q[4]``, clocked at
188.7 ps at FF, the mean arrival of the top's own registers. The flat run had the top's constraints
compute that mean over the whole flat design, partitions' registers included, and took a register
clocked at 169.6 ps, which accounts for the difference. Commit afe7e4b has the flat run read the top's
constraints as the hand-off resolves them, with sign-off's reference pins, and the five runs pass:

=============  =====================  =====================  ============
run            setup / hold, ps       own mean (failed)      release 1.2
=============  =====================  =====================  ============
func SS        +77.0 / +31.8          +77.4 / +15.8          +55.0 / +29.2
func TT        +122.2 / +20.9         +122.6 / +6.7          +104.7 / +18.1
func FF        +143.2 / +14.0         +143.5 / +1.3          +128.1 / +10.7
shift SS       +5581.7 / +31.8        +5581.1 / +31.8        +5514.4 / +29.2
shift FF       +5712.7 / +7.0         +5717.4 / -11.9        +5711.4 / +11.1
=============  =====================  =====================  ============

``runs/flat_timing_boundaries.rst`` holds the boundary classes of the passing runs. exu_exec's east
inputs, whose margin review row G4 named, read +21.0 ps of hold at FF.

Power
-----

The figures are sign-off's, at the typical corner on the workload run, from ``make power-table`` on the
whole runs of release 1.2 (0445d87) and of this run. The top's macros are the four thread partitions
and exu_exec with their own runs, so the top's total is that of the cluster.

.. list-table:: power by level and group, mW, release 1.2 / 1.3
   :header-rows: 1

   * - level
     - clock network
     - registers
     - combinational
     - logic
     - with SRAMs
   * - exu_thread (each)
     - 0.898 / 0.758
     - 2.175 / 1.562
     - 1.629 / 1.602
     - 4.702 / 3.922
     - 12.715 / 11.936
   * - exu_exec
     - 0.828 / 0.396
     - 3.087 / 1.421
     - 2.813 / 2.614
     - 6.728 / 4.432
     - 6.728 / 4.432
   * - exu_top, own cells
     - 1.241 / 1.318
     - 3.104 / 1.871
     - 4.179 / 3.839
     - 8.524 / 7.028
     -
   * - cluster
     -
     -
     -
     - 34.1 / 27.2
     - 66.114 / 59.203

The cluster's logic draws 6.9 mW (20%) less, and the goal of at most 62.7 mW holds. By unit the gain
lies where the table of release 1.2 pointed (mW, release 1.2 / 1.3):

==========  ===========================================================================================
level       units
==========  ===========================================================================================
exu_thread  u_operand 0.748 / 0.363, u_csr 0.165 / 0.008, clock tree and gates 0.898 / 0.758, level
            logic 0.936 / 0.805, timing repair 0.286 / 0.409
exu_exec    u_multiplier 0.923 / 0.055, u_request_queue 0.810 / 0.180, u_clmul 0.261 / 0.013, level
            logic 1.791 / 1.315, clock tree and gates 0.828 / 0.396, timing repair 0.424 / 0.631
exu_top     u_writeback 1.195 / 0.492, u_bypass 0.863 / 0.569, u_redirect_merge 0.169 / 0.040,
            u_control_registers 0.239 / 0.135, timing repair 3.004 / 2.681, hold buffers 0.137 / 0.051
==========  ===========================================================================================

The multiplier's and the carry-less multiplier's combinational power went with their registers, since
their stages no longer pass the operands of every op in pipe 0. The workload has ALU ops and stores
only, so these banks, the sent-load records and the pending buffer never load in it.

In release 1.2 an ungated register drew about 1.0 uW and a gated instruction-buffer register 0.18 uW.
Banks that changed value at fewer than 30% of the workload's edges and had no gate held 3.3 mW of the
cluster. The waveform of the gated RTL (``make power-table``, ``build/power/activity.rst``) gives each
gate's open share:

===========================================================  ==========
gates                                                        open
===========================================================  ==========
multiplier, carry-less multiplier, sent-load records         0%
request queue slot 0 / slots 1 to 6                          23% / 0%
bypass history ages 2 to 4, each thread                      41%
thread operand data and issue registers, slot a / slot b     47% / 0%
writeback events / pending buffer                            1.3% / 0%
redirect targets, control registers, thread events and CSRs  under 0.5%
===========================================================  ==========

The bypass history and the slot-a operand path are gated though they load in about half the cycles,
because their enables are registers a stage ahead. The implementation's own share moved the other way
in places: timing repair rose in both partitions, and the thread's clock network kept most of its power,
since the clock gates need a later and wider tree.

The clock gates
---------------

``doc/plan.rst`` (clock gating) lists the 12 gates of exu_exec, 19 of the top and 6 of each thread. The
plan's review found five faults in the text (rows G1 to G5 of ``doc/design_review.rst``). The first
layout showed one in the flow: the tree stage hung each SRAM's clock buffer beside the nearest leaf
buffer, which could now sit behind a clock gate. The thread's final netlist then clocked an SRAM through
the slot-b data gate, failed every gate-level run from the first store on::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 178: thread 2 sent
    store addr 000007c0 data 00001800 be 1111, expected store addr bac9d1b4 ...

and the equivalence check named the cause::

    diagnosis: suspect: sram_clock_buffer_0 (BUFx12_ASAP7_75t_L) net sram_clock_0, may have to be the
    complement of the golden's u_operand.u_data_gate_b.gclk

``flow/cts.tcl`` now takes only leaves whose net reaches the clock port through buffers and inverters.
Banks whose entries sit behind different gates became one variable per entry in the RTL, so that no
variable has drivers on two clocks.

The gated trees cost the partitions margin. On the thread the grant paths, which hold its setup, were
captured 31 to 43 ps before the mean arrival that their input budget counts from, against 27 ps in
release 1.2, and read +1.3 ps at the finish stage.
Every step at high effort gave +21.5 ps. exu_exec's output paths count from a tree 15 ps later, and
its repair aims at 80 ps. The eco stage restores 14 ps of hold on extracted wires, keeping each level's
setup margin, since the routed trees left 3.8 to 8.5 ps.

No mutant of the new logic survives: the survivors of the whole runs are rows M1 (exu_thread) and M3
(exu_exec) of the review table, and none at the top.

The top's area and margin
-------------------------

.. list-table:: top's cells by class, cells / um², final layouts
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1 and 1.2
     - release 1.3
   * - synthesized logic
     - 11,942 / 1,930.0
     - 12,053 / 1,943.3
     - 11,059 / 1,816.7
   * - port buffers
     - 288 / 21.6
     - 294 / 22.9
     - 344 / 31.4
   * - repeaters of long nets
     - 529 / 58.1
     - 1,422 / 171.5
     - 698 / 67.6
   * - setup repair
     - 3,490 / 399.7
     - 5,033 / 590.4
     - 4,676 / 699.5
   * - hold buffers (added by the route stage)
     - 680 / 54.8 (426)
     - 1,265 / 106.9 (984)
     - 952 / 74.8 (254, and 155 by the eco stage)
   * - clock tree and gates
     - 176 / 21.9
     - 123 / 24.0
     - 215 / 61.8
   * - ties, spares
     - 9 / 0.4, none
     - 9 / 0.4, 176 / 22.0
     - 9 / 0.4, 198 / 24.4
   * - own cells
     - 17,114 / 2,486.4
     - 20,375 / 2,881.4
     - 18,151 / 2,776.6

``scripts/cell_classes.py`` gives these from the final DEFs, and its own cells equal sign-off's
``placed_cells`` and ``cell_area_um2``.

The lost setup margin is one input path. In every release the top's worst setup path is
``s_axi_aresetn`` into ``u_clock_reset.axi_rst_q1``, with 1,000 ps of input delay and 250 ps of window.
The router gives an input timed from its reference register no credit for the clock path that
reference and capture share, and reads the path 33 to 35 ps worse than sign-off. At the fast corner the
same missing credit had hold repair pad every input. Release 1.1 padded this path 13 ps more at FF than
1.0 (three BUFx4 and a BUFx2 against four BUFx2), which cost it 12 ps at SS::

    1.2 sign-off SS: input7489 BUFx3 18.4, hold9784/9785/9786 BUFx4 29-30 each, hold11037 BUFx2 22.3,
                     slack 0.0542
    1.0 sign-off SS: input4554 BUFx4 31.4, hold5689..5692 BUFx2 21 each, slack 0.0663

The flow's constraints of the top now give its inputs 15 ps of minimum delay up to the route stage
(``flow/top_input_credit.sdc``). The eco stage times them as sign-off does.

The hold buffers came from the route stage, which by default also pads ends that meet its margin. At the
first global route of 1.2 only 82 ends were under the 12 ps margin, yet it added 984 buffers, most on
about 1,300 scan links at 12 to 20 ps. Padding only the ends that miss the margin took 38 on the same
database. The spare flops made the 1.1 tree later (core registers' mean late arrival 394.8 against
379.1 ps with their clocks tied off), which widened both effects. Once these were mended the spares
cost little in the trials (55.1 ps and 75 route-stage hold buffers with them, 51.0 ps and 63 without),
so the spare stage is unchanged.

The cell growth sits on the partition nets. With the top's logic out of the channels, its buffers on
thread outputs grew from 85 to 238 um² and on thread inputs from 51 to 144 um², and 346 um² of logic
moved into the die margin, up to 75 um from the partition pins it serves. The stages estimated these
nets at the kit's average of 32.3 ohm per um, while the top's nets over 60 um run two thirds and more
of their length on M6 and M7 and extract at 18 to 22. With M6 and M7 values the long-net repeaters fell
from 1,685 to 522. Density limits on the die margin, tried to pull the logic back, overflowed the
channel mouth and saved no area.

.. list-table:: attempts at the top's area, router's finish figures on the gated RTL
   :header-rows: 1

   * - attempt
     - own area, um²
     - setup, ps
     - route-stage overflow
   * - input credit and hold repair of missed ends
     - 2,842.0
     - +53.0
     - 5 tracks
   * - and M6 and M7 values for estimates
     - 2,708.7
     - +55.8
     - 0
   * - and a lower price of area per period (0.6)
     - 2,696.4
     - +75.1
     - 5 tracks, 336 route-stage hold buffers
   * - spare slack for area, with missed-ends hold repair at the tree stage
     - 2,761.0
     - +53.1
     - not counted
   * - release layout, with the eco stage's hold restored
     - 2,776.6
     - +41.2 (sign-off +77.8)
     - 0

The first two are in the release, the others were not taken. The goal of 2,600 um² is missed by
176.6 um², most of it setup repair on the partition nets (699.5 um² against 399.7 in release 1.0).

Timing and overflow
-------------------

.. list-table:: sign-off slack, ps, release 1.2 / 1.3 (func mode unless stated)
   :header-rows: 1

   * - level
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - hold FF, shift
   * - exu_thread
     - +15.7 / +25.5
     - +103.5 / +110.6
     - +27.1 / +30.4
     - +7.4 / +11.9
     - +7.4 / +11.9
   * - exu_exec
     - +66.9 / +77.2
     - +140.3 / +137.6
     - +29.0 / +30.8
     - +9.0 / +10.0
     - +9.0 / +10.0
   * - exu_top
     - +54.2 / +77.8
     - +127.7 / +143.5
     - +30.1 / +33.4
     - +10.7 / +13.5
     - +10.7 / +6.3

The top's hold in shift mode is the one margin below its release 1.2 figure. It is again
``s_axi_aresetn`` into the AXI reset pipeline, on the scan clock. The eco stage times the functional mode
only, and padding that path there takes a buffer that its setup, read 35 ps short by the router, can't
take above the 30 ps the stage keeps. The miss is listed in the README.

The thread's route stage ended 20 tracks over at its first global route and 7 after its repair in
release 1.2, 6 of them in the columns of the M5 straps, whose via stacks already take M2 to M5 tracks
there. With less reserve there (M2 0.4, M4 0.15, M5 0.1) ``make route-overflow`` counts 0 tracks at the
thread and 0 at the top.

Not checked, or failed
----------------------

* The top's own cell area goal fails (2,776.6 um² against 2,600) and stays open.
* The flat timing passed only after two fixes of the check itself (its libraries and the reference of
  the top's ports), both made after the release run and run on its build. Its shift-mode hold at FF is
  +7.0 ps, against +11.1 ps in release 1.2.
* The top's shift-mode hold (+6.3 ps) is below its release 1.2 figure (+10.7 ps).
* The testbench was locked for this release, so the load-error case with a grant in the error's own
  cycle (row G2) is not forced.
* Power rests on the typical-only SRAM view and the 2 mW estimate, as before, and leaves out glitches.
* The placement of the top's logic in the die margin, the cause of most of the remaining area, is not
  changed.
