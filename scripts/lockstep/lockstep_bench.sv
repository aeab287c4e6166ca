// Release 1.3 and the current RTL side by side on one stimulus, every output compared
`timescale 1ns/1ps

module izar_lockstep_bench;

  localparam realtime HALF_PERIOD = 4.237;
  localparam realtime SETTLE      = 1.0;

  // Memory map
  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0004;
  localparam logic [15:0] PC           = 16'h0008;
  localparam logic [15:0] IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] ID           = 16'h0014;
  localparam logic [15:0] PROGRAM_BASE = 16'h1000;
  localparam logic [15:0] X_BASE       = 16'h2000;
  localparam logic [15:0] Y_BASE       = 16'h3000;

  localparam logic [31:0] RUN         = 32'h01;
  localparam logic [31:0] HALT        = 32'h02;
  localparam logic [31:0] STEP        = 32'h04;
  localparam logic [31:0] CLEAR_FLAGS = 32'h18;

  localparam int WORDS          = 1024;
  localparam int STREAM_WORDS   = 4096;
  localparam int PROGRAMS       = 32;
  localparam int AXI_PATIENCE   = 3000;
  localparam int RESET_MINIMUM  = 16;

  // Pins shared by both copies
  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 1;
  logic        bus_rst_n = 1;
  logic [31:0] sample_in_data = 0;
  logic        sample_in_valid = 0;
  logic        sample_out_ready = 0;
  logic [15:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_rready = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;

  // Outputs of each copy
  logic        reference_sample_in_ready,  current_sample_in_ready;
  logic [31:0] reference_sample_out_data,  current_sample_out_data;
  logic        reference_sample_out_valid, current_sample_out_valid;
  logic        reference_s_axi_awready,    current_s_axi_awready;
  logic        reference_s_axi_wready,     current_s_axi_wready;
  logic [1:0]  reference_s_axi_bresp,      current_s_axi_bresp;
  logic        reference_s_axi_bvalid,     current_s_axi_bvalid;
  logic        reference_s_axi_arready,    current_s_axi_arready;
  logic [31:0] reference_s_axi_rdata,      current_s_axi_rdata;
  logic [1:0]  reference_s_axi_rresp,      current_s_axi_rresp;
  logic        reference_s_axi_rvalid,     current_s_axi_rvalid;
  logic [2:0]  reference_irq,              current_irq;
  logic        reference_event_out,        current_event_out;
  logic [7:0]  reference_scan_out,         current_scan_out;

`define LOCKSTEP_PORTS(copy) \
    .core_clk         (core_clk), \
    .bus_clk          (bus_clk), \
    .core_rst_n       (core_rst_n), \
    .bus_rst_n        (bus_rst_n), \
    .sample_in_data   (sample_in_data), \
    .sample_in_valid  (sample_in_valid), \
    .sample_in_ready  (copy``_sample_in_ready), \
    .sample_out_data  (copy``_sample_out_data), \
    .sample_out_valid (copy``_sample_out_valid), \
    .sample_out_ready (sample_out_ready), \
    .s_axi_awaddr     (s_axi_awaddr), \
    .s_axi_awvalid    (s_axi_awvalid), \
    .s_axi_awready    (copy``_s_axi_awready), \
    .s_axi_wdata      (s_axi_wdata), \
    .s_axi_wstrb      (s_axi_wstrb), \
    .s_axi_wvalid     (s_axi_wvalid), \
    .s_axi_wready     (copy``_s_axi_wready), \
    .s_axi_bresp      (copy``_s_axi_bresp), \
    .s_axi_bvalid     (copy``_s_axi_bvalid), \
    .s_axi_bready     (s_axi_bready), \
    .s_axi_araddr     (s_axi_araddr), \
    .s_axi_arvalid    (s_axi_arvalid), \
    .s_axi_arready    (copy``_s_axi_arready), \
    .s_axi_rdata      (copy``_s_axi_rdata), \
    .s_axi_rresp      (copy``_s_axi_rresp), \
    .s_axi_rvalid     (copy``_s_axi_rvalid), \
    .s_axi_rready     (s_axi_rready), \
    .irq              (copy``_irq), \
    .event_out        (copy``_event_out), \
    .scan_en          (scan_en), \
    .test_mode        (test_mode), \
    .scan_in          (scan_in), \
    .scan_out         (copy``_scan_out)

  lockstep_ref_izar_dsp u_reference (
    `LOCKSTEP_PORTS(reference)
  );

  izar_dsp u_current (
    `LOCKSTEP_PORTS(current)
  );

  // Counts for the summary
  longint counts [string];

  function automatic void count(string name, longint amount = 1);
    if (counts.exists(name))
      counts[name] += amount;
    else
      counts[name] = amount;
  endfunction

  // Run settings
  int     seed = 1;
  longint cycle_budget = 500000;
  longint cycle = 0;
  bit     failed = 0;

  function automatic void summary();
    foreach (counts[name])
      $display("COUNT %s %0d", name, counts[name]);
    $display("COUNT cycles %0d", cycle);
  endfunction

  // Compare
  // Both copies are sampled once after each core_clk rising edge, which is also every
  // bus_clk edge, and once after the inputs change at the falling edge.
  function automatic void mismatch(string port, string phase, logic [63:0] reference, logic [63:0] current);
    if (failed)
      return;
    failed = 1;
    $display("LOCKSTEP FAIL: port %s differs after the core_clk %s edge of cycle %0d (seed %0d): %s",
             port, phase, cycle, seed, $sformatf("release 1.3 0x%0h, current 0x%0h", reference, current));
  endfunction

`define LOCKSTEP_COMPARE(port) \
    if (reference_``port !== current_``port) \
      mismatch(`"port`", phase, 64'(reference_``port), 64'(current_``port));

  function automatic void compare_ports(string phase);
    `LOCKSTEP_COMPARE(sample_in_ready)
    `LOCKSTEP_COMPARE(sample_out_data)
    `LOCKSTEP_COMPARE(sample_out_valid)
    `LOCKSTEP_COMPARE(s_axi_awready)
    `LOCKSTEP_COMPARE(s_axi_wready)
    `LOCKSTEP_COMPARE(s_axi_bresp)
    `LOCKSTEP_COMPARE(s_axi_bvalid)
    `LOCKSTEP_COMPARE(s_axi_arready)
    `LOCKSTEP_COMPARE(s_axi_rdata)
    `LOCKSTEP_COMPARE(s_axi_rresp)
    `LOCKSTEP_COMPARE(s_axi_rvalid)
    `LOCKSTEP_COMPARE(irq)
    `LOCKSTEP_COMPARE(event_out)
    `LOCKSTEP_COMPARE(scan_out)
  endfunction

  function automatic void stop_failed();
    summary();
    $display("LOCKSTEP FAIL");
    $finish;
  endfunction

  // Clocks
  // bus_clk toggles at every core_clk rising edge, as in the testbench, so both come from one
  // source and every bus_clk edge is a core_clk rising edge.
  initial begin
    #(HALF_PERIOD);
    forever begin
      core_clk = 1;
      bus_clk = !bus_clk;
      cycle++;
      #(SETTLE);
      compare_ports("rising");
      if (failed)
        stop_failed();
      #(HALF_PERIOD - SETTLE);
      core_clk = 0;
      #(SETTLE);
      compare_ports("falling");
      if (failed)
        stop_failed();
      #(HALF_PERIOD - SETTLE);
    end
  end

  // Random numbers
  // Each stimulus process draws from its own xorshift state, so that the draws of one never
  // shift with how often another has drawn.
  logic [63:0] director_random;
  logic [63:0] input_random;
  logic [63:0] output_random;
  logic [63:0] reset_random;
  logic [63:0] port_random;

  function automatic logic [63:0] seeded(int value, logic [63:0] salt);
    logic [63:0] state = (64'(value) + 64'd1) * 64'h9E37_79B9_7F4A_7C15 ^ salt;
    return state == 0 ? salt : state;
  endfunction

  function automatic int unsigned below(inout logic [63:0] state, input int unsigned limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return limit == 0 ? 0 : int'(state % 64'(limit));
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return below(director_random, limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // Programs
  string       program_names [PROGRAMS];
  int          program_count = 0;
  int          program_words [PROGRAMS];
  int          program_inputs [PROGRAMS];
  logic [31:0] program_image [PROGRAMS][WORDS];
  logic [31:0] x_image [PROGRAMS][WORDS];
  logic [31:0] y_image [PROGRAMS][WORDS];
  logic [31:0] x_result [PROGRAMS][WORDS];
  logic [31:0] y_result [PROGRAMS][WORDS];
  logic [31:0] input_image [PROGRAMS][STREAM_WORDS];

  // Words of X and Y that may hold something other than the next program's image
  bit x_dirty [WORDS];
  bit y_dirty [WORDS];

  task automatic read_programs(string list);
    int    file;
    string line;
    string name;
    string stem;
    logic [31:0] words [WORDS];
    logic [31:0] stream [STREAM_WORDS];
    logic [31:0] lengths [8];

    file = $fopen(list, "r");
    if (file == 0) begin
      $display("LOCKSTEP ERROR: cannot read the program list %s", list);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %s", name, stem) != 2)
        continue;
      if (program_count == PROGRAMS) begin
        $display("LOCKSTEP ERROR: more than %0d programs in %s", PROGRAMS, list);
        $finish;
      end
      program_names[program_count] = name;

      for (int i = 0; i < 8; i++)
        lengths[i] = 0;
      $readmemh({stem, ".len.hex"}, lengths);
      program_words[program_count] = int'(lengths[0]);
      program_inputs[program_count] = int'(lengths[1]);
      if (lengths[0] == 0 || lengths[0] > WORDS - 4 || lengths[1] > STREAM_WORDS) begin
        $display("LOCKSTEP ERROR: the images of %s are missing or malformed", name);
        $finish;
      end

      for (int i = 0; i < WORDS; i++)
        words[i] = 0;
      $readmemh({stem, ".prog.hex"}, words);
      program_image[program_count] = words;
      for (int i = 0; i < WORDS; i++)
        words[i] = 0;
      $readmemh({stem, ".x.hex"}, words);
      x_image[program_count] = words;
      for (int i = 0; i < WORDS; i++)
        words[i] = 0;
      $readmemh({stem, ".y.hex"}, words);
      y_image[program_count] = words;
      for (int i = 0; i < WORDS; i++)
        words[i] = 0;
      $readmemh({stem, ".xres.hex"}, words);
      x_result[program_count] = words;
      for (int i = 0; i < WORDS; i++)
        words[i] = 0;
      $readmemh({stem, ".yres.hex"}, words);
      y_result[program_count] = words;
      for (int i = 0; i < STREAM_WORDS; i++)
        stream[i] = 0;
      $readmemh({stem, ".in.hex"}, stream);
      input_image[program_count] = stream;
      program_count++;
    end
    $fclose(file);
    if (program_count == 0) begin
      $display("LOCKSTEP ERROR: no program in %s", list);
      $finish;
    end
  endtask

  // Stream settings, changed by the director
  logic [31:0] input_words [STREAM_WORDS];
  int          input_limit = 0;
  int          input_position = 0;
  int          input_percent = 100;
  bit          input_hold = 1;
  int          output_percent = 100;

  // Reference state for the counts
  wire reference_sleeping = u_reference.u_core.u_control.sleeping;
  wire reference_halted   = u_reference.u_core.u_control.halted;
  wire reference_level    = !u_reference.u_core.u_control.below_level;
  wire reference_reset_n  = u_reference.u_core.rst_n;

  `include "lockstep_stimulus.svh"

  // Sleeps, halts and interrupts of the reference
  bit       was_sleeping = 0;
  bit       was_halted = 1;
  bit [2:0] was_irq = 0;

  always @(negedge core_clk) begin
    if (reference_sleeping && !was_sleeping)
      count("wait_sleeps");
    if (!reference_sleeping && was_sleeping) begin
      if (!reference_reset_n)
        count("wait_sleeps_ended_by_reset");
      else if (reference_level)
        count("wait_sleeps_woken_by_level");
      else
        count("wait_sleeps_woken_by_halt");
    end
    if (reference_halted && !was_halted && reference_reset_n)
      count("halts_reached");
    if (reference_sleeping)
      count("sleeping_cycles");
    else if (!reference_halted && reference_reset_n)
      count("running_cycles");
    for (int i = 0; i < 3; i++)
      if (reference_irq[i] && !was_irq[i])
        count($sformatf("irq_%0d_rises", i));
    was_sleeping = reference_sleeping;
    was_halted = reference_halted;
    was_irq = reference_irq;
  end

  // Main
  initial begin
    string list;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_budget));
    if (!$value$plusargs("programs=%s", list)) begin
      $display("LOCKSTEP ERROR: no +programs=LIST");
      $finish;
    end
    director_random = seeded(seed, 64'h0123_4567_89AB_CDEF);
    input_random = seeded(seed, 64'h1111_2222_3333_4444);
    output_random = seeded(seed, 64'h5555_6666_7777_8888);
    reset_random = seeded(seed, 64'h9999_AAAA_BBBB_CCCC);
    port_random = seeded(seed, 64'hDDDD_EEEE_FFFF_0001);
    read_programs(list);
    $display("seed %0d, %0d programs, %0d core_clk cycles", seed, program_count, cycle_budget);

    direct();

    summary();
    if (failed)
      $display("LOCKSTEP FAIL");
    else
      $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
