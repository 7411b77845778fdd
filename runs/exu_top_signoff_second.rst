Second whole sign-off of exu_top
================================

The top was rebuilt on the fixed outline (241.812 x 161.190 um) and on the partitions of their passing whole runs (exu_thread fifth, exu_exec second).
It was run through every check in both modes, and the verdict was ``SIGNOFF FAIL`` on the static IR drop alone::

    FAIL  ir     fail drop/VDD: 3.6314 % (at most 1.8), 25.4 mV at u_thread3 (119.952, 27.794)
    FAIL  ir     fail drop/VSS: 13.838 % (at most 1.8), 96.9 mV at u_thread2 (39.072, 27.794)
    SIGNOFF FAIL exu_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage, mutants, gate-level runs, DRC, LVS, electrical and levels passed, and the DRC deck ran on 85 of the die's 425 windows.
The 61,177 markers in rules that stock blocks also break were not judged.

Changes since the first run
---------------------------

The ECO stage now buffers only the nets over the slew aim.
It tightens the slew limit to 290 ps, lists the pins over it on extracted wires, holds every other net with ``set_dont_touch`` and repairs the design.
The first run of the stage found no pin over the cells' 320 ps, while sign-off read three pins at up to 327 ps, because its extraction reads the long nets a little slower.
At 290 ps it found 9 nets, and repair added 23 buffers on 17 nets, where a repair of the whole design had added 3,357::

    eco: 9 nets over the slew aim of 290 ps or the load limit
    [INFO RSZ-0038] Inserted 23 buffers in 17 nets.

The grid changed in four ways:

- The M6 straps start 0.4 um lower and the M7 straps 0.8 um further west, so that none ends over a partition's pins by a sliver. The failed vias fell from 53 to 8, and the 8 that remain lie where the M6 straps cross the joining pieces at the ends of each thread's SRAM column.
- A pair of M6 straps runs along the middle of the north and the south margin. The north margin had no VDD strap on M6 before.
- The two M9 straps over each SRAM column now stand 4.8 um apart. At 3.2 um the grid generator left out the second of them without a message, so the VSS columns over the threads were missing.
- The bumps are given to sign-off as ``[power] sources``, where each rail's M9 straps cross every second M8 strap of that rail. ``flow/pdn.tcl`` writes them to ``build/exu_top/bumps.toml`` from the straps as built.

Diagnosis
---------

The whole run had the bumps at 25, 75 and 125 um for VDD and at 50, 100 and 150 um for VSS.
The VDD bumps lay on VDD M8 straps, but every VSS bump lay midway between two VSS M8 straps, so the whole VSS current passed 12 um of M9 before it reached M8.
The average drop on VSS was 55 mV against 8 mV on VDD.
Moving the VSS bumps onto the crossings (37.24, 87.24 and 137.24 um) gave, on the same layout with ``--only power,ir``::

    FAIL  ir     fail drop/VDD: 3.4723 % (at most 1.8), 24.3 mV at u_thread3 (119.952, 27.794)
    FAIL  ir     fail drop/VSS: 4.374 % (at most 1.8), 30.6 mV at u_thread0 (39.072, 133.305)

A check with ``--only`` and without the power check counts no partition power, and then read 0.70% and 1.07%.
The remaining drop is that of the partitions' current.
The analysis puts the 30.4 mW of each thread on one node of its instance, and top cells in the north margin over the threads also drop by 21 to 28 mV, so the M8 and M9 straps between the bumps are too narrow for 195 mA from 15 points of each rail.

A trial in a scratch build with M8 straps of 2.0 um every 12.5 um and M9 straps of 2.0 um, bumps again every 50 um on the crossings, read 3.97% on VDD and 2.89% on VSS, so wider and denser straps alone do not close it.
That trial was not taken into the flow, and its DRC was not run.

=========================  ==========  ==========
figure                     first run   second run
=========================  ==========  ==========
setup, func, SS            +74.8 ps    +46.5 ps
hold, func, FF             +10.8 ps    +10.8 ps
slew misses                60          0
IR drop, VDD               3.00%       3.63%
IR drop, VSS               4.76%       13.84%
IR drop, bumps on M8                   3.47% / 4.37%
failed grid vias           53          8
DRC violations             7,707       0
router markers             0           0
clock skew                             19.2 ps
power                      134.9 mW    136.7 mW
placed cells               17,005      17,631
=========================  ==========  ==========

The first run was fed over the whole length of its M9 straps, and the second at the 15 bumps of each rail, so its drop is the larger for the same grid.
Power and IR drop rest on the typical-only SRAM model and are estimates.

Own checks on the final layouts
-------------------------------

The project's own scripts ran on the same layouts of all three levels:

=============================  ===========================================================
script                         result
=============================  ===========================================================
clock report, SS               thread skew 31.5 ps (162 to 194 ps), exec 8.4 ps (127 to 136 ps), top 21.8 ps (347 to 369 ps), AXI clock 2.1 ps
clock report, FF               thread 18.6 ps, exec 8.4 ps, top 20.3 ps
worst clock slew, SS           thread 63.4 ps (SRAM clock buffer), exec 46.7 ps, top 77.1 ps, no limit in the SDC
layout figures                 pass: SLVT 13.6%, 4.5% and 0.6% of cells, channels 10.0 um, ratio 1.500
flat timing, slow              pass: setup +46.1 ps, hold +27.7 ps
flat timing, fast              pass: setup +125.3 ps, hold +10.4 ps
IR sum                         FAIL: 14.42% (top 13.84%, exu_thread 0.58%) against 2.5%
=============================  ===========================================================
