Release 1.2
===========

``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of commit 0445d87 with an empty build folder. It
rebuilt the three levels of release 1.1 from synthesis to GDS, made the counter clear change on the
top's final database, and ran every sign-off and own check, the hand-off included, in 110 minutes. Each
of the four configurations was then run again with ``signoff run signoff/NAME.toml --release -j 7`` on
the same build. The release commit adds only this record, the documents, the README and the table rows
to 0445d87. The final DEFs of exu_thread, exu_exec and exu_top equal those of the release 1.1 run.

The change
----------

A clear of RETIRED0 to RETIRED3 (CONTROL bit 0) or of the ECC counters (bit 1) in a cycle in which the
counter also counts now leaves the counter at that cycle's increment, where the 1.1 base sets 0. The
RTL patch touches only ``exu_control_registers``. In the layout the 13 low bits that an increment
reaches get D = old D or (clear out of reset and increment bit). The change stage
(``build/exu_top_eco/metal_eco.log``) traced the clear terms to the two AO32 cells that OR each group's
clear with the inverted reset, and used these spares:

================  ===  ========  =====================  =====================  =======
counter           bit  form      first cell             second cell            um to D
================  ===  ========  =====================  =====================  =======
retired0          0    inverted  spare_g08_nand2_0      spare_g08_ao21_0       9.9
retired0          1    inverted  spare_g08_nand2_1      spare_g08_ao22_0       9.8
retired1          0    inverted  spare_g09_inv_0        spare_g09_ao21_0       15.1
retired1          1    inverted  spare_g09_inv_1        spare_g09_ao22_0       18.9
retired2          0    nor       spare_g09_nor2_0       spare_g09_oa21_0       13.3
retired2          1    nor       spare_g09_nor2_1       spare_g09_xor2_0       14.0
retired3          0    nor       spare_g06_nor2_0       spare_g06_xor2_0       22.7
retired3          1    inverted  spare_g06_nand2_1      spare_g06_ao22_0       22.8
ecc_corrected     0    nor       spare_g06_nor2_1       spare_g06_oa21_0       25.7
ecc_corrected     1    inverted  spare_g06_nand2_0      spare_g06_ao21_0       27.5
ecc_corrected     2    inverted  spare_g10_inv_0        spare_g10_ao21_0       49.9
ecc_uncorrectable 0    nor       spare_g10_nor2_0       spare_g10_oa21_0       49.3
ecc_uncorrectable 1    inverted  spare_g10_inv_1        spare_g10_ao22_0       49.1
================  ===  ========  =====================  =====================  =======

The shared terms took five more cells of g08 and g09: the clear out of reset for each group
(``spare_g08_nor2_1``, ``spare_g08_nor2_0``), their inversions (``spare_g08_inv_1``,
``spare_g08_inv_0``) and the true reset for the OA21 cells (``spare_g09_nand2_0``). In all 31 of the
top's 132 free spare gates were used, from 4 of its 11 groups. The two groups next to the counters (g08
and g09, 10 to 19 um away) held the shared cells and six bits, so the rest came from g06 (23 to 28 um)
and g10 (49 to 50 um). No timing repair was needed.

The change touched 68 nets. The 31 new nets and the 21 that lost a pin (13 old D nets and 8 tie nets)
were routed anew with the global route held to M2 to M4. The 16 that only gained pins (the 13 increment
nets, the two inverted clear terms and the inverted reset) kept their wires and were extended to the
new pins. The incremental global route ended with::

    overflow exu_top eco stage: 0 tracks (0 horizontal, 0 vertical)

and detailed routing with no violation. Sign-off's frozen check counts the same 68 nets rerouted, so the
router moved no other net.

Frozen figures and XOR
----------------------

::

    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 68
    PASS: 8 changed layers, listed in build/exu_top_eco/final/exu_top_changed_layers.csv

======  ==============  ========  =========
layer   GDS layer       polygons  area um2
======  ==============  ========  =========
V1      21/0            194       0.063
M2      20/0            980       2.343
V2      25/0            443       0.144
M3      30/0            1187      14.238
V3      35/0            338       0.146
M4      40/0            520       14.036
V4      45/0            4         0.002
M5      50/0            6         0.575
======  ==============  ========  =========

Every base layer, M1 and every layer from V5 up is equal to the 1.1 GDS. The M5 and V4 shapes come from
the extensions of two kept nets (the ECC group's inverted clear and the inverted reset), whose old
routes ran on M5. ``gds-xor-bad``, a copy of the 1.1 GDS with ``spare_g00_ao21_0`` moved by one site,
failed on 15 base layers as it must.

Timing before and after
-----------------------

Whole sign-off runs of exu_top (the 1.1 top) and exu_top_eco (the changed top) on the same build, worst
slack in ps.

==============  ==========  ==========
check           1.1 top     1.2 top
==============  ==========  ==========
setup func SS   +54.2       +54.2
hold func SS    +30.1       +29.9
setup func FF   +127.7      +127.7
hold func FF    +10.7       +10.7
setup shift SS  +5512.9     +5513.0
hold shift SS   +30.1       +29.9
setup shift FF  +5713.0     +5713.0
hold shift FF   +10.7       +10.7
==============  ==========  ==========

The SS hold path that moved by 0.1 ps is the scan link from ``ecc_uncorrectable[4]`` to
``ecc_corrected[4]``, next to the rerouted nets. At the 13 low bits' D pins the change stage's own
timing, at SS and FF together, gave at least +686 ps of setup and +26.3 ps of hold before the change,
and +484 ps and +41.6 ps after it. Flat timing on the changed top with the partitions equals that of
the 1.1 top in all five runs: func +55.0/+29.2 ps (SS), +104.7/+18.1 ps (TT), +128.1/+10.7 ps (FF), and
shift +5514.4/+29.2 ps (SS), +5711.4/+11.1 ps (FF).

Route overflow
--------------

The base's route stage ends its incremental route after the hold repair without a printed figure.
``make route-overflow`` reads the saved global routes of ``build/exu_top/global_route.odb`` and has the
router count them without rerouting::

    overflow exu_top route stage: 0 tracks (0 horizontal, 0 vertical)

The same count of exu_thread's route stage on this layout reads 7 tracks (M2 4, M4 3), as that stage's
own log and congestion report give. Its detailed routing ends clean.

Verdicts
--------

::

    SIGNOFF PASS exu_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu_exec: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS exu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs::

    SIGNOFF PASS exu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu_exec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS exu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the run, lines from its log::

    ir drop sum: 1.093% (top and worst partition), at most 2.5%
    reset check: 5 passed, 0 failed
    scan shift: chain 0: 1643 flops, inverted, 0 findings
    spare_list exu_top: pass, 11 groups in 10 regions (4 in use), 176 cells (31 used) in build/exu_top_eco/final/exu_top_spares.csv
    PASS: 8 changed layers, listed in build/exu_top_eco/final/exu_top_changed_layers.csv
    handoff sdc check: pass, every figure within 1 ps of sign-off and of the project's own constraints

The IR sum reads the same for the 1.1 top and the changed top, and every one of the twelve scan chains
shifted with no finding.

The changed top's bench, coverage and mutants ran on the patched sources: 29 of 30 mutants caught (the
survivor is the clock-gate mutant that also survives the 1.1 top's bench) and 20 of 20 in control logic.
Clock reports and layout figures of the changed top equal the 1.1 top's.

Not checked or open
-------------------

* The patched bench's new checks are directed: each clear is aimed with the lead thread (or the two
  failing threads) issuing and the others parked, since a clear also cuts the other threads' counters.
  Only one of the 30 drawn mutants lies in the new branches.
* The bench assumes that a retired op reaches the counters six cycles after its credit. A change of that
  pipeline would fail its checks, not pass them.
* The spare list takes the change stage's record of used cells as the list of spares that may drive
  loads.
* No picture of the changed region was made. The routed picture of the top is that of release 1.1.
* The 1.1 items of the README's open list still stand.
