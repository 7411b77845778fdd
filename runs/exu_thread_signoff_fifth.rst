Fifth whole sign-off of exu_thread
==================================

The thread partition was rebuilt from the frozen RTL on the outline fixed at RTL freeze (68.904 x 71.550 um).
Until then the flow sized the outline from the netlist's cell area, and the last netlist before the freeze would have made the partition 68.958 um wide.
The outline is now a setting, and the floorplan prints the outline that the netlist would give beside it::

    outline: cells 2581.0 um2 at 54.0% of the fixed core 67.824 x 70.470 um, netlist would give die 68.958 x 71.550 um

The flow also lost its last commands that OpenROAD lacks.
The skew and slew aims of the tree builder and the in-place check of the routed wires are now hooks of the tool include, and without them the flow runs the plain OpenROAD forms (``clock_tree_synthesis`` with its defaults and ``drt::check_drc``).
Both ways were routed from the same netlist, and both keep setup and hold positive:

==========================  ===============  ===============  ===============
routed, flow's own timing   earlier outline  fixed, hooks     fixed, plain
==========================  ===============  ===============  ===============
setup, SS                   +4.3 ps          +15.2 ps         +7.1 ps
hold, SS                    +29.9 ps         +27.7 ps         +29.6 ps
global route overflow       21               14               27
router markers              0                0                0
==========================  ===============  ===============  ===============

The make flow uses the hooks, and the rest of this record is that layout.

Result
------

The verdict was ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS exu_thread: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==========  ==========
figure                     fourth run  fifth run
=========================  ==========  ==========
setup, func, SS            +12.4 ps    +15.7 ps
hold, func, FF             +10.5 ps    +7.9 ps
IR drop                    0.58%       0.58%
clock-pin slew, SS                     36.6 ps
clock skew                             14.1 ps
port skew                              9.8 ps
router markers             0           0
DRC violations             0           0
placed cells               16,644      16,693
utilization                63.2%       63.5%
power                      30.1 mW     30.4 mW
=========================  ==========  ==========

The bench, coverage, mutant and gate-level checks that failed in the fourth run pass on the frozen RTL.
The DRC deck ran on 36 of the partition's 56 windows, and the 14,839 markers in rules that stock blocks also break were not judged.
Power and IR drop rest on the typical-only SRAM model and are estimates.

A rebuild of the same netlist by make gave the same DEF, netlist, parasitics, views and GDS, so the run above stands for the layout in the build folder.
The GDS merge now writes no time stamps, because the check of the levels at the top compares each partition's GDS with the one that its own run read.
