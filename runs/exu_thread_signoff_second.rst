Second whole sign-off of exu_thread
===================================

The thread partition was rebuilt on the resynthesized netlist (``IBUF_DEPTH`` 24) with a buffer on every port, its own buffer for each SRAM clock and straps of the SRAM grid over the column.
Eighteen checks passed, among them clocks, electrical, DRC, routing, equivalence and the bench.
The verdict was ``SIGNOFF FAIL`` on these lines::

    FAIL  grid     fail connected/VDD: 56 pins and shapes are cut off: u_regfile.g_copy[0].u_sram.u_macro/VDD, ...
    FAIL  lvs      fail opens: 2 of 17007 nets open: VDD (u_regfile.g_copy[0].u_sram.u_macro/VDD on M4 at 66.736 17.328 um does not reach port VDD), VSS (...)
    FAIL  macros   fail supply/fakeregfile_32x46: 8 faults: u_regfile.g_copy[0].u_sram.u_macro/VSS does not reach the grid of VSS, ...
    ERROR ir       error drop/VDD: VDD is not in one piece; see the check grid
    FAIL  slack    fail setup/func/SS: -0.007824 ns (at least 0), evt_kind[2] to u_ibuf.read_select[11]$_SDFFE_PP0P_/D; 63 of 6655 endpoints miss, by 0.2784 ns in all
    FAIL  structure  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": grant_pipe[0], grant_pipe[1]
    FAIL  rtl      fail ports: only in the final netlist: grant_pipe[0], grant_pipe[1] (test ports that the flow adds go in [[inserted]])
    FAIL  gatesim  fail synth/test=axi: fails from seed2: BENCH FAIL cycle 1573: AXI  read of 020 gave 00000008 ...
    FAIL  mutants  fail all: 40 % (at least 85), 12 of 30 caught

Diagnosis
---------

The straps of the SRAM grid now reach the SRAM rails, but they end at the edges of each SRAM.
The core straps that would cross the column are dropped over its whole height, because the two rows above and below the column lie inside its halo.
The column was therefore still cut off from the core grid of each rail, and the IR-drop check could not run.

The setup miss has moved from the credit register to the buffer's read pointers, again behind the event inputs.
Synthesis already reports the clock missed by 90 ps on the candidate path, and the layout closes to within 8 ps of it.

The unread ``grant_pipe`` inputs, the gate-level AXI failure and the mutant score belong to the RTL and its bench.

Fix
---

Six rows are now kept above and below the column, so that the core straps and rails reach it.
The SRAM grid's straps are laid on the lines of the core straps, and one M5 piece along each of those lines joins the core straps above and below the column with the four SRAMs' straps.
``check_power_grid`` then passes on both rails of the floorplan.

=========================  ==========  ==========  ==========
figure                     first run   this run    next run
=========================  ==========  ==========  ==========
setup, func, SS            -8.7 ps     -7.8 ps     see runs.csv
hold, FF                   9.5 ps      9.2 ps
clock-pin slew             81.4 ps     33.0 ps
ports without a buffer     101         0
SRAM supply pins cut off   8           8
placed cells               15,751      16,339
utilization                69.9%       69.6%
DRC violations             0           0
=========================  ==========  ==========  ==========

Power was 29.9 mW from the bench's workload. IR drop did not run.
