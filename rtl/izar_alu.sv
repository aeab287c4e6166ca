// E1 arithmetic beside the multipliers. It runs the 32-bit register
// operations on the operands registered at the end of D, and prepares the
// 40-bit accumulator operand (copy, saturate, shift or extended register) that
// lane 0 adds in E2. round_sat for RND and OUTR shifts in E1 and rounds and
// saturates in E2, where the zero and sign flags of the write-back are formed.
module izar_alu (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        operand_load,
  input  logic [31:0] operand_a_next,
  input  logic [31:0] operand_b_next,

  input  logic [3:0]  operation,
  input  logic        result_load,
  input  logic [1:0]  accumulator_index,
  input  logic [2:0]  accumulator_kind,
  input  logic [5:0]  shift,
  input  logic [39:0] accumulator [4],

  output logic [39:0] accumulator_operand,
  output logic [31:0] result_e2,
  output logic        zero_e2,
  output logic        negative_e2
);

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

  localparam logic [2:0] OPERAND_ACC      = 3'd1;
  localparam logic [2:0] OPERAND_SAT      = 3'd2;
  localparam logic [2:0] OPERAND_SHIFT    = 3'd3;
  localparam logic [2:0] OPERAND_REGISTER = 3'd4;

  // operand registers
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 32'd0;
      operand_b <= 32'd0;
    end else if (operand_load) begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
  end

  // add, subtract and negate, with 32-bit saturation
  logic        negate;
  logic        subtract;
  logic [31:0] augend;
  logic [31:0] sum;
  logic        overflow;
  logic [31:0] saturated;

  assign negate    = operation == ALU_NEG;
  assign subtract  = (operation == ALU_SUB) || (operation == ALU_SUBS) || negate;
  assign augend    = negate ? 32'd0 : operand_a;

  izar_prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a        (augend),
    .b        (subtract ? ~operand_b : operand_b),
    .carry_in (subtract),
    .sum      (sum)
  );

  assign overflow  = (operand_a[31] == (operand_b[31] ^ subtract)) && (sum[31] != operand_a[31]);
  assign saturated = overflow ? (operand_a[31] ? 32'h8000_0000 : 32'h7fff_ffff) : sum;

  // shifter
  logic [4:0]  amount;
  logic [63:0] funnel;
  logic [31:0] shifted_right;
  logic [31:0] shifted_left;

  assign amount        = operand_b[4:0];
  assign funnel        = {(operation == ALU_ROR) ? operand_a : {32{(operation == ALU_SRA) & operand_a[31]}},
                          operand_a};
  assign shifted_right = 32'(funnel >> amount);
  assign shifted_left  = operand_a << amount;

  // accumulator operand
  logic [39:0] source;
  logic [31:0] source_saturated;
  logic [39:0] source_shifted;
  logic [5:0]  right_amount;

  assign source       = accumulator[accumulator_index];
  assign right_amount = 6'd0 - shift;

  function automatic logic [31:0] saturate32(input logic [40:0] value);
    if (!value[40] && (|value[39:31])) begin
      return 32'h7fff_ffff;
    end else if (value[40] && !(&value[39:31])) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  assign source_saturated = saturate32({source[39], source});
  assign source_shifted   = shift[5] ? 40'($signed(source) >>> right_amount)
                                     : (source << shift[4:0]);

  always_comb begin
    case (accumulator_kind)
      OPERAND_ACC:      accumulator_operand = source;
      OPERAND_SAT:      accumulator_operand = {{8{source_saturated[31]}}, source_saturated};
      OPERAND_SHIFT:    accumulator_operand = source_shifted;
      OPERAND_REGISTER: accumulator_operand = {{8{operand_b[31]}}, operand_b};
      default:          accumulator_operand = 40'd0;
    endcase
  end

  // round_sat in E1 registers t = A >>> (s - 1), or 2A for s = 0, so that E2
  // only adds the round bit t[0] to t >>> 1.
  logic [40:0] round_shifted_next;
  logic        round_load;

  assign round_shifted_next = 41'($signed({source, 1'b0}) >>> shift[4:0]);
  assign round_load         = result_load && (operation == ALU_ROUND);

  // result register
  logic [31:0] result_next;
  logic [31:0] result;
  logic        round_select;
  logic [40:0] round_shifted;

  always_comb begin
    case (operation)
      ALU_ADD:   result_next = sum;
      ALU_SUB:   result_next = sum;
      ALU_AND:   result_next = operand_a & operand_b;
      ALU_OR:    result_next = operand_a | operand_b;
      ALU_XOR:   result_next = operand_a ^ operand_b;
      ALU_SHL:   result_next = shifted_left;
      ALU_SHR:   result_next = shifted_right;
      ALU_SRA:   result_next = shifted_right;
      ALU_ROR:   result_next = shifted_right;
      ALU_ADDS:  result_next = saturated;
      ALU_SUBS:  result_next = saturated;
      ALU_NEG:   result_next = sum;
      ALU_MOVHI: result_next = {operand_b[15:0], operand_a[15:0]};
      ALU_PASS:  result_next = operand_b;
      default:   result_next = operand_b;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result       <= 32'd0;
      round_select <= 1'b0;
    end else if (result_load) begin
      result       <= result_next;
      round_select <= operation == ALU_ROUND;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_shifted <= 41'd0;
    end else if (round_load) begin
      round_shifted <= round_shifted_next;
    end
  end

  // round_sat in E2
  // The increment is a prefix tree of ANDs whose nets are kept, because area
  // recovery would otherwise turn it into a ripple chain.
  logic [39:0] quotient;
  logic        round_bit;
  logic [31:0] ones_first;
  (* keep *) logic [31:0] ones_below [5];
  logic [31:0] incremented;
  logic        positive_overflow;
  logic        negative_overflow;
  logic [31:0] rounded;

  assign quotient   = round_shifted[40:1];
  assign round_bit  = round_shifted[0];
  assign ones_first = {quotient[30:0], round_bit};

  for (genvar level = 0; level < 5; level++) begin : g_increment
    localparam int DISTANCE = 1 << level;

    logic [31:0] previous;

    if (level == 0) begin : g_first
      assign previous = ones_first;
    end else begin : g_next
      assign previous = ones_below[level - 1];
    end

    for (genvar position = 0; position < 32; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign ones_below[level][position] = previous[position] & previous[position - DISTANCE];
      end else begin : g_pass
        assign ones_below[level][position] = previous[position];
      end
    end
  end

  assign incremented       = quotient[31:0] ^ ones_below[4];
  assign positive_overflow = !quotient[39] && ((|quotient[38:31]) || ones_below[4][31]);
  assign negative_overflow = quotient[39] && !(&quotient[38:31]);

  always_comb begin
    if (positive_overflow) begin
      rounded = 32'h7fff_ffff;
    end else if (negative_overflow) begin
      rounded = 32'h8000_0000;
    end else begin
      rounded = incremented;
    end
  end

  // write-back value and flags
  // A rounded result is zero exactly when t is 0 or -1, and negative when t is
  // below -1.
  logic round_all_ones;

  assign round_all_ones = &round_shifted;
  assign result_e2      = round_select ? rounded : result;
  assign zero_e2        = round_select ? ((round_shifted == 41'd0) || round_all_ones)
                                       : (result == 32'd0);
  assign negative_e2    = round_select ? (round_shifted[40] && !round_all_ones) : result[31];

endmodule
