lambrusco-exu integration notes
===============================

One lambrusco-exu cluster is placed per core. It is a hard block with decoded instructions and redirects
on its west edge, data-cache requests and load data on its east edge, and its AXI4-Lite slave, clock,
resets and scan on its north edge. Its ports and their protocols are specified in the interface document.

Clocks
------

``clk`` is the only clock input. It runs at 800 MHz in func mode, or at 900 MHz in the block's 900 MHz
speed grade, and at 100 MHz in shift mode. One layout serves both grades, and both are signed off on it.
The AXI clock is divided by two from ``clk`` inside the block by a clock gate, so it runs at 400 MHz, or at
450 MHz in the 900 MHz grade. The AXI master must therefore run on ``clk`` and move only in cycles in
which ``axi_phase`` is high, with its outputs changing after the following rising edge. There are no asynchronous crossings. The block's clock tree is balanced against
its partitions and the AXI domain, and its insertion delay is given in the Liberty view.

The table gives the insertion delay from each level's ``clk`` pin to its registers' clock pins and the
skew between them in func mode, as ``make clock-report`` measured them on the release 1.8 layouts. The
tree is the same at both grades. A
partition's figures start at its own ``clk`` pin, and the flat timing across the levels includes the
top's tree up to that pin.

.. list-table:: Clock insertion delay and skew (ps)
   :header-rows: 1

   * - level and clock
     - SS
     - TT
     - FF
   * - exu_top, ``core_clk``
     - 331.0 to 350.4, skew 19.5
     - 243.7 to 259.9, skew 16.2
     - 194.0 to 208.7, skew 14.7
   * - exu_top, ``axi_clk``
     - 340.7 to 342.0, skew 1.3
     - 251.0 to 252.2, skew 1.3
     - 199.7 to 201.0, skew 1.3
   * - exu_thread, ``core_clk``
     - 161.2 to 203.0, skew 41.9
     - 122.3 to 148.7, skew 26.4
     - 99.6 to 119.0, skew 19.4
   * - exu_exec, ``core_clk``
     - 144.7 to 156.0, skew 11.3
     - 107.2 to 116.8, skew 9.6
     - 84.4 to 96.1, skew 11.7

Hold is met with the constraints' 8 ps of uncertainty at every corner. The smallest hold slack at FF is
+4.2 ps in exu_thread, +4.3 ps in exu_exec and +4.4 ps at the top, since every level pads only to what the
router's reading needs to meet sign-off (``doc/plan.rst``, hold repair). The tightest ends are scan chain
hops and, in the thread, registers fed from ``fe_op0`` and ``fe_op1``, whose minimum input delay stays 0.
Flat timing across the levels reads +5.0 ps at FF in both modes.

Resets
------

Both resets are synchronous and active low. ``rst_n`` resets the core logic, and the front end and the
data cache must take it as well, clear their credits and drop outstanding responses. ``s_axi_aresetn``
resets the AXI protocol logic alone and, like the other ``s_axi_*`` inputs, changes only after an AXI
rising edge.

``rst_n`` is registered twice at the top and once more in every partition and in the top's own core
logic, so every core register sees it three ``clk`` edges after the port. ``s_axi_aresetn`` is taken in
by ``axi_rst_q1`` on the AXI clock, so its path from the port has the whole AXI cycle. The AXI logic takes
its reset from ``axi_logic_rst_n``, a register on ``clk`` that loads ``axi_rst_q1`` at every edge. Counted
from the ``clk`` edge between the AXI edge that launches a change of the port and the AXI edge that takes
it, the AXI logic therefore sees the change three edges later, as the core logic sees ``rst_n``. The
ready outputs ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are gated by ``axi_rst_q1`` as
well as by their registered enable, so they fall right after the first AXI edge that takes the port low.

.. list-table:: Reset registers of exu_top (``u_clock_reset``)
   :header-rows: 1

   * - register
     - clock
     - loads
     - drives
   * - ``rst_q1``
     - ``clk``
     - ``rst_n``
     - ``rst_q2``
   * - ``rst_q2``
     - ``clk``
     - ``rst_q1``
     - the reset input of every partition, which registers it once more, and the divider's force
   * - ``core_rst_n``
     - ``clk``
     - ``rst_q2``
     - the top's core logic, including the AXI registers on ``clk``
   * - ``axi_rst_q1``
     - AXI clock
     - ``s_axi_aresetn``
     - ``axi_logic_rst_n``, the gate of the ready outputs and the divider's force
   * - ``axi_logic_rst_n``
     - ``clk``
     - ``axi_rst_q1``
     - the AXI protocol logic

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - must also reset
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the front end and the data cache
   * - ``s_axi_aresetn``
     - 4 cycles of ``clk`` (two AXI cycles)
     - the AXI master
   * - both, at power-up
     - 8 cycles of ``clk`` of overlap
     -

In a joint reset ``s_axi_aresetn`` must be released at least three cycles of ``clk`` after ``rst_n``
(design review, row H1). While both resets hold the divider forced, every ``clk`` edge is an AXI edge and
``axi_rst_q1`` samples the port at each of them. A release launched at a forced edge with the port's
budget of 1,000 ps is then captured one ``clk`` period later, which leaves 250 ps after the budget
(111 ps at 900 MHz) instead of the 1,500 ps of a free AXI cycle (1,222 ps at 900 MHz). The force ends at
the second edge after the first edge that samples ``rst_n`` high, and the first free AXI edge follows two
edges later. A release three cycles after ``rst_n`` is therefore launched at the last forced edge at the
earliest and has its full AXI cycle. A release of ``s_axi_aresetn`` alone never meets a forced divider.

``make axi-reset-timing`` times the path from the port to ``axi_rst_q1`` in both cases at the slow corner,
on the flat netlists of the release 1.8 layouts with sign-off's parasitics. The free case reads the
grade's own constraints. For the forced case the AXI clock is defined again on the gate's output with the
period of ``clk``, and it keeps its uncertainty of 70 ps. The launch counts from the AXI clock at the
register that the port budgets refer to, taken on the late path, and the capture from the AXI clock at
``axi_rst_q1``, taken on the early path, with the common part of the two clock paths credited. The margin
is the capture edge, the capture clock and the credit, less the uncertainty, the setup, the launch clock,
the budget and the path delay. One delay cell of hold repair makes up 75.7 ps of the path delay.

.. list-table:: Setup of the ``s_axi_aresetn`` release at SS (ps)
   :header-rows: 1

   * - term
     - free, 800 MHz
     - forced, 800 MHz
     - free, 900 MHz
     - forced, 900 MHz
   * - AXI clock at the budget's reference register, launch edge at 0
     - 341.0
     - 341.0
     - 341.0
     - 341.0
   * - input budget
     - 1,000.0
     - 1,000.0
     - 1,000.0
     - 1,000.0
   * - port to the D pin of ``axi_rst_q1``
     - 100.2
     - 100.2
     - 100.2
     - 100.2
   * - capture edge
     - 2,500.0
     - 1,250.0
     - 2,222.0
     - 1,111.0
   * - AXI clock at ``axi_rst_q1``
     - 297.0
     - 297.0
     - 297.0
     - 297.0
   * - common clock path credited
     - 38.4
     - 38.4
     - 38.4
     - 38.4
   * - uncertainty
     - 70.0
     - 70.0
     - 70.0
     - 70.0
   * - setup of ``axi_rst_q1``
     - 18.9
     - 18.9
     - 18.9
     - 18.9
   * - margin
     - +1,305.3
     - +55.3
     - +1,027.3
     - -83.7

A release inside the forced divider therefore misses setup at 900 MHz, and the rule holds at both grades.
``make axi-reset-timing`` fails when a release with its AXI cycle misses setup at either grade. It reports
the forced case without judging it, since the rule excludes that release.

The power-up sequence is as follows.

#. ``clk`` runs, and ``rst_n`` and ``s_axi_aresetn`` are asserted together for at least 8 cycles of
   ``clk``. The divider's state is unknown until a joint reset of that length forces it.
#. ``rst_n`` is released, and ``s_axi_aresetn`` follows after an AXI rising edge, as the rule above
   requires.
#. Each thread clears its register file and then returns its first credits, at least 32 and at most 40
   cycles after the first edge that samples ``rst_n`` high. The front end holds no credit until then.
#. The AXI slave raises its ready outputs once both resets have ended, as the interface document gives
   edge by edge in its section on behaviour at reset.

Later resets, alone or together, need only their own minimum lengths. During ``rst_n`` alone the AXI
clock keeps running, the slave holds its ready outputs low and completes a transfer that it had
accepted, and during ``s_axi_aresetn`` alone the threads and the execution partition keep running.
``make reset-check`` applies every reset at its minimum length from an unknown start state, with the two
releases up to four cycles apart in either order. It has no delays, so it also passes the orders that
the release rule above excludes.

Port budgets
------------

Budgets are delays outside the block in func mode, against the mean clock arrival at the block's
registers. They are the same at both grades, so at 900 MHz the block keeps 611 ps of the cycle on its west
inputs and 461 ps on its east inputs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``fe_*``
     - core_clk
     - 500 ps
     - 550 ps
   * - ``dc_*``
     - core_clk
     - 650 ps
     - 560 ps
   * - ``s_axi_*``
     - axi_clk
     - 1.0 ns
     - 1.0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``axi_phase``
     - core_clk
     - 500 ps
     - 550 ps
   * - every port in shift mode
     - scan_clk
     - 4 ns
     - 4 ns

Inputs are taken as driven by BUFx4_ASAP7_75t_L and outputs as loaded with 10 fF. ``s_axi_aresetn`` is
taken in at the next AXI edge, 2.5 ns (2.222 ns at 900 MHz) after the AXI edge that launched it, like the
other ``s_axi_*`` inputs.

Pin sides
---------

The signal ports of the block are placed in the groups below. Within a group the ports follow the order
of the table, in name order within each pattern and with bit 0 first, from south to north on the west
and east edges and from west to east on the north edge. Positions are the pin centres along the edge,
from the die's lower left corner. The position, layer, width and order of every pin, the supply pins
included, are given in ``exu_top_pins.csv`` of the hand-off, which is the reference for the pin order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - west, along ``u_thread2``
     - ``fe_op1``
     - M6
     - 4.4 to 75.1
   * - west, channel mouth
     - ``fe_valid``, ``fe_tid``, ``fe_op_valid``, ``fe_credit_*``, ``fe_redirect_*``
     - M4
     - 76.1 to 85.0
   * - west, along ``u_thread0``
     - ``fe_op0``
     - M6
     - 86.0 to 156.6
   * - east, beside ``u_exec``
     - ``dc_req_*``, ``dc_rsp_*``
     - M4
     - 4.4 to 75.3
   * - north, over the top region
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``axi_phase``, ``rst_n``
     - M5
     - 166.0 to 188.7
   * - north
     - ``clk``
     - M5
     - 189.2
   * - north
     - ``s_axi_aresetn``, ``s_axi_ar*``, ``s_axi_r*``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 189.7 to 212.5
   * - south
     - none
     -
     -

The north pins stand over the east column and follow ``u_exec``, so they lie 3.9 um further east than
in release 1.3. The west and east pins are where they were.

VDD and VSS are pins on the M9 straps, which run over the full height of the die. The ends of the M6,
M7 and M8 straps at the die edges are pins of the same rails.

.. list-table:: Columns of the pin-order files
   :header-rows: 1

   * - column
     - contents
   * - ``pin``
     - port name, one row for each shape of the pin
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``side``
     - ``north``, ``east``, ``south`` or ``west``, or ``top`` for a supply strap that reaches half way
       across the die or further and is reached from above
   * - ``order``
     - place along the side from 1, counted from west to east on the north and south edges and for
       ``top``, and from south to north on the east and west edges
   * - ``layer``
     - metal layer of the shape
   * - ``x_um``, ``y_um``
     - centre of the shape, from the lower left corner of the level's die
   * - ``width_um``
     - extent along the side, or the width of a ``top`` strap
   * - ``length_um``
     - extent into the die, or the length of a ``top`` strap

Each level's file gives its pins in its own orientation. ``u_thread2`` and ``u_thread3`` are placed
mirrored (MX), so their pins on the south edge of ``exu_thread_pins.csv`` face north at the top.
``scripts/pin_order.tcl`` writes the files from the final layouts and stops on a signal pin that is not
on exactly one edge.

Metal layers
------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - signal pins
     - supply
   * - exu_thread
     - M2 to M5
     - M3 and M5, south edge
     - M1 and M2 rails, M5 straps as its supply pins, SRAM rails on M4 joined on M5
   * - exu_exec
     - M2 to M6
     - M3 and M5 on the north edge, M4 on the east edge
     - M1 and M2 rails, M5 straps, M6 straps as its supply pins
   * - exu_top
     - M2 to M7
     - M4, M5 and M6
     - M1 and M2 rails, M5 to M8 straps, M9 straps as its supply pins

M1 is used inside the cells only, and M8 and M9 carry no signal. The thread partitions join the top's
grid from M5 to M6, and exu_exec from M6 to M7. Each abstract blocks every layer that its level uses over
its whole area, so the top routes over a thread partition on M6 and M7 only and over exu_exec on M7 only,
and nothing is routed across exu_top.

Metal-only changes
------------------

Every level carries spare cells for a later change made in the metal layers alone. They stand in
groups of two INVx2, two NAND2x1, two NOR2x1, two AO21x1, an OA21x2, two AO22x1, an XOR2x1, a BUFx2, a
BUFx6f and two SDFHx1, with two TIELOx1 cells that hold every input low. The groups are placed on a grid
over each level's standard-cell area, and at the top over the part of the die east of the thread
partitions, which holds the top's own logic. Their outputs are open, the gates are dont_touch, and the
flops' clock pins are on the level's clock tree. ``<level>_spares.csv`` of the hand-off lists them.

A change keeps the base layers of the released layout and may change the layers from V1 to the level's
top signal layer (M5 in exu_thread, M6 in exu_exec, M7 at the top).

.. list-table::
   :header-rows: 1

   * - layers
     - in a metal-only change
   * - wells, fins, active, selects, gate, gate cut, dummy, SDT, LVT and SLVT marks, LIG, LISD, V0, M1
     - kept exactly
   * - V1, M2 and the signal layers above it
     - may change
   * - supply straps on M5 to M9, and M8 and M9 as a whole
     - kept

A spare is taken into use by cutting its input from the tie net on M2 or above and joining it to the new
logic, and a spare flop's D, SE and SI are tied in the same way. Its clock needs no change. The change is
checked by an XOR of the base layers of the changed GDS against the released GDS, which must be empty,
and by the full sign-off of the level on the changed layout. ``make gds-xor`` runs the XOR on a changed
top and, when the base layers are equal, lists the metal layers that differ with their GDS layer and
datatype and the polygons and area of the difference. These are the masks that the revision needs. A
change that needs a cell kind that the groups lack, or more cells of one kind than stand near the logic,
cannot be made in metal.

Release 1.2: counter clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was the first such change. In the 1.1 base a clear of RETIRED0 to RETIRED3 or of the ECC
counters loses the increment of its own cycle, and after the change each cleared counter takes that
increment instead. Only the top changed. The 13 low bits that an increment can reach (two for each
retired counter, three for ECC_CORRECTED and two for ECC_UNCORRECTABLE) got a new D, the old D ORed with
the clear and the increment bit, while reset still forces 0.

The change was made by ``flow/metal_eco.tcl`` of commit 0445d87 on the final database of the 1.1 top. It
finds the counters and the increment registers by name, and traces the clear terms and D nets from them.
Two NOR2 cells form the clear out of reset for the retired and the ECC group, and three inverters give
the inverted clears and the true reset. Each bit then takes a pair of cells from one group: an inverter
(INV, or a NAND2 with joined inputs) for the increment into an AO21 or AO22, or a NOR2 of the inverted
clear and increment into an XOR2 or OA21. The old D and the new term never hold together, so the XOR2
serves as an OR. The change used 31 spare cells of groups g08, g09, g06 and g10, which stand 10 to 50 um
from the counters, and needed no timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 change
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - spare cells used
     - 31 of 132 free gates (4 of 11 groups)
   * - nets routed again
     - 68, with no other net moved
   * - overflow of the incremental global route
     - 0 tracks
   * - layers changed (GDS XOR)
     - V1, M2, V2, M3, V3, M4, V4, M5
   * - base layers changed
     - none

Nets that lost a pin, such as the old D nets and the tie nets, were routed again on M2 to M4, and nets
that only gained a pin kept their wires and were extended from them. Two such extensions reached M5, so
the revision needed the masks of V1 to M5. New VIA12 cuts landed on the cells' M1 pins without changing
the M1 mask. The changed top passed the full sign-off against the patched sources, including equivalence
of its netlist with them and the frozen check against the 1.1 database, and the GDS XOR showed its base
layers equal to the 1.1 GDS. The release 1.2 hand-off marked the used spares in ``exu_top_spares.csv``
and listed the changed layers in ``exu_top_changed_layers.csv``.

The two groups within 20 um of the counters held the shared gates and six of the 13 bits, so the rest
came from groups 23 to 50 um away. The low bits kept at least 484 ps of setup and 41.6 ps of hold in
the change stage's own timing, as the release 1.2 run record gives, so the distance cost nothing that
mattered. Every bit needed an AO21, AO22, XOR2 or OA21, so from release 1.3 each group holds two AO21
and two AO22 cells, and a change of that size can stay within the nearest groups. The change itself now
stands in the RTL.

Power
-----

The block is fed through bumps on its M9 straps, on a regular array for each rail at a 50 um pitch, the
VSS array 25 um east of the VDD array. Each bump stands for a pad of 16 x 16 um. The die holds 15 VDD and
12 VSS bumps in three rows at y = 30.595, 80.595 and 130.595 um, VDD at x = 20.906 + 50 k um and VSS at
x = 45.906 + 50 k um. ``exu_top_bumps.csv`` of the hand-off lists every site with its rail. The chip must
connect VDD and VSS at those sites. M9 holds 2.0 um straps at a 3.0 um pitch with the rails alternating,
so two or three straps of the pad's rail lie under each pad.

The static IR drop of the block stays within 2.5% per rail at the typical corner, shared as 1.8% at its
top level and 0.7% in each partition, with the straps under each pad as the sources. The drop of the
chip's own grid and bumps comes on top of it.

Power is counted at the typical corner with the activity of the testbench's workload. Each register-file
SRAM counts 2 mW in all, the figure of the specification. The kit's Liberty view of the SRAM states its
own clock energy and leakage, so sign-off reads a copy that the build writes without them
(``scripts/sram_view.py``), and the SRAMs' 2 mW is added on top. In the sign-off runs of release 1.8, as
its run record gives them, the thread partition draws 11.6 mW at 800 MHz, of which 8.0 mW are its four
SRAMs, exu_exec 4.2 mW, and the whole block 57.1 mW, about 82 mA in each rail. At 900 MHz the block draws
60.2 mW, of which each thread partition 12.1 mW and exu_exec 4.7 mW. The hold buffers of all levels draw
0.17 mW at 800 MHz. Release 1.7 drew 58.7 and 61.9 mW, of which 1.5 mW at 800 MHz in hold buffers, and
release 1.2, without the clock gates of the idle register banks, 66.1 mW at 800 MHz. These figures rest on the
SRAM estimate.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout and copies its views into
``build/handoff/<level>/``, one folder each for ``exu_thread``, ``exu_exec`` and ``exu_top``. In release
1.5 every level is built for 900 MHz, and the same layouts are signed off at 800 MHz as well.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - merged layout of the level with its cells and, at the top, the partitions, where the
       register-file macro is an empty black box
   * - ``<level>.lef``
     - abstract with the outline, the signal and supply pins and a blockage on every layer that the level
       uses
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing model in func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), from the
       routed layout and its parasitics, one corner a session
   * - ``<level>.v``
     - routed netlist with scan, fill and tap cells, in which the top instantiates the partitions as
       ``exu_thread`` and ``exu_exec``
   * - ``<level>.spef``
     - parasitics of the level's own nets as sign-off extracted them, which serve every corner
   * - ``<level>_func_slow.sdc`` and the five other pairs of mode (``func``, ``shift``) and corner
       (``slow``, ``typical``, ``fast``)
     - constraints of the level at 800 MHz in one mode at one corner, which for a partition are its
       budget, given as the input and output delays of its pins. From release 1.8 some classes of
       partition inputs have minimum input delays above 0 (``doc/plan.rst``, partition budgets): a
       partition placed anew must receive those inputs at least that late
   * - ``<level>_900_func_slow.sdc``, ``<level>_900_func_typical.sdc``, ``<level>_900_func_fast.sdc``
     - func-mode constraints of the level at 900 MHz at each corner. Shift mode runs at 100 MHz in both
       grades, so its files serve both. The partitions' budgets are the same shares of the period at both
       grades (``doc/plan.rst``, partition budgets)
   * - ``<level>_pins.csv``
     - pin order, with side, layer, position and width of every pin
   * - ``<level>_spares.csv``
     - spare cells, with group, instance, cell, position, orientation and whether a change has used the
       cell
   * - ``exu_top_bumps.csv``
     - bump map of the top, each site with its rail, position and pad size

The timing models of the top are built on those of the partitions. Paths through the register-file SRAM
rest on its typical-only model at every corner and are estimates. The top's model relates the
``s_axi_*`` pins to ``clk``, so a chip analysis that takes them as single-cycle paths of ``clk`` is one
core cycle stricter than the AXI clock needs.

Each port delay counts from the clock pin of the register whose clock arrival is nearest the mean of the
level's registers at that corner, given as ``-reference_pin`` on the named pin. The pin differs between
corners, so each constraint file serves its own corner. The files use only standard SDC and read in a
plain OpenSTA session that has the hand-off folder and the kit's Liberty files. In func mode the kit's
libraries serve as shipped. In shift mode its sequential libraries must be read without the ``when``
condition on the CLK to GCLK fall arc of the clock-gate cells, as sign-off reads them. With the condition
OpenSTA passes no rising edge through a clock gate whose SE input is held at 1, as every gate is in shift
mode, and the paths of the gated registers are then left untimed. The build writes such copies with one
line of sed (see ``flow/handoff.mk``), and the hand-off folder does not carry them.

``make handoff`` checks every file this way (``scripts/handoff_sdc_check.tcl``). The worst setup and hold
slack of each level, grade, mode and corner from the hand-off folder must equal those of the level's own
constraints and of its sign-off run of that grade within 1 ps. The check is seen to fail on a copy of the
thread's 800 MHz func constraints at SS with the input delay of ``grant[*]`` raised by 50 ps.
