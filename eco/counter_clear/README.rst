Counter clear keeps its cycle's increment
=========================================

In the release 1.1 base, a clear of the retired-instruction counters (CONTROL bit 0) or of the ECC
counters (CONTROL bit 1) sets each counter to 0 even when it counts in the same cycle, so that cycle's
increment is lost. After this change each cleared counter takes the increment of that cycle instead: 0 to
2 for RETIRED0 to RETIRED3, and the cycle's corrected or uncorrectable errors for ECC_CORRECTED and
ECC_UNCORRECTABLE. Reset still clears every counter to 0.

The change is made in metal on the released top, ``exu_top``. The partitions are not touched.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``exu_control_registers``: the clear loads the increment instead of 0
   * - ``model.patch``
     - the reference model follows the new rule
   * - ``tb.patch``
     - the testbench clears each counter in cycles with every possible increment and reads it back

``make eco-source`` copies ``rtl/``, ``model/`` and ``tb/`` into ``build/eco/src`` and applies the
patches, which must apply exactly. The base sources stay as released, so ``make`` still rebuilds the
1.1 base. ``designs/exu_top_eco.json`` names the patched sources and ``signoff/exu_top_eco.toml`` signs
off the changed top against them.

The layout change is ``flow/metal_eco.tcl``, run on the base's final database of ``exu_top``. It finds
the counter registers by name and the increment registers, D nets and clear terms by tracing the
netlist, then rewires spare cells of the nearest groups so that each low bit's D becomes the old D or
the clear and the increment bit. No cell is added, removed or moved. The changed nets are routed again
incrementally. The integration notes describe the result and how it was checked.
