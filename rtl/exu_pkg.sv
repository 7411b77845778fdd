package exu_pkg;

  // sizes
  localparam int NUM_THREADS = 4;
  localparam int XLEN        = 32;
  localparam int OP_W        = 80;
  localparam int IBUF_DEPTH  = 24;
  localparam int MRQ_DEPTH   = 8;
  localparam int CREDIT_W    = 5;
  localparam int ECC_W       = 39;
  localparam int RF_WORD_W   = 46;
  localparam int IMM_W       = 20;

  // op classes
  localparam logic [3:0] CLASS_ALU     = 4'd0;
  localparam logic [3:0] CLASS_SHIFT   = 4'd1;
  localparam logic [3:0] CLASS_LUI     = 4'd2;
  localparam logic [3:0] CLASS_AUIPC   = 4'd3;
  localparam logic [3:0] CLASS_BRANCH  = 4'd4;
  localparam logic [3:0] CLASS_JAL     = 4'd5;
  localparam logic [3:0] CLASS_JALR    = 4'd6;
  localparam logic [3:0] CLASS_LOAD    = 4'd7;
  localparam logic [3:0] CLASS_STORE   = 4'd8;
  localparam logic [3:0] CLASS_MUL     = 4'd9;
  localparam logic [3:0] CLASS_DIV     = 4'd10;
  localparam logic [3:0] CLASS_CLMUL   = 4'd11;
  localparam logic [3:0] CLASS_CSR     = 4'd12;
  localparam logic [3:0] CLASS_SYSTEM  = 4'd13;
  localparam logic [3:0] CLASS_ILLEGAL = 4'd14;

  // functions by class
  localparam logic [3:0] ALU_ADD  = 4'd0;
  localparam logic [3:0] ALU_SUB  = 4'd1;
  localparam logic [3:0] ALU_SLT  = 4'd2;
  localparam logic [3:0] ALU_SLTU = 4'd3;
  localparam logic [3:0] ALU_XOR  = 4'd4;
  localparam logic [3:0] ALU_OR   = 4'd5;
  localparam logic [3:0] ALU_AND  = 4'd6;

  localparam logic [3:0] SHIFT_SLL = 4'd0;
  localparam logic [3:0] SHIFT_SRL = 4'd1;
  localparam logic [3:0] SHIFT_SRA = 4'd2;

  localparam logic [3:0] BR_EQ  = 4'd0;
  localparam logic [3:0] BR_NE  = 4'd1;
  localparam logic [3:0] BR_LT  = 4'd4;
  localparam logic [3:0] BR_GE  = 4'd5;
  localparam logic [3:0] BR_LTU = 4'd6;
  localparam logic [3:0] BR_GEU = 4'd7;

  localparam logic [3:0] MEM_B  = 4'd0;
  localparam logic [3:0] MEM_H  = 4'd1;
  localparam logic [3:0] MEM_W  = 4'd2;
  localparam logic [3:0] MEM_BU = 4'd4;
  localparam logic [3:0] MEM_HU = 4'd5;

  localparam logic [3:0] MUL_MUL    = 4'd0;
  localparam logic [3:0] MUL_MULH   = 4'd1;
  localparam logic [3:0] MUL_MULHSU = 4'd2;
  localparam logic [3:0] MUL_MULHU  = 4'd3;

  localparam logic [3:0] DIV_DIV  = 4'd0;
  localparam logic [3:0] DIV_DIVU = 4'd1;
  localparam logic [3:0] DIV_REM  = 4'd2;
  localparam logic [3:0] DIV_REMU = 4'd3;

  localparam logic [3:0] CLMUL_CLMUL  = 4'd0;
  localparam logic [3:0] CLMUL_CLMULH = 4'd1;
  localparam logic [3:0] CLMUL_CLMULR = 4'd2;

  localparam logic [3:0] CSR_RW  = 4'd1;
  localparam logic [3:0] CSR_RS  = 4'd2;
  localparam logic [3:0] CSR_RC  = 4'd3;
  localparam logic [3:0] CSR_RWI = 4'd5;
  localparam logic [3:0] CSR_RSI = 4'd6;
  localparam logic [3:0] CSR_RCI = 4'd7;

  localparam logic [3:0] SYS_ECALL  = 4'd0;
  localparam logic [3:0] SYS_EBREAK = 4'd1;
  localparam logic [3:0] SYS_MRET   = 4'd2;
  localparam logic [3:0] SYS_FENCE  = 4'd3;

  // machine-mode CSR addresses
  localparam logic [11:0] CSR_MSTATUS  = 12'h300;
  localparam logic [11:0] CSR_MISA     = 12'h301;
  localparam logic [11:0] CSR_MTVEC    = 12'h305;
  localparam logic [11:0] CSR_MSCRATCH = 12'h340;
  localparam logic [11:0] CSR_MEPC     = 12'h341;
  localparam logic [11:0] CSR_MCAUSE   = 12'h342;
  localparam logic [11:0] CSR_MTVAL    = 12'h343;
  localparam logic [11:0] CSR_MHARTID  = 12'hF14;

  // trap causes
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_ECALL_M          = 4'd11;

  // events from execute to the thread
  localparam logic [2:0] EVT_REDIRECT = 3'd0;
  localparam logic [2:0] EVT_TRAP     = 3'd1;
  localparam logic [2:0] EVT_MRET     = 3'd2;
  localparam logic [2:0] EVT_CSR      = 3'd3;
  localparam logic [2:0] EVT_STOP_ECC = 3'd4;

  // stop causes in the status register
  localparam logic [1:0] STOP_NONE       = 2'd0;
  localparam logic [1:0] STOP_ECC        = 2'd1;
  localparam logic [1:0] STOP_LOAD_ERROR = 2'd2;

  // decoded op on the west link
  typedef struct packed {
    logic        link_epoch;
    logic [3:0]  op_class;
    logic [3:0]  func;
    logic        imm_sel;
    logic        uses_rs2;
    logic        uses_rs1;
    logic        writes_rd;
    logic [4:0]  rs2;
    logic [4:0]  rs1;
    logic [4:0]  rd;
    logic [19:0] imm;
    logic [31:0] pc;
  } fe_op_t;

  // issued op with operands, thread RD register to top crossbar
  typedef struct packed {
    logic [3:0]  op_class;
    logic [3:0]  func;
    logic        imm_sel;
    logic        uses_rs2;
    logic        uses_rs1;
    logic        writes_rd;
    logic [4:0]  rs2;
    logic [4:0]  rs1;
    logic [4:0]  rd;
    logic [19:0] imm;
    logic [31:0] pc;
    logic        epoch;
    logic        csr_illegal;
    logic        ecc_corr1;
    logic        ecc_fatal1;
    logic        ecc_corr2;
    logic        ecc_fatal2;
    logic [31:0] src1;
    logic [31:0] src2;
  } issue_t;

  // op at the execute input register, top BY stage to exu_exec
  typedef struct packed {
    logic        valid;
    logic [1:0]  tid;
    logic        epoch;
    logic        younger;
    logic [3:0]  op_class;
    logic [3:0]  func;
    logic        imm_sel;
    logic        writes_rd;
    logic [4:0]  rd;
    logic [19:0] imm;
    logic [31:0] pc;
    logic        csr_illegal;
    logic        ecc_fatal;
    logic [1:0]  ecc_corr;
    logic [31:0] src1;
    logic [31:0] src2;
  } ex_op_t;

  // result of one pipe at WB, exu_exec output register to top
  typedef struct packed {
    logic        valid;
    logic [1:0]  tid;
    logic        retire;
    logic        write;
    logic [4:0]  rd;
    logic [31:0] data;
    logic        evt_valid;
    logic [2:0]  evt_kind;
    logic [3:0]  evt_cause;
    logic [31:0] evt_data;
    logic [31:0] evt_pc;
    logic        var_release;
    logic        mrq_release;
    logic        div_cancel;
    logic [1:0]  ecc_corr;
    logic        ecc_fatal;
  } ex_result_t;

  // late result: multiplier, divider or load
  typedef struct packed {
    logic        valid;
    logic [1:0]  tid;
    logic [4:0]  rd;
    logic        error;
    logic [31:0] data;
  } late_result_t;

  localparam int FE_OP_W       = $bits(fe_op_t);
  localparam int ISSUE_W       = $bits(issue_t);
  localparam int EX_OP_W       = $bits(ex_op_t);
  localparam int EX_RESULT_W   = $bits(ex_result_t);
  localparam int LATE_RESULT_W = $bits(late_result_t);

endpackage
