Release 1.1
===========

``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of commit cd8dcae with an empty build folder,
from synthesis to GDS and through every sign-off and own check, the hand-off included. Each level was
then run again with ``signoff run signoff/LEVEL.toml --release -j 7`` on the same build. The release
commit adds only this record, the documents, the README, the flat timing excerpt and the table rows to
cd8dcae. The RTL is that of release 1.0.

Top congestion
--------------

The first global route of exu_top in release 1.0 ended with 254 tracks of overflow (M2 23, M3 2, M4 68,
M6 1, M7 160) in 235 gcells, on both edges of the horizontal channel beside ``u_thread1`` and
``u_thread3``. The placer had filled the channels with the top's own logic and its repeaters at its
global density of 0.65, and the crossbar gates stood in the channel below ``u_thread1``, where the issue
buses of all four threads converge. What remained at the channel's busiest cut came from the via stacks
of the M5 strap pairs, one at every rail.

Trial runs from floorplan to global route on the same netlist, with the flow's scripts and the settings
changed by hand in a scratch folder, were judged by the router's final congestion report. Each row keeps
the changes of the rows above it unless it says otherwise.

=====================================================================  ===============
change                                                                 overflow
=====================================================================  ===============
release 1.0                                                            254
channels filled to at most 20% in global placement                     107
crossbar gates confined to a region in the channel (dropped)           5,838
M7 reserve 0, M4 0.1, M6 0.05                                          26
every second M5 strap pair in the channel off the rails                15
M2 and M4 reserves 0.15 and 0.05                                       3
every fourth strap pair off the rails                                  rails cut off
channels at 15%, M4 reserve 0, M5 and M6 0.05, M2 and M3 0.1           0
=====================================================================  ===============

The flow now keeps the channels at 15% in global placement, joins every second M5 strap pair in the
horizontal channel to the rails and keeps back 10% of M2 and M3, 5% of M5 and M6 and nothing on M4 and
M7 at the top. In the clean run the top's first global route ended with::

    Total          3720693        905305           24.33%             0 /  0 /  0

and detailed routing with no violation. ``exu_top_congestion_1_0.png`` and ``exu_top_congestion.png``
show the cell density and the overflowing gcells before and after. The top's logic now stands in the east
column, and the longer wires to the partitions cost 3,261 cells against release 1.0, most of them buffers.

Verdicts
--------

::

    SIGNOFF PASS exu_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu_exec: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release runs::

    SIGNOFF PASS exu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu_exec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run leaves out the stand-alone exu_exec bench, so its mutants read 29 of 30 and 18 of 20 there,
as in release 1.0. The ``record`` check passed at every level against ``runs/signoff.csv``, which the
``make signoff`` run rewrote.

``make ci`` on a clean clone of cd8dcae with an empty home folder passed all 15 steps. ``make signoff``
took 65 minutes.

Before and after the spares
---------------------------

Release 1.0 has no spares, and its top has its logic in the channels. For the partitions the spares are
the only change between the two releases. Sign-off figures, worst corner:

=================================  ============  ============  ============  ============  ============  ============
figure                             exu_thread    exu_thread    exu_exec      exu_exec      exu_top       exu_top
release                            1.0           1.1           1.0           1.1           1.0           1.1
=================================  ============  ============  ============  ============  ============  ============
spare cells with ties              none          192           none          160           none          176
cells as placed                    16,693        16,933        13,718        14,022        17,114        20,375
utilization                        63.5%         64.2%         64.8%         65.4%         66.7%         67.7%
power (typical corner)             12.68 mW      12.72 mW      6.70 mW       6.73 mW       65.42 mW      66.11 mW
setup, func                        +15.7 ps      +15.7 ps      +65.4 ps      +66.9 ps      +66.3 ps      +54.2 ps
hold, func                         +7.9 ps       +7.4 ps       +6.9 ps       +9.0 ps       +11.2 ps      +10.7 ps
IR drop, worst rail                0.18%         0.18%         0.21%         0.21%         0.88%         0.88%
SLVT share                         13.6%         13.5%         4.5%          5.0%          0.7%          1.2%
=================================  ============  ============  ============  ============  ============  ============

The top's power counts each partition at its own run's power. The top's figures mix the spares with the
move of its logic out of the channels. A run of the same top flow without the spare stage, taken to the
ECO stage only and measured by the router's own extraction, gave these figures against the clean run:

==========================================  ===================  ===================
router's figure at the ECO stage, exu_top   without spares       with spares
==========================================  ===================  ===================
cells after placement                       20,952               20,928
hold buffers of the route stage             360                  980
setup                                       +65.5 ps             +19.6 ps
hold                                        +18.7 ps             +11.4 ps
==========================================  ===================  ===================

The 22 spare flops join the top's clock tree, and the hold repair of the route stage added 620 more
buffers than without them, but the cause of the lower setup figure has not been traced. Sign-off times
the top with spares at +54.2 ps.

Own checks
----------

::

    ir drop: top 0.884%, exu_thread 0.181%, exu_exec 0.209%
    ir drop sum: 1.093% (top and worst partition), at most 2.5%
    clock exu_top func slow core_clk: 2607 registers, insertion 319.2 to 338.6 ps, skew 19.5 ps (early 279.4), register clock-pin slew 43.3 ps
    clock exu_thread func slow core_clk: 3313 registers, insertion 167.7 to 191.3 ps, skew 23.7 ps (early 138.5), register clock-pin slew 48.1 ps
    clock exu_exec func slow core_clk: 2423 registers, insertion 130.7 to 138.9 ps, skew 8.3 ps (early 109.5), register clock-pin slew 46.0 ps
    pass: channels (widest 10.01 um, at most 12 um)
    flat timing func slow: setup 55.0 ps, hold 29.2 ps, tns 0.0 ps
    flat timing func typical: setup 104.7 ps, hold 18.1 ps, tns 0.0 ps
    flat timing func fast: setup 128.1 ps, hold 10.7 ps, tns 0.0 ps
    flat timing shift slow: setup 5514.4 ps, hold 29.2 ps, tns 0.0 ps
    flat timing shift fast: setup 5711.4 ps, hold 11.1 ps, tns 0.0 ps
    reset check: 5 passed, 0 failed
    SCAN SHIFT PASS: 12 chains, 1707 shifts
    spare_list exu_thread: pass, 12 groups in 9 regions, 192 cells in build/exu_thread/final/exu_thread_spares.csv
    spare_list exu_exec: pass, 10 groups in 8 regions, 160 cells in build/exu_exec/final/exu_exec_spares.csv
    spare_list exu_top: pass, 11 groups in 10 regions, 176 cells in build/exu_top/final/exu_top_spares.csv
    spares-bad: group g00 taken out of region x0y0
    FAIL: region x0y0 holds no complete group
    handoff sdc check: pass, every figure within 1 ps of sign-off and of the project's own constraints
    handoff-sdc-bad: FAIL: exu_thread func slow setup: hand-off 5.68 ps, own sdc 15.68 ps

The register counts of the clock report include the spare flops (24 in the thread, 20 in exu_exec and
22 at the top). The scan chains hold 3,285 flops in each thread, as in release 1.0, so no spare flop is
in a chain. The flat timing runs apply the thread's SRAM derate (early 0.90, late 1.10), and the worst
path of each boundary class is in ``flat_timing_boundaries.rst``.

Worst slack in plain ``sta`` from the hand-off folder, in ps. The level's own constraints and its
sign-off run gave the same figures to within 0.05 ps (the sign-off report rounds to 0.1 ps).

==========  =====  ======  ========  =======
level       mode   corner  setup     hold
==========  =====  ======  ========  =======
exu_thread  func   slow    15.68     27.07
exu_thread  func   fast    103.47    7.45
exu_thread  shift  slow    5470.11   27.07
exu_thread  shift  fast    5663.74   7.45
exu_exec    func   slow    66.91     28.99
exu_exec    func   fast    140.74    9.04
exu_exec    shift  slow    5596.59   28.99
exu_exec    shift  fast    5755.83   9.04
exu_top     func   slow    54.17     30.08
exu_top     func   fast    127.67    10.70
exu_top     shift  slow    5512.91   30.08
exu_top     shift  fast    5713.02   10.70
==========  =====  ======  ========  =======

Not run or not judged: current density, dynamic drop, the scan shift with delays, the stand-alone
exu_exec bench at gate level, a metal-only change on the spares and the XOR of base layers that would
check it, and the hand-off constraints of shift mode with the kit's sequential libraries as shipped
(they need the copies without the clock-gate arc condition).
