// Instruction decoder for the D stage. It turns the instruction register into
// the operation codes of E1 and E2, the write-back registers and the
// control-flow fields, next to the register ports and memory fields that the
// aligner has predecoded. Undefined operation codes raise illegal, and unused
// field bits are ignored.
module izar_decode (
  input  logic [31:0] instruction,
  input  logic        x_access,
  input  logic        x_write,
  input  logic        y_access,
  input  logic        y_write,
  input  logic [3:0]  x_register,
  input  logic [3:0]  y_register,

  output logic        length32,
  output logic        illegal,

  output logic        is_wait,
  output logic [5:0]  wait_level,
  output logic        is_event,
  output logic        is_halt,
  output logic        is_swi,
  output logic        is_in,
  output logic        is_inx,
  output logic        is_push,

  output logic        is_branch,
  output logic [2:0]  branch_condition,
  output logic [10:0] branch_target,

  output logic        is_loop,
  output logic        loop_count_from_register,
  output logic [10:0] loop_count_immediate,
  output logic [10:0] loop_end,

  output logic        is_seta,
  output logic        seta_unit,
  output logic [2:0]  seta_register,
  output logic [1:0]  seta_pointer,
  output logic        seta_from_register,
  output logic [10:0] seta_immediate,


  output logic [3:0]  alu_op,
  output logic        alu_uses,
  output logic        operand_b_immediate,
  output logic        operand_b_input,
  output logic [31:0] immediate,

  output logic        write0_enable,
  output logic [3:0]  write0_register,
  output logic        write0_from_x,
  output logic        write1_enable,
  output logic [3:0]  write1_register,

  output logic        lane0_enable,
  output logic        lane0_accumulate,
  output logic        lane0_subtract,
  output logic        lane0_from_operand,
  output logic [1:0]  lane0_accumulator,
  output logic        lane1_enable,
  output logic        lane1_accumulate,
  output logic        lane1_subtract,
  output logic [1:0]  lane1_accumulator,
  output logic        multiply_dual,
  output logic        multiply_x_high,
  output logic        multiply_y_high,

  output logic        accumulator_read,
  output logic [1:0]  accumulator_index,
  output logic [2:0]  accumulator_operand,
  output logic [5:0]  accumulator_shift,

  output logic        store_from_input
);

  // ALU operations
  localparam logic [3:0] ALU_PASS  = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_SUB   = 4'd2;
  localparam logic [3:0] ALU_AND   = 4'd3;
  localparam logic [3:0] ALU_OR    = 4'd4;
  localparam logic [3:0] ALU_XOR   = 4'd5;
  localparam logic [3:0] ALU_SHL   = 4'd6;
  localparam logic [3:0] ALU_SHR   = 4'd7;
  localparam logic [3:0] ALU_SRA   = 4'd8;
  localparam logic [3:0] ALU_ADDS  = 4'd9;
  localparam logic [3:0] ALU_SUBS  = 4'd10;
  localparam logic [3:0] ALU_NEG   = 4'd11;
  localparam logic [3:0] ALU_ROR   = 4'd12;
  localparam logic [3:0] ALU_MOVHI = 4'd13;
  localparam logic [3:0] ALU_ROUND = 4'd14;

  // accumulator operand kinds
  localparam logic [2:0] OPERAND_ZERO     = 3'd0;
  localparam logic [2:0] OPERAND_ACC      = 3'd1;
  localparam logic [2:0] OPERAND_SAT      = 3'd2;
  localparam logic [2:0] OPERAND_SHIFT    = 3'd3;
  localparam logic [2:0] OPERAND_REGISTER = 3'd4;

  logic [14:0] half;
  logic [2:0]  class16;
  logic [3:0]  op16;
  logic [3:0]  major;
  logic        dual;
  logic        long32;
  logic        result_write;
  logic [3:0]  result_register;

  assign half    = instruction[30:16];
  assign class16 = half[14:12];
  assign op16    = half[11:8];
  assign major   = instruction[29:26];
  assign dual    = instruction[31] & instruction[30];
  assign long32  = instruction[31] & ~instruction[30];

  always_comb begin
    length32                 = instruction[31];
    illegal                  = 1'b0;
    is_wait                  = 1'b0;
    wait_level               = half[5:0];
    is_event                 = 1'b0;
    is_halt                  = 1'b0;
    is_swi                   = 1'b0;
    is_in                    = 1'b0;
    is_inx                   = 1'b0;
    is_push                  = 1'b0;
    is_branch                = 1'b0;
    branch_condition         = instruction[24:22];
    branch_target            = instruction[10:0];
    is_loop                  = 1'b0;
    loop_count_from_register = instruction[22];
    loop_count_immediate     = instruction[21:11];
    loop_end                 = instruction[10:0];
    is_seta                  = 1'b0;
    seta_unit                = instruction[25];
    seta_register            = instruction[24:22];
    seta_pointer             = instruction[21:20];
    seta_from_register       = instruction[19];
    seta_immediate           = instruction[10:0];
    alu_op                   = ALU_PASS;
    alu_uses                 = 1'b0;
    operand_b_immediate      = 1'b0;
    operand_b_input          = 1'b0;
    immediate                = 32'd0;
    result_write             = 1'b0;
    result_register          = half[7:4];
    lane0_enable             = 1'b0;
    lane0_accumulate         = 1'b0;
    lane0_subtract           = 1'b0;
    lane0_from_operand       = 1'b0;
    lane0_accumulator        = half[7:6];
    lane1_enable             = 1'b0;
    lane1_accumulate         = 1'b0;
    lane1_subtract           = 1'b0;
    lane1_accumulator        = instruction[23:22];
    multiply_dual            = 1'b0;
    multiply_x_high          = 1'b0;
    multiply_y_high          = 1'b0;
    accumulator_read         = 1'b0;
    accumulator_index        = half[5:4];
    accumulator_operand      = OPERAND_ZERO;
    accumulator_shift        = 6'd0;
    store_from_input         = 1'b0;

    if (!instruction[31]) begin
      case (class16)

        // control and streams
        3'b000: begin
          case (op16)
            4'd0: ;
            4'd1: is_wait = 1'b1;
            4'd2: is_event = 1'b1;
            4'd3: is_halt = 1'b1;
            4'd4: begin
              is_in               = 1'b1;
              alu_uses            = 1'b1;
              operand_b_input     = 1'b1;
              result_write        = 1'b1;
              result_register     = half[3:0];
            end
            4'd5: begin
              is_push             = 1'b1;
              alu_uses            = 1'b1;
            end
            4'd6: is_swi = 1'b1;
            default: illegal = 1'b1;
          endcase
        end

        // register to register
        3'b001: begin
          alu_uses        = 1'b1;
          result_write    = 1'b1;
          result_register = half[7:4];
          case (op16)
            4'd0:  alu_op = ALU_PASS;
            4'd1:  alu_op = ALU_ADD;
            4'd2:  alu_op = ALU_SUB;
            4'd3:  alu_op = ALU_AND;
            4'd4:  alu_op = ALU_OR;
            4'd5:  alu_op = ALU_XOR;
            4'd6:  alu_op = ALU_SHL;
            4'd7:  alu_op = ALU_SHR;
            4'd8:  alu_op = ALU_SRA;
            4'd9:  alu_op = ALU_ADDS;
            4'd10: alu_op = ALU_SUBS;
            4'd11: alu_op = ALU_NEG;
            default: illegal = 1'b1;
          endcase
        end

        // ADDQ
        3'b010: begin
          alu_uses            = 1'b1;
          alu_op              = ALU_ADD;
          operand_b_immediate = 1'b1;
          immediate           = {{24{half[7]}}, half[7:0]};
          result_write        = 1'b1;
          result_register     = half[11:8];
        end

        // shift by immediate
        3'b011: begin
          alu_uses            = 1'b1;
          operand_b_immediate = 1'b1;
          immediate           = {27'd0, half[9:5]};
          result_write        = 1'b1;
          result_register     = half[3:0];
          case (half[11:10])
            2'd0: alu_op = ALU_SHL;
            2'd1: alu_op = ALU_SHR;
            2'd2: alu_op = ALU_SRA;
            default: alu_op = ALU_ROR;
          endcase
        end

        // accumulator operations, all through lane 0
        3'b100: begin
          lane0_enable       = 1'b1;
          lane0_from_operand = 1'b1;
          lane0_accumulator  = half[7:6];
          accumulator_index  = half[5:4];
          case (op16)
            4'd0: accumulator_operand = OPERAND_ZERO;
            4'd1: begin
              accumulator_operand = OPERAND_ACC;
              accumulator_read    = 1'b1;
              lane0_accumulate    = 1'b1;
            end
            4'd2: begin
              accumulator_operand = OPERAND_ACC;
              accumulator_read    = 1'b1;
              lane0_accumulate    = 1'b1;
              lane0_subtract      = 1'b1;
            end
            4'd3: begin
              accumulator_operand = OPERAND_ACC;
              accumulator_read    = 1'b1;
            end
            4'd4: begin
              accumulator_operand = OPERAND_ACC;
              accumulator_read    = 1'b1;
              lane0_subtract      = 1'b1;
            end
            4'd5: begin
              accumulator_operand = OPERAND_REGISTER;
              alu_uses            = 1'b1;
            end
            4'd6: begin
              accumulator_operand = OPERAND_REGISTER;
              alu_uses            = 1'b1;
              lane0_accumulate    = 1'b1;
            end
            4'd7: begin
              accumulator_operand = OPERAND_SAT;
              accumulator_read    = 1'b1;
            end
            default: begin
              illegal      = 1'b1;
              lane0_enable = 1'b0;
            end
          endcase
        end

        // RND
        3'b101: begin
          alu_uses          = 1'b1;
          alu_op            = ALU_ROUND;
          accumulator_read  = 1'b1;
          accumulator_index = half[7:6];
          accumulator_shift = {1'b0, half[4:0]};
          result_write      = 1'b1;
          result_register   = half[11:8];
        end

        // short load or store, decoded with the memory fields
        3'b110: ;

        default: illegal = 1'b1;
      endcase
    end

    else if (long32) begin
      case (major)

        // MOVI
        4'd0: begin
          alu_uses            = 1'b1;
          operand_b_immediate = 1'b1;
          immediate           = {{16{instruction[15]}}, instruction[15:0]};
          result_write        = 1'b1;
          result_register     = instruction[19:16];
        end

        // MOVHI
        4'd1: begin
          alu_uses            = 1'b1;
          alu_op              = ALU_MOVHI;
          operand_b_immediate = 1'b1;
          immediate           = {16'd0, instruction[15:0]};
          result_write        = 1'b1;
          result_register     = instruction[19:16];
        end

        // ADDI
        4'd2: begin
          alu_uses            = 1'b1;
          alu_op              = ALU_ADD;
          operand_b_immediate = 1'b1;
          immediate           = {{16{instruction[15]}}, instruction[15:0]};
          result_write        = 1'b1;
          result_register     = instruction[23:20];
        end

        // BR
        4'd3: begin
          is_branch = 1'b1;
          illegal   = instruction[25:22] > 4'd6;
        end

        // LOOP
        4'd4: begin
          is_loop   = 1'b1;
        end

        // LD and ST, decoded with the memory fields
        4'd5: ;

        // SETA
        4'd6: begin
          is_seta   = 1'b1;
          illegal   = instruction[24:22] > 3'd4;
        end

        // MAC, MSU, MPY on lane 0
        4'd7: begin
          multiply_x_high   = instruction[17];
          multiply_y_high   = instruction[12];
          lane0_enable      = instruction[25:24] != 2'd0;
          lane0_accumulate  = instruction[25] ^ instruction[24];
          lane0_subtract    = instruction[25] & ~instruction[24];
          lane0_accumulator = instruction[23:22];
          illegal           = instruction[25:24] == 2'd0;
        end

        // ANDI, ORI, XORI
        4'd8: begin
          alu_uses            = 1'b1;
          operand_b_immediate = 1'b1;
          immediate           = {16'd0, instruction[15:0]};
          result_write        = 1'b1;
          result_register     = instruction[23:20];
          case (instruction[25:24])
            2'd0: alu_op = ALU_AND;
            2'd1: alu_op = ALU_OR;
            2'd2: alu_op = ALU_XOR;
            default: illegal = 1'b1;
          endcase
        end

        // SHA
        4'd9: begin
          lane0_enable        = 1'b1;
          lane0_from_operand  = 1'b1;
          lane0_accumulator   = instruction[25:24];
          accumulator_read    = 1'b1;
          accumulator_index   = instruction[25:24];
          accumulator_operand = OPERAND_SHIFT;
          accumulator_shift   = instruction[5:0];
        end

        // OUTR
        4'd10: begin
          is_push           = 1'b1;
          alu_uses          = 1'b1;
          alu_op            = ALU_ROUND;
          accumulator_read  = 1'b1;
          accumulator_index = instruction[25:24];
          accumulator_shift = {1'b0, instruction[4:0]};
        end

        // INX
        4'd11: begin
          is_inx           = 1'b1;
          store_from_input = 1'b1;
        end

        default: illegal = 1'b1;
      endcase
    end

    // dual MAC with two moves
    else if (dual) begin
      multiply_dual     = 1'b1;
      lane0_enable      = instruction[29:28] != 2'd0;
      lane0_accumulate  = instruction[29] ^ instruction[28];
      lane0_subtract    = instruction[29] & ~instruction[28];
      lane0_accumulator = instruction[27:26];
      lane1_enable      = instruction[25:24] != 2'd0;
      lane1_accumulate  = instruction[25] ^ instruction[24];
      lane1_subtract    = instruction[25] & ~instruction[24];
      lane1_accumulator = instruction[23:22];
      illegal           = lane0_enable && lane1_enable && (instruction[27:26] == instruction[23:22]);
    end
  end

  // register moves of the memory accesses
  assign write0_from_x   = x_access && !x_write;
  assign write0_enable   = result_write || write0_from_x;
  assign write0_register = write0_from_x ? x_register : result_register;
  assign write1_enable   = y_access && !y_write;
  assign write1_register = y_register;

endmodule
