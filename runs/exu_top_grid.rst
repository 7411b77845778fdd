Power grid of the top: bumps, M8 and M9, and the partitions' vias
=================================================================

The second whole sign-off of exu_top failed only ``ir``, with 3.63% on VDD and 13.84% on VSS against the
limit of 1.8%. Two trials in the same layout did not bring it under the limit: bumps moved onto the
crossings of the M8 and M9 straps gave 3.47% and 4.37%, and M8 and M9 straps of 2.0 um with M8 every
12.5 um gave 3.97% and 2.89%. This record is the third attempt, which changes the causes below together.

Causes
------

- Each SRAM counted about 6.4 mW against the 2 mW of the limits (``exu_thread_signoff_sixth.rst``), so
  the four threads drew 121.8 mW of the top's 136.7 mW.
- M8 held 1.6 um straps at 25 um per pair of rails (13% of the layer) and M9 one 1.6 um strap per bump
  column, at 0.401 ohm per square in the analysis. Each bump fed the grid at a single 1.6 um square.
- The bumps followed the straps (VDD at x = 12.2, 66.9, 112.2, 145.8 and 212.2 um) instead of a bump map,
  and sign-off read a hand-typed copy of their positions.
- Eight vias between the threads' M5 pins and the top's M6 straps were not made, at the thread edges
  next to the SRAM column where a short pin shape overlaps the long one. The north and south margin rows
  hung on a pair of M6 straps of their own and dropped up to 21.6 mV (VDD) and 95.9 mV (VSS).

Changes
-------

- Sign-off reads the SRAM view without power, and each thread now counts 12.68 mW.
- ``flow/bumps.tcl`` places the bumps on a regular array for each rail at the 50 um pitch, the VSS array
  25 um east of the VDD array, with 16 um pads. The die holds 15 VDD and 12 VSS bumps in three rows. It writes
  ``bumps.csv`` and the feed points for sign-off (``bumps.toml``, which ``signoff/exu_top.toml``
  includes), with a point every 2 um along every M9 strap of the pad's rail that lies wholly under the pad.
- M8 and M9 are filled with 2.0 um straps at 1.0 um spacing, the rails alternating, so each rail holds a
  third of each layer. The power grid script stops if its M9 straps differ from the bump map's, and it
  was seen to stop when the M9 offset was moved by 3 um.
- M6 runs at a 5.44 um pitch from an offset that keeps every strap 0.59 um or more from the threads' pin
  ends and off the overlapping pin shapes. The same grid puts a pair of M6 straps over each margin row
  band and leaves two pairs in the channel. A 4.224 um pitch left the eight vias unmade, and a 4.32 um
  pitch that cleared them put a third pair into the channel, where global routing then ended with 446
  tracks of overflow.
- M8 and M9 meet in via arrays at a 0.4 um cut pitch (25 cuts at each 2 x 2 um crossing).

Result
------

The layout routed with no router marker and the flow's own timing at +33.3 ps setup and +11.5 ps hold
(SS). The failed-via report of the power grid is empty. ``signoff run signoff/exu_top.toml --only
power,ir``::

    PASS  power        3 of 3 items passed, 129 s
            note: each exu_thread counts with the 12.68 mW of its own run
            note: each exu_exec counts with the 6.698 mW of its own run
    drop/VDD  0.75214 % (at most 1.8), 5.26 mV at u_thread3 (119.952, 27.794)
    drop/VSS  0.87829 % (at most 1.8), 6.15 mV at u_thread0 (39.072, 133.305)
            note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 216 points of power.sources

The ``ir`` check itself failed only because its pending rows had nothing left to fail under, and the rows
were removed.

=================================  ===================  ===================
figure                             second whole run     this layout
=================================  ===================  ===================
power                              136.7 mW             65.4 mW
IR drop, VDD                       3.63%                0.75%
IR drop, VSS                       13.84%               0.88%
worst margin-row cell, VDD         21.6 mV              1.7 mV
worst margin-row cell, VSS         95.9 mV              3.2 mV
failed vias, partitions to top     8                    0
sum of the levels' drops           14.4%                1.09%
=================================  ===================  ===================

Partition current
-----------------

The analysis spreads each partition's current over the partition's supply pins. In ``ir/VSS.current.csv``
the 18.3 mA of ``u_thread0`` (12.68 mW at 0.7 V) enters through the 234 links between the top's M6 straps
and the thread's M5 pins, the largest 0.86 mA (VDD: 18.2 mA, largest 1.78 mA). The voltage file gives
each partition one line, at a fixed point in its own frame (M1 at 39.072, 133.305 um for ``u_thread0``),
and that line carries the worst drop of the run. The drop inside a partition is not part of this analysis
and comes from the partition's own run (exu_thread 0.18%, exu_exec 0.21%).

Not checked here: current density (the kit gives no limits), the drop with all four threads at their
peak at once, and any dynamic drop.
