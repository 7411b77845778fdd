Setting IBUF_DEPTH from the placed cell count
=============================================

The first synthesis of every level was run at the planned ``IBUF_DEPTH`` of 16, and each level was then
placed and repaired at the slow corner with scan flops, clock gates and port buffers in. The counts
include tap, tie and repair cells.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesis, depth 16
     - placed, depth 16
   * - exu_thread (each of four)
     - 19,000
     - 9,513
     - 9,975
   * - exu_exec
     - 21,000
     - 11,335
     - 11,762
   * - exu_top (own logic)
     - 13,000
     - 12,008
     - 17,707
   * - total
     - 110,000
     - 61,395
     - 69,369

The placed total was 37% short of the planned 110,000. Each buffer entry adds 80 scan flops, their write
multiplexers and a clock gate, about 160 cells a thread, so no depth within the allowed 8 to 24 reaches the
plan's figure, and 24 comes nearest. ``IBUF_DEPTH`` was set to 24 once, in ``exu_pkg``.

After the change, the thread partition synthesized to 11,559 cells, and to 12,123 after its issue-loop
paths were restructured. The routed levels that passed their layout checks then held 16,644 cells in each
thread partition (fourth whole sign-off of exu_thread, with every port buffered and the register-file hold
buffers in), 13,718 in exu_exec and 17,005 in the top's own logic, 97,299 in all, 12% short of the plan.
The plan's estimates were about twice the measured thread and execution partitions, and the floorplan
was sized from the measured areas instead (see the specification's floorplan section).
