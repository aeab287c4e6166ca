// Scan shift through every chain of the stitched izar_dsp netlist
`timescale 1ns/1ps

module izar_scan_shift_bench;

  localparam int  CHAINS = 8;
  localparam int  PATTERN_BITS = 64;
  localparam real TESTER_PERIOD = 40.0;

  // The tester drives one 25 MHz clock onto both clock pins.
  logic       tester_clk = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  izar_dsp dut (
    .core_clk         (tester_clk),
    .bus_clk          (tester_clk),
    .core_rst_n       (1'b1),
    .bus_rst_n        (1'b1),
    .sample_in_data   (32'd0),
    .sample_in_valid  (1'b0),
    .sample_in_ready  (),
    .sample_out_data  (),
    .sample_out_valid (),
    .sample_out_ready (1'b0),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (16'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .irq              (),
    .event_out        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(TESTER_PERIOD / 2.0) tester_clk = !tester_clk;

  int length [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  // Each chain gets its own pseudo-random word, so that a chain one flop short or long, or
  // two chains crossed, shows up as a wrong bit.
  function automatic logic [PATTERN_BITS-1:0] random_word(int seed);
    logic [PATTERN_BITS-1:0] state = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
    repeat (4) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state;
  endfunction

  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
      pattern[chain] = random_word(chain);
    end
  end

  // Bit k enters at the falling edge of cycle k and leaves length cycles later.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS
            && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("chain %0d: bit %0d left as %b after %0d cycles, expected %b", chain,
                     cycle - length[chain], scan_out[chain], cycle, pattern[chain][cycle - length[chain]]);
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d errors %0d", chain, length[chain], errors[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
