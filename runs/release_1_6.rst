Release 1.6
===========

Release 1.6 keeps the layouts of release 1.5 and adds the test work that the locked testbench of earlier
releases held back. ``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of commit db4d575 with an empty
build folder, and each of the six configurations was then run with ``signoff run signoff/NAME.toml
--release -j 5`` on the same build. The RTL, constraints, flow and layout settings equal those of
commit 5a1829e (``git diff 5a1829e -- rtl constraints flow`` is empty). tools/ adds the simulator's SDF
step (``tools/timed_simulation.mk``) and the rows and notes of the new steps in its README.

All six configurations reach SIGNOFF PASS in the whole runs (exu_thread and exu_thread_900 28 checks each,
exu_exec and exu_exec_900 27, exu_top and exu_top_900 29), and the release runs pass in all six
(exu_thread 29 checks, exu_exec 28 and exu_top 30 at each grade). ``make signoff`` took 2 h 7 min and ended
with exit 0. Every own check of release 1.5 passed again with the same figures: IR sums 1.094% at 900 MHz
and 1.033% at 800 MHz, the clock reports, the layout figures (SLVT 14.4%, 11.7% and 2.7%, channels 11.88
um), flat timing in all eight mode, corner and grade runs with reports equal to release 1.5's line for
line, the RTL reset check (5 of 5), the scan shift of the placed netlists, the spare lists (216, 180 and
198 cells) with their failing case, the GDS XOR's failing case, the route-stage overflow (0 tracks at the
top and at the thread) and the hand-off with its constraint check and failing case. The new checks on the
final netlists passed, each with its failing cases: the scan shift and capture with sign-off's delays, the
strict capture, the four-state reset check of every level's netlist (37 runs passed, the top's netlist
from all-unknown contents a known miss in its 5 runs) and the release timing of ``s_axi_aresetn``.
``make ci`` passed 18 of 18 steps with an empty HOME on a clean clone of db4d575.

Layouts against release 1.5
---------------------------

The clean build made the same layouts as release 1.5. The final DEF, netlist, router parasitics and GDS
of every level are byte-equal to those of the release 1.5 build of 5a1829e, and ``runs/signoff.csv``,
which the whole runs write, came out unchanged at both grades, the testbench's figures included. Only the
simulator's time, which that file does not hold, moved.

.. list-table:: Whole runs of release 1.6 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, 900 MHz, thread / exec / top
     - +28.5 / +53.6 / +125.1 ps
     - the same
   * - setup at SS, 800 MHz, thread / exec / top
     - +59.1 / +84.2 / +264.1 ps
     - the same
   * - hold at FF, both modes and grades, thread / exec / top
     - +13.1 / +13.2 / +15.1 ps
     - the same
   * - power, whole cluster, 800 / 900 MHz
     - 59.0 / 62.3 mW
     - the same (the workload run is unchanged)
   * - top's own cell area
     - 2,581.0 um2
     - the same
   * - simulator time of the bench's runs, thread / exec / top configuration
     - 1.36 / 1.38 / 1.07 s
     - 1.38 / 1.31 / 1.37 s

Load error at the grant (row G2)
--------------------------------

The load_error run keeps its twelve release 1.5 cases and adds twelve more. Each new case resets the
cluster and runs two threads. The first waits on a held load, then issues a load to the error region and
24 stores. The second issues 40 independent ALU ops, so that both pipes stay busy. The data-cache model
holds the error response until 0 to 18 cycles after the first store is accepted, which moves the error
cycle E across the first thread's grants. A grant in cycle E - 1 shows in the credits of cycle E, and one
in cycle E shows by its store, since the thread picks nothing after E. Every store picked up to E must
leave with its value, none picked later may, and RETIRED must count exactly these. The run fails when
either count is zero.

In the sign-off command's runs of the bench (Verilator) 12 of the 12 new errors met a grant of their
thread in cycle E and 9 a grant in cycle E - 1, both with both pipes busy. The four-state simulator gave 7
and 8 (``make sim SIM_PLUSARGS=+test=load_error``), and the final netlist of release 1.5 in Verilator 9 to
11 and 7 to 10 from random starts (seeds 1 to 3) and from all ones, since the starting state moves the
grants. These last runs were made while the cases were written and are not part of a make target.

``make bench-bad-halt-clears-operands`` clears ``access_valid`` and ``data_valid`` on a halt, the hazard
of the row, and the run stops on a store with the operands of an older op. The release 1.5 cases of the
run pass on that fault, so only the new cases see it.

Resets
------

The specification's new Verification section maps each clause of its own reset rule to the
runs and cycles that cover it, for ``rst_n`` and ``s_axi_aresetn``. Reading the release 1.5 bench
against the rule showed these gaps, which the resets run now closes:

* No reset of the core met ops in flight. All 24 resets of ``rst_n`` alone and 32 joint resets fell in
  the register-file clear. The new reset cases wait up to 200 cycles for ops in flight and an outstanding
  load or store, and the run fails unless resets with ops in flight, with data-cache traffic and with an
  AXI transfer all occur.
* The check that no AXI ready output is high in reset started only after 8 cycles, so it never covered a
  reset of 4. A monitor now holds every run after power-up to the port rules of the interface document.
* The AXI master's grace of two AXI edges after a reset hid a stale response in that window, and the read
  after a reset landed in the first AXI cycle only about half the time. Each reset is now followed by a
  read of ID in the first cycle that the interface allows.
* The sweep changed ``s_axi_aresetn`` after core edges that are not AXI edges. The new cases change it
  only after AXI edges and start a reset at each edge of a write and a read of INJECT_MASK_LO.
* Every power-up reset lasted 9 cycles, never the minimum of 8. The resets run now powers up with 8.

Eight faults each fail the run aimed at them (``make bench-bad``, in ``make ci``):

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - finding that stops the run
   * - ``bench-bad-halt-clears-operands``
     - a halt clears ``access_valid`` and ``data_valid``
     - load_error: a store with the address and data of an older op
   * - ``bench-bad-thread-reset-late``
     - the threads register ``rst_n`` once more
     - resets: a thread's first credit 0 cycles after ``rst_n`` rose
   * - ``bench-bad-ready-in-core-reset``
     - the AXI ready outputs ignore ``rst_n``
     - resets: a ready output high in cycle 4 of ``rst_n``
   * - ``bench-bad-mask-axi-reset``
     - ``s_axi_aresetn`` also resets the control registers
     - resets: INJECT_MASK_LO reads 0 after ``s_axi_aresetn`` alone
   * - ``bench-bad-ready-rise-late``
     - the ready outputs rise one AXI edge late
     - resets: the first read after ``rst_n`` taken two cycles late
   * - ``bench-bad-divider-force-late``
     - the divider is forced only after six cycles of the AXI logic's reset
     - resets: a valid output unknown after the 8-cycle power-up
   * - ``bench-bad-short-axi-reset``
     - ``s_axi_aresetn`` for one AXI cycle
     - resets: a write response after the reset with no new write
   * - ``bench-bad-short-core-reset``
     - ``rst_n`` for 3 cycles
     - resets: a stale credit right after ``rst_n`` rose

In the sign-off command's resets run 42 resets of ``rst_n`` alone, 33 of ``s_axi_aresetn`` alone and 49 of
both met ops in flight in 36, 33 and 47 cases, data-cache traffic in 4, 9 and 8, and an AXI transfer in 31,
26 and 33.

Partition benches and mutants (rows M1 and M3)
----------------------------------------------

The mutants that survived the cluster's bench change what a partition does with inputs that the top never
sends. Each partition is handed off with its own interface, so ``doc/interface.rst`` now states those
outcomes, and a bench of each partition alone drives them (``[[extra_bench]]`` at both grades).

* ``exu_thread_tb`` grants, for every register, a short writer alone, in slot A of a pair and in slot B
  of a pair in the cycle after a long writer of the same register, and one over a load's busy bit, besides
  a short and a long writer alone. The cycle in which a dependent op is first offered is checked exactly.
  The thread takes a grant of a slot that was not offered like any other grant, and the count restarts
  from the class of the later writer.
* ``exu_exec_pair_tb`` sends 352 pairs: every thread, both pipe orders, six kinds of cancelling partner,
  with the partner live, dropped by its epoch, empty or of another thread, and an ALU op, a store or a
  multiply as the younger op. A younger op is killed only by a valid, live, cancelling op of its own
  thread.

.. list-table:: Mutants caught, all and control draw (whole runs)
   :header-rows: 1

   * - configuration
     - release 1.5
     - release 1.6
     - caught by
   * - exu_thread, exu_thread_900
     - 30 of 30, 18 of 20 (90 and 110 survive)
     - 30 of 30, 20 of 20
     - ``exu_thread_tb``, run test=grants
   * - exu_exec, exu_exec_900
     - 30 of 30, 19 of 20 (95 survives)
     - 30 of 30, 20 of 20
     - ``exu_exec_pair_tb``, run seed=1
   * - exu_top, exu_top_900
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     -

The draws are those of release 1.5, and no survivor remains, so the review table needs no new row. The
sign-off command counts an extra bench everywhere but at a release, so the release runs count the
cluster's bench alone: control 18 of 20 at exu_thread (mutants 90 and 110) and at exu_exec (95, and row
M2's divider gate, which ``exu_exec_tb`` catches), against the bar of 14.

``make partition-bad`` patches each surviving mutant, and the same change in pipe 0, into a copy of the
RTL, and each fails its bench with its own finding. ``make partition-bad-checks`` shows these cases
failing on a wrong finding, on a missing patch and on a run name that the thread bench does not have.

Four-state reset check on the routed netlists (row H2)
------------------------------------------------------

``make reset-netlist`` runs each level's RTL and routed netlist through the resets at their minimum
lengths: a joint reset of 8 cycles, then ``rst_n`` alone for 4, and at the top ``s_axi_aresetn`` alone for
4, with the release gaps -4, -1, 0, 1 and 4 at the top. The partitions run alone, with their ports driven
as the top drives them. The netlists run with the kit's cell models and no delays, from all-unknown
contents and from four seeds. A seed sets every scan flop by shifting a pseudo-random pattern through
every chain before the reset, and the run fails if any chain flop is still unknown after the shift. A
level's control outputs must be known in every checked cycle, each thread must return its first credits,
and ``axi_phase`` must alternate. The exec partition must also retire one live ALU op after each reset.

.. list-table:: Four-state reset check (``make reset-netlist``, 37 passed, 5 known misses)
   :header-rows: 1

   * - level
     - RTL, all-unknown
     - netlist, all-unknown
     - netlist, seeds 1 to 4
   * - exu_thread (3,287 chain flops)
     - pass, 400 cycles checked
     - pass
     - pass, 2,054 cycles run with the shift
   * - exu_exec (2,403 chain flops)
     - pass, 406 cycles checked
     - pass
     - pass, 1,620 cycles run
   * - exu_top with its partitions (18,135 chain flops), five release gaps each
     - pass, 800 cycles checked
     - known miss in every gap, 4,805 or 4,806 findings
     - pass, 2,461 to 2,466 cycles run

The top's netlist from all-unknown contents fails in every gap, with the five AXI ready and valid outputs
and ``axi_phase`` unknown in all 800 checked cycles and no AXI edge. The gated AXI clock from
``u_clock_reset.u_axi_clock_gate`` (ICGx8DC) changes only between 0 and unknown while ``div_en`` is
unknown. On such a change the kit's flop model keeps its state only where D equals it, so
``u_clock_reset.axi_rst_q1`` (SDFHx1) stays unknown, and with it the force that defines ``div_en``. The
RTL's register takes D on the same change. Replacing the clock gate by the RTL's model changed nothing,
and replacing the flop by a plain edge-triggered model made the top pass. Hardware holds 0 or 1 in
``div_en``, and the seeded runs start the top with ``div_en`` at 0 (seeds 1 to 3) and at 1 (seed 4) and
pass. The case stays in as a known miss (``tests/cases/reset_netlist_misses.txt``): each of its findings
must match the listed outputs, and ``make reset-netlist-bad-miss`` shows it failing when u_thread2's reset
is held as well. The SRAM model adds no unknown in either start.

Outside the chains the netlists hold 24, 20 and 22 spare flops in the thread, exu_exec and the top's own
logic, 28, 13 and 20 clock-gate latches, and the register-file arrays (4 per thread). No lock-up latch or
other state cell exists. Spare flops have their inputs tied and are known after the first edge, the latches
follow their enables during the shift, and the seeded shift writes every SRAM word through the flops that
drive the write port.

Its failing cases (``make reset-netlist-bad``): the thread's and the exec partition's reset register tied
inactive, each caught by unknown outputs, the exec partition's reset held, caught by the liveness op,
u_thread2's reset tied inactive from a seeded start, caught on thread 2 alone, an unknown scan enable on one
thread chain flop, caught after the shift, a cut exec chain, refused before any simulation, and the known
miss with a new finding.

Scan on the final netlists
--------------------------

sta writes the top's SDF in shift mode at SS and FF from all three final netlists, each partition's
sign-off parasitics under its instance (``make scan-sdf``). A partition's own SDF would see the
constraints' driving cell and load at its ports, off by up to 50 ps on the boundary wires, so the runs read
the top's alone. The SDF script stops when a driver with loads has no parasitics or one is annotated in
part. It leaves out 1,940 drivers that drive nothing: unused outputs of full adders and spares, and the
unread input ports. The simulator takes the SDF at the bench's instance of the top, with the maximum delays
at SS and the minimum at FF, and a run fails unless its summary shows every cell, path, wire and check
applied.

.. list-table:: Scan on the final netlists (``make scan-final``, ``make scan-final-strict``)
   :header-rows: 1

   * - run
     - without delays
     - SS (maximum delays)
     - FF (minimum delays)
   * - shift of all twelve chains, 1,708 shifts at 10 ns
     - pass, 1 s
     - pass, 66 s
     - pass, 70 s
   * - capture at 1.25 ns
     - reference, 1 s
     - equal, 173 s
     - equal, 174 s
   * - capture at 1.111 ns
     - reference, 1 s
     - equal, 185 s
     - equal, 164 s
   * - capture at 1.111 ns, negative limits raised to 0
     - reference, 1 s
     - equal, 187 s
     - equal, 174 s
   * - timing-check messages, every run
     -
     - none
     - none
   * - checks left looser than their limit, and infeasible
     -
     - 100,932 and 18,060 (strict run 0 and 0)
     - 58,003 and 18,002 (strict run 0 and 0)

The chains are 1,644 and 1,643 flops in each thread, 1,202 and 1,201 in exu_exec and 1,292 and 1,292 at
the top (chains 0 to 11), each level's scan flops less its tied-off spares. The capture changed 4,075 of
the 18,135 flops, and no captured bit was unknown. Each SDF holds 100,144 cells and 314,604 wires.

The capture loads every chain, lowers ``scan_en`` a quarter shift period after the last shift edge, gives a
launch edge one shift period later and a capture edge one functional period after that, and shifts the
state out. It compares all 18,135 bits with the same sequence without delays and fails on any difference or
unknown bit. The cell models' timing checks, 331,738 setup, 331,738 hold, 36,836 width and 32 period
checks in each SDF, reported no violation of any kind, at any level, corner or grade. With negative
limits the simulator moves delayed nets, and where one net serves several checks it left 100,932 checks
looser than their own limit and 18,060 that can't be met. ``make scan-final-strict`` therefore captures
at 1.111 ns once more with every negative setup and hold limit raised to 0, which leaves none loosened.

Failing cases: a cut chain in the final exu_exec netlist (chain 8 alone), one flipped capture bit (chain 5
alone), a capture at 0.4 ns with the SS delays (setup and hold messages and ten chains that differ), the
fast corner's SDF with one cell under a missing instance (not taken whole), and exu_exec's parasitics with
50 nets left out (the SDF is not written).

The s_axi_aresetn release (row H1)
----------------------------------

``make axi-reset-timing`` times the port to ``axi_rst_q1`` flat at SS on sign-off's parasitics, with the
grade's own constraints for a release with its AXI cycle and with the AXI clock defined again on the gate's
output at the period of ``clk`` for a release inside the forced divider. The launch counts from the AXI
clock at the register that the port budgets refer to (327.3 ps), the budget is 1,000 ps and the path
147.9 ps, of which five hold buffers take 124 ps. The capture clock at ``axi_rst_q1`` is 282.1 ps, 39.5 ps
of common path is credited, and the uncertainty is 70 ps and the setup 17.2 ps.

.. list-table:: Setup of the ``s_axi_aresetn`` release at SS (``make axi-reset-timing``)
   :header-rows: 1

   * - release
     - capture edge
     - 800 MHz
     - capture edge
     - 900 MHz
   * - with its AXI cycle
     - 2,500 ps
     - +1,259.2 ps
     - 2,222 ps
     - +981.2 ps
   * - inside the forced divider
     - 1,250 ps
     - +9.2 ps
     - 1,111 ps
     - -129.8 ps

Inside the forced divider the release misses setup at 900 MHz and keeps 9.2 ps at 800 MHz, so the
integration rule (release ``s_axi_aresetn`` at least three cycles after ``rst_n`` in a joint reset) stands
at both grades. The check fails when a release with its AXI cycle misses setup, and reports the forced case
without judging it. ``make axi-reset-timing-bad`` raises the budget and sees that failure alone.

Documents against release 1.5
-----------------------------

``git diff --stat 6ab2e5c`` (the last commit of release 1.5) over the documents, with their lengths in
lines:

.. list-table::
   :header-rows: 1

   * - document
     - release 1.5
     - release 1.6
     - change
   * - ``README.rst``
     - 228
     - 261
     - release 1.6, what it adds, the mutant row, the final-netlist checks, new open items
   * - ``doc/plan.rst``
     - 1,667
     - 1,823
     - the Verification section with the reset test table and the bench's faults, where the reset and scan checks run, the H1 margins
   * - ``doc/integration.rst``
     - 458
     - 525
     - the margins of the ``s_axi_aresetn`` release at both grades, with their terms
   * - ``doc/design_review.rst``
     - 336
     - 362
     - rows G2, H1, H2, M1 and M3 give what now covers them
   * - ``doc/interface.rst``
     - 657
     - 672
     - the partitions' outcomes for a grant that was not offered and for a younger op without a live partner
   * - ``tools/README.rst``
     - 117
     - 137
     - the new steps, the SDF step and the simulator's SDF summary
   * - ``runs/flat_timing_boundaries.rst``
     - 1,242
     - 1,242
     - unchanged, since the flat reports equal release 1.5's

No document shrank. The run record of this release is new.

The testbench, the new benches, scripts and documents were read once against the project's style conventions
and the rule that only tools/ names the team's tools, before the release commit. That
read found, and the release fixed, checks that could pass without their input (an SDF taken in part,
parasitics left out, unknown capture bits, an empty list of runs or grades, partition cases accepting any
failure), a thread bench whose run name it did not read, an exec partition reset check without a liveness
test, a word of the bench's thread names, and comments longer than labels.

What failed or was not checked
------------------------------

* The top's netlist fails the four-state reset check from all-unknown contents in all five release gaps,
  for the cause given above. It is a known miss of the check, not a pass. The RTL runs start from
  all-unknown contents only, since the simulator takes a random two-state start only by an option of its
  own, which this release keeps out of tools/. The seeded netlist runs stand in for it.
* The partition benches count in the whole runs but not at a release, so the release runs keep mutants 90,
  110 and 95 (and row M2's) as survivors, within the bars.
* The timed scan runs carry neither the OCV derate nor the clock uncertainty, the SRAMs' pin checks only
  report, and the capture holds the inputs constant and times register-to-register paths from one
  pseudo-random load. The capture without delays is not itself compared with the RTL.
* The release of ``s_axi_aresetn`` is timed for setup at SS only. A release inside the forced divider at
  900 MHz misses by 129.8 ps and is excluded by the integration rule alone. The forced case keeps the AXI
  clock's uncertainty of 70 ps.
* The partition reset benches drive the partitions' ports from a model of the top's reset pipeline. The
  exec partition's liveness op uses pipe 0 only. The thread bench drives no writeback, event or halt input
  and never grants slot B alone, and the exec pair bench never makes the younger op a load or a divide.
* Carried from release 1.5: the top's own cell area, 2,581.0 um2, is 19 um2 under its goal; the eco stage
  adds 820 hold buffers at the top; the eco stage's slew round took exactly its bound of 50 nets; the first
  global route meets its target with M2's reserve at 5%; OCV was measured on the flat issue loop only;
  flat timing compares each partition alone on the router's parasitics; power, drop and SRAM paths rest on
  the typical-only SRAM view and the 2 mW estimate; the shift-mode hand-off constraints need the
  sequential libraries without the clock-gate arc condition.
