// Dual multiply-accumulate unit with the four 40-bit accumulators. Operands
// are registered at the end of D, each lane multiplies two Q15 halfwords in
// E1 into its product register, and E2 adds, subtracts or loads it into the
// selected accumulator. Lane 0 also carries the accumulator operations, whose
// operand comes from the ALU in place of the product.
module izar_mac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        operand_load,
  input  logic [15:0] lane0_x_next,
  input  logic [15:0] lane0_y_next,
  input  logic [15:0] lane1_x_next,
  input  logic [15:0] lane1_y_next,

  input  logic        lane0_product_load,
  input  logic        lane0_from_operand,
  input  logic [39:0] accumulator_operand,
  input  logic        lane1_product_load,

  input  logic [3:0]  lane0_target,
  input  logic [3:0]  lane0_source,
  input  logic        lane0_subtract,
  input  logic [3:0]  lane1_target,
  input  logic [3:0]  lane1_source,
  input  logic        lane1_subtract,

  output logic [39:0] accumulator [4]
);

  // operand registers
  logic [15:0] lane0_x;
  logic [15:0] lane0_y;
  logic [15:0] lane1_x;
  logic [15:0] lane1_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_x <= 16'd0;
      lane0_y <= 16'd0;
      lane1_x <= 16'd0;
      lane1_y <= 16'd0;
    end else if (operand_load) begin
      lane0_x <= lane0_x_next;
      lane0_y <= lane0_y_next;
      lane1_x <= lane1_x_next;
      lane1_y <= lane1_y_next;
    end
  end

  // E1 multiply, Q15 x Q15 into Q31 sign-extended to 40 bits
  logic [31:0] lane0_raw;
  logic [31:0] lane1_raw;
  logic [39:0] lane0_product;
  logic [39:0] lane1_product;

  izar_multiplier u_multiplier0 (
    .multiplicand (lane0_x),
    .multiplier   (lane0_y),
    .product      (lane0_raw)
  );

  izar_multiplier u_multiplier1 (
    .multiplicand (lane1_x),
    .multiplier   (lane1_y),
    .product      (lane1_raw)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_product <= 40'd0;
    end else if (lane0_product_load) begin
      lane0_product <= lane0_from_operand ? accumulator_operand
                                          : {{7{lane0_raw[31]}}, lane0_raw, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_product <= 40'd0;
    end else if (lane1_product_load) begin
      lane1_product <= {{7{lane1_raw[31]}}, lane1_raw, 1'b0};
    end
  end

  // E2 accumulate
  logic [39:0] lane0_sum;
  logic [39:0] lane1_sum;

  izar_accumulate u_accumulate0 (
    .accumulator (accumulator),
    .source      (lane0_source),
    .subtract    (lane0_subtract),
    .operand     (lane0_product),
    .sum         (lane0_sum)
  );

  izar_accumulate u_accumulate1 (
    .accumulator (accumulator),
    .source      (lane1_source),
    .subtract    (lane1_subtract),
    .operand     (lane1_product),
    .sum         (lane1_sum)
  );

  for (genvar index = 0; index < 4; index++) begin : g_accumulator
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[index] <= 40'd0;
      end else if (lane0_target[index] || lane1_target[index]) begin
        accumulator[index] <= lane0_target[index] ? lane0_sum : lane1_sum;
      end
    end
  end

endmodule
