Release 1.7
===========

Release 1.7 changes the top's hold repair and slew repair, and with them the top's layout. The partitions'
layouts are those of release 1.6: their final DEF, netlist and parasitics of the clean build are byte-equal
to release 1.6's. The RTL, the model, the constraints and the testbench are those of release 1.6 (``git
diff db4d575`` over ``rtl/``, ``model/``, ``constraints/`` and ``tb/`` is empty). ``make signoff
SIGNOFF_THREADS=8`` ran on a clean clone of commit aa234cc with an empty build folder, and each of the six
configurations was then run with ``signoff run signoff/NAME.toml --release -j 5`` on the same build.

All six configurations reach SIGNOFF PASS in the whole runs and in the release runs. The top carries 274
hold buffers (release 1.6: 1,883), 53 of them from the eco stage (821), and the eco stage's slew round
took 1 net (50). The top's own cell area fell from 2,581.0 to 2,372.6 um2, the cluster's power from 59.02
to 58.66 mW at 800 MHz and from 62.34 to 61.94 mW at 900 MHz, and the top's setup at 900 MHz rose from
+125.1 to +152.5 ps. Its hold at FF is +3.2 ps at sign-off and +4.0 ps flat, where release 1.6 kept
+15.1 ps. ``make signoff`` took 1 h 59 min and ended with exit 0; the release runs took 9 to 17 min each
on five cores beside it.

Measurement on release 1.6
--------------------------

Every figure of this section comes from the release 1.6 build of db4d575 (the clean ``make signoff`` of
release 1.6), before any change: ``make hold-measure MEASURE_BUILD=<that build> MEASURE_TREE_SPLIT=717``
and ``make slew-measure ... MEASURE_RULES=0`` wrote the tables, which are copied here as generated
(``scripts/hold_table.py``, ``scripts/slew_table.py``). The tree stage's first 717 hold buffers were made
on the placement's estimate (its log: 2, 5 and 710 in three repairs) and the next 339 on its trial global
route.

How the ends are found
~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_ends.tcl`` takes each hold buffer of the top's final database and the worst hold path
through its output; that path's end is the end that the buffer pads. 1,883 buffers pad 1,490 ends. The end
is classed by its pin and by the start of that path: a partition's input pin (from the top's logic, from
another partition or from a top input port), the scan input of a chain hop, a register of the AXI domain
(behind the AXI clock gate), the reset pipeline (``u_clock_reset``), a top register whose data come from a
partition's output, or another top register. No end was a partition pin fed by the top's logic or another
partition, so the partitions' inputs took no hold buffers at the top. Each end's hold slack is then read in
each stage's view of the final layout at FF: the placement's estimate, a new global route, and the
extraction of the flow (the eco stage's reading) in func and shift mode, each with and without the
extraction rules where it estimates. Sign-off's figure is its own, from the whole run's timing facts at FF
in both modes; the flat figure comes from the three final netlists timed as one with sign-off's
parasitics and the hand-off constraints (``scripts/hold_ends_flat.tcl``), where an end on a partition's pin
takes the worst hold path through that pin. "Before padding" is sign-off's slack less the delay that the
hold buffers and the wires behind them add on that path.

Hold buffers by class and stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers by the class of the end that each pads and by stage (count; area in um2)

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - tree
     - tree (trial global route)
     - route
     - eco
     - all
   * - AXI domain
     - 61
     - 109 (8.7)
     - 1 (0.1)
     - 0 (0.0)
     - 122 (10.4)
     - 232 (19.2)
   * - other top register
     - 172
     - 35 (2.6)
     - 55 (4.4)
     - 2 (0.1)
     - 86 (6.3)
     - 178 (13.4)
   * - partition input from a top input port
     - 23
     - 0 (0.0)
     - 0 (0.0)
     - 0 (0.0)
     - 23 (1.7)
     - 23 (1.7)
   * - reset pipeline
     - 2
     - 6 (0.5)
     - 0 (0.0)
     - 0 (0.0)
     - 3 (0.3)
     - 9 (0.8)
   * - scan-in of a chain hop
     - 1170
     - 560 (42.8)
     - 106 (8.5)
     - 4 (0.3)
     - 587 (42.9)
     - 1257 (94.4)
   * - top register fed from a partition output
     - 62
     - 7 (0.5)
     - 177 (15.3)
     - 0 (0.0)
     - 0 (0.0)
     - 184 (15.8)
   * - all
     - 1490
     - 717 (55.1)
     - 339 (28.3)
     - 6 (0.4)
     - 821 (61.4)
     - 1883 (145.3)

Ends padded by the eco stage, by the mode whose reading at FF was the lower (equal: within 0.1 ps)

.. list-table::
   :header-rows: 1

   * - class
     - func
     - shift
     - equal
   * - AXI domain
     - 0
     - 61
     - 0
   * - other top register
     - 0
     - 0
     - 86
   * - partition input from a top input port
     - 0
     - 0
     - 23
   * - reset pipeline
     - 0
     - 1
     - 1
   * - scan-in of a chain hop
     - 0
     - 0
     - 586
   * - top register fed from a partition output
     - 0
     - 0
     - 0
   * - all
     - 0
     - 62
     - 696

Hold slack of the padded ends at FF, ps: mean / spread (standard deviation) / most / least

.. list-table::
   :header-rows: 1

   * - class
     - sign-off
     - before padding (sign-off less padding)
     - flat
     - launch less capture clock
   * - AXI domain
     - +24.5 / 1.4 / +26.9 / +21.8
     - -17.1 / 4.5 / -2.4 / -21.0
     - +24.4 / 1.3 / +26.7 / +21.8
     - -10.7 / 0.3 / -10.1 / -11.2
   * - other top register
     - +28.7 / 12.8 / +66.9 / +16.3
     - +17.4 / 12.2 / +54.8 / +3.5
     - +28.6 / 12.5 / +66.7 / +16.2
     - +5.1 / 2.0 / +10.7 / -1.1
   * - partition input from a top input port
     - +25.1 / 1.5 / +26.9 / +21.5
     - +15.1 / 1.6 / +16.7 / +11.7
     - +25.3 / 1.5 / +27.3 / +21.8
     - +70.6 / 0.1 / +71.0 / +70.6
   * - reset pipeline
     - +25.4 / 1.0 / +26.5 / +24.4
     - -28.5 / 1.7 / -26.8 / -30.2
     - +25.4 / 1.0 / +26.4 / +24.4
     - -12.7 / 1.7 / -11.0 / -14.4
   * - scan-in of a chain hop
     - +25.0 / 4.3 / +56.9 / +15.8
     - +10.9 / 4.9 / +36.2 / -15.5
     - +25.0 / 4.3 / +56.9 / +15.8
     - +5.7 / 3.6 / +32.0 / -18.0
   * - top register fed from a partition output
     - +72.8 / 6.3 / +89.3 / +64.2
     - +38.0 / 4.6 / +47.5 / +27.8
     - +65.8 / 6.2 / +82.8 / +56.2
     - +26.4 / 3.3 / +32.4 / +19.2
   * - all
     - +27.4 / 11.2 / +89.3 / +15.8
     - +11.6 / 10.4 / +54.8 / -30.2
     - +27.1 / 10.0 / +82.8 / +15.8
     - +6.8 / 10.2 / +71.0 / -18.0

Differences on the same ends, ps: mean / spread / most / least (positive: the first reads more slack)

.. list-table::
   :header-rows: 1

   * - class
     - placement estimate less sign-off
     - placement estimate with rules less sign-off
     - global route less sign-off
     - global route with rules less sign-off
     - extraction (eco) less sign-off
     - sign-off less flat
   * - AXI domain
     - +16.4 / 0.6 / +18.3 / +14.8
     - +16.6 / 0.6 / +18.1 / +15.1
     - +12.9 / 0.7 / +15.0 / +11.3
     - +16.4 / 0.5 / +17.6 / +15.2
     - -4.2 / 0.3 / -3.7 / -5.7
     - +0.1 / 0.3 / +1.7 / -0.0
   * - other top register
     - -0.2 / 1.3 / +1.9 / -6.2
     - +0.3 / 1.3 / +4.2 / -5.7
     - -4.2 / 10.7 / +5.0 / -38.6
     - +0.5 / 1.3 / +5.0 / -4.1
     - +0.6 / 0.7 / +1.6 / -5.3
     - +0.2 / 0.7 / +6.2 / -0.1
   * - partition input from a top input port
     - +15.7 / 0.4 / +16.3 / +14.7
     - +16.6 / 0.4 / +17.2 / +15.8
     - -0.2 / 0.4 / +0.4 / -1.1
     - +13.2 / 0.3 / +13.6 / +12.3
     - -3.3 / 0.1 / -3.2 / -3.5
     - -0.2 / 0.1 / +0.0 / -0.4
   * - reset pipeline
     - +12.7 / 3.3 / +16.0 / +9.4
     - +12.9 / 3.7 / +16.6 / +9.2
     - +8.6 / 4.3 / +12.9 / +4.3
     - +13.2 / 3.2 / +16.4 / +9.9
     - -3.9 / 0.3 / -3.6 / -4.2
     - +0.0 / 0.0 / +0.0 / +0.0
   * - scan-in of a chain hop
     - +0.2 / 2.3 / +18.3 / -17.6
     - +0.7 / 2.5 / +27.3 / -10.5
     - +0.1 / 3.4 / +15.4 / -17.6
     - +0.4 / 1.2 / +12.9 / -3.1
     - +0.5 / 0.4 / +2.3 / -4.0
     - -0.0 / 0.0 / +0.2 / -0.5
   * - top register fed from a partition output
     - -5.6 / 2.1 / -1.4 / -9.4
     - -1.5 / 2.0 / +3.4 / -5.4
     - -42.9 / 5.6 / -33.7 / -52.7
     - -5.9 / 2.5 / +0.3 / -10.4
     - -5.7 / 1.6 / +0.1 / -7.5
     - +7.0 / 1.5 / +8.5 / +0.6
   * - all
     - +0.8 / 4.5 / +18.3 / -17.6
     - +1.4 / 4.4 / +27.3 / -10.5
     - -1.7 / 10.3 / +15.4 / -52.7
     - +1.0 / 4.0 / +17.6 / -10.4
     - +0.0 / 1.7 / +2.3 / -7.5
     - +0.3 / 1.5 / +8.5 / -0.5

Each view less the lower of sign-off's and the flat figure, ps: mean / 99th percentile / most / least

.. list-table::
   :header-rows: 1

   * - view
     - ends not fed from a port
     - ends fed from a port
   * - place
     - +0.2 / +8.2 / +18.3 / -17.6 (1402 ends)
     - +16.1 / +17.7 / +18.3 / +9.4 (88 ends)
   * - place_rules
     - +0.8 / +10.5 / +23.8 / -10.5 (1401 ends)
     - +16.7 / +18.1 / +27.3 / +9.2 (88 ends)
   * - route
     - -2.0 / +11.0 / +15.4 / -45.3 (1400 ends)
     - +9.3 / +14.2 / +15.0 / -3.3 (88 ends)
   * - route_rules
     - +0.5 / +4.0 / +7.1 / -3.1 (1402 ends)
     - +15.5 / +17.5 / +17.6 / +10.0 (88 ends)
   * - eco_func
     - +0.6 / +2.1 / +3.1 / -0.7 (1402 ends)
     - -0.0 / +1.7 / +1.8 / -4.0 (88 ends)
   * - eco_shift
     - +0.6 / +2.1 / +3.1 / -0.7 (1402 ends)
     - -3.9 / -3.2 / -2.4 / -4.4 (88 ends)
   * - eco
     - +0.6 / +2.1 / +3.1 / -0.7 (1402 ends)
     - -3.9 / -3.2 / -2.4 / -4.4 (88 ends)

The tree and route stages time func mode with ``scan_en`` free at SS and FF, so their buffers were asked
for by func mode at FF, the chain hops' scan inputs included. The eco stage adds
the shift mode at FF as a scene of its own; the table above gives which mode read the lower slack at each
end that it padded.

The partitions, by stage, from the DEF of each stage (release 1.6 and 1.7 alike):

.. list-table:: hold buffers of the partitions
   :header-rows: 1

   * - level
     - tree stage
     - route stage
     - eco stage
     - all
     - share of the level's cells
   * - exu_thread (each of four)
     - 2,952
     - 90
     - 197
     - 3,239
     - 18.5% of 17,469
   * - exu_exec
     - 1,442
     - 40
     - 119
     - 1,601
     - 10.8% of 14,760

The eco stage's slew round
~~~~~~~~~~~~~~~~~~~~~~~~~~

The round's 50 nets of release 1.6, with the route stage's global-route slew (the layer values, as that
stage read it) against the extraction before the round, at SS:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - fanout
     - length, um
     - by layer, um
     - slew on global route, ps
     - slew extracted, ps
   * - \_06520\_
     - INVx1_ASAP7_75t_L
     - 1
     - 161
     - M2 5 M3 4 M4 61 M5 9 M6 76 M7 7
     - 533.4
     - 550.1
   * - \_06426\_
     - INVx1_ASAP7_75t_L
     - 1
     - 134
     - M2 123 M3 10 M4 1
     - 456.8
     - 508.3
   * - \_06496\_
     - INVx1_ASAP7_75t_L
     - 1
     - 135
     - M3 2 M4 56 M5 9 M6 61 M7 6
     - 417.3
     - 462.1
   * - \_06424\_
     - INVx1_ASAP7_75t_L
     - 1
     - 149
     - M2 62 M3 7 M4 2 M6 60 M7 17
     - 486.5
     - 462.1
   * - net18098
     - BUFx16f_ASAP7_75t_L
     - 4
     - 314
     - M2 24 M3 5 M4 81 M5 16 M6 65 M7 122
     - 334.4
     - 448.7
   * - \_06525\_
     - INVx1_ASAP7_75t_L
     - 1
     - 135
     - M3 1 M4 63 M5 6 M6 57 M7 6
     - 483.4
     - 435.7
   * - \_06524\_
     - INVx1_ASAP7_75t_L
     - 1
     - 138
     - M4 12 M5 2 M6 111 M7 13
     - 614.2
     - 413.6
   * - net17358
     - BUFx16f_ASAP7_75t_L
     - 4
     - 244
     - M2 15 M3 7 M4 39 M5 62 M6 61 M7 59
     - 226.8
     - 410.3
   * - \_06530\_
     - INVx1_ASAP7_75t_L
     - 1
     - 135
     - M4 48 M5 3 M6 74 M7 10
     - 530.0
     - 408.8
   * - \_06499\_
     - INVx1_ASAP7_75t_L
     - 1
     - 148
     - M4 43 M5 12 M6 74 M7 19
     - 409.3
     - 404.1
   * - \_02751\_
     - exu_exec
     - 1
     - 261
     - M2 4 M3 6 M4 12 M5 39 M6 101 M7 99
     - 245.9
     - 402.0
   * - \_06522\_
     - INVx1_ASAP7_75t_L
     - 1
     - 133
     - M6 122 M7 10
     - 597.6
     - 400.7
   * - \_03026\_
     - exu_thread
     - 2
     - 193
     - M2 78 M3 15 M4 6 M5 9 M6 26 M7 59
     - 387.0
     - 393.7
   * - \_06537\_
     - INVx1_ASAP7_75t_L
     - 1
     - 135
     - M2 1 M4 1 M5 1 M6 114 M7 18
     - 401.8
     - 392.5
   * - \_06423\_
     - INVx1_ASAP7_75t_L
     - 1
     - 135
     - M4 3 M5 1 M6 122 M7 9
     - 644.0
     - 385.3
   * - \_06883\_
     - INVx1_ASAP7_75t_L
     - 1
     - 102
     - M2 80 M3 1 M4 1 M6 19
     - 359.6
     - 382.7
   * - net18107
     - BUFx16f_ASAP7_75t_L
     - 4
     - 320
     - M3 2 M4 4 M5 12 M6 167 M7 134
     - 351.1
     - 379.7
   * - \_03018\_
     - exu_thread
     - 2
     - 182
     - M2 54 M3 44 M4 19 M5 17 M6 42 M7 7
     - 294.2
     - 379.7
   * - \_06940\_
     - INVx1_ASAP7_75t_L
     - 1
     - 149
     - M5 1 M6 117 M7 30
     - 455.3
     - 374.8
   * - \_06535\_
     - INVx1_ASAP7_75t_L
     - 1
     - 112
     - M2 44 M3 4 M4 32 M5 2 M6 27 M7 1
     - 396.1
     - 367.5
   * - net17493
     - BUFx16f_ASAP7_75t_L
     - 6
     - 249
     - M2 4 M3 13 M4 37 M5 36 M6 72 M7 88
     - 189.1
     - 361.3
   * - \_06877\_
     - INVx1_ASAP7_75t_L
     - 1
     - 136
     - M4 3 M5 1 M6 106 M7 26
     - 463.5
     - 360.9
   * - \_03670\_
     - exu_thread
     - 1
     - 147
     - M2 79 M3 28 M4 13 M5 2 M6 23 M7 3
     - 251.3
     - 346.8
   * - \_00896\_
     - SDFHx4_ASAP7_75t_SL
     - 2
     - 254
     - M2 21 M3 29 M4 15 M5 17 M6 64 M7 109
     - 195.2
     - 345.4
   * - \_02591\_
     - exu_exec
     - 1
     - 148
     - M2 59 M3 32 M4 14 M5 4 M6 34 M7 5
     - 244.2
     - 339.1
   * - \_06514\_
     - INVx1_ASAP7_75t_L
     - 1
     - 97
     - M2 89 M3 6 M4 2
     - 335.7
     - 335.7
   * - \_03175\_
     - exu_thread
     - 2
     - 211
     - M2 45 M3 16 M4 8 M5 16 M6 50 M7 75
     - 364.4
     - 334.7
   * - \_02757\_
     - exu_exec
     - 1
     - 246
     - M2 1 M3 21 M4 6 M5 44 M6 112 M7 62
     - 359.3
     - 334.3
   * - \_03167\_
     - exu_thread
     - 2
     - 167
     - M2 53 M3 57 M4 13 M5 6 M6 33 M7 5
     - 343.5
     - 332.4
   * - net18026
     - BUFx16f_ASAP7_75t_L
     - 8
     - 252
     - M2 6 M3 3 M4 57 M5 25 M6 91 M7 69
     - 402.8
     - 326.4
   * - net17276
     - BUFx16f_ASAP7_75t_L
     - 4
     - 273
     - M3 35 M4 10 M5 19 M6 83 M7 126
     - 142.3
     - 326.2
   * - \_02660\_
     - exu_exec
     - 2
     - 234
     - M2 17 M3 5 M4 4 M5 29 M6 92 M7 86
     - 302.2
     - 325.1
   * - \_03660\_
     - exu_thread
     - 1
     - 138
     - M2 80 M3 7 M4 11 M5 1 M6 23 M7 16
     - 346.8
     - 320.2
   * - \_00921\_
     - SDFHx4_ASAP7_75t_SL
     - 2
     - 293
     - M2 1 M4 8 M6 102 M7 182
     - 227.1
     - 319.8
   * - \_06895\_
     - INVx1_ASAP7_75t_L
     - 1
     - 103
     - M4 26 M5 2 M6 73 M7 1
     - 374.3
     - 316.3
   * - net17272
     - BUFx12f_ASAP7_75t_L
     - 4
     - 224
     - M2 18 M3 8 M4 51 M5 25 M6 80 M7 42
     - 265.4
     - 316.2
   * - \_02996\_
     - exu_thread
     - 2
     - 156
     - M2 58 M3 28 M4 7 M5 6 M6 48 M7 10
     - 277.6
     - 312.5
   * - \_01388\_
     - SDFHx4_ASAP7_75t_SL
     - 3
     - 237
     - M2 9 M3 8 M4 7 M5 43 M6 77 M7 93
     - 117.5
     - 311.8
   * - \_02733\_
     - exu_exec
     - 1
     - 267
     - M2 3 M3 22 M4 1 M5 25 M6 120 M7 96
     - 285.8
     - 311.1
   * - \_02743\_
     - exu_exec
     - 1
     - 157
     - M2 82 M3 29 M4 18 M5 4 M6 18 M7 7
     - 267.9
     - 310.9
   * - \_03704\_
     - exu_thread
     - 1
     - 242
     - M3 1 M6 114 M7 127
     - 338.4
     - 310.4
   * - net17310
     - BUFx16f_ASAP7_75t_L
     - 4
     - 222
     - M2 28 M3 31 M4 46 M5 19 M6 31 M7 68
     - 240.9
     - 305.4
   * - \_02730\_
     - exu_exec
     - 1
     - 223
     - M2 22 M3 37 M4 14 M5 47 M6 79 M7 23
     - 365.2
     - 305.2
   * - net17355
     - BUFx16f_ASAP7_75t_L
     - 4
     - 274
     - M3 13 M4 8 M5 37 M6 90 M7 127
     - 221.4
     - 304.8
   * - \_03802\_
     - exu_thread
     - 1
     - 248
     - M2 1 M3 17 M4 2 M6 108 M7 120
     - 255.3
     - 304.7
   * - \_02753\_
     - exu_exec
     - 1
     - 258
     - M2 5 M3 25 M4 10 M5 42 M6 103 M7 73
     - 317.7
     - 301.4
   * - \_03702\_
     - exu_thread
     - 1
     - 260
     - M2 1 M3 13 M5 26 M6 112 M7 109
     - 250.7
     - 300.4
   * - \_02596\_
     - exu_exec
     - 1
     - 235
     - M2 3 M3 17 M4 1 M5 39 M6 109 M7 65
     - 345.1
     - 299.9
   * - \_02635\_
     - exu_exec
     - 1
     - 135
     - M2 71 M3 18 M4 5 M5 1 M6 33 M7 7
     - 292.2
     - 293.4
   * - net17458
     - BUFx16f_ASAP7_75t_L
     - 4
     - 192
     - M2 10 M3 5 M4 64 M5 15 M6 42 M7 57
     - 299.4
     - 293.1

50 nets over 290 ps on the extraction; 33 of them over 290 ps on the global route.

17 are driven by an INVx1 of the top's logic, 20 by a partition's output, 10 by repair's buffers
(BUFx12f and BUFx16f) and 3 by SDFHx4 registers. 20 ran 30 to 133 um on M2 and M3. The extraction read
0.60 to 2.65 times the global route's slew (median 1.03), and 33 of the 50 nets were over the aim on the
global route already, where the route stage repaired no slew.

Causes
------

Each candidate of the job was tested on the measurement, and each fix carries the figure that justifies it.

* **Aims above the need.** Every stage aimed above the 8 ps uncertainty that sign-off applies: 12 ps
  after the tree and on global routes, 16 ps at the top's eco stage. 1,170 of the 1,490 padded ends are
  the scan inputs of chain hops, with 1,257 buffers (94.4 um2). Before padding they read +10.9 ps at
  sign-off on average (least -15.5 ps), so most of them met hold without a buffer, and one BUFx2 adds
  about 13 ps at FF, so an end at +5 ps left with +18 ps. Each stage's aim is now derived from its
  reading against the lower of sign-off's and the flat figure (``doc/plan.rst``, hold repair). The top
  pads nothing on the placement's estimate, and aims at 5 ps on global routes and at the eco stage.
* **The global route's wire values.** With the kit's layer values the global route took the clock trunk
  stage ``clkbuf_2_0_0_clk`` at 60.1 ps at FF where the extraction took 29.8 ps, so the 62 top registers
  fed from ``u_thread0`` and ``u_thread2`` (``u_redirect_merge.fe_redirect_pc``) read 33.7 to 52.7 ps less
  hold than sign-off. The tree stage's trial global route padded them with 177 buffers; sign-off read them
  at +64.2 to +89.3 ps. The top's tree, route and eco stages now name the extraction rules, and the
  global route then reads the same stage at 29.6 ps and those ends 10.4 ps below to 0.3 ps above
  sign-off. Placement keeps the layer values, so the top starts from release 1.6's placement, on which
  its channels were sized. The trials that changed placement gave no better first global route (2 tracks
  over in T4 and V1).
* **The input credit.** The flow's constraints gave the top's minimum input delays 15 ps of credit, for
  a clock path that the router once left out. The stages before the eco stage then read the 88 ends fed
  from a port 9.4 to 18.3 ps above the lower figure, and the eco stage, which reads the constraints as
  written, padded them: 122 of the AXI domain's 232 buffers, the 23 buffers of partition inputs fed from
  ports and 3 of the reset pipeline's 9. The AXI ends took 41.7 ps of padding on average, against the
  17.1 ps that they lacked (least -21.0 ps before padding). On extracted wires the router now reads these
  ends 2.4 to 4.4 ps below the lower figure, so the credit is taken out.
* **The partitions' views.** A timing view of exu_thread written at FF with the hold uncertainty set to
  0 was byte-equal to the view of the build, so the views carry no uncertainty that the top adds again.
  Sign-off on the views read the ends fed from a partition 0.6 to 8.5 ps above the flat run, and the other
  ends -0.5 to +1.7 ps from it; the aims are measured against the lower of the two, so no change to the
  views was needed.
* **Chain hops between distant leaves.** The hops' launch clock came 5.7 ps after their capture clock
  on average, from 18.0 ps before it to 32.0 ps after. With the aims derived, the hops took 93 buffers in
  release 1.7 against 1,257, so neither a chain order after the tree nor a lockup element was needed, and
  the plan justifies neither.
* **Clock arrival at the partitions' pins.** No end on a partition's input pin fed from the top's logic or
  another partition took a hold buffer at the top in release 1.6, so the arrival at the partitions' pins
  against the top's leaves was not a cause there.
* **The slew round.** 33 of its 50 nets were over 290 ps on the route stage's global route already, and
  the route stage repaired no slew. 20 ran 30 to 133 um on M2 and M3. The top's route stage now keeps
  the 530 nets whose pins span over 100 um to M4 to M7 and repairs the nets over 220 ps on its global
  route, alone.

Trials
------

Each trial rebuilt the top from its tree stage (or from placement where noted) on the release 1.6
partitions, four threads, and was judged at the route and eco stages; the last three also at sign-off's
slack and electrical checks on both grades. Rows in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - top's hold buffers (tree / route / eco)
     - slew round
     - first global route
     - outcome
   * - T1
     - extraction rules in every stage of the top, aims of release 1.6
     - 727 on the placement's estimate and 23 on the trial global route (release 1.6: 717 and 339) / 8 /
       not reached
     - 60 nets
     - 
     - the eco stage stopped at more than 50 nets
   * - T2
     - no hold repair on the placement's estimate, aims of 5 ps on global routes and 4 ps at the eco
       stage, input credit 2 ps, a second repair of placement after its spreading (1,391 buffers), and the
       whole top's repair_design at the route stage
     - 
     - 
     - 
     - the route stage's repair put in 11,486 buffers and global routing stopped (GRT-0232)
   * - T3
     - repair at the route stage of the nets over 290 ps alone; no second repair in placement
     - 181 / 6 / 61
     - 21 nets
     - no overflow
     - slew round over its target
   * - T4
     - route stage's slew aim 200 ps, aims 6, 6 and 5 ps
     - 194 / 5 / 60
     - 3 nets
     - 2 tracks (M6)
     - 1,258 buffers of slew repair, 8 tracks over after the route stage's repair; sign-off +159.5 ps setup
       at 900 MHz, +3.6 ps hold
   * - T5a
     - placement without the extraction rules (as release 1.6), route stage's slew aim 250 ps
     - 225 / 9 / 68
     - 12 nets
     - 3 tracks
     - 
   * - T5b
     - route stage's slew aim 220 ps
     - 225 / 9 / 67
     - 6 nets
     - 3 tracks
     - 
   * - V1
     - T5b with the extraction rules in placement
     - 
     - 
     - 2 tracks
     - 
   * - V2
     - T5b with aims of 5 ps on global routes and at the eco stage
     - 208 / 6 / 71
     - 4 nets
     - no overflow
     - 3 tracks over after the route stage's repair; sign-off +151.6 ps setup at 900 MHz, +4.4 ps hold
   * - V3
     - V2 with a second slew repair of placement after spreading (44 nets)
     - 
     - 11 nets
     - no overflow
     - no overflow after the route stage's repair
   * - V4
     - V2 without the input credit, long nets on M4 to M7, route stage's slew aim 290 ps
     - 213 / 7 / 57
     - 13 nets
     - no overflow
     - 
   * - V5
     - V4 with the route stage's slew aim of 220 ps
     - 213 / 8 / 53
     - 1 net
     - no overflow
     - no overflow after the route stage's repair; sign-off +152.5 ps setup at 900 MHz and +3.2 ps hold;
       taken for the release (commit 535c952 and, with the router's commands moved to the hooks,
       aa234cc, whose layouts are byte-equal)

The eco stage's hold buffers and the slew round met their targets in V5, the third change aimed at the
slew round (route-stage repair at the eco stage's aim, T3; a lower aim, T4 and T5; long nets on the upper
layers, V4 and V5). The trials that changed placement (T1 to T4 and V1) are not comparable with the
release's first global route, since the release keeps release 1.6's placement.

Release 1.7 against release 1.6
-------------------------------

Every level and grade reached SIGNOFF PASS in the whole runs (exu_thread and exu_thread_900 28 checks
each, exu_exec and exu_exec_900 27, exu_top and exu_top_900 29) and in the release runs (29, 28 and 30).
The partitions' figures are those of release 1.6, since their layouts are byte-equal.

.. list-table:: the top, release 1.6 against release 1.7
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - hold buffers, tree stage (placement's estimate / trial global route)
     - 1,056 (717 / 339)
     - 213 (none / 213)
   * - hold buffers, route stage
     - 6
     - 8
   * - hold buffers, eco stage
     - 821
     - 53
   * - hold buffers, all, and their area
     - 1,883, 145.3 um2
     - 274, 23.4 um2
   * - own cell area (whole run)
     - 2,581.0 um2
     - 2,372.6 um2 (-208.4)
   * - own cells
     - 16,743
     - 15,836
   * - slew round of the eco stage
     - 50 nets (bound 50)
     - 1 net
   * - first global route
     - no overflow
     - no overflow
   * - overflow after the route stage's repair (``make route-overflow``)
     - 0 tracks
     - 0 tracks
   * - SLVT share of the top's cells
     - 2.7%
     - 1.8%
   * - clock skew of ``core_clk`` at SS / TT / FF (``make clock-report``)
     - 33.8 / 24.2 / 28.6 ps
     - 19.3 / 17.2 / 16.9 ps

The own cell area fell by 208.4 um2, more than the 121.9 um2 of hold buffers taken out. By class of cell
(``scripts/cell_classes.py`` on the final DEF), hold buffers fell by 121.8 um2, synthesized logic by
152.4 um2 (the setup repair rebuilt and resized more of it) and the port and scan-enable buffers by 24.1
um2, while the setup repair's own cells rose by 104.0 um2 and the repeaters of long nets fell by 11.7 um2
with the route stage's slew repair.

The top's hold buffers of release 1.7 by class (``make hold-measure`` on the release build):

Hold buffers by the class of the end that each pads and by stage (count; area in um2)

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - tree
     - route
     - eco
     - all
   * - AXI domain
     - 61
     - 123 (12.0)
     - 0 (0.0)
     - 49 (3.6)
     - 172 (15.6)
   * - other top register
     - 2
     - 2 (0.1)
     - 0 (0.0)
     - 0 (0.0)
     - 2 (0.1)
   * - reset pipeline
     - 2
     - 6 (0.6)
     - 0 (0.0)
     - 1 (0.1)
     - 7 (0.7)
   * - scan-in of a chain hop
     - 92
     - 82 (6.2)
     - 8 (0.6)
     - 3 (0.2)
     - 93 (7.0)
   * - all
     - 157
     - 213 (18.9)
     - 8 (0.6)
     - 53 (3.9)
     - 274 (23.4)

Each view less the lower of sign-off's and the flat figure, ps: mean / 99th percentile / most / least

.. list-table::
   :header-rows: 1

   * - view
     - ends not fed from a port
     - ends fed from a port
   * - place
     - +1.1 / +3.1 / +3.3 / -1.3 (93 ends)
     - +5.9 / +7.7 / +8.8 / -4.7 (64 ends)
   * - place_rules
     - +1.2 / +4.8 / +5.3 / -1.8 (93 ends)
     - +5.6 / +6.9 / +7.2 / -3.2 (64 ends)
   * - route
     - -1.9 / +7.7 / +8.5 / -14.3 (93 ends)
     - +2.3 / +4.1 / +4.3 / -7.9 (64 ends)
   * - route_rules
     - +0.4 / +2.8 / +3.0 / -3.6 (93 ends)
     - +5.5 / +6.6 / +6.7 / -2.6 (64 ends)
   * - eco_func
     - +0.5 / +2.0 / +2.3 / -2.2 (93 ends)
     - +5.8 / +6.4 / +6.4 / -2.6 (64 ends)
   * - eco_shift
     - +0.5 / +2.0 / +2.3 / -2.2 (93 ends)
     - +1.8 / +2.2 / +2.3 / +1.5 (64 ends)
   * - eco
     - +0.5 / +2.0 / +2.3 / -2.2 (93 ends)
     - +1.7 / +2.2 / +2.2 / -2.6 (64 ends)

The eco stage's reading of these ends is at most 2.3 ps above the lower of sign-off's and the flat figure,
inside the 3.1 ps that its aim was derived from. The AXI domain's 61 ends keep 172 of the 274 buffers: its
registers are clocked after the AXI clock gate, 27.8 ps after the reference register of the ports' budgets
at FF, and their inputs have a minimum delay of 0, so they lack 25 ps before padding.

The only net of the slew round is ``net17493`` (BUFx16f, fanout 4, 256 um, 233 of them on M6 and M7),
291.0 ps extracted against 210.5 ps on the global route.

Setup and hold at sign-off, func mode (shift mode's hold at FF in brackets):

.. list-table:: sign-off figures, ps
   :header-rows: 1

   * - level and grade
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - exu_thread, both releases, 900 / 800 MHz
     - +28.5 / +82.8 / +106.5, +59.1 / +113.4 / +137.1
     - +29.2 / +19.9 / +13.1 (+13.1)
   * - exu_exec, both releases, 900 / 800 MHz
     - +53.6 / +101.0 / +124.4, +84.2 / +131.6 / +155.0
     - +32.0 / +20.5 / +13.2 (+13.2)
   * - exu_top 1.6, 900 MHz
     - +125.1 / +215.4 / +260.5
     - +28.0 / +19.4 / +15.1 (+15.1)
   * - exu_top 1.7, 900 MHz
     - +152.5 / +226.4 / +267.6
     - +10.5 / +7.2 / +3.7 (+3.2)
   * - exu_top 1.6, 800 MHz
     - +264.1 / +354.4 / +399.5
     - as at 900 MHz
   * - exu_top 1.7, 800 MHz
     - +291.5 / +365.4 / +406.6
     - as at 900 MHz

No level's setup fell: the top gained 27.4 ps at 900 MHz. The top's hold at FF fell from +15.1 ps to +3.2 ps
(shift mode, the AXI domain's inputs), which is what the aims intend. Flat timing passed in all eight runs:

.. list-table:: flat timing of the top, setup / hold, ps
   :header-rows: 1

   * - run
     - release 1.6
     - release 1.7
   * - 900 MHz func SS / TT / FF
     - +97.7 / +29.4, +215.6 / +20.1, +260.7 / +14.0
     - +97.6 / +10.3, +225.7 / +7.0, +267.3 / +5.2
   * - 900 MHz shift SS / TT / FF
     - +5577.5 / +29.4, +5696.3 / +20.1, +5751.3 / +14.0
     - +5555.5 / +10.3, +5675.0 / +7.0, +5739.1 / +4.0
   * - 800 MHz func SS / FF
     - +236.7 / +29.4, +399.7 / +14.0
     - +236.6 / +10.3, +406.3 / +5.2

Power of the whole cluster at the typical corner on the workload run, and the share that the hold buffers
drew (the sum over the top, four threads and exu_exec of the hold buffers' power in each run's instance
table):

.. list-table:: power, mW
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - whole cluster, 800 MHz
     - 59.02
     - 58.66
   * - whole cluster, 900 MHz
     - 62.34
     - 61.94
   * - the top's own cells, 800 / 900 MHz
     - 6.69 / 7.51
     - 6.33 / 7.11
   * - hold buffers of the cluster, 800 / 900 MHz
     - 1.54 / 1.72 (top 0.087 / 0.097)
     - 1.46 / 1.64 (top 0.008 / 0.009)

The static IR drop of the top is 0.824% at 800 MHz and 0.859% at 900 MHz (release 1.6: 0.825% and
0.860%), and the sums 1.032% and 1.093%.

The channel in front of ``u_thread1`` and ``u_thread3`` after the final route (``make channel-measure``,
box 86.0 to 146.2 um by 75.0 to 86.2 um), share of each layer's tracks used by signal wires:

.. list-table:: channel track use, %
   :header-rows: 1

   * - layer
     - release 1.6
     - release 1.7
   * - M2 (horizontal, 290 tracks)
     - 57.7
     - 66.0
   * - M3 (vertical, 1,672 tracks)
     - 16.9
     - 19.5
   * - M4 (horizontal, 233 tracks)
     - 70.4
     - 73.6
   * - M5 (vertical, 1,254 tracks)
     - 22.8
     - 23.2
   * - M6 (horizontal, 175 tracks)
     - 66.6
     - 67.2
   * - M7 (vertical, 941 tracks)
     - 26.3
     - 29.1

The first global route of the top ended with no overflow with M2's reserve of 5%. The hold buffers that
left the top did not free the channel: its signal use rose on every layer, most on M2 (57.7% to 66.0%),
with the route stage's slew repair and the long nets kept off M2 and M3 elsewhere. The reserve of 10% on
M2 was therefore not tried.

Own checks of ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check of the run passed. IR sums 1.093% at 900 MHz and 1.032% at 800 MHz (at most 2.5%); the
clock reports (top ``core_clk`` 320.0 to 339.3 ps at SS, skew 19.3 ps; ``axi_clk`` skew 2.1 ps); the layout
figures (SLVT 14.4%, 11.7% and 1.8%, channels at most 11.88 um, outline 1.500); flat timing in all eight
runs (table above); the RTL reset check (5 of 5); the scan shift of the placed netlists (12 chains, 1,708
shifts); the spare lists (216, 180 and 198 cells) with their failing case; the GDS XOR's failing case; the
route stage's overflow (0 tracks at the top and at the thread); and the hand-off with its constraint check
and failing case. On the final netlists, each with its failing cases: the scan shift with no delays and
with sign-off's delays at SS and FF, the captures at 1.25 and 1.111 ns equal to the run without delays at
both corners and in the strict run; the four-state reset check of every level's netlist (37 passed, the
top's netlist from all-unknown contents the known miss in its 5 runs, 4,805 or 4,806 findings, as in
release 1.6); and the release timing of ``s_axi_aresetn`` with its AXI cycle, +1,280.3 ps at 800 MHz and
+1,002.3 ps at 900 MHz (release 1.6: +1,259.2 and +981.2). Inside a forced divider it has +30.3 and -108.7
ps (+9.2 and -129.8), reported and not judged. Four hold buffers on that path take 103.3 ps, against five
and 124 ps in release 1.6.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The aims rest on the ends that release 1.6 padded (1,490) and, for the eco stage, on the 157 ends of
  release 1.7; an end that no stage padded was not compared. Release 1.7's hold at FF (+3.2 ps at
  sign-off, +4.0 ps flat) has less in hand than release 1.6's (+15.1 ps), by design.
* The trials ran at one placement and one thread count; the first global route's result changed between
  0 and 3 tracks with the hold aim on the trial route (5 or 6 ps), so its margin is small.
* The route stage's slew aim of 220 ps was chosen on trial layouts. At that stage 273 nets are over it,
  and its repair puts 1,159 buffers on 330 nets. The slew round's bound of 50 is unchanged.
* The hold measurement takes each buffer's end as the worst hold path through it, so a buffer that pads
  several ends counts once, at the worst. "Before padding" subtracts the buffers' delay on that path and
  does not redo the wiring without them.
* Without the router's hooks, the flow keeps OpenROAD's layer values in its estimates and routes long nets
  on all signal layers; that form of the flow was not built in this release.

Documents against release 1.6
-----------------------------

``git diff --stat c78136d`` (the records of release 1.6) over the documents, at the records commit of
release 1.7::

    README.rst            | 104 +++++++++++++++++++++++++++++++++-----------------
    doc/design_review.rst |  11 ++++--
    doc/integration.rst   |  84 ++++++++++++++++++++++------------------
    doc/plan.rst          |  86 ++++++++++++++++++++++++++++++++++++++++-
    tools/README.rst      |   7 +++-

No document shrank. The plan gains the hold repair section and two target rows, and its hold row replaces
release 1.4's floor with the derived aims. The integration notes give the release 1.7 clock table, a hold
paragraph, the new power figures and the ``s_axi_aresetn`` release margins. The README names release 1.7
and its targets, and drops the open items that this release closed (the eco stage's 820 hold buffers, the
slew round at its bound and the top's area 19 um2 under its goal). Review row J6 states the new floor.
The tools' notes list the measurements and the two new hooks.

After the release commit aa234cc only comments of ``flow/settings.tcl`` changed in ``flow/``; a rebuild of
every layout with them gave the same final DEF and netlist of every level. The scripts and documents of
this release were read once against the project's style and tools conventions before the records
commit. That reading shortened the settings' comments, removed their references to the plan, moved
``set_extraction_rules_file`` and ``set_net_routing`` into the hooks (commit 5580444, before the release
build) and reworded lists in the plan; the flow commit 535c952 had named both commands in ``flow/``.
