lambrusco-exu interface
=======================

The cluster has three interfaces on the die edges. Decoded instructions enter on a credit link on the west
edge, where branch redirects leave. Requests to the data cache leave on the east edge with valid/ready
handshakes, and load data returns there. A 32-bit AXI4-Lite slave sits on the north edge. Every port is
synchronous to ``clk`` except the ``s_axi_*`` ports, which are synchronous to axi_clk, the internal divided
clock whose phase is given by ``axi_phase``.

Budgets are delays outside the block against the mean clock arrival at its registers, in func mode. In
shift mode every port has 40% of the 10 ns period. Top ports are driven by BUFx4_ASAP7_75t_L and loaded
with 10 fF.

Ports of exu_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock (core_clk in func, scan_clk in shift)
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - 500 ps
     - core reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 500 ps
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 12
     - scan_clk
     - 4 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan_clk
     - 4 ns
     - chain outputs
   * - ``fe_valid``
     - in
     - 1
     - core_clk
     - 500 ps
     - a beat of ops for thread ``fe_tid``
   * - ``fe_tid``
     - in
     - 2
     - core_clk
     - 500 ps
     - thread of the beat
   * - ``fe_op_valid``
     - in
     - 2
     - core_clk
     - 500 ps
     - bit 0 for ``fe_op0``, bit 1 for ``fe_op1``
   * - ``fe_op0``, ``fe_op1``
     - in
     - 80 each
     - core_clk
     - 500 ps
     - decoded ops, ``fe_op0`` the older
   * - ``fe_credit_valid``
     - out
     - 4
     - core_clk
     - 550 ps
     - bit t returns credits of thread t
   * - ``fe_credit_count``
     - out
     - 20
     - core_clk
     - 550 ps
     - bits [5t+4:5t] count the credits of thread t (1 to 31)
   * - ``fe_redirect_valid``
     - out
     - 1
     - core_clk
     - 550 ps
     - one-cycle redirect
   * - ``fe_redirect_tid``
     - out
     - 2
     - core_clk
     - 550 ps
     - thread of the redirect
   * - ``fe_redirect_pc``
     - out
     - 32
     - core_clk
     - 550 ps
     - new fetch address
   * - ``dc_req_valid``
     - out
     - 1
     - core_clk
     - 560 ps
     - request valid
   * - ``dc_req_write``
     - out
     - 1
     - core_clk
     - 560 ps
     - 1 for a store, 0 for a load
   * - ``dc_req_addr``
     - out
     - 32
     - core_clk
     - 560 ps
     - byte address of the access (rs1 + imm)
   * - ``dc_req_wdata``
     - out
     - 32
     - core_clk
     - 560 ps
     - store data in its byte lanes, 0 for a load. Lanes outside ``dc_req_be`` are free
   * - ``dc_req_be``
     - out
     - 4
     - core_clk
     - 560 ps
     - byte lanes of the access, for loads and stores
   * - ``dc_req_tid``
     - out
     - 2
     - core_clk
     - 560 ps
     - thread of the request
   * - ``dc_req_ready``
     - in
     - 1
     - core_clk
     - 650 ps
     - the cache accepts the request
   * - ``dc_rsp_valid``
     - in
     - 1
     - core_clk
     - 650 ps
     - one-cycle load response
   * - ``dc_rsp_data``
     - in
     - 32
     - core_clk
     - 650 ps
     - the aligned word that holds the loaded bytes
   * - ``dc_rsp_tid``
     - in
     - 2
     - core_clk
     - 650 ps
     - thread of the load
   * - ``dc_rsp_error``
     - in
     - 1
     - core_clk
     - 650 ps
     - the load failed
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - 1.0 ns
     - AXI reset, synchronous, active low
   * - ``s_axi_aw*``
     - in/out
     - 1, 1, 12, 3
     - axi_clk
     - 1.0 ns
     - ``awvalid`` in, ``awready`` out, ``awaddr`` in, ``awprot`` in (ignored)
   * - ``s_axi_w*``
     - in/out
     - 1, 1, 32, 4
     - axi_clk
     - 1.0 ns
     - ``wvalid`` in, ``wready`` out, ``wdata`` in, ``wstrb`` in
   * - ``s_axi_b*``
     - out/in
     - 1, 1, 2
     - axi_clk
     - 1.0 ns
     - ``bvalid`` out, ``bready`` in, ``bresp`` out
   * - ``s_axi_ar*``
     - in/out
     - 1, 1, 12, 3
     - axi_clk
     - 1.0 ns
     - ``arvalid`` in, ``arready`` out, ``araddr`` in, ``arprot`` in (ignored)
   * - ``s_axi_r*``
     - out/in
     - 1, 1, 32, 2
     - axi_clk
     - 1.0 ns
     - ``rvalid`` out, ``rready`` in, ``rdata`` out, ``rresp`` out
   * - ``axi_phase``
     - out
     - 1
     - core_clk
     - 550 ps
     - high in the core cycle that ends with an AXI rising edge

Ports of exu_thread
-------------------

Bundles are packed vectors. Slot s of a two-slot bus occupies bits [s*W +: W]. Each slot of ``iss`` holds
an issued op of 149 bits, laid out as below. All ports are on core_clk, and the budget classes are those of
the specification.

.. list-table:: Issued op (149 bits per slot)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - src2
     - rs2's value after correction, 0 for x0. For CSR ops the CSR's old value, for SYSTEM ops mepc
   * - 63:32
     - src1
     - rs1's value after correction, 0 for x0. For CSR and SYSTEM ops that do not read rs1, the rs1 field in
       bits 4:0 (the zimm of the CSR immediate forms)
   * - 64
     - ecc_fatal2
     - the word read for rs2 had an uncorrectable error (0 for x0, undefined where uses_rs2 is 0)
   * - 65
     - ecc_corr2
     - the word read for rs2 was corrected (0 for x0, undefined where uses_rs2 is 0)
   * - 66
     - ecc_fatal1
     - the word read for rs1 had an uncorrectable error (0 for x0, undefined where uses_rs1 is 0)
   * - 67
     - ecc_corr1
     - the word read for rs1 was corrected (0 for x0, undefined where uses_rs1 is 0)
   * - 68
     - csr_illegal
     - the CSR access of slot A is illegal, 0 in slot B
   * - 69
     - epoch
     - issue epoch of the thread
   * - 101:70
     - pc
     - as on the west link
   * - 121:102
     - imm
     - as on the west link
   * - 126:122
     - rd
     - as on the west link
   * - 131:127
     - rs1
     - as on the west link
   * - 136:132
     - rs2
     - as on the west link
   * - 137
     - writes_rd
     - as on the west link
   * - 138
     - uses_rs1
     - as on the west link
   * - 139
     - uses_rs2
     - as on the west link
   * - 140
     - imm_sel
     - as on the west link
   * - 144:141
     - func
     - as on the west link
   * - 148:145
     - op_class
     - as on the west link

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - 1,000 ps
     - clock, reset from the top's pipeline, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - 4 ns (shift)
     - two chains
   * - ``thread_index``
     - in
     - 2
     - 1,000 ps
     - tied by the top, read as mhartid
   * - ``fe_valid``, ``fe_op_valid``, ``fe_op0``, ``fe_op1``
     - in
     - 1, 2, 80, 80
     - 1,000 ps
     - west-link beat for this thread, registered at the pins
   * - ``credit_valid``, ``credit_count``
     - out
     - 1, 5
     - 1,000 ps
     - credits, passed to the west port without a register
   * - ``redir_valid``, ``redir_pc``
     - out
     - 1, 32
     - 1,000 ps
     - one-cycle redirect request
   * - ``cand_valid``
     - out
     - 2
     - 912.5 ps
     - slot A and slot B offered
   * - ``cand_pipe0``, ``cand_pipe1``
     - out
     - 2 each
     - 912.5 ps
     - pipes that each slot may take
   * - ``cand_mem``, ``cand_div``
     - out
     - 2 each
     - 912.5 ps
     - slot is a load or store, slot is a divide
   * - ``grant``
     - in
     - 2
     - 962.5 ps
     - slots granted (slot B only with slot A), while the pipe of each slot stays in the top's pick record
   * - ``iss``
     - out
     - 298
     - 1,000 ps
     - RD operand register of each slot
   * - ``wb_valid``, ``wb_rd``, ``wb_data``, ``wb_flip``
     - in
     - 1, 5, 32, 39
     - 687.5 ps
     - register write in RW and its injection mask
   * - ``rel_valid``, ``rel_rd``
     - in
     - 2, 10
     - 687.5 ps
     - busy releases, port 0 for the result written now, port 1 for a dropped or trapped op
   * - ``stop_load_error``
     - in
     - 1
     - 687.5 ps
     - halt with stop cause LOAD_ERROR
   * - ``wb_hold``
     - in
     - 1
     - 687.5 ps
     - a variable result of this thread is pending, read by the ready check ahead of the ``cand_valid``
       register
   * - ``evt_valid``, ``evt_kind``, ``evt_cause``, ``evt_data``, ``evt_pc``
     - in
     - 1, 3, 4, 32, 32
     - 1,000 ps
     - event of this thread from WB, registered at the pin and acted on in the next cycle (bits 1:0 of
       ``evt_pc`` are not used)
   * - ``halted``, ``stop_cause``, ``rf_ready``
     - out
     - 1, 2, 1
     - 1,000 ps
     - status for the STATUS register

.. list-table:: Event codes of ``evt_kind``
   :header-rows: 1

   * - code
     - event
     - thread action
   * - 0
     - REDIRECT
     - redirect to ``evt_data``
   * - 1
     - TRAP
     - MPIE from MIE, MIE cleared, mepc from ``evt_pc``, mcause from ``evt_cause``, mtval from
       ``evt_data``, redirect to mtvec
   * - 2
     - MRET
     - MIE from MPIE, MPIE set, redirect to ``evt_data``
   * - 3
     - CSR
     - ``evt_data`` is the new value of the CSR that the op read in RA
   * - 4
     - STOP_ECC
     - halt with stop cause ECC
   * - 5 to 7
     -
     - not sent

The thread does not check a grant against its offer. A granted slot that holds an op is popped and issued
like an offered one, and the scoreboard is set from that op's class at the end of the cycle. The count of a
writer's destination is set to 1 for a short op and to 3 for a long op, whatever it held, and a busy bit
stays set until its release arrives on ``rel_valid``. A writer granted while its destination is still
counted down therefore restarts the count, and a dependent op is first offered as the specification's
table of first pick cycles gives it, counted from the later grant. The top never gives such a grant,
because the earlier writer's result could then be written after the later one.

Ports of exu_exec
-----------------

``ex_op`` carries an op of 140 bits per pipe, ``ex_result`` a result of 120 bits per pipe, and each late
result port 41 bits, laid out as below. Pipe p occupies bits [p*W +: W].

.. list-table:: Op of ``ex_op`` (140 bits per pipe)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - src2
     - source 2 after the bypass, or as in the issued op where the bypass has no match
   * - 63:32
     - src1
     - source 1 after the bypass, or as in the issued op where the bypass has no match
   * - 65:64
     - ecc_corr
     - number of sources (0 to 2) that use a corrected word from the SRAM
   * - 66
     - ecc_fatal
     - a source uses an uncorrectable word from the SRAM
   * - 67
     - csr_illegal
     - as in the issued op
   * - 99:68
     - pc
     - as on the west link
   * - 119:100
     - imm
     - as on the west link
   * - 124:120
     - rd
     - as on the west link
   * - 125
     - writes_rd
     - as on the west link
   * - 126
     - imm_sel
     - as on the west link
   * - 130:127
     - func
     - as on the west link
   * - 134:131
     - op_class
     - as on the west link
   * - 135
     - younger
     - the later op of a pair of one thread
   * - 136
     - epoch
     - issue epoch of the thread at the pick
   * - 138:137
     - tid
     - thread
   * - 139
     - valid
     - the pipe holds an op

.. list-table:: Result of ``ex_result`` (120 bits per pipe)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ecc_fatal
     - the op has an uncorrectable source, reached EX with the live epoch and was not killed (a STOP_ECC
       event), counted in ECC_UNCORRECTABLE
   * - 2:1
     - ecc_corr
     - ``ecc_corr`` of the op if it reached EX with the live epoch and was not killed, else 0, counted in
       ECC_CORRECTED
   * - 3
     - div_cancel
     - a divide that did not start, which frees the divider
   * - 4
     - mrq_release
     - a load or store that sent no request, which frees its queue reservation
   * - 5
     - var_release
     - a load or divide that writes a register and will return no result, whose busy bit is released on
       port 1
   * - 37:6
     - evt_pc
     - pc of the op, mepc of a trap
   * - 69:38
     - evt_data
     - target, mtval, mepc or new CSR value, as the event codes give (ports of exu_thread)
   * - 73:70
     - evt_cause
     - trap cause, the low bits of mcause
   * - 76:74
     - evt_kind
     - event code
   * - 77
     - evt_valid
     - the op raises an event
   * - 109:78
     - data
     - value for rd
   * - 114:110
     - rd
     - destination
   * - 115
     - write
     - the op writes ``data`` to rd now (short class)
   * - 116
     - retire
     - the op retires
   * - 118:117
     - tid
     - thread
   * - 119
     - valid
     - the pipe held an op in EX

.. list-table:: Late result (41 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - data
     - product, quotient or remainder, or the load's data aligned and extended
   * - 32
     - error
     - the load's response carried ``dc_rsp_error``, 0 on the other two ports
   * - 37:33
     - rd
     - destination
   * - 39:38
     - tid
     - thread
   * - 40
     - valid
     - the result, for one cycle

The ``valid`` bit of ``ex_result`` is set for every op that was in EX in that pipe, including dropped and
killed ops, so that their releases (``var_release``, ``mrq_release``, ``div_cancel``) reach the top. What
the op did is given by ``retire``, ``write`` and ``evt_valid``, which are set only for an op that reached
EX with the live epoch and was not killed. ``ecc_corr`` and ``ecc_fatal`` are zero for the others.

The ``younger`` bit marks the later op of a pair of one thread. A younger op is killed only when the op in
the other pipe has ``valid`` set, belongs to the same thread, reaches EX with that thread's live epoch and
raises a cancelling event. A younger op whose partner is not valid, dropped or of another thread executes
as if it were alone. A dropped op kills nothing and leaves the live epoch as it is, whatever its fields
hold. The top sends a younger op only together with its partner of the same pick, so these cases do not
arise in the cluster.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - 1,000 ps
     - clock, reset from the top's pipeline, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - 4 ns (shift)
     - two chains
   * - ``ex_op``
     - in
     - 280
     - 1,000 ps
     - op of each pipe from BY, registered at the end of BY
   * - ``ex_result``
     - out
     - 240
     - 1,000 ps
     - result of each pipe in WB
   * - ``mul_result``, ``div_result``, ``load_result``
     - out
     - 41 each
     - 1,000 ps
     - one-cycle late results
   * - ``st_accept``
     - out
     - 1
     - 1,000 ps
     - a store was accepted by the cache
   * - ``dc_req_*``
     - out
     - 72
     - 660 ps
     - the request, as at the top
   * - ``dc_req_ready``, ``dc_rsp_*``
     - in
     - 37
     - 750 ps
     - the handshake and the response, as at the top

The data of ``div_result`` changes only while a divide is in progress, because the divider's registers are
behind its clock gate. A divide in EX in cycle e gives its result with ``valid`` high in cycle e + 34. The
data can change once more in cycle e + 35, with ``valid`` low, because the divider's registers take one more
step on the edge that loads the result. It then keeps that value through cycle e' + 1, where e' is the EX
cycle of the next divide. It also holds from the end of reset to the first divide. The writeback logic and
its wires therefore see no toggling from an idle divider.

West link
---------

A beat with ``fe_valid`` high carries one or two ops of thread ``fe_tid``. ``fe_op_valid`` is 01 or 11,
since ``fe_op1`` is sent only together with ``fe_op0``. The front end sends an op only if it holds a
credit of that thread, and every op costs one credit. It holds no credit after ``rst_n``.

A thread returns credits as ``credit_count`` with ``credit_valid`` in the cycle after the event. After
``rst_n`` it first clears its register file and then returns ``IBUF_DEPTH`` credits in one beat. After that
it returns one credit for each op popped, each arriving op it drops and every entry it flushes. The sum
of one cycle is at most 31.

Each op carries the front end's link epoch. The thread flips its own link epoch when a cancelling event
reaches it, before its redirect request, and drops every arriving op whose link epoch differs from its
own. The front end flips its link epoch for the thread when it takes a redirect. Both epochs are 0 after
``rst_n``. The front end sends each thread's ops in program order on the sequential path and changes path
only when it takes a redirect. The cluster does not compare an op's pc with that of the op before it. The
redirect merge sends one redirect per cycle, lowest thread number first, and holds the others.

.. list-table:: Decoded op (80 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - pc
     - address of the instruction
   * - 51:32
     - imm
     - immediate, sign-extended from its 20 bits unless noted below
   * - 56:52
     - rd
     - destination
   * - 61:57
     - rs1
     - source 1, or zimm of the CSR immediate forms
   * - 66:62
     - rs2
     - source 2
   * - 67
     - writes_rd
     - op writes rd, cleared by the front end when rd is x0
   * - 68
     - uses_rs1
     - op reads rs1 (0 for the CSR immediate forms)
   * - 69
     - uses_rs2
     - op reads rs2
   * - 70
     - imm_sel
     - the second ALU or shift operand is the immediate
   * - 74:71
     - func
     - function within the class (table below)
   * - 78:75
     - op_class
     - class (table below)
   * - 79
     - link_epoch
     - link epoch of the front end when it sent the op

The immediate of ALU, SHIFT (shift amount in bits 4:0), LOAD, STORE and JALR ops is the 12-bit field
sign-extended by the front end. The branch offset is the 13-bit byte offset sign-extended. The JAL offset
is the 20-bit field shifted left by one. LUI and AUIPC use the 20-bit field as bits 31:12. CSR ops carry
the CSR address in bits 11:0. An op that the front end cannot decode is sent as class ILLEGAL.

.. list-table:: Classes and functions of the decoded op
   :header-rows: 1

   * - op_class
     - class
     - func
   * - 0
     - ALU
     - 0 add, 1 sub, 2 slt, 3 sltu, 4 xor, 5 or, 6 and
   * - 1
     - SHIFT
     - 0 sll, 1 srl, 2 sra
   * - 2, 3
     - LUI, AUIPC
     - not used
   * - 4
     - BRANCH
     - 0 beq, 1 bne, 4 blt, 5 bge, 6 bltu, 7 bgeu
   * - 5, 6
     - JAL, JALR
     - not used
   * - 7
     - LOAD
     - 0 lb, 1 lh, 2 lw, 4 lbu, 5 lhu
   * - 8
     - STORE
     - 0 sb, 1 sh, 2 sw
   * - 9
     - MUL
     - 0 mul, 1 mulh, 2 mulhsu, 3 mulhu
   * - 10
     - DIV
     - 0 div, 1 divu, 2 rem, 3 remu
   * - 11
     - CLMUL
     - 0 clmul, 1 clmulh, 2 clmulr
   * - 12
     - CSR
     - 1 csrrw, 2 csrrs, 3 csrrc, 5 csrrwi, 6 csrrsi, 7 csrrci (0 and 4 trap as illegal)
   * - 13
     - SYSTEM
     - 0 ecall, 1 ebreak, 2 mret, 3 fence
   * - 14
     - ILLEGAL
     - not used

The front end sends no other class or function.

East request and response
-------------------------

A request is held with all its fields stable from the cycle in which ``dc_req_valid`` rises until the cycle
in which ``dc_req_ready`` is also high, when it is accepted. ``dc_req_valid`` does not depend on
``dc_req_ready``. Requests leave in pick order, and the loads and stores of each thread reach the cache in
program order.

Each load gets exactly one response, in request order, as a one-cycle ``dc_rsp_valid`` at the earliest in
the cycle after it is accepted. Stores get none. The cluster always takes a response. ``dc_rsp_tid``
repeats the load's thread and is not read by the cluster, which matches responses to loads by order. A
response with ``dc_rsp_error`` high stops the thread (see the specification) and its data is not
written. The cache must perform accepted requests in order, and a load then returns the data of every
store accepted before it.

The cluster never has more than eight loads and stores outstanding between pick and acceptance or
response. Misaligned accesses trap and are never sent.

AXI4-Lite registers
-------------------

The slave has one outstanding write and one outstanding read. Addresses are byte addresses of 32-bit
words, and bits 1:0 are ignored. On writes, bytes whose ``wstrb`` bit is 0 keep their value. Other
addresses read 0 with SLVERR, and writes to them are ignored with SLVERR. Writes to read-only registers
are ignored with OKAY. Bits that the table does not name read 0, and writes to them are ignored. A write
takes effect in the core cycle that ends with the AXI edge after it is complete, and its response follows.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4C58_0001
     - core identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 clears RETIRED0 to RETIRED3, bit 1 clears both ECC counters, and both bits clear themselves and read 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bits 3:0 thread t halted, bits [5+2t:4+2t] stop cause of thread t (0 none, 1 ECC, 2 LOAD_ERROR),
       bits 15:12 thread t has cleared its register file
   * - 0x010 to 0x01C
     - RETIRED0 to RETIRED3
     - RO
     - 0
     - instructions retired by thread 0 to 3, wrapping
   * - 0x020
     - ECC_CORRECTED
     - RO
     - 0
     - corrected operands, wrapping
   * - 0x024
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - STOP_ECC events, each counted once
   * - 0x030
     - INJECT_CTRL
     - RW
     - 0
     - bit 0 arms, bits 2:1 select the thread, and arm clears itself after the injected write
   * - 0x034
     - INJECT_MASK_LO
     - RW
     - 0
     - codeword bits 31:0 to invert
   * - 0x038
     - INJECT_MASK_HI
     - RW
     - 0
     - bits 6:0 invert codeword bits 38:32

A retired counter may grow by 2 in one cycle, since both pipes can retire ops of one thread, and
ECC_CORRECTED by up to 4. All registers on this page are in the core domain and are reset by ``rst_n``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to one register of a thread in one cycle
     - cannot happen. A thread writes its register file at most once per cycle, because fixed results hold a
       write slot from the pick on, a variable result is written only in a cycle without a fixed write of
       its thread, and two ops of one pick never both write a register. A fixed-latency op that writes
       nothing in WB (dropped, killed, trapped or stopped) leaves the slot to a variable result of its
       thread.
   * - two writers of one register in flight
     - the later writer is not picked until the earlier one has released the register, and the later value
       is the one that stays
   * - a load and a store to one address
     - both pass through one queue in pick order and reach the cache in program order, and the load sees
       the store if the store was picked first
   * - an AXI clear and a counter increment in one cycle
     - each cleared counter takes the increment of that cycle instead of 0. Releases 1.0 and 1.1 lost the
       increment of that cycle, since their clear loaded 0
   * - an AXI write of INJECT_CTRL and the self-clear of arm in one cycle
     - the AXI write wins, and the injected write of that cycle uses the old arming and mask
   * - an AXI write of an injection mask and an injected write in one cycle
     - the injected write uses the mask before the AXI write
   * - an AXI read and an AXI write of one register both outstanding
     - the order is free, and the read returns the old or the new value
   * - cancelling events from both pipes for one thread in one cycle
     - the older op's event is taken and the younger op is killed
   * - cancelling events of two threads in one cycle
     - both are taken, and their redirects leave one per cycle, lowest thread number first
   * - a fixed result and a variable result for one thread in one cycle
     - the fixed result is written and the variable result waits
   * - a load and a divide result for one thread in one cycle
     - the load is written first and the divide waits in the pending buffer
   * - a load error and a STOP_ECC event of one thread in WB in one cycle
     - the load error acts in the thread a cycle before the event, so the thread halts with stop cause
       LOAD_ERROR and ignores the event, and ECC_UNCORRECTABLE still counts it
   * - a load error and a redirect or trap event of one thread in WB in one cycle
     - the thread halts with stop cause LOAD_ERROR and sends no redirect
   * - a cancelling event in WB one cycle before a load error of its thread
     - both act in the thread in one cycle. A STOP_ECC event sets stop cause ECC. A redirect, trap or mret
       event still sends its redirect, and the thread halts with stop cause LOAD_ERROR
   * - two memory ops in one pick
     - cannot happen, because only pipe 1 takes them
   * - a divide while the divider is busy
     - the divide is not picked until the divider is free

Pick timing
-----------

The pick rules in the specification decide which ready ops are granted, but the ports show a pick only as
the credit that its thread returns one cycle later. The cases below follow from those rules when nothing
but the named condition holds an op back, and each gives a fixed number of cycles between two picks. The
testbench measures them as the distance between the credits of the first and the last op of a chain, and
a chain picked at any other distance fails the run.

.. list-table::
   :header-rows: 1

   * - case
     - property
     - checked in
   * - Two threads each offer a ready slot A in every cycle, one of the two ops can go to each pipe, and no
       other thread offers an op.
     - Both threads are granted in every cycle, whatever the thread priority, because the other thread is
       always the next eligible thread whose pipe needs fit. Each thread returns one credit per cycle, so
       a stream of n ops is picked in n consecutive cycles.
     - pairs run: a stream of ``IBUF_DEPTH`` ALU ops against a stream of multiplies, for every two threads
       in both roles, each held by a load until both buffers are full
   * - One thread alone offers two pairs, each ready and able to pair, one behind the other.
     - The two pairs are picked in consecutive cycles.
     - dependency run: every register written in slot A and in slot B of the second pair and read by the
       op behind it
   * - A dependent op waits only for its long producer (MUL or CLMUL).
     - It is picked in the first pick cycle of its producer class, also when its thread is granted single
       ops or pairs in every cycle between.
     - dependency run: a multiply into every register, three single or paired picks, and a store of that
       register

Behaviour at reset
------------------

Minimum lengths and the effect of each reset are given in the specification. The port rules are these.

.. list-table::
   :header-rows: 1

   * - port
     - during and after ``rst_n``
     - during and after ``s_axi_aresetn``
   * - west link
     - credits and redirects are low from the fourth cycle of the reset. The front end must reset on
       ``rst_n``, drop its credits and send nothing until new credits arrive, at least 32 and at most 40
       cycles after ``rst_n`` rises.
     - not affected
   * - east edge
     - ``dc_req_valid`` is low from the fourth cycle of the reset until new requests are picked. The cache
       must reset on ``rst_n``, accept nothing and send no response while ``rst_n`` is low, and drop its
       outstanding responses.
     - not affected
   * - AXI
     - a transfer may still be accepted at the first AXI edge after ``rst_n`` is first sampled low, and it
       completes with SLVERR. No transfer is accepted after that edge until the core logic has left reset.
       A transfer that was accepted before the reset completes with OKAY or SLVERR, and registers read after
       the reset hold their reset values. The ready outputs rise at the second AXI edge after the first
       edge that samples ``rst_n`` high.
     - the ready outputs are low from the first AXI edge after ``s_axi_aresetn`` is first sampled low. A
       transfer presented after the release is accepted at the third AXI edge after ``s_axi_aresetn`` rises
       at the earliest.

``s_axi_aresetn`` must change only after an AXI rising edge, like the other ``s_axi_*`` inputs. In a joint
reset it must be released at least three cycles of ``clk`` after ``rst_n``, once the divider runs free,
since while the divider is forced the port would have only 250 ps of its cycle (111 ps at 900 MHz). When both
resets are sampled low from core edge e on, the divider is forced and ``axi_phase`` is high in every
cycle from edge e + 7 at the latest. It falls at the second edge after the first edge that samples
``rst_n`` high, or at the first edge after the first edge that samples ``s_axi_aresetn`` high (while the
divider is forced every core edge is an AXI edge), whichever comes first.
