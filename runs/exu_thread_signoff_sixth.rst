Sixth whole sign-off of exu_thread: SRAM power
==============================================

The layout is the one of the fifth run (same DEF).
Only the Liberty view of the register-file SRAM that sign-off reads has changed.

Cause
-----

The kit's view of ``fakeregfile_32x46`` gives each of ``rclk`` and ``wclk`` 1.345 pJ for every edge and
states 128.9 uW of leakage, which comes to about 4.4 mW for one SRAM whose two clocks run at 800 MHz.
Sign-off adds ``power.macro_mw`` to what the view states, so each SRAM counted about 6.4 mW, although the
limits give 2 mW for each SRAM in all.
A build step (``scripts/sram_view.py``) now writes the view from the kit's Liberty with its nine
``internal_power`` groups and its leakage removed, and with its timing unchanged, and both exu_thread and
exu_top name it under ``[[macro]]``.
The script stops if it finds no power to remove or if any timing group changes, and was seen to stop on a
truncated copy of the view.

Result
------

``SIGNOFF PASS`` with 28 checks passed, on commit 310edb8::

    PASS  power        3 of 3 items passed, 402 s
    PASS  ir           2 of 2 items passed, 496 s
    SIGNOFF PASS exu_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each SRAM's power from ``power/instances.tsv`` (W), before and after:

=====================================  ==========  ==========  ==========  ==========
instance                               internal    switching   leakage     total
=====================================  ==========  ==========  ==========  ==========
before, ``u_regfile.g_copy[0]``        4.314e-3    6.67e-6     1.289e-4    4.449e-3
before, ``u_regfile.g_copy[1]``        4.313e-3    6.09e-6     1.289e-4    4.448e-3
before, ``u_regfile.g_copy[2]``        4.309e-3    0           1.289e-4    4.438e-3
before, ``u_regfile.g_copy[3]``        4.309e-3    0           1.289e-4    4.438e-3
after, ``u_regfile.g_copy[0]``         0           6.67e-6     0           6.67e-6
after, ``u_regfile.g_copy[1]``         0           6.09e-6     0           6.09e-6
after, ``u_regfile.g_copy[2]``         0           0           0           0
after, ``u_regfile.g_copy[3]``         0           0           0           0
=====================================  ==========  ==========  ==========  ==========

The switching power in the table is that of the nets that the SRAMs drive, which belongs to the wires.
Sign-off adds the 2.0 mW of ``power.macro_mw`` to each instance on top of the table.

=================  ==========  ==========
figure             fifth run   sixth run
=================  ==========  ==========
power              30.44 mW    12.68 mW
macro power        25.77 mW    8.01 mW
leakage            0.566 mW    0.050 mW
IR drop            0.58%       0.18%
setup, func, SS    +15.7 ps    +15.7 ps
hold, func, FF     +7.9 ps     +7.9 ps
=================  ==========  ==========

The power and the drop still rest on the 2 mW estimate of the limits for each SRAM.
