lambrusco-exu design review
===========================

The plan was reviewed before design work by working concrete cases through it: area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans and the design's own hazards.
Only faults shown with a failing case are listed. Rows R1 to R13 come from that review, and rows S1 to S3
from a later reading of the plan that held for it. Rows G1 to G5 come from the same kind of review of the
clock gating added in release 1.3, given only the requirements and the changed plan. Rows H1 to H5 come
from such a review of the AXI reset's capture and the channels changed in release 1.4. Rows J1 to J8 come
from such a review of the 900 MHz speed grade of release 1.5, given the requirements, the grade's
definition and the changed plan. Rows M1 to M4 give the sign-off command's mutants that survive the top's
testbench, with the reason why no port of the cluster shows them and, where a port of the partition does,
the bench of that partition alone which catches them. Each fix is in the specification. Where a run of the
testbench is named, it is one of its twelve runs, and a run of a partition bench is named with its bench.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A taken branch paired with a younger store let the store leave the east edge, because the cancel
       covered only RA to BY. The op picked in the resolving cycle was not cancelled either, and a second
       taken branch among those ops flipped the link epoch back and let old-path ops in.
     - Ops carry their thread's issue epoch. exu_exec kills the younger op of a pair in the same cycle and
       drops every later op of that thread with the old epoch in EX. Dropped ops release what they held.
     - pairs run: taken branch, jump and misaligned access paired with a younger store, ALU op, branch,
       multiply and divide, in both orders and on both pipes
   * - R2
     - serious
     - A register never written since power-up, or x0, read from random SRAM contents gives an
       uncorrectable syndrome in 88 of 128 cases. Legal code then stops the thread, and the stop flag is
       unknown in four-state simulation.
     - Every thread clears all 32 words of its four copies after ``rst_n`` and before its first credit. x0
       reads give zero without a check. The check result travels with the op and acts in EX.
     - first_reads run: reads of every register through both sources of both slots before any write, after
       random contents and a planted double error; the four-state reset check
   * - R3
     - serious
     - With ``dc_req_ready`` low for 30 cycles and a store every cycle, nothing held stores back at the pick,
       so any queue overflowed. A cancelled load leaked its queue entry until no load was picked again, and a
       cancelled divide held the divider.
     - One memory request queue of eight entries for loads and stores, reserved at pick and freed on
       acceptance, response or cancel. No memory op is picked while all are reserved. A dropped op never
       starts the divider.
     - stall run: ``dc_req_ready`` low for 20 to 60 cycles at a time with loads and stores on all threads,
       and a loop whose taken branch cancels a load and a divide every pass
   * - R4
     - serious
     - ``rst_n`` alone with an AXI write accepted and BVALID pending dropped the response or lowered RVALID
       without a handshake, and forcing the divider made ``axi_phase`` high every cycle.
     - Only ``s_axi_aresetn`` resets the protocol logic. The divider is forced only while both resets are
       asserted and leaves that state at 0. During ``rst_n`` alone the ready outputs are low and an accepted
       transfer completes with SLVERR.
     - resets run: each reset alone in mid-traffic and in each cycle of an AXI transfer and of a
       core-to-AXI transfer, both together from a random start
   * - R5
     - serious
     - The writeback into the farthest thread (pin buffer, encoder of four XOR levels, drive to four SRAMs
       over 67 um and the derated setup) needs about 285 ps against a 20% share of 250 ps.
     - Writeback has its own split of 55% top and 45% thread.
     - placed timing of exu_thread and flat timing of the writeback path at the slow corner
   * - R6
     - serious (estimate)
     - The SRAM columns draw a high local current. With one bump per 50 um and a column at the die edge
       the top's drop reaches about 2 to 4% against its share.
     - Bump columns of each rail over each SRAM column, the columns on each partition's east side away from
       the die edge, sign-off fed at the straps under the bumps, and the 2.5% shared as 1.8% top and 0.7%
       in each partition.
     - IR drop in sign-off at each level and the sum of the levels' drops
   * - R7
     - minor
     - A dependent op picked 2 to 6 cycles after its producer read stale SRAM data or the write edge itself,
       and with the release at RW the bypass was never selected.
     - The scoreboard counts from the pick, the bypass holds each fixed result from WB until the SRAM
       returns it, and the specification gives the first pick of a dependent op for each producer class.
     - dependency run: dependent pairs at every distance from 1 to 8 for each producer class
   * - R8
     - minor
     - Throughput counted from credits included wrong-path picks and dropped ops, and the operand path of
       pipe 0 was never measured.
     - ``sustained_ipc`` counts retired instructions from the per-thread counters on branch-free code.
       Pipe 0 latency is measured through a taken branch's redirect.
     - workload and latency runs
   * - R9
     - minor
     - An AXI write strobe lasts two core cycles, and the injection register acted on both.
     - Core-domain registers take AXI strobes only in the core cycle that ends with an AXI edge.
     - ecc run: an injection hits exactly one write
   * - R10
     - minor
     - With ``rst_n`` alone the front end kept its credits or the cache returned an old load. The buffer then
       overfilled or a response was matched to a new load.
     - The front end and the data cache take ``rst_n``, clear their credits and drop outstanding responses,
       and the testbench models do the same.
     - first_reads and resets runs: ``rst_n`` in mid-traffic
   * - R11
     - minor
     - An issue-loop split of 30, 37 and 28% left the top about seven gate levels for the pick after
       2 x 104 um of wire, while the thread's shares had about 130 ps unused.
     - The split is 27% thread out, 45% top, 23% thread in and 5% margin.
     - placed timing of each level and flat timing of the issue loop
   * - R12
     - minor
     - About 200 west-link pins in a 10 um channel mouth fill M4 and M6 to the last track.
     - West-link pins also on M6 along the west edges of ``u_thread0`` and ``u_thread2``, and a 4 um margin
       along each die edge for port buffers.
     - floorplan check (pin sides and layers)
   * - R13
     - minor
     - ``IBUF_DEPTH`` set from the synthesis count lands the placed total 5 to 15% high, since repair and
       SRAM hold buffers add cells.
     - Cells are counted at synthesis and again after placement and repair, and ``IBUF_DEPTH`` is set from
       the placed count.
     - runs table: cells per level at synthesis and after placement
   * - S1
     - serious
     - An op picked six cycles after a short producer reads the producer's word on the edge that writes it.
       Its operand comes from the bypass, but the check result of the colliding read still acted in EX, so
       mixed bits could stop a healthy thread. Picks two to five cycles after fail the same way when the old
       word holds a double error.
     - In BY the check flags of an operand are discarded when the bypass supplies it, when the op does not
       use it, or when it is x0. The specification states that a same-edge read can occur and that its data
       is never used. The SRAM model returns a double error on such a read.
     - dependency run: dependent ops at distance 6 after a short producer, whose same-edge read the SRAM
       model returns as a double error; ecc run: a double error planted in a word that is then rewritten and
       read through the bypass 2 to 6 cycles later, and in source fields that the op does not use
   * - S2
     - serious
     - In joint reset the AXI registers are clocked on each core edge but timed at 2.5 ns. If
       ``s_axi_aresetn`` is released first, its first AXI register samples a changing signal and later
       reset stages get 1.25 ns. AXI registers could then leave reset on different edges in an illegal state.
     - ``s_axi_aresetn`` and its reset pipeline are registered on core_clk, which times every reset path into the AXI
       domain at 1.25 ns. Forcing starts only after the AXI logic has been held in reset across two free
       AXI edges, so that nothing in it is still settling at the first forced edge. The AXI logic is in
       reset in every forced cycle and leaves reset on a free AXI edge.
     - timing of the reset paths into the AXI domain, and the resets run with a joint reset released in either order at
       the minimum lengths
   * - S3
     - serious
     - A load whose response carries ``dc_rsp_error`` had no outcome. A precise trap is impossible once
       younger ops have written their registers, ignoring the error writes bad data, and dropping only the
       write leaves the destination busy forever.
     - The errored load writes nothing, releases its busy bit and its queue reservation, and stops its
       thread with stop cause LOAD_ERROR in STATUS. Ops that read its destination are never picked.
     - load_error run: ``lw x5, 0(x6)`` answered with an error, followed by ``addi x6, x6, 4`` and stores
   * - G1
     - minor
     - The gated bank of ECC counters and injection mask has no enable term for an applied injection. Had
       the injection been used up by clearing the mask, the mask would have stayed and flipped a second
       write.
     - The injection's arm bit stays ungated and is cleared by the applied injection, as before, and the
       plan says so. The mask is not changed by an injection.
     - ecc run: an injection hits exactly one write
   * - G2
     - minor
     - With the operand registers gated by ``data_valid``, a halt that cleared ``access_valid`` or
       ``data_valid`` would leave an op picked in the cycle of a load error, or the cycle before, with stale
       operands while it still retires.
     - ``access_valid`` and ``data_valid`` follow the grant and are cleared only by ``rst_n``, and the plan
       says so.
     - load_error run: twelve load errors whose response the data-cache model aims at the store stream of
       their thread, while a second thread fills the other pipe. Every store picked up to the error
       cycle must show with its value, none picked later may, and RETIRED must count exactly these. The run
       prints how many errors met a grant of their thread with both pipes busy in the error cycle and in the
       cycle before, and fails if either is zero (12 and 9 of the 12 in the sign-off command's run, 7 and 8
       in ``make sim``).
       ``make bench-bad-halt-clears-operands`` clears both valid bits on a halt and fails the run
   * - G3
     - minor
     - The claim that every gated bank is idle in most cycles is wrong for slot a of the operand path and
       for the bypass history, which load in about half the cycles at two ops a cycle, and the rule that
       excluded the write registers contradicts it.
     - The plan gives the load shares of the release 1.3 run record and the reason each busy bank is gated
       or not.
     - the register load-share table of the release 1.3 run record
   * - G4
     - minor
     - The gates sit above port registers of every level, and the boundary margins were measured on
       release 1.1, with exu_exec's east inputs at 15.9 ps of hold at FF.
     - Flat timing and sign-off are run again on the release 1.3 layouts, with the gates' enables timed at
       every corner.
     - flat timing (func at SS, TT and FF, shift at SS and FF) and sign-off of each level on the release 1.3
       layouts. Sign-off passes, and the flat timing reads +21.0 ps on exu_exec's east inputs at FF and
       +7.0 ps at its worst (shift mode, FF)
   * - G5
     - minor
     - The plan named ``high1_q`` and ``high2_q`` in both multipliers' banks, counted 24 gated
       instruction-buffer entries where the heads have none, and left the width of ``data_valid`` open.
     - The banks carry their unit's prefix, the ring has 22 gates and ``data_valid`` has a bit for each
       slot.
     - pairs and random runs (MULH, CLMUL and CLMULH back to back in pipe 0); the clock-gate count of each
       level's netlist in the run record
   * - H1
     - serious
     - While both resets hold the divider forced, every core edge is an AXI edge. A release of
       ``s_axi_aresetn`` launched at forced edge k with the port's 1,000 ps budget reaches ``axi_rst_q1``
       250 ps before edge k + 1, while timing analysis gives the path the 1,500 ps of a free AXI cycle. A
       late or metastable sample could end the force and the AXI logic's reset on different edges, so
       that the AXI logic leaves reset on a forced edge.
     - In a joint reset ``s_axi_aresetn`` is released at least three cycles after ``rst_n``, when the
       divider runs free again and the port has its AXI cycle. The interface and the integration notes
       state the rule. A release of ``s_axi_aresetn`` alone never meets a forced divider.
     - the integration rule, and flat timing of the release at SS on sign-off's parasitics
       (``make axi-reset-timing``). A release with its AXI cycle has +1,305.3 ps of setup at 800 MHz and
       +1,027.3 ps at 900 MHz on the release 1.8 layout. Inside a forced divider it misses setup at
       900 MHz (integration notes, resets), which is reported without failing the check, since the rule
       excludes that release. The four-state reset check, which releases the resets up to four cycles
       apart in either order, has no delays
   * - H2
     - minor
     - The force that defines ``div_en`` reads ``axi_rst_q1``, whose clock passes the gate that ``div_en``
       drives. The four-state check resolves this only because the simulator counts a change of the gated
       clock from 0 to unknown as a rising edge. A netlist model that keeps an unknown output on such an
       edge would leave ``div_en`` unknown after the joint reset.
     - The plan gives the argument from both start states of ``div_en``, which holds in hardware, and
       states where the four-state check runs and what the netlist's all-unknown start leaves unknown. No
       design change.
     - reset check (RTL, five release gaps, joint reset of 8 cycles; 7 also passes, 6 fails one gap) and
       its run on the routed netlists (``make reset-netlist``). Every level's netlist passes from four
       seeded scan states, with ``div_en`` at 0 in seeds 1 to 3 and at 1 in seed 4, the top's in all five
       release gaps. From the all-unknown start both partitions pass and the top fails in every gap with
       the AXI ready outputs and ``axi_phase`` unknown. There ``u_clock_reset.axi_rst_q1`` (SDFHx1) stays
       unknown. On a clock change from 0 to unknown the kit's flop model keeps its state where D equals it
       and is unknown otherwise, where the RTL takes D, and the gated clock from ``u_axi_clock_gate``
       (ICGx8DC) makes only such changes while ``div_en`` is unknown. That failure is kept as a known miss
   * - H3
     - minor
     - The reset text still described the AXI reset as a pipeline of three core_clk registers. Read with
       the rule that core registers take AXI-domain signals only in the AXI phase, ``axi_logic_rst_n``
       would load at the second AXI edge, and a write accepted at the first would be answered after a
       reset of 4 cycles ends.
     - The plan names the two registers, and states that ``axi_logic_rst_n`` is a level that loads at
       every core edge.
     - bench reset tests at the minimum lengths, and the RTL (``axi_logic_rst_n`` loads on every edge)
   * - H4
     - minor
     - The width sums of the outline did not add up to the die: release 1.3's east column is 76.0 um, not
       75.1 um, and the first draft of release 1.4 left 2.9 um at the east edge. The longer spans from
       the far threads to the top's logic were not budgeted again.
     - The east column is derived from the die width in the plan. The issue loop and the operand path
       are timed across the levels.
     - layout figures (channels, outline) and flat timing of the release 1.4 layouts
   * - H5
     - minor
     - The first draft claimed 71 more east-west tracks at the tightest cut for a wider horizontal channel,
       but at that cut the tracks came out of the die margins, so the cut gained nothing.
     - The horizontal channel keeps its 10 um, and the plan gives no gain of tracks at that cut. The
       channels' capacity is judged by the global route.
     - first global route and route-stage overflow of the release 1.4 top
   * - J1
     - serious
     - The east budgets of exu_exec are absolute at both grades (750 ps in, 660 ps out), so the whole
       138.9 ps that the shorter period removes falls on exu_exec's side, and the grade's table of the
       release 1.4 layouts at 1.111 ns left the east classes out. Release 1.1's flat figure for the east
       inputs, 126.0 ps, would read -12.9 ps at 1.111 ns, and no share change reaches the class.
     - The plan gives the east classes at 1.111 ns: exu_exec's release 1.4 layout kept +42.2 ps on
       ``dc_req_ready`` alone, and the top +89.5 ps on its east ports. The grade is closed only by flat
       timing, which times these pins through both netlists.
     - exu_exec and top sign-off at 900 MHz, and the flat timing's east classes at 1.111 ns in both modes
       at SS, TT and FF
   * - J2
     - moderate
     - The levels' shares do not add up to the flat path. Of the 1.111 ns issue loop the three levels
       take 794.5 ps and the flat loop 947.0 ps, because each level counts its own uncertainty, clock
       insertion and OCV. Three layouts that each just meet their shares could miss the flat loop.
     - The plan states that the shares bound each level alone and that the grade is closed only when flat
       timing passes at 1.111 ns in both modes at SS, TT and FF, and at 1.25 ns in func mode at SS and FF.
     - flat timing in the release's make signoff, per boundary class and instance
   * - J3
     - serious
     - A thread output that the top sends to a die port without a register (``fe_credit_*``) leaves a
       register whose clock arrives about 320 ps after the die's clock port. With the thread's new 22%
       share a thread that just meets it would put the credit on its pin 3.4 ps too late for the west
       port's 550 ps at 900 MHz, before any wire.
     - The plan states that such outputs (``fe_credit_*``, ``fe_redirect_*``, exu_exec's ``dc_req_*``) are
       held by the top's port budget as well as by the partition's share. The top's sign-off times them
       through the partitions' views, which carry their clock insertion.
     - the top's sign-off at 900 MHz (output ports in setup, func mode, SS) and flat timing
   * - J4
     - moderate
     - The 800 MHz power goal was not among the plan's targets, while the 1.111 ns repair may raise the
       SLVT share, sizes and buffers of the layouts that also carry the 800 MHz grade.
     - A target row gives the power at 800 MHz (typical corner, workload activity) at most 62.7 mW, and
       the 900 MHz figure without a goal.
     - the 800 MHz whole sign-off run of the top (goal ``power_mw``)
   * - J5
     - moderate
     - The top's own cell-area goal of 2,600 um2 was neither stated nor measured in the plan.
     - A target row gives it with release 1.4's figure.
     - the top's sign-off goal ``cell_area_um2`` at both grades, and the layout figures
   * - J6
     - moderate
     - The grade's hold floor (FF, func and shift, no lower than release 1.4) was not in the plan, and
       sign-off holds hold only against zero.
     - A target row gave release 1.4's figures as the floor. From release 1.7 at the top, and from
       release 1.8 in the partitions, the floor is each stage's hold aim, derived in the plan from that
       stage's measured reading against sign-off and flat timing, and the target row asks for at least 0
       at sign-off and flat.
     - the whole sign-off runs at FF in both modes and flat timing, compared in the run record
   * - J7
     - minor
     - Figures that follow the period gave the 800 MHz value only: the ``s_axi_aresetn`` path has 1,222 ps
       at 900 MHz, a release inside a forced divider 111 ps, and the shortest ``rst_n`` is 4.44 ns.
     - The plan gives these figures at both grades.
     - the top's timing of ``s_axi_aresetn`` at 2.222 ns in its 900 MHz sign-off
   * - J8
     - minor
     - The plan said the ``evt_*`` inputs are registered at the pins, while ``evt_valid`` also enables the
       event registers' clock gate, the least-margin path of the thread's registered inputs.
     - The plan names ``evt_valid``'s clock-gate enable and its margin.
     - the thread's class report (scripts/path_classes.tcl) and its sign-off at 900 MHz
   * - M1
     - none
     - Sign-off mutants of exu_thread that drop the short writer's term of ``count_next`` in exu_scoreboard
       for one register and one grant value (x6 with slot A alone, x20 with a pair) survive the top's
       testbench. The grant of a short writer then lets the count of its destination decrement instead of
       setting it to 1. The ready check reads only bit 1 of the count, so the two differ only when the count
       was 3, for a short writer granted in the cycle after a long writer of the same register. The top
       never gives that grant, because the destination is blocked and the slot is not offered.
     - None in the design. The interface states that the thread takes a grant of a slot that was not
       offered like any other grant, and that the count restarts from the class of the later writer.
     - ``exu_thread_tb``, the bench of exu_thread alone (run test=grants): for every register, a short
       writer granted alone, in slot A of a pair and in slot B of a pair in the cycle after a long writer
       of that register, and one granted over a load's busy bit, besides a short and a long writer alone.
       The first offer of a dependent op is checked to the cycle. Both mutants fail it in the mutant runs of
       exu_thread and exu_thread_900, and so does each one patched into a copy of the RTL
       (``make partition-bad``)
   * - M2
     - none
     - Sign-off mutants of exu_exec that hold the divider's clock gate open (the enable, or its ``start``
       term, stuck at 1) survive the top's testbench. While the divider is idle its iteration registers keep
       shifting and the data of ``div_result`` changes with its valid bit low. Writeback reads that data only
       with valid, so no port of exu_top differs and the cost is power alone. The bench of exu_exec alone
       catches both mutants, because it checks in every cycle that the data holds while the divider is idle.
     - None in the design. The interface states when the data of ``div_result`` holds.
     - ``exu_exec_tb``, the bench of exu_exec alone (runs seed=1 and seed=2): the data of ``div_result`` in
       every idle cycle, and each divide against the reference model after idle gaps of 0 to 100 cycles
   * - M3
     - none
     - A sign-off mutant of exu_exec that kills the younger op in pipe 1 without checking that both ops
       are live (``killed`` in exu_pipe) survives the top's testbench. An op in pipe 1 marked younger is
       always slot B of the thread whose slot A is in pipe 0 in the same cycle, picked with it and carrying
       the same epoch, so the two are live together. The mutant differs only for a younger op whose
       cancelling partner is not valid or is dropped, which the top never sends.
     - None in the design. The interface states that only a valid, live and cancelling op of the same thread
       kills a younger op, and that a dropped op kills nothing.
     - ``exu_exec_pair_tb``, a second bench of exu_exec alone (run seed=1): for every thread and both pipe
       orders, each cancelling event with its partner live, dropped by its epoch, not valid or of another
       thread, and an ALU op, a store or a multiply as the younger op. The results, requests and late
       results of both ops are checked. The mutant fails it in the mutant runs of exu_exec and exu_exec_900,
       and so does the same change patched into a copy of the RTL for either pipe (``make partition-bad``)
   * - M4
     - none
     - A sign-off mutant drawn at the top level, in ``u_thread2``, that inverts the clock at the gate of one
       instruction-buffer entry survives. The entry then loads in the middle of the cycle in which it is
       written instead of at its end. An entry is never used in the cycle in which it is written, since it is
       free then or the ring is empty, so in zero-delay simulation every register and port holds the same
       value at every rising edge.
     - None.
     - none in simulation, since the testbench does not reach inside the design to watch a gated clock
