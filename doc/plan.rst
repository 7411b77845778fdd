lambrusco-exu specification
===========================

The lambrusco-exu cluster executes RV32IM with the Zbc carry-less multiply for four hardware threads and
issues up to two instructions per cycle from any mix of them. One cluster serves each core of a 64-core
packet processor. It is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), with a
900 MHz speed grade signed off on the same layouts, as three levels: the thread partition ``exu_thread`` (placed four times as ``u_thread0`` to ``u_thread3``), the
execution partition ``exu_exec`` (``u_exec``) and the top ``exu_top``, which holds the cross-thread logic.
Ports and registers are specified in the interface document, and integration is covered in the
integration notes.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - cells as placed
     - macros
     - starting utilization
     - signal layers
   * - exu_thread
     - 4
     - 14,800
     - 4 x fakeregfile_32x46
     - 54%
     - M1 to M5
   * - exu_exec
     - 1
     - 13,300
     - none
     - 58%
     - M1 to M6
   * - exu_top (own logic)
     - 1
     - 15,800
     - the five partitions
     - about 36% in its region
     - M1 to M7, with M8 and M9 for power

The total is about 88,300 cells as placed in release 1.8 (release 1.7: 100,472). ``IBUF_DEPTH`` in
``exu_pkg`` is the only sizing parameter and may be set anywhere from 8 to 24. The first estimate of the
plan was about 110,000 cells (19,000 for each thread, 21,000 for exu_exec and 13,000 for the top's own
logic), and ``IBUF_DEPTH`` was set once, to 24, as the depth whose placed total came nearest to it. The
figures above are those of release 1.8 at that depth, and the section on the size at RTL freeze gives the
reasons for the difference. The table of release 1.0 gave 16,700, 13,700 and 17,100 cells, which held the
hold buffers of that release's aims; release 1.8 cut them (hold repair), and no cell is added to reach
the estimate. The top instantiates the
partitions without a parameter override.
``MRQ_DEPTH`` is 8.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - instruction buffer
     - exu_thread
     - ``IBUF_DEPTH`` decoded ops of 80 bits, two writes and up to two pops a cycle, held as two head
       registers with predecoded class and source fields and a ring of ``IBUF_DEPTH`` - 2 entries with one
       clock gate each
   * - scoreboard
     - exu_thread
     - count and busy state of registers 1 to 31, the long-write reservation bit, ready check and pairing
       of the two oldest ops
   * - thread control
     - exu_thread
     - issue and link epochs, machine-mode CSRs, traps, mret, redirect request, credit return, halt,
       register-file clear
   * - register file
     - exu_thread
     - four copies of a 32 x 46 1R1W SRAM behind ``exu_rf_sram``, SEC-DED encode on write and check on read
   * - pipe 0
     - exu_exec
     - ALU, shifter, branch, 32 x 32 multiplier in three stages, carry-less multiplier, iterative divider
   * - pipe 1
     - exu_exec
     - ALU, shifter, branch, load and store address generation, memory request queue, load alignment
   * - pick
     - exu_top
     - two of eight candidates with rotating thread priority, pipe assignment, memory and divider
       reservations
   * - operand crossbar
     - exu_top
     - each thread's operands into the pipe slot registers
   * - bypass network
     - exu_top
     - history of fixed-latency results, source select, check-flag discard
   * - writeback steering
     - exu_top
     - one register-file write per thread per cycle, pending buffer of variable results, releases, events
   * - redirect merge
     - exu_top
     - one redirect a cycle on the west edge, the others held
   * - AXI4-Lite registers
     - exu_top
     - protocol logic on axi_clk, control, status, counters and error injection on core_clk
   * - clock and reset
     - exu_top
     - AXI clock divider, reset pipelines, ``axi_phase``

Every SRAM and clock gate is behind a wrapper (``exu_rf_sram``, ``exu_clock_gate``). The clock gate is
ICGx1_ASAP7_75t_L with its SE pin on ``scan_en``. The section on clock gating lists the gated banks.

Pipeline
--------

Cycle numbers count from the pick of an op in cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
     - work
   * - 0
     - PK
     - thread, top, thread
     - candidates leave the thread straight from registers (the ready check is made a cycle ahead for
       each possible grant), the top picks and grants, and at the end of the cycle the thread pops its
       buffer, sets the scoreboard and loads its issue registers
   * - 1
     - RA
     - exu_thread
     - issue registers drive the SRAM read addresses, and CSR and MRET ops read their CSR
   * - 2
     - RD
     - exu_thread
     - SRAM data out (218 ps after the clock), SEC-DED check and correction, x0 forced to zero, operand
       register at the partition edge
   * - 3
     - XB
     - exu_top
     - crossbar from the thread and slot recorded at the pick into the pipe slot registers
   * - 4
     - BY
     - exu_top
     - bypass select and check-flag discard, registered at the exu_exec input at the end of the cycle
   * - 5
     - EX
     - exu_exec
     - epoch check, execute, branch resolution, address generation, memory ops enter the request queue
   * - 6
     - WB
     - exu_top
     - results in the top: bypass source, writeback steering, events, memory request on the east edge
   * - 7
     - RW
     - exu_thread
     - SEC-DED encode, injection mask, write of all four SRAM copies at the end of the cycle

The multiplier and the carry-less multiplier continue in EX2 (cycle 6) and EX3 (cycle 7) and reach the
top in cycle 8. Loads and divides write back at a variable time.

.. list-table:: Result classes
   :header-rows: 1

   * - class
     - ops
     - result in WB
     - register written at the end of
   * - short
     - ALU, SHIFT, LUI, AUIPC, JAL, JALR, CSR
     - cycle 6
     - cycle 7
   * - long
     - MUL, CLMUL
     - cycle 8
     - cycle 9
   * - variable
     - LOAD, DIV
     - when the result arrives and the thread has no fixed write in that cycle
     - the cycle after it leaves the pending buffer
   * - none
     - BRANCH, STORE, SYSTEM
     - no register write
     -

Pick-to-operand latency is five cycles for all threads, slots and SRAM copies, against the bound of six.
The spare cycle is kept for the farthest bank. If it is ever needed, it is added for every thread so
that the latency stays equal. A load request leaves the east edge in cycle 6 when the queue ahead of it
is empty and ``dc_req_ready`` is high, against the bound of eight.

The testbench sees a pick only at the ports. The fixed offsets are these. The credit of a picked op
appears on ``fe_credit_valid`` in cycle 1. A store reaches ``dc_req_valid`` in cycle 6 if the queue ahead
of it is empty. A taken branch or jump in pipe 0 shows its target on ``fe_redirect_valid`` in cycle 10
when no other redirect is pending. The operand latency of pipe 1 is therefore the store cycle less the
credit cycle, and that of pipe 0 is the redirect cycle less the credit cycle less 4. The load request
latency is the request cycle less the credit cycle plus 1 (6 when nothing waits).

Issue
-----

A thread offers its two oldest ops as slot A and slot B. Slot B is offered only with slot A and only when
the two may pair. A thread issues in order, and slot B is always younger than slot A.

An op is ready when every source that it uses (other than x0) has count 0 and busy 0, and, if it writes
a register, when its destination also has count 0 and busy 0, its write slot is free and ``wb_hold`` is
low. Each thread keeps a count and a busy bit per register. The ready check is made a cycle ahead for
each possible grant, and its result is the registered ``cand_valid``.

Two fixed results of one thread can only meet in WB when a short op is picked two cycles after a long op.
The thread therefore keeps a single reservation bit, set for the cycle after the pick of a long op that
writes a register, and while it is set no short op that writes a register is offered for the next
cycle. Variable results are written only in a cycle without a fixed write of the same thread. A
fixed-latency op that writes nothing in WB (dropped, killed, trapped or stopped) leaves the slot to a
variable result of its thread. Every thread therefore writes its register file at most once per cycle.

Two ops of one thread pair only if at most one of them writes a register, slot B does not read the
destination of slot A, neither is a solo op, and one can go to each pipe. CSR and SYSTEM ops (ecall,
ebreak, mret, fence) are solo ops. A solo op is offered in slot A without a slot B, and only when the
thread is drained, which means no pick of that thread in the last eight cycles and no busy register. A
solo op is first offered nine cycles after its thread's last pick and two cycles after the release of its
last busy register reaches the thread, whichever is later. An op of another thread may share its pick.
FENCE then retires with no other effect, since all memory requests of the cluster leave through one queue
in pick order.

Pipe 0 takes every class except LOAD and STORE. Pipe 1 takes every class except MUL, DIV and CLMUL.

The pick runs in the top. A thread is eligible unless the top blocks it for the two cycles after one of
its cancelling events reaches WB. A memory op also needs a free entry of the memory request queue (the top's
reservation count is below 8), and a divide needs the divider to be free. Thread priority rotates by one
every cycle, whether or not anything is picked, in the order rr, rr+1, rr+2, rr+3.

#. The first op is slot A of the first eligible thread in priority order.
#. The second op is slot A of the next eligible thread whose pipe needs fit with the first op.
#. If there is none, the second op is slot B of the first thread, if it is offered and its pipe needs
   fit.
#. If the first op can go to pipe 0 and the second to pipe 1, the first takes pipe 0. Otherwise the first
   takes pipe 1 and the second pipe 0. A lone op takes pipe 0 if it may, and pipe 1 otherwise.

The grant returns to each thread as ``grant`` (slot A, slot B). The thread needs no pipe number. The top records the
thread, slot, pipe and relative age of each picked op for the crossbar three cycles later, counts memory
reservations and marks the divider busy.

The issue loop is the critical path of the cluster. It starts at the thread's head-entry and scoreboard
registers, leaves the thread as candidate signals, passes the pick in the top and returns as the grant
that pops the buffer and sets the scoreboard, all in one cycle and across two partition boundaries.

Dependent ops and bypass
------------------------

The count of a register is set at the pick of its producer to 1 for a short op and to 3 for a long op,
and decrements to zero. The busy bit is set at the pick of a load or divide and cleared at the end of the
cycle in which the release reaches the thread, which is the cycle in which the result is written.

.. list-table:: First pick cycle of a dependent op, producer picked in cycle 0
   :header-rows: 1

   * - producer class
     - first pick of a dependent op
     - operand taken from the bypass
     - operand read from the SRAM
   * - short (ALU class)
     - cycle 2
     - picks in cycles 2 to 6 (ages 0 to 4)
     - picks from cycle 7
   * - long (MUL, CLMUL)
     - cycle 4
     - picks in cycles 4 to 8 (ages 0 to 4)
     - picks from cycle 9
   * - variable (LOAD, DIV)
     - the cycle after the release
     - never
     - always

The same rule holds for a later writer of the destination (write after write). A load response that
reaches the east edge in cycle r is written at the end of cycle r + 3 at the earliest. Its first
dependent op is then picked in cycle r + 4 at the earliest. A divide reaches the top in cycle 39, is
written at the end of cycle 40 at the earliest, and its first dependent op is picked in cycle 41 at the
earliest.

The bypass keeps, per thread, a history of its fixed-latency results. Age 0 is the exu_exec result
register in WB (pipe 0, pipe 1 or the multiplier port, at most one per thread by the reservation rule),
and ages 1 to 4 are registers in the top. In BY each operand of thread t with a source other than x0
takes the youngest entry of thread t whose destination matches, and otherwise the value read from the
SRAM. Variable results are never bypassed.

A read and a write of one SRAM word can fall on the same clock edge. This happens for a dependent op
picked six cycles after a short producer or eight cycles after a long one. The data of such a read is
never used, because the bypass supplies that operand. The SRAM model returns a double error on such a
read so that a design that uses the data shows it.

Memory request queue and writeback
----------------------------------

Loads and stores share one memory request queue of ``MRQ_DEPTH`` entries at the east edge of exu_exec,
in pick order. At most one enters per cycle, since only pipe 1 takes memory ops. The top counts reservations
from 0 to 8. A pick of a load or store adds one. One is removed for each memory op that is dropped,
killed or traps (reported at WB), for each accepted store (``st_accept``) and for each load response
that the writeback steering takes, whether it is written, carries an error or belongs to a load to x0.
No memory op is picked while the count is 8. The pick can use a freed entry two cycles after the top sees
its removal: a store accepted in cycle A frees its entry for a pick in cycle A + 3, a load response taken
by the writeback steering in cycle w for a pick in w + 2, and a memory op reported at WB for a pick two
cycles later.

A load to x0 (``writes_rd`` clear) is sent like any other load. Its response takes a write slot of its
thread and frees its reservation but writes nothing, and an error response still stops the thread.

The head of the queue is the ``dc_req_*`` output register. A store leaves the queue when it is accepted.
A load leaves when it is accepted and then waits in a response queue of ``MRQ_DEPTH`` entries until its
response returns, in request order. Responses are registered in exu_exec, aligned, extended and sent to
the top on the load port as a one-cycle pulse.

The multiplier, the divider and the load path each have a late result port to the top. The top writes
each thread at most once per cycle. A fixed result of that thread has priority. Otherwise the oldest
pending variable result of that thread is written, then a load arriving in that cycle, then an arriving
divide. A load and a divide of one thread that reach the top together are therefore written in that
order. Variable results that cannot be written at once wait in a pending buffer of ``MRQ_DEPTH`` + 1
entries. The first ``MRQ_DEPTH`` hold loads and never overflow, because loads keep their reservation until
they are taken. The last holds a divide. The divider is freed when its result reaches the top, but the
next divide reaches the top at least 39 cycles later, and a waiting divide is written long before that
because its thread picks no more writers. While a thread has a pending variable result the top raises
its registered ``wb_hold``. The thread uses it in the ready check made a cycle ahead, so a writing op may
still be picked in the first cycle in which ``wb_hold`` is high. This only delays the drain. The divider
presents its result for one cycle only, and the top always takes it.

The write of the register file happens in RW. The top loads the thread's writeback register at the end of
WB with the destination, the data, the injection mask, the releases (port 0 for the variable result
written in this cycle, port 1 for a variable op that was dropped or trapped), ``stop_load_error`` and
the event of that thread.

Cancellation
------------

Every op carries the issue epoch of its thread, set at the pick. exu_exec keeps a live epoch per thread,
and both reset to 0. An op that reaches EX with an epoch different from its thread's live epoch is
dropped. A cancelling event from an op that is not dropped kills the younger op of the same thread in the
other pipe in the same cycle and flips the live epoch at the end of the cycle. Two ops of one thread in
EX in the same cycle always come from one pick, and the recorded age bit tells which one is younger. When
both raise a cancelling event, the older one's event is taken and the younger op is killed.

The event reaches the top in WB (cycle 6) and the thread's pins in cycle 7. The thread registers it at
the pins and acts on it in cycle 8. At the end of cycle 8 it flips its issue epoch and its link epoch and
flushes its buffer, the flushed credits leave in cycle 9, and it either requests a redirect in cycle 9 or
halts. Ops picked up to cycle 6 carry the old epoch and are dropped in EX, and the top blocks picks of
that thread in cycles 7 and 8, since a grant in cycle 8 would meet the flush. Each thread therefore has
at most one redirect per epoch.

A dropped or killed op writes nothing, sends no request, starts no divide, raises no event and does not
retire. exu_exec reports at WB what it held. A load or divide that writes a register releases its busy
bit, a memory op releases its queue reservation, and a divide frees the divider. A trapping load or store
reports the same releases.

.. list-table:: Events from EX
   :header-rows: 1

   * - event
     - raised by
     - cancelling
     - thread action
   * - REDIRECT
     - taken branch, JAL, JALR
     - yes
     - redirect to the target, and JAL and JALR still write pc + 4
   * - TRAP
     - ecall, ebreak, ILLEGAL, illegal CSR access, misaligned jump target, load or store address
     - yes
     - trap entry, redirect to the trap vector
   * - MRET
     - mret
     - yes
     - MIE from MPIE, MPIE set, redirect to mepc
   * - CSR
     - CSR ops
     - no
     - writes the new CSR value
   * - STOP_ECC
     - an op with an uncorrectable operand that is not dropped
     - yes
     - halts with stop cause ECC, the op does not execute

A load whose response carries ``dc_rsp_error`` writes nothing, releases its busy bit and its
reservation, and stops its thread with stop cause LOAD_ERROR through ``stop_load_error``. The thread
halts and flushes its buffer at the end of the cycle in which ``stop_load_error`` arrives, which is the
cycle in which the busy bit of the load's destination clears, so no op that reads it is ever picked. The
top does not block picks for a load error. Other ops of that thread that were picked up to and including
that cycle complete and retire. A halted thread keeps no op, ignores later events, drops every arriving
op and returns its credit. A load error that reaches a halted thread leaves its stop cause unchanged. Only
``rst_n`` ends the halt.

An op retires when it reaches EX with the live epoch, is not killed and raises no TRAP or STOP_ECC event.
Loads retire in EX, before their response.

The writeback steering registers the counts of each cycle in WB, and the AXI counters add them at the end
of cycle 7. A counter takes the following value at the end of each cycle. Releases 1.0 and 1.1 loaded 0 on
a clear and lost the increment of that cycle; release 1.2 made the rule below as a metal-only change of the
top, and from release 1.3 it is in the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - value
   * - ``rst_n`` applied
     - 0
   * - CONTROL clears the counter
     - the increment of this cycle
   * - neither
     - the old value plus the increment of this cycle

CSRs and traps
--------------

Each thread has its own machine-mode CSRs. MIE is only saved and restored, since there are no interrupt
inputs.

.. list-table::
   :header-rows: 1

   * - CSR
     - address
     - access
     - reset
     - notes
   * - mstatus
     - 0x300
     - RW
     - 0x0000_1800
     - MIE bit 3, MPIE bit 7, MPP bits 12:11 always 3, other bits 0
   * - misa
     - 0x301
     - RO
     - 0x4000_1100
     - RV32 with I and M
   * - mtvec
     - 0x305
     - RW
     - 0
     - bits 1:0 read 0 (direct mode only)
   * - mscratch
     - 0x340
     - RW
     - 0
     -
   * - mepc
     - 0x341
     - RW
     - 0
     - bits 1:0 read 0
   * - mcause
     - 0x342
     - RW
     - 0
     -
   * - mtval
     - 0x343
     - RW
     - 0
     -
   * - mhartid
     - 0xF14
     - RO
     - thread index
     -

CSRRW and CSRRWI always write. CSRRS, CSRRC, CSRRSI and CSRRCI write only when the rs1 field (or zimm)
is not zero. A write to misa or mhartid, an access to another address or an unknown CSR function is
illegal. The CSR op writes the old value to rd as a short result. Every legal CSR op raises a CSR event
with the new value, which the thread writes into the CSR read at RA when the event acts in cycle 8. A
form that does not write carries the old value back.

.. list-table:: Trap causes
   :header-rows: 1

   * - cause
     - raised by
     - mtval
   * - 0
     - taken branch or jump whose target has bit 1 set
     - the target
   * - 2
     - ILLEGAL class, illegal CSR access
     - 0
   * - 3
     - ebreak
     - pc of the op
   * - 4
     - misaligned load
     - the address
   * - 6
     - misaligned store
     - the address
   * - 11
     - ecall
     - 0

On a trap the thread sets mepc to the op's pc, mcause and mtval as above, MPIE to MIE and MIE to 0, and
redirects to mtvec with bits 1:0 cleared. A misaligned load or store is never sent on the east edge.

ECC
---

Every register-file word holds a Hsiao (39,32) codeword in bits 38:0, and bits 45:39 are written zero.
Bits 31:0 are the data and bits 38:32 the check bits. Data bit i has the column H[i], the i-th 7-bit value
of weight 3 in ascending order.

.. list-table:: Columns of the data bits
   :header-rows: 1

   * - data bits
     - columns H[i]
   * - 0 to 7
     - 7, 11, 13, 14, 19, 21, 22, 25
   * - 8 to 15
     - 26, 28, 35, 37, 38, 41, 42, 44
   * - 16 to 23
     - 49, 50, 52, 56, 67, 69, 70, 73
   * - 24 to 31
     - 74, 76, 81, 82, 84, 88, 97, 98

Check bit j is the XOR of the data bits whose column has bit j set. Bits 0 and 1 cover 15 data bits,
bits 2 to 4 cover 14 and bits 5 and 6 cover 12. The encoder is four XOR levels deep. For example, data
0x0000_0001 gives check bits 0x07, 0xFFFF_FFFF gives 0x03 and 0x8000_0000 gives 0x62.

The syndrome is the check bits recomputed from the read data XOR the check bits read. A zero syndrome
means no error. A syndrome equal to H[i] means data bit i is inverted, and it is corrected. A syndrome of
weight 1 means a check bit is wrong and the data is good, which also counts as corrected. Any other
syndrome is uncorrectable. Reads of x0 give zero and skip the check.

The check result of each operand travels with the op. In BY the flags of an operand are discarded when
the bypass supplies it, when the op does not use it, or when its source is x0. The rest travel to EX as
one uncorrectable flag and a count of corrected operands (0 to 2). An op with an uncorrectable operand
that is not dropped raises STOP_ECC. Corrected operands of each op that reaches EX with the live epoch
and is not killed are counted.

After ``rst_n`` each thread writes zero with its check bits (all zero) to all 32 words of its four copies
before it returns its first credit. The AXI injection registers can invert chosen codeword bits of the
next register write of a chosen thread. The flip is applied to exactly one write.

Multiplier and carry-less multiplier
------------------------------------

The 32 x 32 multiplier is pipelined over EX1, EX2 and EX3 for MUL, MULH, MULHSU and MULHU. EX1 forms
17 radix-4 Booth rows and a sign-correction row and reduces them to eight, EX2 reduces them to two and
EX3 adds them. The carry-less multiplier shares its stages, its reservation class and its late port.
Product bit k of the carry-less product is the XOR of the terms a(i) AND b(j) with i + j = k. The array
is the partial-product array of a standard-basis multiplier over GF(2^m) without the reduction by the
field polynomial, as in section III of "Low System Complexity Bit-Parallel Architecture for Computing
AB²+C in a Class of Finite Fields GF(2^m)". Only the low half of the product is formed, with 528 AND2
and 496 XOR2 gates. CLMULH and CLMULR reverse both operands and the result, since CLMULR(a, b) is the
reverse of CLMUL on the reversed operands and CLMULH is CLMULR shifted right by one. Bit 31, the widest,
sums 32 terms in five XOR2 levels: three in EX1 over groups of eight rows, one in EX2 over pairs of
groups and one in EX3. The parallel semi-systolic array of section 3.1 of "AB² Semi-systolic
Architecture over GF(2^m)" registers after every row, which would not fit three stages. CLMUL returns
product bits 31:0, CLMULH bits 63:32 and CLMULR bits 62:31.

The divider is iterative, with one restoring step per cycle, behind its own clock gate that is enabled
only while it is busy. It handles one divide at a time. A divide in EX in cycle 5 takes 32 steps and
reaches the top on the divide port in cycle 39.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, 800 MHz grade
     - period, 900 MHz grade
     - mode
     - uncertainty, hold and setup
   * - core_clk
     - port ``clk``
     - 1.25 ns
     - 1.111 ns
     - func
     - 8 ps, 35 ps
   * - axi_clk
     - ``clk`` gated by the divider enable in exu_top
     - 2.5 ns
     - 2.222 ns
     - func
     - 8 ps, 70 ps
   * - scan_clk
     - port ``clk``
     - 10 ns
     - 10 ns
     - shift
     - 8 ps, 35 ps

Both grades share the layouts, the uncertainties, the 5% OCV derates and the top's absolute port delays.
The AXI4-Lite master runs at the divided clock in either grade, 400 MHz or 450 MHz. The divider is an
``exu_clock_gate`` whose enable register ``div_en`` alternates, so axi_clk is a generated clock with edges 1, 2 and 5 of core_clk. ``axi_phase`` equals ``div_en`` and is high in the core
cycle that ends with an AXI rising edge. The two domains are related and fully timed. No path between
them has an exception or a synchronizer. Core-domain registers take a strobe from the AXI domain only in
a cycle in which ``div_en`` is high, and a strobe therefore acts once.

Clock gating
------------

Release 1.3 adds clock gates to the register banks that the workload leaves idle in most cycles. Each gate
is an ``exu_clock_gate`` with its SE pin on ``scan_en``, as the instruction-buffer and divider gates are,
and each enable is a condition that the logic already forms, taken from registers or from a port that a
register drives in the level that sends it. The one new register is ``data_valid`` in the thread's operand
read, two bits with reset that carry ``access_valid`` to the data stage. The load shares come from the workload's run of the
testbench and are given in the release 1.3 run record.

.. list-table:: Gated banks
   :header-rows: 1

   * - level
     - bank
     - registers
     - gates
     - enable
   * - exu_exec
     - multiplier EX1 rows (``u_multiplier.stage1_q``, ``u_multiplier.high1_q``)
     - 513
     - 1
     - ``valid_q[0]`` and ``op_q[0]`` of class MUL
   * - exu_exec
     - multiplier EX2 rows (``u_multiplier.stage2_q``, ``u_multiplier.high2_q``)
     - 129
     - 1
     - ``late_valid_q[0]`` and not ``late_clmul_q[0]``
   * - exu_exec
     - carry-less EX1 groups (``u_clmul.group_q``, ``u_clmul.reverse1_q``, ``u_clmul.high1_q``)
     - 130
     - 1
     - ``valid_q[0]`` and ``op_q[0]`` of class CLMUL
   * - exu_exec
     - carry-less EX2 pairs (``u_clmul.pair_q``, ``u_clmul.reverse2_q``, ``u_clmul.high2_q``)
     - 66
     - 1
     - ``late_valid_q[0]`` and ``late_clmul_q[0]``
   * - exu_exec
     - request queue body, one gate an entry
     - 7 x 79
     - 7
     - ``valid_q[1]``, ``op_q[1]`` of class LOAD or STORE, and the entry's write pointer bit
   * - exu_exec
     - sent-load records (``loads``)
     - 96
     - 1
     - ``head_valid_q`` and not ``head_q.write``
   * - exu_top
     - bypass history, ages 2 to 4, one gate an age and thread
     - 12 x 37
     - 12
     - the history valid bit of the age below
   * - exu_top
     - writeback pending buffer and age matrix
     - 432
     - 1
     - ``load_result.valid`` or ``div_result.valid``
   * - exu_top
     - writeback event registers (``evt_kind``, ``evt_cause``, ``evt_data``, ``evt_pc``)
     - 284
     - 1
     - ``evt_valid`` of either pipe's result
   * - exu_top
     - redirect targets held by the merge, one gate a thread
     - 4 x 32
     - 4
     - the thread's ``redirect_request``
   * - exu_top
     - ECC counters and injection mask (``inject_arm`` stays ungated)
     - 103
     - 1
     - core reset, an AXI register write in the core cycle in which it acts, or a nonzero ECC count of
       the cycle
   * - exu_thread
     - operand-read data stage, slot a, with the epoch and CSR read value
     - 114
     - 1
     - either ``access_valid`` bit
   * - exu_thread
     - operand-read data stage, slot b
     - 79
     - 1
     - ``access_valid[1]``
   * - exu_thread
     - operand registers ``iss``, one gate a slot
     - 2 x 149
     - 2
     - the slot's ``data_valid`` bit, ``access_valid`` one cycle later
   * - exu_thread
     - event registers (``event_kind``, ``event_cause``, ``event_data``, ``event_pc``)
     - 69
     - 1
     - the ``evt_valid`` port
   * - exu_thread
     - machine-mode CSRs (``mie``, ``mpie``, ``mtvec``, ``mscratch``, ``mepc``, ``mcause``, ``mtval``)
     - 158
     - 1
     - thread reset or ``event_valid``

This adds 12 gates to exu_exec, 19 to the top and 6 to each thread, and puts about 1,490, 1,390 and 720
registers behind them. Where the register already had its own load condition (request queue body,
load records, pending buffer, events at the top, redirect targets, CSRs and control registers), the
enable is that condition or a wider one and the register keeps its condition, so the gate can't change
what it holds. The other gated banks used to load a value in every cycle and now hold the old one
while the enable is low. Every such value is read only behind a valid bit that is low in those cycles,
so only an output's value in cycles where its valid is low can differ from release 1.2.

``access_valid`` follows ``grant`` and ``data_valid`` follows ``access_valid``, and only ``rst_n`` clears
them. A halt or flush never clears them, because an op picked up to the cycle of a load error still
retires and needs its operand registers. The injection's arm bit keeps its own clock, so a flip is
applied to exactly one write whatever the mask's gate does.

The gates follow the existing rules. ``scan_en`` opens every gate, so shift mode clocks every register.
In capture the enables act as in function. The only gated registers with a reset are the CSRs and the
control registers, whose enables include their reset, so that the synchronous reset is clocked in.
Every enable comes from registers that reset to zero, so all new gates are closed and known once reset
has acted, and the gated data registers hold unknown values that no output reads until the first load.

Each enable is timed as the ICG's enable at SS. The gate stands above its registers in the clock tree,
so its clock arrives earlier than theirs and an enable path loses the insertion below the gate. For that
reason no enable is taken from a late signal. The thread's ``access_op`` is not gated because its
enable would be ``grant``, which already holds the thread's worst setup path, and the request queue
uses the op's class instead of ``unit_start``, which passes the pipe's cancel logic.

Banks that load in nearly every workload cycle are not gated: the exu_exec input and result registers,
the top's pipe slot registers and retired counters, since two ops issue in most cycles. The top's write
registers and slot a of each thread's operand path load in about half the cycles each. The operand path
is gated because its enables come from registers one stage ahead, and the write registers are not,
because their enable would be the writeback's steering logic. The issue loop's registers (instruction-buffer heads, scoreboard, pick) keep their clocks, since
a gate there would sit on the loop's critical paths.

Resets
------

Both resets are synchronous and active low. ``rst_n`` passes through a pipeline of core_clk registers. The
top registers ``rst_n`` twice and sends the result to every partition, and every partition registers it
once more. The top's own core logic takes its reset from a third register as well. Every core-domain
register of the cluster sees ``rst_n`` exactly three edges later than the port.

``s_axi_aresetn`` is an AXI input like the other ``s_axi_*`` ports, and from release 1.4 it is taken in by
a register on axi_clk, ``axi_rst_q1``, so that its path from the port has the AXI period less the port's
1,000 ps budget, 1,500 ps at 800 MHz and 1,222 ps at 900 MHz. The AXI logic takes its reset from a core_clk register loaded from it at
every core edge, ``axi_logic_rst_n``, which is a level and not a strobe, so the rule for strobes from the
AXI domain does not apply to it. Every reset path into the AXI domain therefore still starts at a core register and is
timed as core to AXI, and no path has an exception. Up to release 1.3 the port was registered twice on
core_clk, and the first register had only the 250 ps from the end of the port's budget to the next core
edge (111 ps at 900 MHz). That path was the top's worst setup path in every release, and at the fast corner in shift mode its
worst hold, where padding cost the setup that the window lacked.

The port changes only after an AXI rising edge, so at an AXI edge ``axi_rst_q1`` takes the value that the
first core register of release 1.3 took at the core edge before it, and holds what that release's second
register held. ``axi_logic_rst_n`` then changes at the core edge after the AXI edge, as it did. Outside a
forced divider every register behind the port, and so every port of the cluster, sees the same edges as in
release 1.3. The AXI slave's ready outputs take ``axi_rst_q1`` as well as their registered enable, so that
they fall right after the first AXI edge that takes the port low, as before, when the earlier core register
already held it.

``div_en`` has no reset. While both resets are asserted, as seen by the second register of the ``rst_n``
pipeline and by ``axi_rst_q1``, the divider is forced and ``div_en`` is held high, so the AXI logic is
clocked on every core edge and is in reset in every forced cycle. Forcing starts only after the reset of the AXI logic has been asserted for
four core cycles, which contain two free AXI edges. The first of them sets every AXI register to its reset
value and the second changes nothing, so no AXI-to-AXI path is still settling at the first forced edge,
which comes one core period after a free one. When the force ends ``div_en`` goes to 0. The first free AXI
edge then falls two core edges after the last forced one, and the AXI logic leaves reset on a free edge.
While the divider is forced, every core edge is an AXI edge and ``axi_rst_q1`` takes the port at each of
them, so a release of ``s_axi_aresetn`` ends the force one core edge sooner than in release 1.3: ``div_en``,
and ``axi_phase`` with it, falls at the first edge after the edge that takes the port high, and
``axi_logic_rst_n`` rises at that same edge. The last forced AXI edge still samples it low, and the AXI logic
leaves reset on the first free edge, two core edges later, as before.

At power-up ``div_en`` is 0 or 1. If it is 0 it is 1 after the next edge, so an AXI edge comes within two
core edges and ``axi_rst_q1`` takes the port's low value by the second edge of the reset. Then
``axi_logic_rst_n`` is low after the third edge, the four settling registers after the seventh, and the
force sets ``div_en`` at the eighth, provided the second ``rst_n`` register and ``axi_rst_q1`` are still low
before it. A joint reset of 7 core cycles is therefore enough from either start state, and the joint
reset of 8 cycles of the specification has one cycle in hand. In the four-state check the clock gate's
output goes from 0 to unknown at the first core edge, which the simulator counts as a rising edge, so the
check takes the AXI register's first sample one edge sooner than the worst case above; the count above
covers that edge.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - is reset
     - keeps running
   * - ``rst_n`` alone
     - threads, exu_exec, the top's core logic including the AXI registers on core_clk, after which every
       thread clears its register file
     - the divider, and the AXI protocol logic, which holds its ready outputs low and completes an
       accepted transfer with SLVERR
   * - ``s_axi_aresetn`` alone
     - the AXI protocol logic
     - the threads, exu_exec and every core-domain register
   * - both
     - all of the above, with the divider forced
     -

In the following, edge e is the first rising edge of ``clk`` that samples a reset low and L is the number
of consecutive edges that sample it low. The core logic is then reset at edges e + 3 to e + L + 2.

* Outputs of the west and east edges come from partition registers and hold their pre-reset values up to
  edge e + 3. The front end and the data cache reset on ``rst_n`` directly and are out of reset from edge
  e + L on. ``fe_credit_valid`` and ``dc_req_valid`` must therefore be low in the cycle that ends at edge
  e + L, which needs L to be at least 4.
* The AXI protocol logic sees ``s_axi_aresetn`` three core edges late, like the core logic, counting from
  the core edge between the AXI edge that launched the change and the AXI edge that takes it. A master that
  abandons a transfer at its reset must not get a response after the reset ends, so the AXI logic must be
  in reset at an AXI edge before the port reset ends. With L core cycles of ``s_axi_aresetn`` the AXI logic
  is in reset at edges e + 3 to e + L + 2, which holds an AXI edge before e + L only for L of at least 4.
* Forcing the divider needs both resets asserted together for at least 7 core cycles (up to two edges
  until the first AXI edge takes the port, the AXI logic's reset register and four cycles of settling),
  and the specification asks for 8.
* The register-file clear starts after the reset and adds nothing to the length.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - set by
   * - ``rst_n``
     - 4 core cycles (5 ns at 800 MHz, 4.44 ns at 900 MHz)
     - the three-register pipeline ahead of the partitions, so that no stale credit or cache request is seen
       after the front end and the cache leave reset
   * - ``s_axi_aresetn``
     - 4 core cycles (two AXI cycles)
     - the capture on axi_clk and the reset register ahead of the AXI logic, so that a transfer abandoned
       at the reset gets no response after it
   * - both together at power-up
     - 8 core cycles of overlap
     - forcing the divider, which defines ``div_en``

At power-up ``div_en`` is unknown, and the first reset must be both resets together for at least 8 core
cycles. Later resets, alone or together, need only their own minimum lengths. In a joint reset
``s_axi_aresetn`` is released at least three core cycles after ``rst_n``. The force ends at the second
edge after ``rst_n`` is sampled high, and the first free AXI edge follows two edges later, so the release
then reaches ``axi_rst_q1`` with its AXI cycle. Released inside a forced divider, it would have only the
250 ps (111 ps at 900 MHz) from the end of its budget to the next core edge. Its margin at each grade is
in the integration notes' table of its setup at SS (resets). The
four-state reset check runs on the RTL from an all-unknown start, with the clock gate's own model, in which
the gated clock's first change from 0 to unknown counts as a rising edge. It also runs on the routed
netlist of every level with the kit's cell models, from an all-unknown start and from two-state starts set
up by shifting a seeded pattern through every scan chain. From the all-unknown start the top's netlist
never defines ``div_en``, because the kit's flop model leaves ``axi_rst_q1`` unknown on a clock change
from 0 to unknown. Hardware holds 0 or 1 there, and the argument for power-up above holds from either
start state of ``div_en``. The top's netlist passes from seeded starts with ``div_en`` at 0 and at 1. The
first credits of each thread appear at least 32 and at most 40 cycles after the first edge that samples
``rst_n`` high.

Modes and scan
--------------

There are two modes. ``func`` holds ``scan_en`` at 0 and runs core_clk and axi_clk. ``shift`` holds
``scan_en`` at 1, which opens every clock gate, so the AXI domain and the divider shift on scan_clk.

Every register is a scan register (SDFH, which has QN only). No reset bypass is needed, because there is no
asynchronous reset. Each thread partition and exu_exec has two chains and the top's own logic has two,
twelve in all, on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chains stay inside their level and are stitched
after placement by location. In the RTL all ``scan_out`` pins are tied low.

.. list-table:: Chains
   :header-rows: 1

   * - ports
     - level
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - u_thread0
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - u_thread1
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - u_thread2
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - u_thread3
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - u_exec
   * - ``scan_in[11:10]``, ``scan_out[11:10]``
     - top

The chains are checked in simulation with the kit's cell models. The placed netlists are shifted without
delays. The final routed netlists are shifted without delays and with the delays of an SDF that sta writes
at SS and at FF from all three final netlists, each partition under its instance with the parasitics of its
sign-off run, read with the top's shift constraints. The slow corner is simulated with its maximum delays
and the fast corner with its minimum ones. Spare flops are tied off and belong to no chain, so the chains of
a level share its other scan flops evenly, the first chain taking the odd one. A chain passes when a
pseudo-random stream leaves it after exactly its length, inverted when the length is odd, and its output
stays unknown until then.

Shift runs at the 10 ns period of scan_clk. Inputs change a quarter period after the rising edge at the
``clk`` port and ``scan_out`` is read at three quarters, inside the 40% of the period that the shift
constraints give each side. The capture test loads every chain, lowers ``scan_en`` a quarter period after
the last shift edge and gives a launch edge one shift period later and a capture edge one functional period
after that (1.25 ns or 1.111 ns). ``scan_en`` then rises and the chains are shifted out. Because
``scan_en`` is timed in neither mode, it never changes near an edge. The state that leaves the chains must
equal that of the same sequence without delays, and the cell models must report no timing-check
violation. Where one net serves several checks with negative limits, the simulator moves the delayed nets
so that some checks end looser than their own limit, so the capture at 1.111 ns runs once more at each
corner with every negative setup and hold limit of the SDF raised to 0. The SDF carries neither the OCV
derates nor the clock uncertainty, so these runs do not replace sign-off's timing.

Floorplan
---------

The die is a rectangle 1.5 times wider than tall, fixed at RTL freeze from the measured areas. The north
row holds ``u_thread0``, ``u_thread1`` and the top's own region, and the south row holds ``u_thread2``,
``u_thread3`` and ``u_exec``. A horizontal channel runs the full width between the rows, and vertical
channels separate neighbours in each row. A margin along each die edge holds the top's port buffers.

::

     north: s_axi_*, axi_phase, clk, rst_n, scan
    +-----------+--+-----------+--+-----------------+
    | u_thread0 |  | u_thread1 |  | top region      |
    | R0        |  | R0        |  | pick at its SW  |
    +-----------+--+-----------+--+-----------------+
    |   channel: west link, issue loop, operands      |
    +-----------+--+-----------+--+-----------------+
    | u_thread2 |  | u_thread3 |  | u_exec          |  east: dc_*
    | MX        |  | MX        |  |                 |
    +-----------+--+-----------+--+-----------------+
     west: fe_* at the channel mouth and along u_thread0 and u_thread2

The four SRAMs of a thread stand in a column along its east edge in R0, with their pins (all on M4 on
the macro's west side) facing the logic and room for about five hold buffers at each pin. Every signal
pin of a thread is on the edge that faces the channel, with ``clk`` at its middle. The south row is
mirrored (MX), and its pins face the channel too. exu_exec has its operand and result pins on its north
edge and its ``dc_*`` pins on its east edge. The pick sits at the south-west corner of the top region,
nearest the channel, so ``u_thread0`` and ``u_thread2`` are the farthest from it and set the issue loop
and the operand path. The top routes over the thread partitions on M6 and M7 and over exu_exec on M7.

Main sizes
~~~~~~~~~~

All figures in this section rest on estimates. The placed cell area is taken as 0.13 um² per cell on
average, which assumes that about one cell in six is a scan flop (SDFHx1, 0.365 um²) and that the other
cells average about 0.085 um². The register-file macro is 6.08 x 16.8 um (102 um²). Rows are 0.27 um.

.. list-table:: Partition outlines (estimate)
   :header-rows: 1

   * - level
     - cells x 0.13 um²
     - macros
     - at the starting utilization
     - outline
   * - exu_thread
     - 2,470 um²
     - 409 um²
     - 5,330 um² at 54%
     - 74 x 72 um
   * - exu_exec
     - 2,730 um²
     - none
     - 4,710 um² at 58%
     - 65 x 72 um
   * - top region
     - 1,690 um²
     - none
     - 4,680 um² (region of exu_exec's size)
     - 65 x 72 um, 36%

The thread height follows from its SRAM column, 4 x 16.8 = 67.2 um, with about 2.4 um above and below
for the halo and edge rows, which gives 72 um (267 rows). Both rows take that height, and the widths
follow from the areas. The top region takes the width of exu_exec below it, since the top's logic is the
smaller and it also carries the widest buses.

The die width is 4 + 74 + 10 + 74 + 10 + 65 + 4 = 241 um and its height 4 + 72 + 10 + 72 + 4 = 162 um,
a ratio of 1.49. Each margin is 4 um, and each channel is 10 um against the limit of 12 um.

.. list-table:: Pins against edges (estimate of edge lengths)
   :header-rows: 1

   * - edge
     - pins
     - layers and pitch
     - tracks at every second track
     - use
   * - thread, channel side (74 um)
     - 690
     - M5 48 nm, M3 36 nm
     - 771 on M5, 1,028 on M3
     - 38%
   * - exu_exec, north (65 um)
     - 651
     - M5 48 nm, M3 36 nm
     - 677 on M5, 903 on M3
     - 41%
   * - exu_exec, east (72 um)
     - 109
     - M4 48 nm, M6 64 nm
     - 750 on M4, 562 on M6
     - 8%
   * - die west, channel mouth (10 um)
     - 224 ``fe_*``
     - M4 48 nm, M6 64 nm
     - 104 on M4, 78 on M6
     - does not fit
   * - die west, along u_thread0 and u_thread2 (144 um)
     - the rest of ``fe_*``
     - M6 64 nm
     - 1,125
     - about 11%
   * - die north, over the top region (65 um)
     - 141
     - M5 48 nm, M7 64 nm
     - 677 on M5, 508 on M7
     - 12%
   * - die east, beside u_exec (72 um)
     - 109 ``dc_*``
     - M4 48 nm, M6 64 nm
     - 750 on M4, 562 on M6
     - 8%

The west link cannot enter through the channel mouth alone. About half of its pins are placed on M6
along the west edges of ``u_thread0`` and ``u_thread2``, which route no signal on M6.

The channel width is set by the east-west traffic into the top region and exu_exec. At the cut east of
``u_thread1`` and ``u_thread3`` about 2,080 signals cross (about 512 per thread to and from the top, and 35
of the redirect). A 10 um channel gives 208 tracks on M4 and 156 on M6, and M6 over each row of thread
partitions gives 1,125 more. About 2,610 horizontal tracks then serve 2,080 signals (80%). This is the
tightest figure of the floorplan. Widening the channel to the 12 um limit adds 73 tracks.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at ``IBUF_DEPTH`` 24. The measured partitions came out at about half of the estimate
above, so the outline was set from the synthesized cell areas at the starting utilizations instead. The
thread's height is still set by its SRAM column with six rows above and below it, and the exec partition
takes the same height. The die width then follows from the 1.5 ratio, and the east column, which holds
the top region and exu_exec, takes what the two thread columns leave. The outline is fixed from here on.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - level
     - outline (um)
     - core (um)
     - area (um²)
   * - exu_thread
     - 68.904 x 71.550
     - 67.824 x 70.470
     - 4,930 (core 4,780 at 54%)
   * - exu_exec
     - 46.926 x 71.550
     - 45.846 x 70.470
     - 3,358 (core 3,231 at 58%)
   * - exu_top (die)
     - 241.812 x 161.190
     - 240.732 x 160.110
     - 38,977 (core 38,543)

The die is 1.500 times wider than tall. Up to release 1.3 its width was 4 + 68.9 + 10 + 68.9 + 10 + 76.0 +
4 um, where the east column of 76.0 um holds the top region above exu_exec, and its height is 4 + 71.55 +
10 + 71.55 + 4 um, with 0.09 um left over at the north edge.

Channels from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the two vertical channels between the partition columns are 11.88 um wide, under the
limit of 12 um. The partitions' origins snap to a 0.144 um grid, on which their pins meet the routing
tracks, so the west margin grows to 4.18 um to keep both channels on the same side of the limit. The
die, the partitions' outlines and pins and the horizontal channel of 10 um are unchanged, so the width
is 4.18 + 68.9 + 11.88 + 68.9 + 11.88 + 72.07 + 4 um and the east column is 72.07 um. The top's pins keep
their edges and orders and follow the partitions that they stand beside, so the pins over the east
column move 3.9 um east and those along ``u_thread0`` and ``u_thread2`` stay where they were.

The horizontal channel keeps its width because the top's M6 straps must meet the threads' M5 straps away
from the ends of those straps at the rows' edges, and the 10 um channel keeps every strap of the 5.44 um
grid off them in both rows. A trial with 12 um channels and 3 um die margins left 21 failed vias, on the
threads' straps and on exu_exec's west edge. With the vertical channels alone widened, exu_exec moves
3.9 um east, where the top's M7 straps still clear its edges, and no via fails.

Up to release 1.3 the top's placement could fill only 15% of the channels' rows, which were kept for
repeaters. The top's per-thread logic, above all the writeback's output registers for each thread
(``wb_*``, ``rel_*`` and ``evt_*``, about 170 bits a thread), wants to stand at the thread's pins, which
all face the horizontal channel. Pushed out of the channels, the placer put much of it in the die margin
beyond the threads' far edges, up to 75 um from those pins, where no port is, and the nets from exu_exec's
results to those registers and on to the pins took long repeater chains. From release 1.4 the channels
take the top's cells up to 25% of their rows, except where they cross and 12 um to either side of the
crossings along the horizontal channel, where both directions of traffic meet and the limit is 10%. The
east column is unchanged.

The horizontal channel stays the tightest part of the floorplan. Its cut east of ``u_thread1`` and
``u_thread3`` has about 2,414 tracks at the router's settings, and between 2,119 and 2,453 nets crossed
it in the trials of release 1.4. Whether a layout routes there depends on small changes of the
placement, so its capacity is judged by the first global route of each layout.

Size at RTL freeze
~~~~~~~~~~~~~~~~~~

The cell counts below were taken from the routed levels of the release runs at ``IBUF_DEPTH`` 24
(``runs/release_1_1.rst``). They include scan flops, clock buffers, taps, tie cells, spare cells and every
repair buffer, but no filler or decap cells. The synthesis counts are the sign-off command's. Release 1.0,
without spares and with the top's logic in the channels, held 16,693, 13,718 and 17,114 cells.

.. list-table:: Cells against the first estimate
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - as placed and routed, release 1.1
     - as placed and routed, release 1.8
   * - exu_thread (each of four)
     - 19,000
     - 12,064
     - 16,933
     - 14,786
   * - exu_exec
     - 21,000
     - 11,335
     - 14,022
     - 13,342
   * - exu_top (own logic)
     - 13,000
     - 12,066
     - 20,375
     - 15,846
   * - total
     - 110,000
     - 71,657
     - 102,129
     - 88,332

In release 1.8 each thread holds 614 hold buffers where release 1.7 held 3,239, and exu_exec 222 where it
held 1,601 (hold repair), so the placed total fell to 88,332, 20% below the first estimate. Layout now adds
22% to the thread's synthesized count (12,149) and 17% to exu_exec's (11,421). The paragraphs below give
the reasons as they stood at release 1.1.

The thread partition is 12% below its estimate. Its register file lies in the four SRAMs, and each of the
22 ring entries of the instruction buffer is a row of scan flops behind one clock gate with a single
write multiplexer (the two heads have no gate), so little logic surrounds its 3,285 registers. Layout adds 40% to its synthesized count, for
the clock tree, the port buffers and the hold buffers in front of the SRAM inputs, which need about 50 ps
of hold at every corner.

exu_exec is 35% below its estimate. The radix-4 Booth multiplier, the carry-less multiplier and the
iterative divider synthesize to fewer cells than the estimate assumed for them, and layout adds 24%.

The top's own logic synthesizes close to its estimate but adds 69% in layout. Its pick, crossbar, bypass
and writeback nets run from the east column to the partitions across the channels, tens of microns long,
and they are buffered for slew and for setup and hold against the partitions' budgets.

Power grid
~~~~~~~~~~

The static IR-drop limit of 2.5% per rail is judged at the typical corner, 17.5 mV at 0.70 V. It is
shared as 1.8% (12.6 mV) at the top and 0.7% (4.9 mV) inside each partition, because the drops add.

Each register-file SRAM counts 2 mW in all, as the limits state. The kit's view of the SRAM gives its
clocks 1.345 pJ an edge and 0.13 mW of leakage, about 4.4 mW at 800 MHz, and sign-off adds the 2 mW of
the limits to what a view states. Sign-off therefore reads a copy of the view that the build writes
without its power groups and leakage, with its timing unchanged. At that count the cluster draws 59.2 mW
at the typical corner in the release 1.3 runs (four threads of 11.9 mW, exu_exec 4.4 mW and 7.0 mW of
the top's own logic), or 85 mA in each rail. Release 1.2, without the clock gates, drew 66.1 mW.

The top is fed from bumps on a regular array for each rail, at a 50 um pitch with 16 um pads, the VSS
array 25 um east of the VDD array. The die holds 15 VDD and 12 VSS bumps in three rows, so each VDD bump
delivers about 5.6 mA and each VSS bump about 7.1 mA.

M8 and M9 carry only power and are filled as densely as the deck allows, with straps of 2.0 um (the
widest that M8.W.5 and M9.W.5 allow) at the 1.0 um spacing of M8.S.8 and M9.S.8 and the rails
alternating. Each rail then holds a third of each layer, about 1.2 ohm per square along the straps at
0.401 ohm per square of metal. The drop across a 50 um cell around a bump, which draws its current
evenly and is fed over the straps under a 16 um pad, is about I R / 2 pi (ln(b / r) - 1/2), where b is the
28 um radius of a disc of the cell's area and r the 9 um radius of one of the pad's area. This gives 1.2
mV (0.17%) at a VSS bump and 0.9 mV at a VDD bump, a small part of the top's 12.6 mV, and leaves the rest
to the vias and lower layers and to the partitions' pins. M8 and M9 meet in arrays of 25 cuts at each
2 x 2 um crossing (0.25 ohm), one every 6 um along each strap.

Below them, M7 straps of 0.544 um at 10.8 um per pair of rails and M6 straps of 0.288 um at 5.44 um per
pair feed the top's M5 straps and rails. Each thread's M5 supply pins meet every M6 strap that crosses
them in a via array, and exu_exec's M6 pins meet every M7 strap. The M6 pitch and offset keep every
strap off the ends of the threads' pins and off the 1.6 um at each thread edge where two of its pin
shapes overlap, since no via can be made there. They also put a pair of M6 straps over the north and
south margin rows, which are fed from the same grid as the rest, and leave two pairs in the channel,
whose horizontal tracks are the scarcest.

Channels
~~~~~~~~

The channels carry every wire between the partitions and the top, so the top's own logic is kept out of
them. Global placement may fill only 15% of each channel's area, which sends the pick, crossbar, bypass
and writeback logic to the east column and leaves the channels to port buffers and repeaters. The limit
is a partial placement blockage that is removed before legalization, because the taps stand under it.
In the horizontal channel west of ``u_exec`` only every second M5 strap pair is joined to the rails. Each
pair drops an M2 to M5 via stack at every rail, and these stacks bound the horizontal tracks at the
channel's busiest cut, east of ``u_thread1`` and ``u_thread3``. With every fourth pair joined, rail
pieces in the channel are cut off from the grid. The top then uses about a quarter of its routing
tracks, and global routing keeps back 10% of M2 and M3, 5% of M5 and M6 and nothing on M4 and M7.

In release 1.0 the top's logic stood in the channels, densest where the buses of all four threads
converge below ``u_thread1``, and its first global route ended with 254 tracks of overflow, 160 of them on
M7 (``runs/exu_top_congestion_1_0.png``). With the channels kept free it ends with none
(``runs/exu_top_congestion.png``). The longer wires from the east column cost the top about 3,300 more
cells, most of them buffers (``runs/release_1_1.rst``).

Partition budgets
-----------------

A path that crosses a partition boundary is shared out as a fraction of the period. The shares are the
same at both grades, so a layout that meets them at 900 MHz meets them at 800 MHz as well. Every other
partition pin is registered on the partition side.

.. list-table:: Shares of the period
   :header-rows: 1

   * - path
     - source partition
     - top
     - destination partition
     - margin
   * - issue loop (candidates out, grant in)
     - 25%
     - 42%
     - 28%
     - 5%
   * - writeback into the register file
     - (top register)
     - 50%
     - 50%
     -
   * - other registered boundaries
     - 22%
     - 56%
     - 22%
     -

The thread's writeback share covers a pin buffer, the four XOR levels of the encoder, the injection XOR,
the drive to four SRAMs and their setup. Where the top itself is the source or the destination of a
registered boundary, it takes the top's share and the partition's share together.

.. list-table:: Port budgets of the partitions in func mode (delay outside the partition, against the clock edge)
   :header-rows: 1

   * - partition
     - pins
     - class
     - input delay, 800 / 900 MHz
     - output delay, 800 / 900 MHz
   * - exu_thread
     - ``cand_valid``, ``cand_pipe0``, ``cand_pipe1``, ``cand_mem``, ``cand_div``
     - issue loop out
     -
     - 937.5 / 833.3 ps
   * - exu_thread
     - ``grant``
     - issue loop in
     - 900 / 800 ps
     -
   * - exu_thread
     - ``wb_valid``, ``wb_rd``, ``wb_data``, ``wb_flip``, ``wb_hold``, ``rel_valid``, ``rel_rd``,
       ``stop_load_error``
     - writeback in
     - 625 / 555.5 ps
     -
   * - exu_thread
     - every other input
     - registered in
     - 975 / 866.6 ps
     -
   * - exu_thread
     - every other output
     - registered out
     -
     - 975 / 866.6 ps
   * - exu_exec
     - ``ex_op``, ``rst_n``
     - registered in
     - 975 / 866.6 ps
     -
   * - exu_exec
     - ``ex_result``, ``mul_result``, ``div_result``, ``load_result``, ``st_accept``
     - registered out
     -
     - 975 / 866.6 ps
   * - exu_exec
     - ``dc_req_ready``, ``dc_rsp_*``
     - east port in
     - 750 ps
     -
   * - exu_exec
     - ``dc_req_*`` outputs
     - east port out
     -
     - 660 ps

.. list-table:: Minimum input delays of the partitions, both grades and both modes (from release 1.8)
   :header-rows: 1

   * - partition
     - pins
     - earliest arrival at FF, flat, release 1.6 / 1.7
     - minimum input delay
   * - exu_thread
     - ``grant``
     - 79.7 / 84.9 ps
     - 65 ps
   * - exu_thread
     - ``wb_*``, ``rel_*``, ``stop_load_error``
     - 43.4 / 45.0 ps
     - 30 ps
   * - exu_thread
     - ``evt_*``
     - 50.7 / 47.9 ps
     - 35 ps
   * - exu_thread
     - ``rst_n``
     - 60.2 / 105.1 ps
     - 45 ps
   * - exu_thread
     - ``scan_in``
     - 39.9 / 44.5 ps
     - 25 ps
   * - exu_thread
     - ``fe_*``
     - 11.3 / 21.3 ps
     - 0
   * - exu_exec
     - ``ex_op``
     - 30.1 / 38.0 ps
     - 20 ps
   * - exu_exec
     - ``scan_in``
     - 33.4 / 32.4 ps
     - 20 ps
   * - exu_exec
     - ``rst_n``
     - 59.1 / 97.9 ps
     - 45 ps
   * - exu_exec
     - ``dc_req_ready``, ``dc_rsp_*``
     - 10.2 / 15.1 ps
     - 0

The arrivals count from the reference register of the partition's port delays and are read at the output
that drives the pin at the top, so the wire to the pin is left out. Shift mode read the same or up to
0.5 ps later. ``scan_en`` and ``thread_index`` are constant in both modes and keep 0, as do all outputs
(see hold repair).

The east pins of exu_exec take the top's port budget (650 ps in, 560 ps out) plus 100 ps for the top's
port buffer and wire across the margin, at both grades. In shift mode each partition port has 40% of the
period, as at the top. Partition inputs are driven by BUFx4_ASAP7_75t_L and partition outputs see 10 fF, as
at the top's ports. Each level's analysis applies the clock uncertainty on its own side.

``stop_load_error`` is in the writeback class because the thread must halt in the same cycle as the
release of the errored load. ``wb_hold`` is in it too, because it enters the ready check ahead of the
``cand_valid`` register. The ``evt_*`` data inputs are registered at the pins. ``evt_valid`` also
enables the event registers' clock gate, whose enable is timed against the gate's earlier clock, and its
path has the least margin of the registered inputs.

A partition output that the top sends to a die port without a register, such as ``fe_credit_*`` and
``fe_redirect_*`` from the threads and the ``dc_req_*`` outputs of exu_exec, is held by the top's port
budget as well as by the partition's share. The top's sign-off times these ports through the
partitions' timing views, which carry each partition's clock insertion, and flat timing times them
through the partitions' netlists.

The 900 MHz grade
~~~~~~~~~~~~~~~~~

Up to release 1.4 the shares were 27%, 45% and 23% with 5% margin on the issue loop, 55% and 45% on the
writeback and 20%, 60% and 20% on registered boundaries. The release 1.4 layouts were timed at 1.111 ns
with those shares before any change. Each level's worst slack per class, read against its share, gives
the part of the period that the class takes at that level (share less slack, the level's 35 ps of setup
uncertainty included).

.. list-table:: Release 1.4 layouts at 1.111 ns, slow corner, func mode
   :header-rows: 1

   * - class
     - level
     - old share
     - slack
     - taken
   * - issue loop out (``cand_*``)
     - exu_thread
     - 27%, 300.0 ps
     - +106.1 ps
     - 193.9 ps, 17.5%
   * - issue loop through the pick
     - exu_top
     - 45%, 500.0 ps
     - +161.4 ps
     - 338.6 ps, 30.5%
   * - issue loop in (``grant``)
     - exu_thread
     - 23%, 255.5 ps
     - -6.5 ps
     - 262.0 ps, 23.6%
   * - writeback out
     - exu_top
     - 55%, 611.1 ps
     - +216.1 ps
     - 395.0 ps, 35.6%
   * - writeback in
     - exu_thread
     - 45%, 500.0 ps
     - -21.9 ps
     - 521.9 ps, 47.0%
   * - registered in (thread, ``evt_valid`` to a clock gate)
     - exu_thread
     - 20%, 222.2 ps
     - +12.6 ps
     - 209.6 ps, 18.9%
   * - registered out (thread)
     - exu_thread
     - 20%, 222.2 ps
     - +44.1 ps
     - 178.1 ps, 16.0%
   * - registered in (exu_exec)
     - exu_exec
     - 20%, 222.2 ps
     - +49.4 ps
     - 172.8 ps, 15.6%
   * - registered out (exu_exec)
     - exu_exec
     - 20%, 222.2 ps
     - +72.8 ps
     - 149.4 ps, 13.4%
   * - operands to exu_exec
     - exu_top
     - 60%, 666.7 ps
     - +158.3 ps
     - 508.4 ps, 45.8%
   * - results from exu_exec
     - exu_top
     - 60%, 666.7 ps
     - +134.0 ps
     - 532.7 ps, 47.9%

The flat issue loop of release 1.4 had 303 ps of slack at 1.25 ns, 164 ps at 1.111 ns, so the loop itself
closes at 900 MHz with room. Its split did not: both thread inputs that failed end at the scoreboard's
``cand_valid`` register, which sits on an ungated branch of the thread's tree about 25 ps earlier than the
mean arrival of the thread's registers, most of which sit behind instruction-buffer clock gates. The port
budgets count from that mean, so the early capture costs the thread's input classes those 25 ps. The new
shares move 2% of the period from the thread's output share and 3% from the top to the thread's input,
5% of the writeback from the top to the thread, and 2% of each registered boundary from the top to each
partition. On the release 1.4 figures this leaves about +84 ps on the candidates, +128 ps at the top and
+49 ps on the grant, +34 ps on the writeback into the thread and +160 ps out of the top, and at least
+90 ps on the top's registered paths at 900 MHz. The 800 MHz configurations take the same shares.

The shares bound each level on its own. A level's share includes its own 35 ps of setup uncertainty,
its clock insertion and its OCV, so the three shares of a crossing path do not add up to the flat path,
and the grade is closed only when flat timing across the levels passes at 1.111 ns in both modes at SS,
TT and FF, and at 1.25 ns in func mode at SS and FF. The east inputs of exu_exec have absolute budgets at
both grades (750 ps in, 660 ps out), so the whole shortening of the period falls on exu_exec's side: at
1.111 ns its release 1.4 layout kept +42.2 ps on ``dc_req_ready`` and the top kept +89.5 ps on its
east ports.

Each level's cycle at 900 MHz goes to the clock uncertainty (35 ps setup, 70 ps on axi_clk), the OCV
derate of 5% on the clock paths that launch and capture do not share, the register's clock-to-output and
setup (about 75 ps and 15 to 25 ps at SS for the scan flops), and the logic. The thread's registers see
their clock about 170 to 200 ps after the thread's clock pin at SS and about 320 ps after the top's clock
port, the top's own registers about 320 to 350 ps after it and those of exu_exec about 140 to 150 ps after
its pin (release 1.4 clock reports). The shared trunk carries no derate, so OCV costs 5% of each branch
below it on either side. On the flat issue loop of release 1.5 these branches take 186 ps late and 157 ps
early below the top's last shared buffer, and the derates cost 17 ps.

Inside the partitions the worst release 1.4 paths at 1.111 ns were exu_exec's pipe 0 result
(``op_q`` to ``result_q``, -3.0 ps), its multiplier's last stage (+0.4 ps) and its divider step (+14.5 ps),
and the thread's scoreboard, instruction buffer and credit counter from ``grant`` (+17 to +20 ps). No RTL
change is planned for the grade. Synthesis, placement, repair and the eco stage aim at 1.111 ns for every
level, and SLVT stays within 32% of each level's cells (release 1.4: 12.9% in the thread, 10.9% in
exu_exec, 5.5% at the top).

Measured across the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget was checked on the flat design, the top's netlist with each partition's netlist and parasitics
under its instance, in func mode at SS, TT and FF and in shift mode at SS and FF. The register-file SRAMs
carry the derate of the thread's own constraints of the mode. The tables give, for each class of the port
budgets above, the worst slack of the paths through the class's pins over all instances of the
partition. A flat slack covers the whole path, so it is the margin left over both shares together. The
figures come from the final layouts of release 1.1 (``runs/release_1_1.rst``), under the shares of that
release. Those of release 1.5,
timed at 900 MHz in both modes at SS, TT and FF and at 800 MHz in func mode at SS and FF, and the worst
path of each class are listed in ``runs/flat_timing_boundaries.rst``.

.. list-table:: Worst flat slack of each boundary class in func mode, in ps
   :header-rows: 1

   * - class
     - budget (partition, outside)
     - setup, SS
     - hold, SS
     - setup, TT
     - hold, TT
     - setup, FF
     - hold, FF
   * - Issue loop out
     - 27% in, 73% out
     - 283.4
     - 176.4
     - 550.5
     - 117.1
     - 673.4
     - 83.2
   * - Issue loop in
     - 23% in, 77% out
     - 283.4
     - 234.4
     - 550.5
     - 169.3
     - 673.4
     - 133.5
   * - Writeback in
     - 45% in, 55% out
     - 238.1
     - 166.7
     - 522.7
     - 123.6
     - 678.8
     - 84.0
   * - Registered inputs of the thread
     - 20% in, 80% out
     - 266.3
     - 58.1
     - 392.5
     - 35.0
     - 464.5
     - 19.6
   * - Registered outputs of the thread
     - 20% in, 80% out
     - 172.9
     - 119.8
     - 312.9
     - 85.4
     - 389.0
     - 64.4
   * - Registered inputs of exu_exec
     - 20% in, 80% out
     - 297.1
     - 80.5
     - 539.9
     - 59.1
     - 576.6
     - 43.1
   * - Registered outputs of exu_exec
     - 20% in, 80% out
     - 125.9
     - 86.2
     - 436.7
     - 59.1
     - 504.3
     - 44.3
   * - East inputs of exu_exec
     - 40% in, 60% out
     - 126.0
     - 41.8
     - 244.6
     - 26.8
     - 311.4
     - 15.9
   * - East outputs of exu_exec
     - 47.2% in, 52.8% out
     - 414.1
     - 148.8
     - 495.4
     - 97.5
     - 536.7
     - 70.9

.. list-table:: Worst flat slack of each boundary class in shift mode, in ps
   :header-rows: 1

   * - class
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - Issue loop out
     - 9033.4
     - 176.4
     - 9423.4
     - 83.2
   * - Issue loop in
     - 9033.4
     - 234.4
     - 9423.4
     - 133.5
   * - Writeback in
     - 8988.1
     - 166.7
     - 9428.8
     - 84.0
   * - Registered inputs of the thread
     - 5514.4
     - 59.7
     - 5714.5
     - 19.6
   * - Registered outputs of the thread
     - 5621.2
     - 119.8
     - 5789.0
     - 64.4
   * - Registered inputs of exu_exec
     - 5728.5
     - 82.1
     - 5826.6
     - 43.1
   * - Registered outputs of exu_exec
     - 5656.2
     - 86.2
     - 5804.3
     - 44.3
   * - East inputs of exu_exec
     - 5524.1
     - 43.4
     - 5711.4
     - 15.9
   * - East outputs of exu_exec
     - 5726.0
     - 147.2
     - 5846.7
     - 70.9

Every class holds in both modes at every corner timed. The smallest margin is the hold of the east inputs
of exu_exec at FF, in both modes, which run from a port of the top through a few buffers to a register
just inside the partition. In shift mode each boundary has 40% of the 10 ns scan period on each side, so
setup is never close, and hold stays within 2 ps of func mode, since the same clock tree serves both. Writeback
paths that end at the register-file SRAMs rest on its typical-only model and are estimates.

Vt, layers and flow
-------------------

LVT is the base flavour for flops, clock buffers and logic. SLVT is used on critical paths, at most 32% of
the cells of each level. Synthesis runs per level with the partitions as black boxes at the top.
Floorplan, scan, power grid, placement, clock tree, routing and ECO stages are the project's own Tcl
scripts, and layouts pass between tools as DEF. The register-file macro has no GDS and stays a black box
in DRC and LVS. The tools that run each step are listed in ``tools/README.rst``.

Hold repair
-----------

Sign-off times hold with the 8 ps uncertainty of the constraints, so an end meets hold at 0 ps of slack.
Each stage of the flow pads hold by its own reading of the layout. Until release 1.7 the partitions'
tree stage read the placement's estimate; from release 1.8 the tree stage of every level reads its trial
global route, the route stage its global route, and the eco stage extracted wires. A stage's aim is the slack that it leaves at every end, and it has to cover what that
reading may show above sign-off. The aims of the top are derived here from the ends that release 1.6
padded (``make hold-measure`` on the release 1.6 build, figures in ``runs/release_1_7.rst``). For each end,
each stage's reading is set against the lower of sign-off's figure and that of the flat run on the full
netlists with sign-off's parasitics, at FF in both modes.

.. list-table:: stage reading less the lower of sign-off and flat, top, 1,402 padded ends not fed from a port, ps
   :header-rows: 1

   * - reading
     - mean
     - 99th percentile
     - most
   * - placement estimate, the kit's layer values (release 1.6)
     - +0.2
     - +8.2
     - +18.3
   * - placement estimate with the extraction rules
     - +0.8
     - +10.5
     - +23.8
   * - global route, the kit's layer values (release 1.6)
     - -2.0
     - +11.0
     - +15.4
   * - global route with the extraction rules
     - +0.5
     - +4.0
     - +7.1
   * - extraction (eco stage), the lower of its func and shift readings
     - +0.6
     - +2.1
     - +3.1

The readings below the lower figure matter as well. With the kit's layer values the global route read the
registers behind one clock trunk of the top 34 to 53 ps under sign-off, because it took that trunk's
stage at 60.1 ps where the extraction took 29.8 ps. The tree stage's trial route padded them with 177
buffers that sign-off did not need. With the extraction rules named, the estimates of the top's tree, route and eco
stages follow the extraction, and the same ends read 10.4 ps below to 0.3 ps above sign-off.

The aims of the top follow from the table:

* The tree stage does not pad on the placement's estimate, whose reading spreads up to 24 ps above
  sign-off. An aim there would either miss ends or pad most of them, so the top pads on the trial global
  route instead.
* The trial global route and the route stage aim at 5 ps, the 99th percentile of 4.0 ps and 1 ps of
  guard. The ends above it are left to the eco stage.
* The eco stage aims at 5 ps, the most of 3.1 ps and 2 ps of guard, because it is the last stage. Its
  reading of these ends is the same in both modes (+3.1 ps most and +2.1 ps 99th percentile), so one aim
  serves both.

The 88 ends fed from a port read 10.0 to 17.6 ps above the lower figure on global routes with the
extraction rules. That is the credit of 15 ps that the flow's constraints of release 1.6 gave the
minimum input delays, for a clock path that the router once left out. The eco stage, which read the
constraints as written, took these ends 2.4 to 4.4 ps below the lower figure, so the credit is taken
out and every stage reads the constraints as written.

The partitions' timing views carry no uncertainty of their own. On the ends fed from a partition,
sign-off on the views reads 0.6 to 8.5 ps more than the flat run, and the top's aims are measured against
the lower of the two.

The eco stage's slew round is fixed where its nets arise. In release 1.6 the route stage repaired no
slew, and 33 of the round's 50 nets were over its 290 ps aim on the route stage's global route already.
20 of the 50 ran 30 to 133 um on M2 and M3. The top's route stage now keeps nets whose pins span more
than 100 um to M4 to M7 and repairs the nets over 220 ps on its global route. On trial layouts the
extraction read nets over 180 ps at a median of 1.10 and a 90th percentile of 1.80 times their
global-route slew, and an aim of 220 ps left 1 to 6 nets to the eco stage, against 21 at 290 ps.

Partitions
~~~~~~~~~~

Until release 1.7 the partitions padded to 12 ps on the placement's estimate after the tree and on global
routes, and to 14 ps at the eco stage, with the kit's layer values in every estimate. Their aims are
derived in the same way from the ends that release 1.7 padded: 2,375 ends of exu_thread (3,239 buffers) and
1,113 of exu_exec (1,601), read by ``make hold-measure`` with ``MEASURE_LEVEL`` set to the partition, at FF
in both modes, against the lower of the partition's own sign-off figure and the flat run over every copy
of the partition. Figures and their run are in ``runs/release_1_8.rst``.

.. list-table:: stage reading less the lower of sign-off and flat, partitions, ps (mean / 99th percentile / most)
   :header-rows: 1

   * - reading
     - exu_thread, 2,021 ends not fed from a port
     - exu_thread, 350 ends fed from a port
     - exu_exec, 792 ends not fed from a port
     - exu_exec, 319 ends fed from a port
   * - placement estimate, the kit's layer values
     - -0.3 / +3.2 / +8.3
     - -0.9 / +6.7 / +13.6
     - -0.2 / +3.6 / +7.2
     - -4.0 / +4.1 / +19.1
   * - placement estimate with the extraction rules
     - -0.0 / +3.2 / +7.1
     - -1.7 / +3.3 / +6.6
     - +0.1 / +3.4 / +6.0
     - -3.2 / +2.1 / +8.3
   * - global route, the kit's layer values
     - -0.1 / +6.0 / +10.7
     - -3.9 / +6.2 / +7.7
     - +0.2 / +2.8 / +4.0
     - -1.7 / +1.8 / +6.5
   * - global route with the extraction rules
     - +0.2 / +2.9 / +4.0
     - -0.9 / +2.8 / +4.3
     - +0.2 / +2.3 / +3.2
     - -0.4 / +1.8 / +5.1
   * - extraction (eco stage), the lower of its func and shift readings
     - +0.5 / +1.5 / +2.4
     - -0.9 / +1.9 / +2.6
     - +0.4 / +1.2 / +1.6
     - -0.8 / -0.3 / -0.0

Four causes stood behind the partitions' buffers:

* The aims lay 9 to 11 ps above what the readings needed. 1,952 of the thread's buffers padded chain
  hops, whose sign-off slack less their padding was +7.7 ps on average: most of them met hold before
  they were padded.
* The minimum input delays of 0. The flat runs of releases 1.6 and 1.7 show the top delivering every
  partition input 10 to 105 ps after the reference register of the partition's port delays
  (``make port-measure``). 707 of the thread's buffers and 777 of exu_exec's padded registers fed from an
  input, and the 375 on the SRAMs' ``wdata_in`` pins padded paths from ``wb_data``.
* The SRAM inputs ask 50 ps of hold at every corner, and repair built it from BUFx2 and BUFx4: 4.4
  buffers on the average ``wdata_in`` path and up to 7, 332 of 375 of them behind the fan-out to the
  four copies. The kit's delay cells were barred by the dont-use pattern ``*xp*``.
* The kit's layer values in the estimates: the thread's global routes read 1% of the ends 6.0 ps or
  more above sign-off, against 2.9 ps with the extraction rules.

The fixes, each tried at the eco stage of the partitions before the top was rebuilt on them (trials in
``runs/runs.csv``):

* Every level's tree, route and eco stages estimate from the extraction rules, and no level pads on the
  placement's estimate. The tree stage pads on its trial global route.
* The trial global route and the route stage aim at 4 ps in the partitions: the 99th percentile of 2.9 ps
  (thread, not fed from a port; 2.8 ps fed from one, 2.3 and 1.8 ps in exu_exec) and 1 ps of guard.
  The top keeps 5 ps.
* The eco stage aims at 5 ps at every level: the most of 2.6 ps in the thread (1.6 ps in exu_exec) and
  2 ps of guard, as at the top. Both modes read the same.
* Hold repair alone may use the delay cells ``HB1xp67`` to ``HB4xp67``. The dont-use pattern stays for every
  other repair, and the detailed router and sign-off's DRC and LVS check their pin access.
* Each class of partition input takes a minimum input delay at least 10 ps below its earliest arrival in
  both flat runs, in steps of 5 ps, and keeps 0 where that leaves under 5 ps. The largest fall of a
  class's earliest arrival between the two releases was 2.8 ps. The classes are listed in the partition
  budgets above. The partitions' timing views carry the hold that each input then asks, so the top's
  sign-off, its hold repair and the flat runs check that the top delivers it.

exu_exec keeps its setup aim of 80 ps. At 60 ps its own area fell by more than the hold buffers' area,
but the top's setup at 800 MHz fell by 32.6 ps at its east input ``dc_req_ready``, whose requirement
exu_exec's timing view gives, because the path behind that pin kept less slack.

A clock for the SRAM column taken earlier in the tree, the chain order and the clock gates' leaves were
not changed. With the fixes above, each thread's SRAM inputs take 69 hold buffers and its chain hops 433
(figures in the run record).

Spare cells
-----------

Every level carries spare cells, so that a later change can be made in the metal layers alone. They
stand in groups of 14 cells and two tie cells, side by side in one row. The mix serves the logic most
likely to be patched: the AXI registers, counters and the pick and writeback steering at the top, the
scoreboard, CSRs and instruction-buffer control in the thread, and the pipe control in exu_exec. These
are registers behind small gates, selects and compares. The kit's library has no 2:1 multiplexer, so a
select is made of the AO22x1 and one of the inverters.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - use
   * - INVx2_ASAP7_75t_L
     - 2
     - inversion, select of the AO22
   * - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - enables and decodes
   * - AO21x1_ASAP7_75t_L, OA21x2_ASAP7_75t_L
     - 1 each
     - set and clear terms, gated enables
   * - AO22x1_ASAP7_75t_L
     - 1
     - 2:1 select
   * - XOR2x1_ASAP7_75t_L
     - 1
     - counter bit, compare, parity
   * - BUFx2_ASAP7_75t_L, BUFx6f_ASAP7_75t_L
     - 1 each
     - repeater, a stronger driver for a new load
   * - SDFHx1_ASAP7_75t_L
     - 2
     - a new state bit or pipeline stage
   * - TIELOx1_ASAP7_75t_L
     - 2
     - hold every input of the group low

The groups stand on a regular grid over each level's standard-cell area, with the SRAM column and its
halo, the partitions and the blockages as keep-outs. A region of the grid with less than 15% of its area
free holds no group. Each other region holds a group near its centre, and the regions that hold most of
the level's control registers take a second group at the mean position of those registers, so spares lie
closer together there. At the top the threads, the channels and the die margin form one keep-out, and the
grid covers the east column, where the top's own logic is placed.

.. list-table:: Spares per level
   :header-rows: 1

   * - level
     - grid
     - regions with a group
     - groups
     - spare cells with ties
     - share of the level's cells
   * - exu_thread
     - 3 x 3
     - 9
     - 12
     - 192
     - 1.1%
   * - exu_exec
     - 2 x 4
     - 8
     - 10
     - 160
     - 1.1%
   * - exu_top
     - 2 x 5 over the east column
     - 10
     - 11
     - 176
     - 0.9%

The spares are placed by a stage of their own after global placement and scan stitching, which finds the
regions, keep-outs and control registers in the database. Their inputs are tied through the group's tie
cells and their outputs are left open. The gates, tie cells and tie nets are dont_touch, so that repair,
resizing and buffer removal leave them. The spare flops are not, because the clock tree builder stops at
a dont_touch flop. Their clock pins are on the level's tree like any register, so a flop taken into use
has the clock and insertion delay of its neighbours and needs no new clock wire. Their D, SE and SI are
tied low and their outputs are open, so they are in no scan chain, and the scan chains and their
lengths are those of the design without spares. ``scripts/spare_list.tcl`` lists the spares of each level
with their positions and fails when a group is incomplete or a region of the grid holds no complete
group. ``make spares-bad`` removes one group from a copy of the exu_exec layout and expects that failure.

Verification
------------

The top's testbench drives the ports with models of the front end, the data cache and an AXI4-Lite
master, and checks every data-cache request, redirect and register read against the reference model. It
has twelve runs, named after their ``+test`` plusarg. Every run starts with both resets asserted together
for 9 cycles, and the resets run for 8. The sign-off command runs the bench on the RTL from zero register
contents and, for its gate-level check, on the synthesized and the final netlist from three random start
states and from all ones. ``make sim`` runs one run in the four-state simulator, where every register
starts unknown.

Resets are tested as the following table gives. Edge e and length L are those of the section on resets.
Edge a is the AXI edge after which the AXI master presents a transfer. With BREADY or RREADY high, the
transfer is accepted at edge a + 2, the core register is written or read in the core cycle that ends at
a + 4, and the response ends at a + 6. ``s_axi_aresetn`` changes only after an AXI edge, so it meets a
transfer at each AXI edge rather than at each core edge.

.. list-table:: Reset tests
   :header-rows: 1
   :widths: 16 42 42

   * - test
     - ``rst_n``
     - ``s_axi_aresetn``
   * - each reset alone
     - The resets run has 18 in its reset cases and 24 in its transfer sweep. The first_reads, axi and
       ecc runs have one each, and the load_error run one before each of its 12 cases, which also ends
       the halt of the thread that the case before stopped
     - The resets run has 9 in its reset cases and 24 in its transfer sweep
   * - in mid-traffic
     - Each reset case of the resets run waits up to 200 cycles for ops in flight and an outstanding
       load or store. The run counts the resets of each kind that began with ops in flight, with
       data-cache traffic and with an AXI transfer, and fails unless all three occur. The first_reads run
       resets once while its threads run
     - As for ``rst_n``, without the data-cache traffic. The model is not reset, so every request and
       redirect of the threads stays checked through the reset
   * - an access in the first cycle after the reset ends
     - In the resets run a read of ID presented from the first AXI edge at or after e + L, once with
       e + L on an AXI edge and once off it, must be accepted exactly at the third AXI edge after e + L.
       No access is possible on the west and east edges before the first credits, which are checked as
       given below
     - After each of the resets run's 27 resets of ``s_axi_aresetn``, alone and together, a read of ID is
       presented at the first AXI edge that samples it high and must end with OKAY and the ID value
   * - at the minimum length, alone
     - 4 cycles in every reset of ``rst_n`` alone after power-up. ``make bench-bad-short-core-reset`` fails
       the resets run with 3
     - 4 core cycles in every reset of ``s_axi_aresetn`` alone. ``make bench-bad-short-axi-reset`` fails
       the resets run with 2
   * - at the minimum length, together
     - The resets run starts with a power-up reset of 8 cycles with both released together. It has 9
       reset cases with ``rst_n`` for 4 cycles and ``s_axi_aresetn`` for 8, and 9 with ``rst_n`` for the
       8 cycles that force the divider and ``s_axi_aresetn`` released at the first AXI edge at least 3
       cycles later. Its transfer sweep has 24 resets of both for 4 cycles, released together, and 7 of
       both for 12 cycles, released up to 3 cycles apart in either order.
       ``make bench-bad-divider-force-late`` fails the power-up
     - the same resets
   * - from a random start state
     - The sign-off command's gate-level check runs every run on both netlists from three random start
       states and from all ones, which in the resets run meet the 8-cycle power-up reset. The four-state
       reset check on the routed netlists (``make reset-netlist``) first sets every scan flop of every
       level by shifting a seeded pattern (seeds 1 to 4) and then applies the resets as in the row below,
       to each level alone and to the top with its partitions
     - the same
   * - from an unknown start state
     - The four-state reset check (``make reset-check``) runs the RTL with no traffic from unknown
       contents. Both resets are asserted for 8 cycles and released 4 or 1 cycles apart in either order or
       together, then ``rst_n`` alone for 4 cycles. Every control output must be known in each cycle, every thread must return its
       clear credits, and ``axi_phase`` must alternate. ``make reset-netlist`` runs the same sequence on
       each level's RTL and routed netlist from unknown contents. The top's netlist fails there, as the
       section on resets explains, and is listed as a known miss
     - the same check, with ``s_axi_aresetn`` alone for 4 cycles and up to the next AXI edge
   * - in each cycle of a transfer between the clocks
     - The resets run starts a reset at each edge from a to a + 7 of an AXI write of INJECT_MASK_LO
       (AXI to core) and of an AXI read of it (core to AXI), alone and in both joint resets above at the
       odd edges. The transfer sweep starts its resets 0 to 11 cycles after a write of INJECT_MASK_LO or
       a read of ID is handed to the master, at a random AXI phase
     - The resets run has a reset first sampled at AXI edge a + 2, a + 4, a + 6 and a + 8 of the same
       write and read, alone and in both joint resets. The transfer sweep is as for ``rst_n``, with
       ``s_axi_aresetn`` changing after any core edge

Whenever checks are on, every run holds each reset to the port rules of the interface document:

* From edge e + 4 of ``rst_n`` until its first credits, a thread returns no credit, and no redirect or
  data-cache request leaves. Each thread's first credits, ``IBUF_DEPTH`` of them, come 32 to 40 cycles
  after edge e + L.
* No AXI ready output is high at an AXI edge from the second after edge e of ``rst_n`` to the second after
  edge e + L, nor from the first after the AXI edge that first samples ``s_axi_aresetn`` low to the second
  at or after the first core edge that samples it high.
* After ``s_axi_aresetn``, no write or read response comes before a new write or read is accepted.

The reset cases also check what each reset alone does. An AXI transfer under way during ``rst_n`` alone
ends with OKAY or SLVERR, and INJECT_MASK_LO holds its reset value after the reset. After
``s_axi_aresetn`` alone INJECT_MASK_LO keeps its old value, or the new one if the write was answered
or taken before the reset. A read
answered with OKAY returns the old value, or the reset value when ``rst_n`` took part.

``make bench-bad`` runs one bench run on each of the following faults, and fails unless that run stops with
the finding of the check that the fault is aimed at. Each patch is in ``tests/cases``.

.. list-table:: Faults that the bench must catch
   :header-rows: 1

   * - target
     - fault
     - run and finding
   * - ``bench-bad-halt-clears-operands``
     - a halt clears ``access_valid`` and ``data_valid`` (review row G2)
     - load_error: a store of an op picked up to the error shows the operands of an older op
   * - ``bench-bad-thread-reset-late``
     - the threads register ``rst_n`` once more
     - resets: a credit at edge e + 4
   * - ``bench-bad-ready-in-core-reset``
     - the AXI ready outputs ignore ``rst_n``
     - resets: a ready output high in the core reset
   * - ``bench-bad-mask-axi-reset``
     - ``s_axi_aresetn`` also resets the control registers
     - resets: INJECT_MASK_LO reads 0 after ``s_axi_aresetn`` alone
   * - ``bench-bad-ready-rise-late``
     - the ready outputs rise one AXI edge late after a reset
     - resets: the first read after ``rst_n`` is accepted late
   * - ``bench-bad-divider-force-late``
     - the divider is forced only after six cycles of the AXI logic's reset
     - resets: a valid output unknown after the 8-cycle power-up reset
   * - ``bench-bad-short-axi-reset``
     - ``s_axi_aresetn`` for 2 core cycles (``+reset_axi_cycles=1``)
     - resets: a write response after the reset for an abandoned write
   * - ``bench-bad-short-core-reset``
     - ``rst_n`` for 3 cycles (``+reset_core_cycles=3``)
     - resets: a stale credit at edge e + L

The top's testbench is a locked file of the sign-off configuration. The CSR reset values and the
AXI4-Lite register bits that the table does not name are therefore checked at the top's ports by a
bench of their own (``tests/exu_top_registers_tb.sv``, ``make registers-bench``), with the models of the
front end, the data cache and the AXI master. Each thread reads all eight CSRs before it writes any and
stores each value, writes the six writable ones, reads all eight again and stores them. It writes all ones
to mstatus and to the others values unlike their reset values, each other and the other phase's, with
bits 1:0 set. The bench compares every store with the CSR table, first after the power-up reset and then
after ``rst_n`` alone for 4 cycles. Over AXI the registers that the programs leave unchanged are read in
all 32 bits after each reset, and every register is read after each phase and after writes of all ones
(CONTROL without its clear bits and INJECT_CTRL without arm). The bench runs two-state from random register contents and four-state from unknown contents, and
both runs must pass. ``make registers-bad`` runs it on the following faults (patches in ``tests/cases``),
and fails unless each listed run stops with its finding.

.. list-table:: Faults that the register bench must catch
   :header-rows: 1

   * - target
     - fault
     - runs and finding
   * - ``registers-bad-inject_ctrl_reserved``
     - bit 3 of INJECT_CTRL reads 1
     - both runs: the first read of INJECT_CTRL after power-up
   * - ``registers-bad-mtval_reset``
     - the CSR reset leaves mtval unchanged
     - two-state: the first read of mtval after power-up. Four-state: ``dc_req_valid`` unknown when the
       store of that unknown value is due
   * - ``registers-bad-mtval_core_reset``
     - the same fault, with the first reads after power-up stored but not compared
       (``+power_up_unchecked``)
     - two-state: the first read of mtval after the core reset

Targets
-------

Measured on the release layouts (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - ``sustained_ipc`` (retired instructions per cycle, branch-free code on four threads, read from the
       retired counters over AXI)
     - 2.0 or more
     - 2.000
   * - ``operand_latency_max``
     - 6 or less, equal to ``operand_latency_min``
     - 5, equal
   * - ``load_request_latency_max``
     - 8 or less
     - 6
   * - cells as placed (exu_thread, exu_exec, exu_top)
     - 38,000, 42,000 and 26,000 at most
     - 16,933, 14,022 and 20,375
   * - static IR drop
     - 0.7% in each partition, 1.8% at the top
     - 0.18% (exu_thread), 0.21% (exu_exec), 0.88% (top)

The release 1.5 layouts carry both grades and are held to these as well. Their figures are in the
release 1.5 run record, and those of release 1.7, whose top was built anew, in its own.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
   * - setup at SS, func mode, both grades and every level
     - 0 or more with the specification's uncertainty
     - 800 MHz only: +25.5, +77.2 and +208.5 ps
   * - hold at FF, func and shift mode (exu_thread, exu_exec, exu_top)
     - 0 or more at sign-off and flat, each stage padding to its derived aim (hold repair), in place of
       the floor of release 1.4's figures, which kept the top's padding high
     - +11.9, +10.0 and +14.1 ps
   * - power at 800 MHz, typical corner, workload activity, 2 mW for each SRAM
     - 62.7 mW or less (the 900 MHz figure is recorded without a goal)
     - 58.5 mW
   * - the top's own cell area
     - 2,600 um2 or less
     - 2,468.0 um2
   * - SLVT share of each level's cells
     - 32% or less
     - 12.9%, 10.9% and 5.5%
   * - hold buffers added by the top's route stage
     - 400 or fewer, and no overflow after its repair
     - 76, none
   * - the top's hold buffers, all stages and the eco stage's (from release 1.7)
     - 900 and 100 or fewer
     - 487 at the eco stage (the total was not recorded)
   * - nets in the eco stage's slew round at the top (from release 1.7)
     - 10 or fewer, with the round's bound of 50
     - not counted
