Release 1.0
===========

``make signoff SIGNOFF_THREADS=8`` ran on a clean clone of commit dede0e3 with an empty build folder,
from synthesis to GDS and through every sign-off and own check. Each level was then run again with
``signoff run signoff/LEVEL.toml --release -j 14`` on the same build. The release commit adds only this
record, the README and ``runs/runs.csv`` to dede0e3.

The same sequence had passed on commit 9c1238b, 51 minutes for ``make signoff``, with the same verdicts
and figures. The commits between the two changed comments, the wording of documents, the floorplan check
of the top's clock pin and the name of one flow procedure, and rebuilt the same DEF at every level.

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

A release run leaves out the stand-alone exu_exec bench, so its mutants read 29 of 30 and 18 of 20 there.
The ``record`` check found every main figure within 2% of ``runs/signoff.csv``, which the ``make
signoff`` run rewrote with the same values.

=================================  ============  ============  ============
figure                             exu_thread    exu_exec      exu_top
=================================  ============  ============  ============
setup, func, worst corner          +15.7 ps      +65.4 ps      +66.3 ps
hold, func, worst corner           +7.9 ps       +6.9 ps       +11.2 ps
IR drop, worst rail                0.18%         0.21%         0.88%
power (typical corner)             12.68 mW      6.70 mW       65.42 mW
cells as placed                    16,693        13,718        17,114
utilization                        63.5%         64.8%         66.7%
SLVT share                         13.6%         4.5%          0.7%
mutants caught, all / control      30/30, 18/20  30/30, 19/20  29/30, 20/20
line / branch coverage             100 / 98.7%   100 / 100%    100 / 99.5%
=================================  ============  ============  ============

The exu_exec mutant figures of the whole run count its stand-alone bench.
The top's power counts each partition at its own run's power.

Own checks
----------

::

    ir drop: top 0.878%, exu_thread 0.181%, exu_exec 0.207%
    ir drop sum: 1.085% (top and worst partition), at most 2.5%
    clock exu_top func slow core_clk: 2585 registers, insertion 315.4 to 327.8 ps, skew 12.4 ps
    clock exu_thread func slow core_clk: 3289 registers, insertion 162.3 to 193.9 ps, skew 31.5 ps
    clock exu_exec func slow core_clk: 2403 registers, insertion 127.1 to 135.5 ps, skew 8.4 ps
    pass: channels (widest 10.01 um, at most 12 um)
    flat timing at slow: setup 58.4 ps, hold 27.7 ps, tns 0.0 ps
    flat timing at fast: setup 134.9 ps, hold 10.4 ps, tns 0.0 ps
    reset check: 5 passed, 0 failed
    SCAN SHIFT PASS: 12 chains, 1707 shifts

Flat timing at FF against each level timed alone by the same script (ps)::

    instance   level       own setup   own hold flat setup  flat hold
    exu_top    exu_top             -          -      134.9       11.5
    u_exec     exu_exec        141.4        8.5      333.2       10.4
    u_thread0  exu_thread      100.4        9.7      533.7       10.4

The worst slack of each boundary class, flat, is in the specification's section on partition budgets and
in ``flat_timing_boundaries.rst``.

``make handoff`` on the same build wrote 10 views for each partition and 11 for the top (with the bump
map) into ``build/handoff``. ``make ci`` on a clean clone of dede0e3 with an empty home folder passed
all 15 steps.

Not run or not judged: shift mode and the typical corner flat, current density, dynamic drop, the scan
shift with delays, and the stand-alone exu_exec bench at gate level.
