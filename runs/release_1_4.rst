Release 1.4
===========

Release 1.4 takes the top back to sign-off at the causes that release 1.3 named. ``s_axi_aresetn`` is taken
in on axi_clk, the eco stage repairs hold in shift mode as well, and the top's floorplan lets its logic
stand in the channels beside the thread pins that it serves. ``make signoff SIGNOFF_THREADS=8`` ran on a
clean clone of commit dc0fd92 with an empty build folder, and each level was then run again with
``signoff run signoff/NAME.toml --release -j 7`` on the same build. The testbench is the locked one of
release 1.3, unchanged.

All three levels reach SIGNOFF PASS (exu_thread 28 checks, exu_exec 27, exu_top 29), and every own check
of the run passes: IR sum 1.033% (top 0.818%, thread 0.182%, exu_exec 0.215%), the clock reports,
the layout figures (SLVT 12.9%, 10.9% and 5.5%, channels 11.88 um and 10.00 um, outline 1.500), the flat
timing in both modes at SS, TT and FF, the four-state reset check (5 of 5), the scan shift through all
twelve chains, the spare lists (216, 180 and 198 cells) with their failing case, the GDS XOR's failing
case, the route-stage overflow (0 tracks at the top and at the thread) and the hand-off with its
constraint check and failing case. The release runs pass at every level (29, 28 and 30 checks).

Three clean runs came before this one. The first, of 78d1b4e, and the third, of c3c15c9, each stopped on
one finding, and the second failed its top's first global route. Each cause and its fix is given below,
and the layouts of the partitions were the same in all four.

The AXI reset's capture
-----------------------

In every release the top's worst setup path ran from ``s_axi_aresetn`` into ``u_clock_reset.axi_rst_q1``,
a core_clk register that had 250 ps from the end of the port's 1,000 ps budget to the next core edge.
Release 1.3's sign-off, func mode at SS::

    Startpoint: s_axi_aresetn (input port clocked by axi_clk)
    Endpoint: u_clock_reset.axi_rst_q1$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      0.0186    1.3690 v input5179/Y (BUFx3_ASAP7_75t_SL)
      0.0210    1.3900 v hold7160/Y (BUFx2_ASAP7_75t_L)
      0.0209    1.4109 v hold7161/Y (BUFx2_ASAP7_75t_L)
      0.0292    1.4401 v hold7162/Y (BUFx4_ASAP7_75t_L)
      0.0223    1.4623 v hold7862/Y (BUFx2_ASAP7_75t_L)
                1.4624   data arrival time
      1.2500    1.2500   clock core_clk (rise edge)
                0.0778   slack (MET)

The four hold buffers were the padding that the same input needed at FF in shift mode, where it read
+6.3 ps. The register now stands on axi_clk, so the port has the AXI period, 1,500 ps after its budget,
and ``axi_logic_rst_n`` loads from it on core_clk. Outside a forced divider every register behind the
port sees the edges of release 1.3, and the AXI ready outputs take ``axi_rst_q1`` too, so they still fall
right after the first AXI edge that takes the port low.

Release 1.4, the same path timed by the router's timer with the project's constraints and sign-off's
parasitics, func mode at SS::

    Startpoint: s_axi_aresetn (input port clocked by axi_clk)
    Endpoint: u_clock_reset.axi_rst_q1$_DFF_P_ (rising edge-triggered flip-flop clocked by axi_clk)
      22.2 1347.6 v input16590/Y (BUFx2_ASAP7_75t_L)
      21.0 1368.7 v hold20042/Y (BUFx2_ASAP7_75t_L)
      ...
      21.2 1452.9 v hold32761/Y (BUFx2_ASAP7_75t_L)
           1453.0   data arrival time
    2500.0 2500.0   clock axi_clk (rise edge)
           1242.6   slack (MET)

The five hold buffers are still there and now cost nothing, and the same timer reads +23.6 ps of hold on
the path in shift mode at FF. The path is no longer among the top's worst in either mode. Sign-off's
worst setup at the top is now +208.5 ps, on other paths.

The locked testbench passes unchanged (design 14 of 14, bench 15 of 15, coverage, and no surviving
mutant of the new logic). The four-state reset check passes its five release gaps with the joint reset
of 8 cycles, now also with 7, and fails one gap with 6. The review of the change (rows H1 to H5 of the
review table) found that a release of ``s_axi_aresetn`` inside a forced divider would have only 250 ps,
which no timing check sees, so the interface and the integration notes now ask for it to be released at
least three cycles after ``rst_n`` in a joint reset. No timing run covers a release inside the force, and
the four-state check, which releases the resets up to four cycles apart in either order, has no delays.

The eco stage now times the shift mode as a scene of its own at the fast corner, beside the functional
mode at the slow and fast corners, and repairs hold over all three. On the release 1.3 partitions it
gives the same layouts as before.

The top's area at its floorplan cause
-------------------------------------

``make partition-nets`` reads the placed top and gives each partition pin group's nets, the repair
buffers on them and their reach from the pin to the logic that they serve, and the top's units by region.
``runs/exu_top_placement_map_1_3.png`` and ``runs/exu_top_placement_map.png`` draw the top's cells by
unit over the partitions and their pins, for release 1.3 and release 1.4.

On release 1.3's placement the per-thread output registers of the writeback (``wb_*``, ``rel_*`` and
``evt_*``) stood in the 4 um die margin beyond the threads' far edges, 124 um² of the writeback's 408 um²,
with 128 um² of unnamed logic, up to 75 um from the thread pins that they serve, since the channels took
only 15% of their rows. The far threads' issue nets ran 133 um on average to the crossbar and carried
67 um² and 71 um² of buffers, and exu_exec's results reached 137 um on average, out to those registers.

On release 1.4's layout the writeback's per-thread registers stand in the vertical channel between the
west and middle columns and in the horizontal channel, beside the pins that they serve, and 10.8 um² of
the writeback and 49.9 um² of other logic remain in the die margins, most of it the west edge's port
logic. The table gives the final layouts of both releases (``make partition-nets`` on the final DEFs).
A thread's inputs include the ``fe_op`` nets and the scan enable, which all four threads share, so their
buffers count in each thread's row.

.. list-table:: partition nets, final layouts, release 1.3 / 1.4
   :header-rows: 1

   * - pin group
     - nets
     - buffers, um²
     - mean reach, um
   * - ``u_thread0`` ``iss*`` (out)
     - 298
     - 68.2 / 22.7
     - 126.9 / 85.8
   * - ``u_thread2`` ``iss*`` (out)
     - 298
     - 69.7 / 26.1
     - 127.7 / 94.5
   * - exu_exec ``ex_result*`` (out)
     - 240
     - 86.4 / 33.3
     - 137.7 / 104.1
   * - ``u_thread0`` ``wb_data`` (in)
     - 32
     - 10.3 / 1.6
     - 159.1 / 62.0
   * - ``u_thread2`` ``wb_data`` (in)
     - 32
     - 10.8 / 2.3
     - 166.1 / 69.0
   * - ``u_thread1`` ``redir_pc`` (out)
     - 32
     - 11.8 / 3.4
     - 151.0 / 111.4
   * - every thread output, four threads
     - 1,412
     - 189.1 / 64.9
     - 88.6 / 62.2
   * - every thread input, four threads
     - 1,336
     - 434.0 / 192.1
     - 99.2 / 76.3
   * - exu_exec outputs and inputs
     - 759
     - 140.8 / 47.2
     - 61.4 / 46.9


The trials below were judged at the router's finish on the new RTL, with the partitions of release 1.3.
Own area is the top's cell area at that stage.

.. list-table:: trials of the top's floorplan and placement
   :header-rows: 1

   * - trial
     - own area, um²
     - first global route, tracks over
     - after the route stage's repair
     - eco-stage setup, ps
   * - new reset capture alone, release 1.3 floorplan
     - 2,774.2
     - 110
     - not counted
     - +204.8
   * - no cells in the die margin beyond the threads (soft keep-out)
     - 2,587.4 at the route stage
     - 10
     - eco stage failed: its rerouted slew nets left shorts
     -
   * - placement keeps only its later repair, clock nets on M5 to M7
     - 2,685.7
     - 58
     - not counted
     - +224.4
   * - and 12 um channels with 3 um margins, 25% of the rows
     - 2,591.5
     - 5
     - not counted
     - +233.9
   * - the same, with the keep-out of the die margin
     - 2,512.3 at the route stage
     - 16
     - not followed: the eco stage's reroute of 204 slew nets still had 6,727 router markers after seven
       passes
     -
   * - 12 um channels, placement keeps no early repair
     - 2,376.4
     - 275
     - not counted
     - +159.3
   * - 10 um horizontal channel, 12.02 um vertical ones, crossings at 15%
     - 2,428.5
     - 1
     - 0
     - +205.0
   * - vertical channels 11.88 um (first clean run, stopped by sign-off's structure check)
     - 2,461.4
     - 9
     - 2
     - +136.3
   * - and the scan outputs' tie buffers taken out (second clean run)
     - not reached
     - 68, global route failed
     -
     -
   * - and crossings at 10% over 12 um
     - 2,442.7
     - 3
     - 0
     - +204.1
   * - and hold repaired on a trial global route in the tree stage (third clean run, hold +12.5 ps in func
       mode at FF)
     - 2,443.7
     - 1
     - 0
     - +204.0
   * - and the eco stage aiming at 16 ps of hold (release layout)
     - 2,468.0
     - 1
     - 0
     - +204.0

The 12 um channels with 3 um margins moved the threads' rows against the top's M6 straps and left 21
failed vias on the partitions' straps, so the horizontal channel keeps 10 um. The trial with 12.02 um
vertical channels breaks the limit of 12 um once the origins are snapped, so the west column moves
0.14 um east to keep both channels at 11.88 um. That placement differs from the trial's, which accounts
for the different overflow figures.

The first clean run of this release stopped at sign-off's structure check: synthesis drives each scan
output low through a buffer from a tie, the stitch disconnects the port, and the timed placement, which
now keeps its netlist, left that buffer on the port's old net, so the written netlist gave
``scan_out[10]`` and ``scan_out[11]`` a second driver. The stitch now takes the buffer and its tie out
where the timed placement keeps the netlist. Three cells fewer changed the placement enough that the
second clean run's first global route failed at the crossing of the west channels, 147% of what detailed
routing can fill near the west end of ``u_thread1``'s pins, with 2,119 nets across a cut of 2,414 tracks.
Crossings that keep 10% of their rows over 12 um to either side routed, but long clock nets read up to
40 ps less hold on global routes than on the placement's estimate, and the route stage added 548 hold
buffers. The tree stage now repairs hold once more on a trial global route (-30.3 ps before), and the
route stage adds 76. A trial that kept the rows along the threads' pin
edges free (5% of their rows) stopped at the first global route, with 2,453 nets to cross the
horizontal channel east of ``u_thread1`` where the router counted 2,414 tracks, and one with 20% in
the channels overflowed by 35 tracks at the first global route. A region that held the writeback's
named cells in the east column, with the keep-out of the die margin, failed detailed placement, since
the pick's region lay inside it, and was not followed further.

.. list-table:: top's cells by class, cells / um², final layouts
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
   * - synthesized logic
     - 11,059 / 1,816.7
     - 11,274 / 1,897.2
   * - port buffers
     - 344 / 31.4
     - 463 / 40.6
   * - scan enable buffers
     - 0 / 0.0 (the timed placement took out the 82 of the scan stage)
     - 81 / 17.8
   * - repeaters of long nets
     - 698 / 67.6
     - 2,127 / 230.0
   * - setup repair
     - 4,676 / 699.5
     - 858 / 95.1
   * - hold buffers
     - 952 / 74.8
     - 1,442 / 114.0
   * - clock tree and gates
     - 215 / 61.8
     - 178 / 48.5
   * - ties, spares
     - 9 / 0.4, 198 / 24.4
     - 9 / 0.4, 198 / 24.4
   * - own cells
     - 18,151 / 2,776.6
     - 16,630 / 2,468.0

Setup repair falls by 604 um², since the placement no longer keeps the buffers and sizes that it chose on
its first rough placement, and repair buffers the long nets for slew where they end up (162 um² more
repeaters). Synthesized logic grows by 80 um² in sizes. Of the 1,442 hold buffers the tree stage added
879 (418 of them on the trial global route), the route stage 76 (release 1.3: 254) and the eco stage 487,
which now also restores hold in shift mode and aims at 16 ps at the top.


Timing, overflow and power
--------------------------

.. list-table:: sign-off slack, ps, release 1.3 / 1.4
   :header-rows: 1

   * - level
     - setup SS
     - hold FF, func
     - hold FF, shift
   * - exu_thread
     - +25.5 / +25.5
     - +11.9 / +11.9
     - +11.9 / +11.9
   * - exu_exec
     - +77.2 / +77.2
     - +10.0 / +10.0
     - +10.0 / +10.0
   * - exu_top
     - +77.8 / +208.5
     - +13.5 / +14.1
     - +6.3 / +14.1

.. list-table:: the top's sign-off slack by mode, ps, setup / hold
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +208.5 / +35.2
     - +325.9 / +22.6
     - +379.2 / +14.1
   * - shift
     - +5557.0 / +35.2
     - +5672.4 / +22.6
     - +5727.6 / +14.1

The partitions' layouts are those of release 1.3, since none of their inputs changed in effect. The
top's worst setup path now runs between the retired counters of the control registers. Its hold in func
mode at FF read +12.5 ps in the third clean run, under release 1.3's +13.5 ps, on scan links and on
``dc_rsp_data`` into exu_exec, 1 to 2 ps below the eco stage's own figure, and the top's eco stage now
aims at 16 ps.

.. list-table:: flat timing across the levels, top's run, setup / hold, ps
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +128.4 / +31.8
     - +324.7 / +20.9
     - +378.2 / +14.0
   * - shift
     - +5557.3 / +31.8
     - +5668.7 / +20.9
     - +5724.9 / +14.0

The first global route of the top ends 1 track over the reserve-adjusted capacity (release 1.3: 94),
against the target of none, and the route stage's repair ends with none (``make route-overflow``).
The route stage added 76 hold buffers (release 1.3: 254).


Power at the typical corner, from the whole runs: exu_thread 11.94 mW, exu_exec 4.43 mW, the whole
cluster 58.53 mW against the goal of 62.7 mW (release 1.3: 59.2), of which the top's own logic takes
6.35 mW (release 1.3: 7.03). The top's own cell area is 2,468.0 um² against the goal of 2,600 um².


What failed or was not checked
------------------------------

* The top's first global route ends 1 track over the reserve-adjusted capacity, against the target of
  none.
* The horizontal channel is at its capacity, and small changes of the placement decide whether the
  top's first global route finishes there, as the second clean run showed.
* No timing run covers a release of ``s_axi_aresetn`` inside a forced divider, which the integration
  notes now exclude, and the four-state reset check has no delays and runs on the RTL only (rows H1
  and H2).
* The eco stage's round of buffering for slew failed in two trials, where it rerouted over 200 nets and
  left shorts or thousands of router markers. The release layout buffered 62 nets there.
* The settings keep a hook for placement options (``placement_opt_config``) that no level uses, from a
  trial of setting slack aside for area.
* The testbench is locked, so row G2 stays unforced. The carried limits of release 1.3 stand: the scan
  shift is simulated without delays, the reset check starts from all-X only, the SRAMs have a typical
  view only and count 2 mW each, and the hand-off's shift-mode constraints need the sequential
  libraries without the clock-gate arc condition.

