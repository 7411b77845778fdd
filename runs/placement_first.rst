First placement of every level
==============================

Each level was synthesized at ``IBUF_DEPTH`` 16, floorplanned from its measured cell area at the starting
utilization, given scan flops and its two chains, and placed with timing-driven global placement, design
repair and detailed placement at the slow corner, with clock gates, 5% derates, the uncertainties and the
port budgets in. The clock was ideal. The top was placed on the partitions' placed abstracts.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization, floorplan to placed
     - placed cells
     - WNS / TNS (ps)
     - worst path
   * - exu_thread
     - 59.4 x 69.1
     - 54% to 62.6%
     - 9,975
     - -6.8 / -6.8
     - ``evt_kind[1]`` to ``u_control.credit_valid``
   * - exu_exec
     - 49.2 x 69.1
     - 58% to 59.4%
     - 11,762
     - +9.4 / 0
     - ``dc_req_ready`` to ``u_request_queue.body_count_q[2]``
   * - exu_top
     - 196.0 x 156.2
     - 72% with the partitions
     - 17,707
     - -26.6 / -68.2
     - ``u_thread2`` operand register to ``u_crossbar.slot_op[*]``

Every level came within 5% of the 1.25 ns period (no worse than -62 ps). The worst top paths are the
far-bank operand path that the plan expected, from the south-west thread to the crossbar.

Synthesis had reported the thread's issue loop (``blocked`` to ``cand_valid``) 90 ps short and the grant
input 128 ps short of their shares. The RTL was then restructured so that candidates leave the thread from
registers and the grant selects precomputed next states at the end, and the event inputs were registered at
the thread's pins. The synthesis estimate of the thread then went to -15 ps on plain register-to-port outputs.

The die came out 1.25 to 1 with these partitions, against the 1.5 to 1 of the specification. After
``IBUF_DEPTH`` was set to 24, the die width was set by the ratio (241.8 x 161.2 um) and the top region
took the rest of the east column. The pictures of this placement were replaced by later ones, and the placed
pictures under ``runs/`` are of the frozen RTL.
