First whole sign-off of exu_thread
==================================

The first routed thread partition (``IBUF_DEPTH`` 24, 15,751 placed cells, 69.9% utilization) was run through every check in both modes.
Fifteen checks passed, among them equivalence with the RTL and the netlist, routing, DRC and LVS.
The verdict was ``SIGNOFF FAIL`` on the following lines of the report::

    FAIL  grid     fail connected/VDD: 49 pins and shapes are cut off: u_regfile.g_copy[0].u_sram.u_macro/VDD, ...
    FAIL  macros   fail supply/fakeregfile_32x46: 8 faults: u_regfile.g_copy[0].u_sram.u_macro/VSS does not reach the grid of VSS, ...
    FAIL  electrical  fail port_buffers: 101 ports meet logic with no buffer or pad between: evt_kind[0], ...
    FAIL  slack    fail setup/func/SS: -0.008676 ns (at least 0), evt_kind[1] to u_control.credit_valid$_SDFF_PP0_/D; 30 of 6723 endpoints miss
    FAIL  clocks   fail slew/func/TT: 81.371 ps (at most 60), u_operand.iss[281]$_DFF_P_/CLK; 91 of 3249 pins over
    FAIL  structure  fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": evt_pc[0], evt_pc[1], grant_pipe[0], grant_pipe[1]
    error bench    the bench does not build: %Error: tb/exu_tb.sv:6:10: Import package not found: 'exu_reference_model'
    ERROR record   runs/signoff.csv has no row for exu_thread

Coverage, mutants, gate-level simulation, power and IR drop depend on the bench and did not run.

Diagnosis
---------

The SRAM grid only joined M4 to M5, but held no M5 straps of its own, so the rails of the four SRAMs were cut off from the core grid.
The core straps that cross the column are cut back to its halo and never met the SRAM pins.

The placement stage put no buffer on the ports, so 101 inputs drove logic directly.

Both clock pins of each SRAM were hung on the nearest leaf net after the tree was built.
Each pin adds 25 fF, so those leaves reached 113 ps of slew at the slow corner and 81 ps at the typical one, against 60 ps.

The setup miss is on the path from the event inputs to the credit register, which holds about 200 ps of logic behind a 20% input budget.

The unread inputs and the bench that does not build are faults of the RTL and of the design description, not of the layout.

Fix
---

The SRAM grid got M5 straps of its own at the pitch of the core straps, which meet the SRAM rails through M4 to M5 vias.
The placement stage now buffers every port.
Each SRAM now hangs on a buffer of its own beside the nearest leaf buffer, fed from the same parent net, and the tree is built for 45 ps of slew at the slow corner.

=========================  ==========  ==========
figure                     first run   next run
=========================  ==========  ==========
setup, func, SS            -8.7 ps     see runs.csv
hold, func, FF             9.5 ps
clock-pin slew, TT         81.4 ps
ports without a buffer     101
SRAM supply pins cut off   8
DRC violations             0
=========================  ==========  ==========
