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

Resets
------

Both resets are synchronous and active low. The front end and the data cache must take ``rst_n`` as well,
clear their credits and drop outstanding responses.

.. list-table::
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

At power-up both resets must be asserted together for at least 8 cycles of ``clk``, because the divider's
state is defined only by a joint reset that forces it. Either may be released first. After ``rst_n`` each thread clears its register file, and the
first credits reach the front end at least 32 and at most 40 cycles after ``rst_n`` rises. The AXI slave
accepts a transfer within four AXI edges after the last reset rises. ``s_axi_aresetn`` must change only
after an AXI rising edge.

Port budgets
------------

Budgets are delays outside the block against the clock edge, in func mode.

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
   * - ``rst_n``, ``scan_en``, ``axi_phase``
     - core_clk
     - 500 ps
     - 550 ps
   * - every port in shift mode
     - scan_clk
     - 4 ns
     - 4 ns

Inputs are taken as driven by BUFx4_ASAP7_75t_L and outputs as loaded with 10 fF. ``s_axi_aresetn`` is
sampled on ``clk`` at the edge 1.25 ns after the AXI edge that launched it.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``fe_*``
     - M4 at the channel mouth, M6 along the western thread partitions
   * - east
     - ``dc_*``
     - M4 and M6 beside the execution partition
   * - north
     - ``s_axi_*``, ``axi_phase``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5 and M7 over the top region
   * - south
     - none
     -

The pin order is the block's own and is given in its LEF view.

Power
-----

The block uses M1 to M7 for signals. Its power grid is on M8 and M9 over the whole die, fed at bump sites
at a 50 um pitch for each rail, with a bump column of each rail over each SRAM column. The chip must
connect VDD and VSS at those sites. The block's static IR drop stays within 2.5% per rail, shared as 1.8%
at its top level and 0.7% in each partition, with the bump sites as sources. The drop of the chip's own
grid comes on top of it. The estimate assumes 2 mW per register-file SRAM.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - merged layout, with the register-file macros as black boxes
   * - LEF
     - abstract with pins, blockages and the power pins
   * - Liberty
     - one view per corner (slow and fast)
   * - netlist
     - Verilog of every level
   * - SPEF
     - extracted parasitics of every level
   * - SDC
     - constraints of the top in func and shift mode

The views are built by the Makefile. Figures that rest on the register-file macro's typical-only model are
marked as estimates in the specification.
