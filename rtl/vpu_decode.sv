// Decoder of one thread. It takes the next instruction of its core port,
// keeps the thread's vl and vill, answers vset* itself and turns every other
// legal instruction into broadcast fields, held in one decoded register until
// the broadcast arbiter takes it. Illegal instructions are dropped here and
// raise the thread's illegal pulse.
module vpu_decode
  import vpu_pkg::*;
(
  input  logic              vclk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Core port head
  input  logic              head_valid,
  input  logic [31:0]       head_instr,
  input  logic [63:0]       head_scalar,
  output logic              head_take,

  // Decoded register: broadcast fields 28:2, the vl, and the operand or base address with its stride
  output logic              op_valid,
  output logic [28:2]       op_control,
  output logic              op_memory,
  output logic              op_store,
  output logic [6:0]        op_vl,
  output logic [31:0]       op_operand,
  output logic [31:0]       op_stride,
  output logic              op_range_exact,
  output logic [12:0]       op_range_end,
  input  logic              op_taken,

  // Result queue reservation
  input  logic              result_space,
  output logic              result_reserve,
  output logic              result_filled,
  output logic              result_boxed,
  output logic [31:0]       result_data,

  // Events
  output logic              illegal,
  output logic              memory_dropped
);

  localparam logic [6:0] OPCODE_OP_V = 7'b1010111;
  localparam logic [6:0] OPCODE_LOAD_FP = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;

  localparam logic [2:0] OPIVV = 3'b000;
  localparam logic [2:0] OPFVV = 3'b001;
  localparam logic [2:0] OPMVV = 3'b010;
  localparam logic [2:0] OPIVI = 3'b011;
  localparam logic [2:0] OPIVX = 3'b100;
  localparam logic [2:0] OPFVF = 3'b101;
  localparam logic [2:0] OPMVX = 3'b110;
  localparam logic [2:0] OPCFG = 3'b111;

  // Thread state
  logic        vill;
  logic [6:0]  vl;

  // Instruction fields
  logic [6:0]  opcode;
  logic [4:0]  vd;
  logic [2:0]  funct3;
  logic [4:0]  rs1;
  logic [4:0]  vs2;
  logic        vm;
  logic [5:0]  funct6;
  logic [31:0] simm5;

  assign opcode = head_instr[6:0];
  assign vd = head_instr[11:7];
  assign funct3 = head_instr[14:12];
  assign rs1 = head_instr[19:15];
  assign vs2 = head_instr[24:20];
  assign vm = head_instr[25];
  assign funct6 = head_instr[31:26];
  assign simm5 = {{27{rs1[4]}}, rs1};

  logic is_op_v;
  logic is_load;
  logic is_store;
  logic is_config;

  assign is_op_v = opcode == OPCODE_OP_V;
  assign is_load = opcode == OPCODE_LOAD_FP;
  assign is_store = opcode == OPCODE_STORE_FP;
  assign is_config = is_op_v && funct3 == OPCFG;

  // Configuration
  logic        form_vsetvli;
  logic        form_vsetivli;
  logic        form_vsetvl;
  logic        config_legal;
  logic [5:0]  vtype_format;
  logic [23:0] vtype_reserved;
  logic        vtype_legal;
  logic [31:0] avl;
  logic        avl_is_vlmax;
  logic        keep_vl;
  logic [6:0]  avl_vl;
  logic [6:0]  config_vl;

  assign form_vsetvli = !head_instr[31];
  assign form_vsetivli = head_instr[31:30] == 2'b11;
  assign form_vsetvl = head_instr[31:25] == 7'b1000000;
  assign config_legal = is_config && (form_vsetvli || form_vsetivli || form_vsetvl);

  // vta and vma (bits 7:6) are accepted and have no effect
  always_comb begin
    vtype_format = head_instr[25:20];
    if (form_vsetvli) begin
      vtype_reserved = {21'd0, head_instr[30:28]};
    end else if (form_vsetivli) begin
      vtype_reserved = {22'd0, head_instr[29:28]};
    end else begin
      vtype_format = head_scalar[37:32];
      vtype_reserved = head_scalar[63:40];
    end
  end

  // SEW 32 and LMUL 1 only
  assign vtype_legal = vtype_format == 6'b010000 && vtype_reserved == 24'd0;

  assign avl = form_vsetivli ? {27'd0, rs1} : head_scalar[31:0];
  assign avl_is_vlmax = !form_vsetivli && rs1 == 5'd0 && vd != 5'd0;
  assign keep_vl = !form_vsetivli && rs1 == 5'd0 && vd == 5'd0;
  assign avl_vl = (avl_is_vlmax || avl[31:6] != 26'd0) ? 7'(VLMAX) : {1'b0, avl[5:0]};

  always_comb begin
    if (!vtype_legal) begin
      config_vl = 7'd0;
    end else if (keep_vl) begin
      config_vl = vl;
    end else begin
      config_vl = avl_vl;
    end
  end

  // Arithmetic
  logic       form_vv;
  logic       form_vi;
  logic       arith_legal;
  logic [1:0] arith_unit;
  logic [4:0] arith_func;
  logic       arith_rd_vs2;
  logic       arith_rd_vd;
  logic       move_to_core;

  assign form_vv = funct3 == OPIVV || funct3 == OPFVV || funct3 == OPMVV;
  assign form_vi = funct3 == OPIVI;

  // vmv.x.s and vfmv.f.s expect a result even when they are dropped
  assign move_to_core = is_op_v && funct6 == 6'b010000 && rs1 == 5'd0 && (funct3 == OPMVV || funct3 == OPFVV);

  always_comb begin
    arith_legal = 1'b0;
    arith_unit = UNIT_ALU;
    arith_func = ALU_ADD;
    arith_rd_vs2 = 1'b1;
    arith_rd_vd = 1'b0;

    case (funct3)
      OPIVV, OPIVX, OPIVI: begin
        case (funct6)
          6'b000000: begin
            arith_legal = 1'b1;
            arith_func = ALU_ADD;
          end
          6'b000010: begin
            arith_legal = !form_vi;
            arith_func = ALU_SUB;
          end
          6'b000011: begin
            arith_legal = funct3 != OPIVV;
            arith_func = ALU_RSUB;
          end
          6'b000100: begin
            arith_legal = !form_vi;
            arith_func = ALU_MINU;
          end
          6'b000101: begin
            arith_legal = !form_vi;
            arith_func = ALU_MIN;
          end
          6'b000110: begin
            arith_legal = !form_vi;
            arith_func = ALU_MAXU;
          end
          6'b000111: begin
            arith_legal = !form_vi;
            arith_func = ALU_MAX;
          end
          6'b001001: begin
            arith_legal = 1'b1;
            arith_func = ALU_AND;
          end
          6'b001010: begin
            arith_legal = 1'b1;
            arith_func = ALU_OR;
          end
          6'b001011: begin
            arith_legal = 1'b1;
            arith_func = ALU_XOR;
          end
          6'b100101: begin
            arith_legal = 1'b1;
            arith_func = ALU_SLL;
          end
          6'b101000: begin
            arith_legal = 1'b1;
            arith_func = ALU_SRL;
          end
          6'b101001: begin
            arith_legal = 1'b1;
            arith_func = ALU_SRA;
          end
          6'b010111: begin
            arith_legal = vs2 == 5'd0;
            arith_func = ALU_MV;
            arith_rd_vs2 = 1'b0;
          end
          default: begin
            arith_legal = 1'b0;
          end
        endcase
      end

      OPMVV, OPMVX: begin
        case (funct6)
          6'b100101: begin
            arith_legal = 1'b1;
            arith_func = ALU_MUL;
          end
          6'b100111: begin
            arith_legal = 1'b1;
            arith_func = ALU_MULH;
          end
          6'b100100: begin
            arith_legal = 1'b1;
            arith_func = ALU_MULHU;
          end
          6'b100110: begin
            arith_legal = 1'b1;
            arith_func = ALU_MULHSU;
          end
          6'b101101: begin
            arith_legal = 1'b1;
            arith_func = ALU_MACC;
            arith_rd_vd = 1'b1;
          end
          6'b101111: begin
            arith_legal = 1'b1;
            arith_func = ALU_NMSAC;
            arith_rd_vd = 1'b1;
          end
          6'b010000: begin
            arith_legal = funct3 == OPMVV && rs1 == 5'd0;
            arith_func = ALU_MV;
            arith_rd_vs2 = 1'b0;
          end
          default: begin
            arith_legal = 1'b0;
          end
        endcase
      end

      OPFVV, OPFVF: begin
        arith_unit = UNIT_FMA;
        case (funct6)
          6'b000000: begin
            arith_legal = 1'b1;
            arith_func = FMA_FADD;
          end
          6'b000010: begin
            arith_legal = 1'b1;
            arith_func = FMA_FSUB;
          end
          6'b100111: begin
            arith_legal = funct3 == OPFVF;
            arith_func = FMA_FRSUB;
          end
          6'b100100: begin
            arith_legal = 1'b1;
            arith_func = FMA_FMUL;
          end
          6'b101100: begin
            arith_legal = 1'b1;
            arith_func = FMA_FMACC;
            arith_rd_vd = 1'b1;
          end
          6'b101101: begin
            arith_legal = 1'b1;
            arith_func = FMA_FNMACC;
            arith_rd_vd = 1'b1;
          end
          6'b101110: begin
            arith_legal = 1'b1;
            arith_func = FMA_FMSAC;
            arith_rd_vd = 1'b1;
          end
          6'b101111: begin
            arith_legal = 1'b1;
            arith_func = FMA_FNMSAC;
            arith_rd_vd = 1'b1;
          end
          6'b000100: begin
            arith_legal = 1'b1;
            arith_func = FMA_FMIN;
          end
          6'b000110: begin
            arith_legal = 1'b1;
            arith_func = FMA_FMAX;
          end
          6'b001000: begin
            arith_legal = 1'b1;
            arith_func = FMA_FSGNJ;
          end
          6'b001001: begin
            arith_legal = 1'b1;
            arith_func = FMA_FSGNJN;
          end
          6'b001010: begin
            arith_legal = 1'b1;
            arith_func = FMA_FSGNJX;
          end
          6'b010111: begin
            arith_legal = funct3 == OPFVF && vs2 == 5'd0;
            arith_func = FMA_FMV;
            arith_rd_vs2 = 1'b0;
          end
          // vfmv.f.s goes to the ALU as a plain move
          6'b010000: begin
            arith_legal = funct3 == OPFVV && rs1 == 5'd0;
            arith_unit = UNIT_ALU;
            arith_func = ALU_MV;
            arith_rd_vs2 = 1'b0;
          end
          default: begin
            arith_legal = 1'b0;
          end
        endcase
      end

      default: begin
        arith_legal = 1'b0;
      end
    endcase
  end

  // Memory
  logic [2:0] nf;
  logic       mew;
  logic [1:0] mop;
  logic [2:0] width;
  logic       memory_legal;
  logic [1:0] memory_mode;
  logic [31:0] memory_stride;

  assign nf = head_instr[31:29];
  assign mew = head_instr[28];
  assign mop = head_instr[27:26];
  assign width = head_instr[14:12];

  // Unit stride needs lumop and sumop 0, and vsoxei32 is not supported
  always_comb begin
    memory_legal = (is_load || is_store) && nf == 3'd0 && !mew && width == 3'b110 && vm;
    if (mop == 2'b00 && vs2 != 5'd0) begin
      memory_legal = 1'b0;
    end
    if (mop == 2'b11 && is_store) begin
      memory_legal = 1'b0;
    end
  end

  always_comb begin
    case (mop)
      2'b00: begin
        memory_mode = MODE_UNIT;
        memory_stride = 32'd4;
      end
      2'b10: begin
        memory_mode = MODE_STRIDED;
        memory_stride = head_scalar[63:32];
      end
      default: begin
        memory_mode = MODE_INDEXED;
        memory_stride = 32'd0;
      end
    endcase
  end

  // Legality and routing
  logic legal;
  logic to_lanes;
  logic needs_result;
  logic is_memory;
  logic load_op;

  assign is_memory = is_load || is_store;
  assign legal = is_config ? config_legal : !vill && ((is_op_v && vm && arith_legal) || memory_legal);
  assign to_lanes = legal && !is_config;
  assign needs_result = config_legal || move_to_core;

  assign head_take = head_valid && (!to_lanes || !op_valid || op_taken) && (!needs_result || result_space);
  assign load_op = head_take && to_lanes;

  assign illegal = head_take && !legal;
  assign memory_dropped = head_take && !legal && is_memory;

  assign result_reserve = head_take && needs_result;
  assign result_filled = !to_lanes;
  assign result_boxed = to_lanes && funct3 == OPFVV;
  assign result_data = is_config ? {25'd0, config_vl} : 32'd0;

  // vl and vill
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      vill <= 1'b1;
      vl <= 7'd0;
    end else if (head_take && config_legal) begin
      vill <= !vtype_legal;
      vl <= config_vl;
    end
  end

  // Broadcast fields
  logic [28:2] control;
  logic [31:0] operand;

  always_comb begin
    control = '0;
    if (is_memory) begin
      control[BC_UNIT_LSB +: 2] = UNIT_MEM;
      control[BC_FUNC_LSB +: 5] = {2'b00, memory_mode, is_store};
      control[BC_VD_LSB +: 5] = vd;
      control[BC_VS2_LSB +: 5] = vs2;
      control[BC_RD_VS2] = memory_mode == MODE_INDEXED;
      control[BC_RD_VD] = is_store;
      control[BC_WR_VD] = is_load;
    end else if (move_to_core) begin
      control[BC_UNIT_LSB +: 2] = UNIT_ALU;
      control[BC_FUNC_LSB +: 5] = ALU_MV;
      control[BC_VS1_LSB +: 5] = vs2;
      control[BC_RD_VS1] = 1'b1;
      control[BC_TO_CORE] = 1'b1;
    end else begin
      control[BC_UNIT_LSB +: 2] = arith_unit;
      control[BC_FUNC_LSB +: 5] = arith_func;
      control[BC_VD_LSB +: 5] = vd;
      control[BC_VS1_LSB +: 5] = rs1;
      control[BC_VS2_LSB +: 5] = vs2;
      control[BC_RD_VS1] = form_vv;
      control[BC_RD_VS2] = arith_rd_vs2;
      control[BC_RD_VD] = arith_rd_vd;
      control[BC_WR_VD] = 1'b1;
    end
  end

  assign operand = form_vi ? simm5 : head_scalar[31:0];

  // Words of a unit-stride access, for the broadcast's load ordering: from bits 13:2 of the base up
  // to the end, exact only when they do not wrap past the top of the vector memory
  logic [12:0] range_end;

  assign range_end = {1'b0, head_scalar[13:2]} + 13'(vl);

  // Decoded register
  logic op_clk;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= load_op || (op_valid && !op_taken);
    end
  end

  vpu_clock_gate u_op_gate (
    .clk        (vclk),
    .enable     (load_op),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_control <= control;
    op_memory <= is_memory;
    op_store <= is_store;
    op_vl <= vl;
    op_operand <= operand;
    op_stride <= is_memory ? memory_stride : 32'd0;
    op_range_exact <= memory_mode == MODE_UNIT && range_end <= 13'd4096;
    op_range_end <= range_end;
  end

endmodule
