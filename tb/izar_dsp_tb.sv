// Self-checking top-level testbench of izar_dsp
`timescale 1ns/1ps

module izar_dsp_tb;

  // Memory map
  localparam logic [15:0] CTRL       = 16'h0000;
  localparam logic [15:0] STATUS     = 16'h0004;
  localparam logic [15:0] PC         = 16'h0008;
  localparam logic [15:0] IRQ_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ID         = 16'h0014;
  localparam logic [15:0] PROG_BASE  = 16'h1000;
  localparam logic [15:0] X_BASE     = 16'h2000;
  localparam logic [15:0] Y_BASE     = 16'h3000;
  localparam logic [31:0] ID_VALUE   = 32'h495A_0001;

  localparam logic [31:0] RUN  = 32'h1;
  localparam logic [31:0] HALT = 32'h2;
  localparam logic [31:0] STEP = 32'h4;
  localparam logic [31:0] CLEAR_OVERRUN = 32'h8;
  localparam logic [31:0] CLEAR_UNDERRUN = 32'h10;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Reset timing of the specification: the edge of each clock, counted from the first that
  // samples the pin's new level, at which an internal reset changes
  localparam int RESET_MIN_CYCLES   = 16;
  localparam int CORE_RESET_ASSERT  = 8;
  localparam int CORE_RESET_RELEASE = 2;
  localparam int BUS_RESET_EDGE     = 2;

  localparam int FIR_BLOCK      = 8;
  localparam int AXI_PATIENCE   = 4000;
  localparam int WORDS          = 1024;
  localparam int STREAM_WORDS   = 4096;

  // Clocks and pins
  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 1;
  logic        bus_rst_n = 1;

  logic [31:0] sample_in_data = 0;
  logic        sample_in_valid = 0;
  logic        sample_in_ready;
  logic [31:0] sample_out_data;
  logic        sample_out_valid;
  logic        sample_out_ready = 0;

  logic [15:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;

  logic [2:0]  irq;
  logic        event_out;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  izar_dsp dut (
    .core_clk         (core_clk),
    .bus_clk          (bus_clk),
    .core_rst_n       (core_rst_n),
    .bus_rst_n        (bus_rst_n),
    .sample_in_data   (sample_in_data),
    .sample_in_valid  (sample_in_valid),
    .sample_in_ready  (sample_in_ready),
    .sample_out_data  (sample_out_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_ready (sample_out_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .event_out        (event_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Reset guards for the assertions
  logic core_quiet;
  logic bus_quiet;
  int   core_quiet_count = 0;
  int   bus_quiet_count = 0;

  // The overrun run withdraws words that the core holds off, as a decimator that cannot wait does.
  bit   in_withdraw = 0;

  // Test data is read beside the bench's own sources, wherever design.json places them, so a
  // copy of the project runs on its own data from any folder.
  string source_root;

  function automatic string root_of(string file);
    string tail = "tb/izar_dsp_tb.sv";
    if (file.len() <= tail.len() || file.substr(file.len() - tail.len(), file.len() - 1) != tail)
      return "";
    return file.substr(0, file.len() - tail.len() - 1);
  endfunction

  initial
    source_root = root_of(`__FILE__);

  izar_tb_port_checks checks (
    .core_clk         (core_clk),
    .bus_clk          (bus_clk),
    .core_quiet       (core_quiet),
    .bus_quiet        (bus_quiet),
    .in_withdraw      (in_withdraw),
    .bus_rst_n        (bus_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .sample_in_valid  (sample_in_valid),
    .sample_in_ready  (sample_in_ready),
    .sample_in_data   (sample_in_data),
    .sample_out_data  (sample_out_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_ready (sample_out_ready)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_quiet_count <= 0;
    else if (core_quiet_count < 1000)
      core_quiet_count <= core_quiet_count + 1;
    if (!bus_rst_n)
      bus_quiet_count <= 0;
    else if (bus_quiet_count < 1000)
      bus_quiet_count <= bus_quiet_count + 1;
  end

  assign core_quiet = !core_rst_n || core_quiet_count < 8;
  assign bus_quiet = !bus_rst_n || bus_quiet_count < 8;

  // Run settings
  string test_name = "";
  real   period_ns = 8.474;
  int    errors = 0;
  longint watchdog_cycles = 400000;

  // Both clocks come from one source: bus_clk toggles on every core_clk rising edge, so
  // their rising edges coincide.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      bus_clk = !bus_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Cycle counter and watchdog
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d core_clk cycles in run %s", cycle, test_name);
      $finish;
    end
  end

  // Fixed-seed random numbers, independent of the simulator's own seed
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Error reporting
  task automatic error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      error($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
  endtask

  task automatic stop_now(string text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  // Event monitor
  // The debug run gives more than 256 pulses before its last measured case.
  localparam int EVENT_RECORDS = 4096;

  int     event_count = 0;
  longint event_cycles [0:EVENT_RECORDS-1];

  always @(posedge core_clk) begin
    if (event_out === 1'b1) begin
      if (event_count < EVENT_RECORDS)
        event_cycles[event_count] <= cycle;
      event_count <= event_count + 1;
    end
  end

  // Input stream
  logic [31:0] in_words [0:STREAM_WORDS-1];
  int          in_total = 0;
  int          in_sent = 0;
  int          in_valid_percent = 100;
  bit          in_direct = 0;

  bit          in_taken = 0;
  longint      in_cycles [0:STREAM_WORDS-1];

  always @(posedge core_clk) begin
    in_taken <= sample_in_valid && sample_in_ready;
    if (sample_in_valid && sample_in_ready) begin
      if (in_sent < STREAM_WORDS)
        in_cycles[in_sent] <= cycle;
      in_sent <= in_sent + 1;
    end
  end

  // A word stays offered until it is taken, and a new one may follow in the next cycle. A run
  // that drives the pins itself sets in_direct.
  always @(negedge core_clk) begin
    if (!in_direct) begin
      if (sample_in_valid && !in_taken && in_sent < in_total) begin
        sample_in_valid <= 1;
      end else if (in_sent < in_total && chance(in_valid_percent)) begin
        sample_in_valid <= 1;
        sample_in_data <= in_words[in_sent];
      end else begin
        sample_in_valid <= 0;
      end
    end
  end

  // Output stream
  logic [31:0] out_expected [0:STREAM_WORDS-1];
  logic [31:0] out_seen [0:STREAM_WORDS-1];
  longint      out_cycles [0:STREAM_WORDS-1];
  int          out_total = 0;
  int          out_received = 0;
  int          out_ready_percent = 100;
  bit          out_checking = 1;

  // Words that leave before the first reset or while the reset pin is low are not judged,
  // since a random start state may show any word until the reset has acted.
  bit          reset_applied = 0;

  always @(posedge core_clk) begin
    if (sample_out_valid && sample_out_ready && core_rst_n && reset_applied) begin
      if (out_checking) begin
        if (out_received >= out_total)
          error($sformatf("extra output word 0x%08h after %0d words", sample_out_data, out_total));
        else if (sample_out_data !== out_expected[out_received])
          error($sformatf("output word %0d is 0x%08h, expected 0x%08h", out_received, sample_out_data,
                          out_expected[out_received]));
      end
      if (out_received < STREAM_WORDS) begin
        out_cycles[out_received] <= cycle;
        out_seen[out_received] <= sample_out_data;
      end
      out_received <= out_received + 1;
    end
  end

  // A run that drives sample_out_ready itself sets out_direct.
  bit          out_direct = 0;

  always @(negedge core_clk) begin
    if (!out_direct)
      sample_out_ready <= chance(out_ready_percent);
  end

  task automatic streams_clear();
    in_total = 0;
    in_sent = 0;
    out_total = 0;
    out_received = 0;
    out_checking = 1;
  endtask

  // Stop offering input and stop judging output, ahead of a reset that drops both FIFOs
  task automatic streams_stop();
    in_total = in_sent;
    out_checking = 0;
  endtask

  // Wait for the output stream to deliver out_total words
  task automatic wait_output(int limit);
    int waited = 0;
    while (out_received < out_total && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (out_received < out_total)
      error($sformatf("output stream delivered %0d of %0d words", out_received, out_total));
  endtask

  // ------------------------------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------------------------------

  // Inputs change at the core_clk falling edge that precedes a bus_clk rising edge, and
  // outputs are sampled there too, so both sides see stable values at the edge.
  realtime last_bus_step = -1;
  int      axi_ready_percent = 70;
  bit      axi_dropped = 0;
  longint  axi_accesses = 0;

  task automatic bus_step();
    do
      @(negedge core_clk);
    while (bus_clk !== 1'b0);
    last_bus_step = $realtime;
  endtask

  task automatic bus_align();
    if ($realtime != last_bus_step)
      bus_step();
  endtask

  task automatic bus_cycles(int count);
    repeat (count)
      bus_step();
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // A transfer that a bus reset cuts off is dropped and flagged in axi_dropped.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int waited = 0;

    bus_align();
    axi_dropped = 0;
    response = 2'bxx;
    axi_accesses++;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;

    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      bus_step();
      if (aw_fire)
        s_axi_awvalid = 0;
      if (w_fire)
        s_axi_wvalid = 0;
      if (!bus_rst_n) begin
        axi_drop();
        return;
      end
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("no AWREADY/WREADY for a write to 0x%04h", address));
    end

    s_axi_bready = chance(axi_ready_percent);
    b_fire = 0;
    while (!b_fire) begin
      b_fire = s_axi_bvalid && s_axi_bready;
      if (b_fire)
        response = s_axi_bresp;
      bus_step();
      s_axi_bready = b_fire ? 1'b0 : chance(axi_ready_percent);
      if (!bus_rst_n && !b_fire) begin
        axi_drop();
        return;
      end
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("no write response from 0x%04h", address));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_fire;
    bit r_fire;
    int waited = 0;

    bus_align();
    axi_dropped = 0;
    response = 2'bxx;
    data = 32'hxxxx_xxxx;
    axi_accesses++;
    s_axi_araddr = address;
    s_axi_arvalid = 1;

    while (s_axi_arvalid) begin
      ar_fire = s_axi_arvalid && s_axi_arready;
      bus_step();
      if (ar_fire)
        s_axi_arvalid = 0;
      if (!bus_rst_n) begin
        axi_drop();
        return;
      end
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("no ARREADY for a read of 0x%04h", address));
    end

    s_axi_rready = chance(axi_ready_percent);
    r_fire = 0;
    while (!r_fire) begin
      r_fire = s_axi_rvalid && s_axi_rready;
      if (r_fire) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      bus_step();
      s_axi_rready = r_fire ? 1'b0 : chance(axi_ready_percent);
      if (!bus_rst_n && !r_fire) begin
        axi_drop();
        return;
      end
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("no read data from 0x%04h", address));
    end
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_dropped = 1;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected)
      error($sformatf("write 0x%08h to 0x%04h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_response(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      error($sformatf("read of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    read_response(address, data, OKAY);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(address, data);
    expect_equal(what, data, expected);
  endtask

  // ------------------------------------------------------------------------------------------
  // Control and status
  // ------------------------------------------------------------------------------------------

  task automatic read_status(output logic [31:0] status);
    read_ok(STATUS, status);
  endtask

  // Counts kept by the flag and interrupt monitor of the runs. An illegal instruction sets
  // IRQ_STATUS bit 1 at an edge that the pins do not show, so a run that expects one sets
  // core_error_pending before the core starts and calls core_error_taken once it has halted.
  bit core_error_pending = 0;
  int core_errors = 0;
  int error_bit_clears = 0;
  int overrun_rises = 0;
  int underrun_rises = 0;
  bit irq_read_flag_part = 0;

  task automatic core_error_taken();
    core_errors++;
    core_error_pending = 0;
  endtask

  // IRQ_STATUS against the bits that the core set. Bit 1 may also have been set by a flag's rise
  // since the last clear, which the monitor saw at the read's edge.
  task automatic read_irq_status(logic [2:0] expected, string what, output logic [31:0] data);
    read_ok(IRQ_STATUS, data);
    expected[1] = expected[1] || irq_read_flag_part;
    expect_equal($sformatf("%s: IRQ_STATUS", what), data, 32'(expected));
  endtask

  task automatic expect_irq_status(logic [2:0] expected, string what);
    logic [31:0] data;
    read_irq_status(expected, what, data);
  endtask

  task automatic wait_halted(int limit, output bit halted);
    logic [31:0] status;
    int polls = 0;
    halted = 0;
    while (!halted && polls < limit) begin
      read_status(status);
      halted = status[0];
      polls++;
    end
  endtask

  task automatic halt_core(string what);
    bit halted;
    write_ok(CTRL, HALT);
    wait_halted(200, halted);
    if (!halted)
      stop_now($sformatf("%s: the core did not halt on request", what));
  endtask

  // Every halt sets IRQ_STATUS bit 0, so it is cleared before each resume.
  task automatic resume_core();
    write_ok(IRQ_STATUS, 32'h7);
    write_ok(CTRL, RUN);
  endtask

  task automatic read_pc(output logic [31:0] value);
    read_ok(PC, value);
    value = value & 32'h7FF;
  endtask

  task automatic expect_pc(logic [31:0] expected, string what);
    logic [31:0] value;
    read_pc(value);
    expect_equal($sformatf("%s: PC", what), value, expected);
  endtask

  // Step once and wait until halted again
  task automatic step_core(string what);
    bit halted;
    write_ok(CTRL, STEP);
    core_cycles(10);
    wait_halted(200, halted);
    if (!halted)
      stop_now($sformatf("%s: no halt after a step", what));
  endtask

  // Wait for the halt interrupt, which an illegal instruction raises too, with IRQ_ENABLE set by
  // the caller. The error interrupt alone is no end, since an underrun raises it.
  task automatic wait_irq_halt(longint limit, string what);
    longint start = cycle;
    while (irq[0] !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        stop_now($sformatf("%s: no halt interrupt within %0d cycles", what, limit));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------------------

  task automatic apply_resets(bit core, bit bus, int length);
    @(negedge core_clk);
    if (core)
      core_rst_n = 0;
    if (bus)
      bus_rst_n = 0;
    core_cycles(length);
    core_rst_n = 1;
    bus_rst_n = 1;
    core_cycles(8);
    check_known("after reset");
  endtask

  task automatic check_known(string what);
    if ($isunknown({sample_in_ready, sample_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_arready, s_axi_rvalid, irq, event_out, scan_out}))
      error($sformatf("%s: a control output is unknown", what));
  endtask

  // ------------------------------------------------------------------------------------------
  // Program vectors of the reference model
  // ------------------------------------------------------------------------------------------

  logic [31:0] vector_prog [0:WORDS-1];
  logic [31:0] vector_x [0:WORDS-1];
  logic [31:0] vector_y [0:WORDS-1];
  logic [31:0] vector_xres [0:WORDS-1];
  logic [31:0] vector_yres [0:WORDS-1];
  logic [31:0] vector_in [0:STREAM_WORDS-1];
  logic [31:0] vector_out [0:STREAM_WORDS-1];
  logic [31:0] vector_len [0:7];

  int prog_words;
  int in_words_count;
  int out_words_count;
  logic [31:0] expected_pc;
  int expected_events;
  logic [31:0] expected_irq;
  logic [31:0] expected_flags;
  int program_clears;
  int program_overruns;

  task automatic read_vectors(string name);
    string base;
    base = {source_root, "tests/cases/gen/", name};
    for (int i = 0; i < WORDS; i++) begin
      vector_prog[i] = 0;
      vector_x[i] = 0;
      vector_y[i] = 0;
      vector_xres[i] = 0;
      vector_yres[i] = 0;
    end
    for (int i = 0; i < STREAM_WORDS; i++) begin
      vector_in[i] = 0;
      vector_out[i] = 0;
    end
    for (int i = 0; i < 8; i++)
      vector_len[i] = 0;

    $readmemh({base, ".len.hex"}, vector_len);
    $readmemh({base, ".prog.hex"}, vector_prog);
    $readmemh({base, ".x.hex"}, vector_x);
    $readmemh({base, ".y.hex"}, vector_y);
    $readmemh({base, ".xres.hex"}, vector_xres);
    $readmemh({base, ".yres.hex"}, vector_yres);
    $readmemh({base, ".in.hex"}, vector_in);
    $readmemh({base, ".out.hex"}, vector_out);

    prog_words = vector_len[0];
    in_words_count = vector_len[1];
    out_words_count = vector_len[2];
    expected_pc = vector_len[3];
    expected_events = vector_len[4];
    expected_irq = vector_len[5];
    expected_flags = vector_len[6];
    if (prog_words == 0 || prog_words > WORDS || in_words_count > STREAM_WORDS || out_words_count > STREAM_WORDS)
      stop_now($sformatf("vectors of %s are missing or malformed", name));
  endtask

  // Load program, X and Y images while the core is halted
  task automatic load_vectors();
    for (int i = 0; i < prog_words; i++)
      write_ok(PROG_BASE + 16'(4 * i), vector_prog[i]);
    for (int i = 0; i < WORDS; i++)
      write_ok(X_BASE + 16'(4 * i), vector_x[i]);
    for (int i = 0; i < WORDS; i++)
      write_ok(Y_BASE + 16'(4 * i), vector_y[i]);
  endtask

  task automatic compare_memory(string name, logic [15:0] base, string memory, bit use_y);
    logic [31:0] data;
    logic [31:0] expected;
    int wrong = 0;
    for (int i = 0; i < WORDS; i++) begin
      read_ok(base + 16'(4 * i), data);
      expected = use_y ? vector_yres[i] : vector_xres[i];
      if (data !== expected) begin
        wrong++;
        if (wrong <= 4)
          error($sformatf("%s: %s word %0d is 0x%08h, expected 0x%08h", name, memory, i, data, expected));
      end
    end
    if (wrong > 4)
      error($sformatf("%s: %0d words of %s differ", name, wrong, memory));
  endtask

  task automatic streams_from_vectors();
    streams_clear();
    for (int i = 0; i < in_words_count; i++)
      in_words[i] = vector_in[i];
    for (int i = 0; i < out_words_count; i++)
      out_expected[i] = vector_out[i];
    out_total = out_words_count;
  endtask

  // Everything that the model states about the end of a program
  task automatic check_final_state(string name, int events_before);
    logic [31:0] data;
    logic [31:0] status;
    bit halted;

    wait_halted(200, halted);
    if (!halted)
      error($sformatf("%s: STATUS.halted is not set after the halt interrupt", name));
    wait_output(20000);
    core_cycles(20);

    // The model's IRQ_STATUS takes no clear and no overrun during the run. Otherwise bit 1 holds
    // the error, or a flag's rise since the last clear.
    read_irq_status({expected_irq[2], expected_flags[2], expected_irq[0]}, name, data);
    if (error_bit_clears != program_clears || overrun_rises != program_overruns)
      $display("%s: IRQ_STATUS bit 1 judged by the flags alone, after %0d clears and %0d overrun rises", name,
               error_bit_clears - program_clears, overrun_rises - program_overruns);
    else if (data[1] !== expected_irq[1])
      error($sformatf("%s: IRQ_STATUS 0x%08h, the model's error bit %b", name, data, expected_irq[1]));
    expect_pc(expected_pc, name);
    if (event_count - events_before != expected_events)
      error($sformatf("%s: %0d EVENT pulses, expected %0d", name, event_count - events_before, expected_events));
    read_status(status);
    if (status[21:16] != 0)
      error($sformatf("%s: %0d words left in the output FIFO", name, status[21:16]));
    if (status[4] !== expected_flags[4] || status[2] !== expected_flags[2])
      error($sformatf("%s: STATUS 0x%08h, UNDERRUN and error seen expected %b and %b", name, status,
                      expected_flags[4], expected_flags[2]));
    if (out_received != out_total)
      error($sformatf("%s: %0d output words, expected %0d", name, out_received, out_total));
    compare_memory(name, X_BASE, "X", 0);
    compare_memory(name, Y_BASE, "Y", 1);
  endtask

  // A second run of a program that has just ended needs only the X and Y words that it
  // changed. Each is judged against the model's final image before it is written back.
  task automatic restore_vectors(string name);
    logic [31:0] data;
    for (int i = 0; i < WORDS; i++) begin
      if (vector_xres[i] !== vector_x[i]) begin
        read_ok(X_BASE + 16'(4 * i), data);
        expect_equal($sformatf("%s: X word %0d", name, i), data, vector_xres[i]);
        write_ok(X_BASE + 16'(4 * i), vector_x[i]);
      end
      if (vector_yres[i] !== vector_y[i]) begin
        read_ok(Y_BASE + 16'(4 * i), data);
        expect_equal($sformatf("%s: Y word %0d", name, i), data, vector_yres[i]);
        write_ok(Y_BASE + 16'(4 * i), vector_y[i]);
      end
    end
  endtask

  // Reset the core, load a model program, run it to its halt and check every result
  task automatic start_model_program(string name, output int events_before, input bit reset_first = 1,
                                     input bit restore_only = 0);
    read_vectors(name);
    streams_clear();
    if (reset_first)
      apply_resets(1, 0, RESET_MIN_CYCLES);
    expect_pc(0, {name, " after reset"});
    if (restore_only)
      restore_vectors(name);
    else
      load_vectors();
    write_ok(IRQ_STATUS, 32'h7);
    write_ok(IRQ_ENABLE, 32'h7);
    streams_from_vectors();
    events_before = event_count;
    program_clears = error_bit_clears;
    program_overruns = overrun_rises;
    core_error_pending = expected_flags[2];
    write_ok(CTRL, RUN);
    in_total = in_words_count;
  endtask

  // A model program ends with HALT, or sits in a WAIT once its input is used up. The second
  // kind is ended by a host halt, which the model's IRQ_STATUS and PC include.
  task automatic wait_program_end(string name, longint limit);
    logic [31:0] status;
    longint start = cycle;
    while (irq[0] !== 1'b1) begin
      if (out_received >= out_total && in_sent >= in_total) begin
        read_status(status);
        if (status[1] && status[13:8] == 0) begin
          halt_core(name);
          return;
        end
      end else begin
        @(negedge core_clk);
      end
      if (cycle - start > limit)
        stop_now($sformatf("%s: no end within %0d cycles", name, limit));
    end
    if (core_error_pending)
      core_error_taken();
  endtask

  task automatic run_model_program(string name, longint limit, bit reset_first = 1);
    int events_before;
    longint start;
    start_model_program(name, events_before, reset_first);
    $display("program %s: %0d words, %0d in, %0d out", name, prog_words, in_words_count, out_words_count);
    start = cycle;
    wait_program_end(name, limit);
    $display("program %s: ended after %0d cycles", name, cycle - start);
    check_final_state(name, events_before);
  endtask

  // ------------------------------------------------------------------------------------------
  // Hand-written programs
  // ------------------------------------------------------------------------------------------

  logic [15:0] code [0:2047];
  int          code_size = 0;

  function automatic logic [15:0] nop();
    return 16'h0000;
  endfunction

  function automatic logic [15:0] wait_for(int words);
    return 16'h0100 | 16'(words & 6'h3F);
  endfunction

  function automatic logic [15:0] event_pulse();
    return 16'h0200;
  endfunction

  function automatic logic [15:0] halt();
    return 16'h0300;
  endfunction

  function automatic logic [15:0] in_reg(int rd);
    return 16'h0400 | 16'(rd);
  endfunction

  function automatic logic [15:0] out_reg(int rs);
    return 16'h0500 | 16'(rs);
  endfunction

  function automatic logic [15:0] swi();
    return 16'h0600;
  endfunction

  function automatic logic [15:0] alu(int op, int rd, int rs);
    return 16'h1000 | 16'(op << 8) | 16'(rd << 4) | 16'(rs);
  endfunction

  function automatic logic [15:0] addq(int rd, int k);
    return 16'h2000 | 16'(rd << 8) | 16'(k & 8'hFF);
  endfunction

  function automatic logic [31:0] movi(int rd, int k);
    return 32'h8000_0000 | 32'(rd << 16) | 32'(k & 16'hFFFF);
  endfunction

  function automatic logic [31:0] branch(int condition, int rs, int target);
    return 32'h8000_0000 | (32'd3 << 26) | 32'(condition << 22) | 32'(rs << 18) | 32'(target & 11'h7FF);
  endfunction

  function automatic logic [31:0] loop_count(int count, int loop_end);
    return 32'h8000_0000 | (32'd4 << 26) | 32'((count & 11'h7FF) << 11) | 32'(loop_end & 11'h7FF);
  endfunction

  task automatic code_clear();
    for (int i = 0; i < 2048; i++)
      code[i] = nop();
    code_size = 0;
  endtask

  // Code placed past halfword 2047 goes on at halfword 0, as PC does, while code_size keeps
  // counting so that a load from the start address still covers it.
  task automatic code_at(int address);
    code_size = address;
  endtask

  task automatic put16(logic [15:0] halfword);
    code[code_size % 2048] = halfword;
    code_size++;
  endtask

  // The first halfword of a 32-bit instruction holds I[31:16].
  task automatic put32(logic [31:0] instruction);
    code[code_size % 2048] = instruction[31:16];
    code[(code_size + 1) % 2048] = instruction[15:0];
    code_size += 2;
  endtask

  // Load the code from the word that holds a halfword address on, with a few words of NOP
  // behind it, since fetch reads ahead.
  task automatic code_load_from(int address);
    int word;
    for (int w = address / 2; w < (code_size + 1) / 2 + 4; w++) begin
      word = w % WORDS;
      write_ok(PROG_BASE + 16'(4 * word), {code[2 * word + 1], code[2 * word]});
    end
  endtask

  task automatic code_load();
    code_load_from(0);
  endtask

  task automatic code_start(int entry);
    write_ok(PC, 32'(entry));
    write_ok(IRQ_STATUS, 32'h7);
    write_ok(IRQ_ENABLE, 32'h7);
    write_ok(CTRL, RUN);
  endtask

  task automatic expect_outputs(int count);
    out_received = 0;
    out_total = count;
    out_checking = 1;
  endtask

  // ------------------------------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------------------------------

  // Halfword address and length of the instruction at a halfword of a loaded program
  function automatic logic [15:0] program_halfword(int address);
    logic [31:0] word;
    word = vector_prog[address / 2];
    return address % 2 == 1 ? word[31:16] : word[15:0];
  endfunction

  function automatic int instruction_length(int address);
    logic [15:0] first;
    first = program_halfword(address);
    return first[15] ? 2 : 1;
  endfunction

  // Instructions issued in straight-line code from the one at first up to the one at last
  function automatic int instructions_between(int first, int last);
    int count = 0;
    int address = first;
    while (address < last) begin
      address += instruction_length(address);
      count++;
    end
    return count;
  endfunction

  // Halfword addresses of the EVENT instructions, in address order
  int event_addresses [0:255];
  int event_sites = 0;

  task automatic find_events();
    int address = 0;
    event_sites = 0;
    while (address < 2 * prog_words) begin
      if (program_halfword(address) == event_pulse() && event_sites < 256) begin
        event_addresses[event_sites] = address;
        event_sites++;
      end
      address += instruction_length(address);
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------------------------

  `include "izar_dsp_tb_runs.svh"

  // ------------------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, core_clk period %0.3f ns", test_name, period_ns);

    // Both pins start inactive, so that every reset synchronizer sees its pin fall whatever its
    // random start state. A simulated asynchronous reset acts on its falling edge, so one that
    // starts low waits for a clock edge, which a closed clock gate may never give.
    core_cycles(6);
    core_rst_n = 0;
    bus_rst_n = 0;
    reset_applied = 1;
    core_cycles(RESET_MIN_CYCLES + 4);
    core_rst_n = 1;
    bus_rst_n = 1;
    core_cycles(8);
    check_known("after the first reset");
    read_expect(ID, ID_VALUE, "ID");

    case (test_name)
      "workload":   run_workload();
      "branches":   run_branches();
      "mac":        run_mac();
      "directed":   run_directed();
      "streams":    run_streams();
      "debug":      run_debug();
      "registers":  run_registers();
      "reset_core": run_reset_core();
      "reset_bus":  run_reset_bus();
      "reset_both": run_reset_both();
      "overrun":    run_overrun();
      "underrun":   run_underrun();
      default:      stop_now($sformatf("unknown run %s", test_name));
    endcase

    core_cycles(10);
    $display("%0d core_clk cycles, %0d AXI transfers", cycle, axi_accesses);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
