// Signed 16 x 16 multiplier: radix-4 Booth partial products, a carry-save
// tree of four full-adder levels and a prefix adder. Each negative partial
// product is the inverted magnitude, and its +1 goes into one extra row.
module izar_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  // Booth digits and partial products
  logic [31:0] partial [9];
  logic [16:0] doubled;
  logic [16:0] single;

  assign single  = {multiplicand[15], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic        previous;
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] row;

    if (digit == 0) begin : g_first
      assign previous = 1'b0;
    end else begin : g_next
      assign previous = multiplier[2 * digit - 1];
    end

    assign one       = multiplier[2 * digit] ^ previous;
    assign two       = (multiplier[2 * digit + 1] & !multiplier[2 * digit] & !previous)
                       | (!multiplier[2 * digit + 1] & multiplier[2 * digit] & previous);
    assign negative  = multiplier[2 * digit + 1];
    assign magnitude = ({17{one}} & single) | ({17{two}} & doubled);
    assign row       = magnitude ^ {17{negative}};

    assign partial[digit]    = 32'({{15{row[16]}}, row} << (2 * digit));
    assign partial[8][2 * digit]     = negative;
    assign partial[8][2 * digit + 1] = 1'b0;
  end

  assign partial[8][31:16] = 16'd0;

  // carry-save tree, 9 rows to 2
  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y,
                                             input logic [31:0] z);
    logic [31:0] sum_bits;
    logic [30:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  logic [63:0] level1 [3];
  logic [63:0] level2 [2];
  logic [63:0] level3;
  logic [63:0] level4;

  assign level1[0] = carry_save(partial[0], partial[1], partial[2]);
  assign level1[1] = carry_save(partial[3], partial[4], partial[5]);
  assign level1[2] = carry_save(partial[6], partial[7], partial[8]);
  assign level2[0] = carry_save(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
  assign level2[1] = carry_save(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
  assign level3    = carry_save(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
  assign level4    = carry_save(level3[31:0], level3[63:32], level2[1][63:32]);

  izar_prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a        (level4[31:0]),
    .b        (level4[63:32]),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
