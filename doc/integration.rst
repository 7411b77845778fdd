lambrusco-exu integration notes
===============================

One lambrusco-exu cluster is placed per core. It is a hard block with decoded instructions and redirects
on its west edge, data-cache requests and load data on its east edge, and its AXI4-Lite slave, clock,
resets and scan on its north edge. Its ports and their protocols are specified in the interface document.

Clocks
------

``clk`` is the only clock input. It runs at 800 MHz in func mode and at 100 MHz in shift mode. The AXI
clock (400 MHz) is divided from it inside the block by a clock gate. The AXI master must therefore run on ``clk``
and move only in cycles in which ``axi_phase`` is high, with its outputs changing after the following
rising edge. There are no asynchronous crossings. The block's clock tree is balanced against its
partitions and the AXI domain, and its insertion delay is given in the Liberty view.

The table gives the insertion delay from each level's ``clk`` pin to its registers' clock pins and the
skew between them in func mode, as ``make clock-report`` measured them on the release layouts. A
partition's figures start at its own ``clk`` pin, and the flat timing across the levels includes the
top's tree up to that pin.

.. list-table:: Clock insertion delay and skew (ps)
   :header-rows: 1

   * - level and clock
     - SS
     - TT
     - FF
   * - exu_top, ``core_clk``
     - 317.4 to 350.4, skew 33.0
     - 241.7 to 267.4, skew 25.6
     - 198.7 to 220.3, skew 21.6
   * - exu_top, ``axi_clk``
     - 324.8 to 327.8, skew 3.0
     - 245.9 to 248.4, skew 2.5
     - 201.4 to 203.7, skew 2.3
   * - exu_thread, ``core_clk``
     - 169.9 to 202.3, skew 32.4
     - 126.4 to 149.0, skew 22.6
     - 100.7 to 118.4, skew 17.7
   * - exu_exec, ``core_clk``
     - 137.6 to 152.5, skew 14.8
     - 101.4 to 113.9, skew 12.6
     - 81.0 to 93.8, skew 12.8

The static IR drop of the block stays within 2.5% per rail at the typical corner, shared as 1.8% at its
top level and 0.7% in each partition, with the straps under each pad as the sources. The drop of the
chip's own grid and bumps comes on top of it.

Power is counted at the typical corner with the activity of the testbench's workload. Each register-file
SRAM counts 2 mW in all, the figure of the specification. The kit's Liberty view of the SRAM states its
own clock energy and leakage, so sign-off reads a copy that the build writes without them
(``scripts/sram_view.py``), and the SRAMs' 2 mW is added on top. In the release 1.4 runs
(``runs/release_1_4.rst``) the thread partition draws 11.9 mW, of which 8.0 mW are its four SRAMs,
exu_exec 4.4 mW, and the whole block 58.5 mW, about 84 mA in each rail. Release 1.2, without the clock
gates of the idle register banks, drew 66.1 mW. These figures rest on the SRAM estimate.

Hand-off views
--------------

``make handoff`` builds every level from a clean checkout and copies its views into
``build/handoff/<level>/``, one folder each for ``exu_thread``, ``exu_exec`` and ``exu_top``. The
partitions are those of release 1.1, and ``exu_top`` is the top of release 1.2, with the counter clear
change made in metal on the 1.1 top.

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
     - constraints of the level in one mode at one corner, which for a partition are its budget, given as
       the input and output delays of its pins
   * - ``<level>_pins.csv``
     - pin order, with side, layer, position and width of every pin
   * - ``<level>_spares.csv``
     - spare cells, with group, instance, cell, position, orientation and whether a change has used the
       cell
   * - ``exu_top_changed_layers.csv``
     - layers of the top's GDS that differ from the 1.1 top, each with its GDS layer and datatype and the
       polygons and area of the difference, which are the masks that the metal-only revision needs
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
mode, and the paths of the gated registers are then left untimed. The build writes such copies with one line of sed (see ``flow/handoff.mk``), and the
hand-off folder does not carry them.

``make handoff`` checks every file this way (``scripts/handoff_sdc_check.tcl``). The worst setup and hold
slack of each level, mode and corner from the hand-off folder must equal those of the level's own
constraints and of its sign-off run within 1 ps. The check is seen to fail on a copy of the thread's
func constraints at SS with the input delay of ``grant[*]`` raised by 10 ps.
