// E1 arithmetic beside the multipliers. It runs the 32-bit register
// operations on the operands registered at the end of D, and prepares the
// 40-bit accumulator operand (copy, saturate, shift or extended register) that
// lane 0 adds in E2. round_sat for RND and OUTR shares its accumulator read.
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
  output logic [31:0] result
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

  // round_sat: shift right first, then add the last bit shifted out
  logic [39:0] round_shifted;
  logic        round_bit;
  logic [40:0] rounded;

  assign round_shifted = 40'($signed(source) >>> shift[4:0]);
  assign round_bit     = (shift[4:0] != 5'd0) && source[6'(shift[4:0]) - 6'd1];

  izar_prefix_adder #(
    .WIDTH (41)
  ) u_round (
    .a        ({round_shifted[39], round_shifted}),
    .b        (41'd0),
    .carry_in (round_bit),
    .sum      (rounded)
  );

  // result register
  logic [31:0] result_next;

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
      ALU_ROUND: result_next = saturate32(rounded);
      ALU_PASS:  result_next = operand_b;
      default:   result_next = operand_b;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
    end else if (result_load) begin
      result <= result_next;
    end
  end

endmodule
