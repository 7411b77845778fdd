module exu_pipe
  import exu_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  ex_op_t      op,
  input  logic [3:0]  live_epoch,
  input  logic        partner_live,
  input  logic [1:0]  partner_tid,
  input  logic        partner_cancel,
  output logic        live,
  output logic        cancel,
  output logic        epoch_flip,
  output logic        unit_start,
  output logic [31:0] request_address,
  output logic [3:0]  request_byte_enable,
  output logic [31:0] request_data,
  output ex_result_t  result
);

  logic        is_long;
  logic        is_divide;
  logic        is_memory;
  logic        is_load;
  logic        illegal;
  logic        killed;
  logic        executed;
  logic        active;
  logic        misaligned;
  logic        long_start;
  logic        request;
  logic [31:0] operand_b;
  logic [31:0] alu_result;
  logic [31:0] shift_result;
  logic        taken;
  logic [31:0] target;
  logic [31:0] link;
  logic [31:0] csr_value;
  logic [31:0] data;
  logic        raise;
  logic        trap;
  logic [2:0]  event_kind;
  logic [3:0]  event_cause;
  logic [31:0] event_data;
  logic        fixed_write;

  // classes this pipe takes
  assign is_long = PIPE == 0 && (op.op_class == CLASS_MUL || op.op_class == CLASS_CLMUL || op.op_class == CLASS_DIV);
  assign is_divide = PIPE == 0 && op.op_class == CLASS_DIV;
  assign is_memory = PIPE == 1 && (op.op_class == CLASS_LOAD || op.op_class == CLASS_STORE);
  assign is_load = PIPE == 1 && op.op_class == CLASS_LOAD;
  assign illegal = op.op_class == CLASS_ILLEGAL || op.csr_illegal;

  // units
  assign operand_b = op.imm_sel ? {{12{op.imm[19]}}, op.imm} : op.src2;

  exu_alu u_alu (
    .func      (op.func),
    .operand_a (op.src1),
    .operand_b (operand_b),
    .result    (alu_result)
  );

  exu_shifter u_shifter (
    .func   (op.func),
    .value  (op.src1),
    .amount (operand_b[4:0]),
    .result (shift_result)
  );

  exu_branch u_branch (
    .op_class (op.op_class),
    .func     (op.func[2:0]),
    .pc       (op.pc),
    .imm      (op.imm),
    .src1     (op.src1),
    .src2     (op.src2),
    .taken    (taken),
    .target   (target),
    .link     (link)
  );

  if (PIPE == 1) begin : g_address
    exu_address u_address (
      .func        (op.func[1:0]),
      .base        (op.src1),
      .imm         (op.imm),
      .store_value (op.src2),
      .address     (request_address),
      .misaligned  (misaligned),
      .byte_enable (request_byte_enable),
      .write_data  (request_data)
    );
  end else begin : g_no_address
    assign request_address = '0;
    assign misaligned = 1'b0;
    assign request_byte_enable = '0;
    assign request_data = '0;
  end

  // the thread supplies the old csr value as src2 and the zimm of the i forms as src1
  always_comb begin
    case (op.func[1:0])
      2'b10:   csr_value = op.src2 | op.src1;
      2'b11:   csr_value = op.src2 & ~op.src1;
      default: csr_value = op.src1;
    endcase
  end

  // value for rd
  always_comb begin
    case (op.op_class)
      CLASS_SHIFT: data = shift_result;
      CLASS_LUI:   data = {op.imm, 12'b0};
      CLASS_AUIPC: data = target;
      CLASS_JAL:   data = link;
      CLASS_JALR:  data = link;
      CLASS_CSR:   data = op.src2;
      default:     data = alu_result;
    endcase
  end

  assign fixed_write = op.op_class == CLASS_ALU || op.op_class == CLASS_SHIFT || op.op_class == CLASS_LUI || op.op_class == CLASS_AUIPC || op.op_class == CLASS_JAL || op.op_class == CLASS_JALR || op.op_class == CLASS_CSR;

  // events
  always_comb begin
    raise = 1'b0;
    trap = 1'b0;
    event_kind = EVT_REDIRECT;
    event_cause = '0;
    event_data = target;
    if (op.ecc_fatal) begin
      raise = 1'b1;
      event_kind = EVT_STOP_ECC;
      event_data = '0;
    end else if (illegal) begin
      raise = 1'b1;
      trap = 1'b1;
      event_kind = EVT_TRAP;
      event_cause = CAUSE_ILLEGAL;
      event_data = '0;
    end else begin
      case (op.op_class)
        CLASS_SYSTEM: begin
          raise = op.func != SYS_FENCE;
          trap = op.func == SYS_ECALL || op.func == SYS_EBREAK;
          event_kind = (op.func == SYS_MRET) ? EVT_MRET : EVT_TRAP;
          event_cause = (op.func == SYS_ECALL) ? CAUSE_ECALL_M : CAUSE_BREAKPOINT;
          case (op.func)
            SYS_EBREAK: event_data = op.pc;
            SYS_MRET:   event_data = op.src2;
            default:    event_data = '0;
          endcase
        end
        CLASS_BRANCH, CLASS_JAL, CLASS_JALR: begin
          raise = taken;
          trap = taken && target[1];
          event_kind = target[1] ? EVT_TRAP : EVT_REDIRECT;
          event_cause = CAUSE_FETCH_MISALIGNED;
        end
        CLASS_LOAD, CLASS_STORE: begin
          raise = is_memory && misaligned;
          trap = is_memory && misaligned;
          event_kind = EVT_TRAP;
          event_cause = is_load ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
          event_data = request_address;
        end
        CLASS_CSR: begin
          raise = 1'b1;
          event_kind = EVT_CSR;
          event_data = csr_value;
        end
        default: begin
        end
      endcase
    end
  end

  // cancel is kept apart from the event mux and ignores the target alignment,
  // because it kills the younger op of the other pipe within this cycle
  assign cancel = op.ecc_fatal || illegal || (op.op_class == CLASS_SYSTEM && op.func != SYS_FENCE) || taken || (is_memory && misaligned);

  // epoch check, and the kill by the older op of the pair
  assign live = op.valid && op.epoch == live_epoch[op.tid];
  assign killed = live && partner_live && op.tid == partner_tid && op.younger && partner_cancel;

  // disposal
  assign executed = live && !killed;
  assign epoch_flip = executed && cancel;
  assign active = executed && !op.ecc_fatal;
  // multiplier and divider in pipe 0, request queue in pipe 1
  assign long_start = active && is_long && op.writes_rd;
  assign request = active && is_memory && !misaligned;
  assign unit_start = long_start || request;

  always_comb begin
    result.valid = op.valid;
    result.tid = op.tid;
    result.retire = executed && !trap && !op.ecc_fatal;
    result.write = active && !trap && op.writes_rd && fixed_write;
    result.rd = op.rd;
    result.data = data;
    result.evt_valid = executed && raise;
    result.evt_kind = event_kind;
    result.evt_cause = event_cause;
    result.evt_data = event_data;
    result.evt_pc = op.pc;
    result.var_release = op.valid && op.writes_rd && ((is_load && !request) || (is_divide && !long_start));
    result.mrq_release = op.valid && is_memory && !request;
    result.div_cancel = op.valid && is_divide && !long_start;
    result.ecc_corr = executed ? op.ecc_corr : 2'b00;
    result.ecc_fatal = executed && op.ecc_fatal;
  end

endmodule
