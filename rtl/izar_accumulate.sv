// One E2 accumulate path of the dual MAC. A one-hot source selects the
// accumulator to add to (none for a load), and a 40-bit Kogge-Stone adder adds
// or subtracts the registered operand. This adder closes the one-cycle
// accumulate loop, so its prefix levels are kept as nets: area recovery in
// ABC would otherwise relax the carry tree into a ripple chain.
module izar_accumulate (
  input  logic [39:0] accumulator [4],
  input  logic [3:0]  source,
  input  logic        subtract,
  input  logic [39:0] operand,
  output logic [39:0] sum
);

  localparam int WIDTH  = 40;
  localparam int LEVELS = 6;

  logic [39:0] base;
  logic [39:0] addend;

  assign base   = ({40{source[0]}} & accumulator[0]) | ({40{source[1]}} & accumulator[1])
                  | ({40{source[2]}} & accumulator[2]) | ({40{source[3]}} & accumulator[3]);
  assign addend = subtract ? ~operand : operand;

  // generate and propagate, the carry in joins bit 0
  logic [39:0] propagate;
  (* keep *) logic [39:0] group_generate  [LEVELS + 1];
  (* keep *) logic [39:0] group_propagate [LEVELS + 1];

  assign propagate          = base ^ addend;
  assign group_generate[0]  = (base & addend) | {39'd0, propagate[0] & subtract};
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign group_generate[level + 1][position]  = group_generate[level][position]
                                                      | (group_propagate[level][position]
                                                         & group_generate[level][position - DISTANCE]);
        assign group_propagate[level + 1][position] = group_propagate[level][position]
                                                      & group_propagate[level][position - DISTANCE];
      end else begin : g_pass
        assign group_generate[level + 1][position]  = group_generate[level][position];
        assign group_propagate[level + 1][position] = group_propagate[level][position];
      end
    end
  end

  assign sum = propagate ^ {group_generate[LEVELS][38:0], subtract};

endmodule
