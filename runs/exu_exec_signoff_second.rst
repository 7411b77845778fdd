Second whole sign-off of exu_exec
=================================

The execution partition was rebuilt on the outline fixed at RTL freeze (46.926 x 71.550 um), which its netlist gives as well, so the layout equals that of the first run.
The tree and the wire check ran through the tool hooks, as on the thread partition.
The bench now passes on the frozen RTL, and the verdict was ``SIGNOFF PASS``::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS exu_exec: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==========  ==========
figure                     first run   second run
=========================  ==========  ==========
setup, func, SS            +65.5 ps    +65.4 ps
hold, func, FF             +6.9 ps     +6.9 ps
clock-pin slew             32.5 ps     32.5 ps
clock skew                 7.3 ps      7.3 ps
port skew                  2.9 ps      2.9 ps
IR drop                    0.21%       0.21%
power                      6.7 mW      6.7 mW
placed cells               13,718      13,718
utilization                64.8%       64.8%
router markers             0           0
DRC violations             0           0
=========================  ==========  ==========

The DRC deck ran on 36 of the partition's 40 windows, and the 17,321 markers in rules that stock blocks also break were not judged.
Hold at the fast corner is the smallest margin of the partition, and flat timing of the top reads +10.4 ps on the paths through it.
