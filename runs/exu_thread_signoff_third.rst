Third and fourth whole sign-off of exu_thread
=============================================

The third run had six rows above and below the SRAM column and an M5 piece along each strap line over it.
The grid, macro supply and LVS checks passed, but the static IR drop read::

    FAIL  ir     fail drop/VDD: 177.63 % (at most 0.7), 1.24e+03 mV at u_regfile.g_copy[3].u_sram.u_macro (64.576, 61.152)
    FAIL  ir     fail drop/VSS: 156.59 % (at most 0.7), 1.1e+03 mV at u_regfile.g_copy[3].u_sram.u_macro (64.576, 60.384)
    FAIL  slack  fail setup/func/SS: -0.004447 ns (at least 0), evt_kind[1] to u_control.redir_pc[25]$_DFFE_PP_/D

The router's own check also left 16 ``Rect Only`` markers on M5, one at each end of each SRAM strap.

Diagnosis
---------

The offset of a strap in the SRAM grid counts from the SRAM's origin, so the SRAM straps stood 0.096 um east of the strap lines and the joining pieces met them over a sliver, which left the notched shapes.
Aligning them removed the markers, but a run of the drop analysis on that layout still read 176%.

The real cause is the resistance of M5 (0.463 ohm a square in the sign-off's table).
The column was fed by one strap of each rail from its ends, which is over 500 squares to the top SRAM, while the four SRAMs draw most of the partition's 30 mW.

Fix
---

The SRAM grid now has a strap of each rail every 2.16 um, three lines across the column, with no halo, so that the core straps beside the column stay.
The pieces over the column are pins as well as wires, which is how the top's M6 meets them.
The fourth run passed every layout check:

=========================  ==========  ==========
figure                     third run   fourth run
=========================  ==========  ==========
setup, func, SS            -4.4 ps     +12.4 ps
hold, FF                   10.1 ps     10.5 ps
IR drop                    177.6%      0.58%
clock-pin slew, TT                     33.2 ps
clock skew                             13.2 ps
port skew                              5.3 ps
router markers             16          0
DRC violations             0           0
placed cells                           16,644
utilization                            63.2%
power                      29.9 mW     30.1 mW
=========================  ==========  ==========

Its verdict was ``SIGNOFF FAIL`` on two checks that the layout does not touch::

    FAIL  mutants  fail all: 46.667 % (at least 85), 14 of 30 caught
    FAIL  gatesim  fail synth/test=axi: fails from seed2: BENCH FAIL cycle 1567: AXI  read of 020 gave 00000008 response 0, expected 00000001

The gate-level failure is the same on the synthesized and the final netlist.
