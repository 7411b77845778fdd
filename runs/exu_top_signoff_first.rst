First whole sign-off of exu_top
===============================

The top was run through every check in both modes, on the routed thread and execution partitions of their fourth and first whole runs.
Its layout is 241.8 x 161.2 um (1.500 to 1), with 17,005 cells of its own at 17% of the area outside the partitions, channels of 10.0 um and flat setup slack of +58 ps at the slow corner.
Placement, grid, routing, macros, slack, clocks, corners, equivalence and the constraint checks passed.
The verdict was ``SIGNOFF FAIL`` on these lines::

    FAIL  lvs         fail gds/cells: 4 cells differ between the GDS and the database: u_thread2 (exu_thread) is not at its place in the GDS, ...
    FAIL  electrical  fail slew/func/SS: 60 pins over; worst u_thread3/evt_data[16] 0.4368 ns (at most 0.3199), _21154_/A1 0.4217 ns (at most 0.32)
    FAIL  ir          fail drop/VDD: 2.996 % (at most 1.8), 21 mV at u_thread2 (41.04, 27.794)
    FAIL  ir          fail drop/VSS: 4.756 % (at most 1.8), 33.3 mV at u_thread1 (117.984, 133.305)
    FAIL  drc         fail rule/ACTIVE.FIN.EX.1: 502 of 'Min. vertical extension of ACTIVE past FIN : 10nm' at (111.35, 2.14) in exu_top, ...
    FAIL  bench       fail run/test=random: BENCH FAIL cycle 1200: thread 3 redirected to 573fbe5c, expected redirect to 562a1604
    FAIL  levels      fail exu_thread: build/signoff/exu_thread.whole/report.json says FAIL, but changed since: rtl/exu_operand_read.sv

Coverage, mutants and the gate-level runs depend on the bench.
The run took 18 minutes of DRC alone, and measured +74.8 ps of setup, +10.8 ps of hold and 134.9 mW.
The project's sum of the levels' drops came to 5.34% (top 4.76%, thread 0.58%), against 2.5%.

Diagnosis
---------

The GDS merge gave the partition abstracts to the reader by relative paths, which it resolves beside the DEF, so it found no ``exu_thread`` macro and made an empty one.
A mirrored instance of an empty cell is placed about its origin, and both south threads landed 71.6 um below their places.
The DRC markers on the active layers lie where those misplaced threads overlap the top's own rows.

The slew misses are the long wires from the top region to the south-west threads.
The route stage no longer repairs the design on global routes, because that repair also buffers every net over a partition against crosstalk (16,766 buffers, then 3,357 on the routed database), which fills the channels.

The drop is worst in the partitions' own current, which the analysis injects at one node of each partition, and in the port buffers along the north edge.
The 4 um margin there holds rows whose M5 straps meet no M6 strap, and 53 vias between the partitions' straps and the top's were not made (``pdn_failed_vias.rpt``).
The bump points that the grid was built for are not yet given to the sign-off configuration, so the top is fed over its M9 pins.

Next fix
--------

The merge now passes absolute paths to the reader.
On the GDS written so (of a top rebuilt on a later netlist), ``--only lvs`` passed all 7 items, and DRC was not run again.
The ECO stage is to buffer the nets that break the slew limit one by one, rather than repair the whole design.
The grid is to get an M6 strap in each edge margin and vias at the partition edges where the M5 and M6 straps overlap.
