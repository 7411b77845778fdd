First whole sign-off of exu_exec
================================

The execution partition was run through every check in both modes on the layout built with the final flow (13,718 placed cells, 64.8% utilization, 46.9 x 71.6 um).
Every layout and timing check passed:

=========================  ==========
figure                     this run
=========================  ==========
setup, func, SS            +65.5 ps
hold, FF                   +6.9 ps
clock-pin slew, TT         32.5 ps
clock skew                 7.3 ps
port skew                  2.9 ps
IR drop                    0.21%
power                      6.7 mW
router markers             0
DRC violations             0
=========================  ==========

The verdict was ``SIGNOFF FAIL`` on the bench and the checks that run it::

    FAIL  bench    fail run/test=random: BENCH FAIL cycle 821: thread 3 redirected to 573bff3c, expected redirect to 562a1604 (pc 00000000)
    ERROR coverage error run: run test=random of exu_tb does not pass
    ERROR mutants  error run: with no mutant on, run test=random of exu_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim  fail synth/test=random: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 821

The random test fails the same way on the RTL, the synthesized netlist and the final netlist, so the fault lies in the RTL or the bench and not in the layout.
Hold at the fast corner has 6.9 ps. Flat timing can take 4 to 6 ps from a partition, which would leave 1 to 3 ps, so the flat run of the top is the check on it.
