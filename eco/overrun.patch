diff --git a/design.json b/design.json
index 556e151..5d0ed37 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,8 @@
       "tb"
     ],
     "data": [
-      "tests/cases/gen"
+      "tests/cases/gen",
+      "tests/cases/gen_overrun"
     ],
     "seconds": 10,
     "plusargs": [
@@ -73,7 +74,8 @@
       "+test=registers",
       "+test=reset_core +verilator+rand+reset+2",
       "+test=reset_bus",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=overrun"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/izar_core.sv b/rtl/izar_core.sv
index 72278da..a067c30 100644
--- a/rtl/izar_core.sv
+++ b/rtl/izar_core.sv
@@ -21,6 +21,7 @@ module izar_core #(
   input  logic [5:0]  in_count,
   input  logic [31:0] in_data,
   output logic        in_pop,
+  input  logic        in_held_off,
 
   input  logic [5:0]  out_count,
   output logic        out_push,
@@ -699,7 +700,7 @@ module izar_core #(
     .host_valid         (host_valid),
     .host_write         (host_write),
     .host_address       (host_address),
-    .host_write_bits    (host_write_data[2:0]),
+    .host_write_bits    (host_write_data[3:0]),
     .host_done          (host_done),
     .host_read_data     (host_read_data),
     .host_response      (host_response),
@@ -707,6 +708,7 @@ module izar_core #(
     .waiting            (waiting),
     .pc                 (pc),
     .in_count           (in_count),
+    .in_held_off        (in_held_off),
     .out_count          (out_count),
     .halt_reached       (halt_reached),
     .error              (error),
diff --git a/rtl/izar_dsp.sv b/rtl/izar_dsp.sv
index 0aefeba..9bb48d1 100644
--- a/rtl/izar_dsp.sv
+++ b/rtl/izar_dsp.sv
@@ -204,6 +204,7 @@ module izar_dsp #(
     .in_count        (in_count),
     .in_data         (in_data),
     .in_pop          (in_pop),
+    .in_held_off     (sample_in_valid & ~sample_in_ready),
     .out_count       (out_count),
     .out_push        (out_push),
     .out_data        (out_data),
diff --git a/rtl/izar_host_port.sv b/rtl/izar_host_port.sv
index 9d8d7a5..c7acbc2 100644
--- a/rtl/izar_host_port.sv
+++ b/rtl/izar_host_port.sv
@@ -10,7 +10,7 @@ module izar_host_port (
   input  logic        host_valid,
   input  logic        host_write,
   input  logic [15:2] host_address,
-  input  logic [2:0]  host_write_bits,
+  input  logic [3:0]  host_write_bits,
   output logic        host_done,
   output logic [31:0] host_read_data,
   output logic [1:0]  host_response,
@@ -19,6 +19,7 @@ module izar_host_port (
   input  logic        waiting,
   input  logic [10:0] pc,
   input  logic [5:0]  in_count,
+  input  logic        in_held_off,
   input  logic [5:0]  out_count,
   input  logic        halt_reached,
   input  logic        error,
@@ -67,6 +68,7 @@ module izar_host_port (
   logic [2:0] irq_status;
   logic [2:0] irq_enable;
   logic       error_seen;
+  logic       overrun;
 
   // request decode
   logic       request;
@@ -91,7 +93,7 @@ module izar_host_port (
 
   always_comb begin
     case (index[2:0])
-      3'd1:    register_value = {10'd0, out_count, 2'd0, in_count, 5'd0, error_seen, waiting, halted};
+      3'd1:    register_value = {10'd0, out_count, 2'd0, in_count, 4'd0, overrun, error_seen, waiting, halted};
       3'd2:    register_value = {21'd0, pc};
       3'd3:    register_value = {29'd0, irq_status};
       3'd4:    register_value = {29'd0, irq_enable};
@@ -228,7 +230,7 @@ module izar_host_port (
   logic [2:0] irq_clear;
 
   assign irq_set   = {software_interrupt, error, halt_reached};
-  assign irq_clear = (register_write && (index == 10'd3)) ? host_write_bits : 3'd0;
+  assign irq_clear = (register_write && (index == 10'd3)) ? host_write_bits[2:0] : 3'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -240,7 +242,7 @@ module izar_host_port (
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       if (register_write && (index == 10'd4)) begin
-        irq_enable <= host_write_bits;
+        irq_enable <= host_write_bits[2:0];
       end
       error_seen <= error_seen || error;
       irq        <= irq_status & irq_enable;
@@ -248,4 +250,21 @@ module izar_host_port (
     end
   end
 
+  // input overrun flag, a set wins over a clear in the same cycle
+  // Ready is also low at the first edge after reset, while the FIFO is still empty, and that edge
+  // must not count.
+  logic overrun_set;
+  logic overrun_clear;
+
+  assign overrun_set   = in_held_off && (in_count != 6'd0);
+  assign overrun_clear = register_write && (index == 10'd0) && host_write_bits[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= (overrun && !overrun_clear) || overrun_set;
+    end
+  end
+
 endmodule
diff --git a/tb/izar_dsp_tb.sv b/tb/izar_dsp_tb.sv
index 5f720bf..a510304 100644
--- a/tb/izar_dsp_tb.sv
+++ b/tb/izar_dsp_tb.sv
@@ -18,6 +18,7 @@ module izar_dsp_tb;
   localparam logic [31:0] RUN  = 32'h1;
   localparam logic [31:0] HALT = 32'h2;
   localparam logic [31:0] STEP = 32'h4;
+  localparam logic [31:0] CLEAR_OVERRUN = 32'h8;
 
   localparam logic [1:0] OKAY   = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -115,11 +116,15 @@ module izar_dsp_tb;
   int   core_quiet_count = 0;
   int   bus_quiet_count = 0;
 
+  // The overrun run withdraws words that the core holds off, as a decimator that cannot wait does.
+  bit   in_withdraw = 0;
+
   izar_tb_port_checks checks (
     .core_clk         (core_clk),
     .bus_clk          (bus_clk),
     .core_quiet       (core_quiet),
     .bus_quiet        (bus_quiet),
+    .in_withdraw      (in_withdraw),
     .bus_rst_n        (bus_rst_n),
     .s_axi_awvalid    (s_axi_awvalid),
     .s_axi_awready    (s_axi_awready),
@@ -234,6 +239,7 @@ module izar_dsp_tb;
   int          in_total = 0;
   int          in_sent = 0;
   int          in_valid_percent = 100;
+  bit          in_direct = 0;
 
   bit          in_taken = 0;
   longint      in_cycles [0:STREAM_WORDS-1];
@@ -247,15 +253,18 @@ module izar_dsp_tb;
     end
   end
 
-  // A word stays offered until it is taken, and a new one may follow in the next cycle.
+  // A word stays offered until it is taken, and a new one may follow in the next cycle. A run
+  // that drives the pins itself sets in_direct.
   always @(negedge core_clk) begin
-    if (sample_in_valid && !in_taken && in_sent < in_total) begin
-      sample_in_valid <= 1;
-    end else if (in_sent < in_total && chance(in_valid_percent)) begin
-      sample_in_valid <= 1;
-      sample_in_data <= in_words[in_sent];
-    end else begin
-      sample_in_valid <= 0;
+    if (!in_direct) begin
+      if (sample_in_valid && !in_taken && in_sent < in_total) begin
+        sample_in_valid <= 1;
+      end else if (in_sent < in_total && chance(in_valid_percent)) begin
+        sample_in_valid <= 1;
+        sample_in_data <= in_words[in_sent];
+      end else begin
+        sample_in_valid <= 0;
+      end
     end
   end
 
@@ -907,6 +916,7 @@ module izar_dsp_tb;
       "reset_core": run_reset_core();
       "reset_bus":  run_reset_bus();
       "reset_both": run_reset_both();
+      "overrun":    run_overrun();
       default:      stop_now($sformatf("unknown run %s", test_name));
     endcase
 
diff --git a/tb/izar_dsp_tb_runs.svh b/tb/izar_dsp_tb_runs.svh
index a401745..31421ab 100644
--- a/tb/izar_dsp_tb_runs.svh
+++ b/tb/izar_dsp_tb_runs.svh
@@ -2764,3 +2764,633 @@
     check_final_state("fir64 under bus resets", events_before);
     reset_offsets(0, 1, "bus reset");
   endtask
+
+  // ------------------------------------------------------------------------------------------
+  // Input overrun
+  // ------------------------------------------------------------------------------------------
+
+  // OVERRUN as the pins define it, checked at every STATUS read of every run. Out of reset and
+  // past the edge that raises sample_in_ready, a word held off can only have met a full FIFO.
+  bit overrun_known = 0;
+  bit overrun_expected = 0;
+  bit status_read_open = 0;
+  bit status_read_known = 0;
+  bit status_read_overrun = 0;
+  int status_reads_checked = 0;
+
+  always @(posedge core_clk) begin
+    bit bus_edge_next;
+    bit held_off;
+    bit cleared;
+    bus_edge_next = bus_clk === 1'b1;
+    held_off = sample_in_valid === 1'b1 && sample_in_ready === 1'b0 && !core_held;
+    cleared = bus_edge_next && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
+              s_axi_awaddr[15:2] == CTRL[15:2] && s_axi_wdata[3];
+    if (!core_rst_n && core_low_edges >= CORE_RESET_ASSERT - 1 || core_held) begin
+      overrun_expected <= 0;
+      overrun_known <= 1;
+    end else begin
+      overrun_expected <= held_off || overrun_expected && !cleared;
+    end
+
+    // a read returns the flag of the cycle that ends with its acceptance
+    if (bus_edge_next && s_axi_arvalid && s_axi_arready) begin
+      status_read_open <= s_axi_araddr[15:2] == STATUS[15:2];
+      status_read_known <= overrun_known;
+      status_read_overrun <= overrun_expected;
+    end
+    if (bus_edge_next && s_axi_rvalid && s_axi_rready && status_read_open) begin
+      status_read_open <= 0;
+      if (s_axi_rresp == OKAY && status_read_known) begin
+        status_reads_checked <= status_reads_checked + 1;
+        if (s_axi_rdata[3] !== status_read_overrun)
+          error($sformatf("STATUS read 0x%08h, OVERRUN expected %b", s_axi_rdata, status_read_overrun));
+      end
+    end
+  end
+
+  task automatic expect_overrun(bit expected, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[3] !== expected)
+      error($sformatf("%s: OVERRUN reads %b, expected %b", what, status[3], expected));
+  endtask
+
+  // Pins and host transfers at each core_clk edge from the model's script. Edge 0 is a bus_clk
+  // edge. A transfer is raised two edges ahead of its edge in the script, where the slave, idle,
+  // sees it and raises its ready for one bus_clk cycle.
+  localparam int OVERRUN_EDGES = 4096;
+
+  logic [31:0] overrun_lines [0:OVERRUN_EDGES-1];
+  logic [31:0] overrun_lengths [0:7];
+
+  task automatic overrun_script();
+    int edges;
+    int reads = 0;
+    int writes = 0;
+    int answered = 0;
+    logic [31:0] line;
+    logic [31:0] ahead;
+    logic [3:0] read_expected = 0;
+    int read_edge = 0;
+    int write_edge = 0;
+    logic [31:0] word = 32'h0F00_0000;
+
+    for (int i = 0; i < 8; i++)
+      overrun_lengths[i] = 0;
+    $readmemh("tests/cases/gen_overrun/overrun.len.hex", overrun_lengths);
+    $readmemh("tests/cases/gen_overrun/overrun.edges.hex", overrun_lines);
+    edges = overrun_lengths[0];
+    if (edges == 0 || edges > OVERRUN_EDGES)
+      stop_now("overrun script is missing or malformed");
+
+    // the script starts with the FIFO empty and the flag clear
+    sample_in_valid <= 0;
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    s_axi_bready = 1;
+    s_axi_rready = 1;
+    bus_align();
+
+    for (int e = 0; e < edges; e++) begin
+      if (e > 0)
+        @(negedge core_clk);
+      line = overrun_lines[e];
+      if ((e % 2 == 0) != (bus_clk == 1'b0))
+        stop_now($sformatf("overrun script: edge %0d is out of step with bus_clk", e));
+
+      // pins sampled at edge e
+      core_rst_n = line[0];
+      bus_rst_n = line[1];
+      sample_in_valid <= line[2];
+      if (line[2])
+        sample_in_data <= ++word;
+      if (e > 0 && overrun_lines[e - 1][5:4] != 0) begin
+        s_axi_awvalid = 0;
+        s_axi_wvalid = 0;
+        s_axi_arvalid = 0;
+      end
+      if (e + 2 < edges && overrun_lines[e + 2][5:4] != 0) begin
+        ahead = overrun_lines[e + 2];
+        s_axi_awaddr = 16'(ahead[10:8]) << 2;
+        s_axi_araddr = 16'(ahead[10:8]) << 2;
+        s_axi_wdata = 32'(ahead[15:12]);
+        s_axi_wstrb = 4'hF;
+        s_axi_awvalid = ahead[5:4] == 2'd1;
+        s_axi_wvalid = ahead[5:4] == 2'd1;
+        s_axi_arvalid = ahead[5:4] == 2'd2;
+      end
+
+      // what edge e samples
+      if (sample_in_ready !== line[16])
+        error($sformatf("overrun script edge %0d: sample_in_ready %b, model %b", e, sample_in_ready, line[16]));
+      if (e > 0 && overrun_expected !== overrun_lines[e - 1][17])
+        error($sformatf("overrun script edge %0d: bench flag %b, model %b", e - 1, overrun_expected,
+                        overrun_lines[e - 1][17]));
+      if (e % 2 == 0) begin
+        if (line[5:4] == 2'd1) begin
+          writes++;
+          write_edge = e;
+          if (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready))
+            error($sformatf("overrun script: write to 0x%04h not accepted at edge %0d", s_axi_awaddr, e));
+        end else if (line[5:4] == 2'd2) begin
+          reads++;
+          read_expected = line[23:20];
+          read_edge = e;
+          if (!(s_axi_arvalid && s_axi_arready))
+            error($sformatf("overrun script: STATUS read not accepted at edge %0d", e));
+        end else if (s_axi_awready || s_axi_arready) begin
+          error($sformatf("overrun script: a transfer accepted at edge %0d, which the script does not plan", e));
+        end
+        if (s_axi_bvalid && writes == 1)
+          $display("overrun script: first write accepted at edge %0d, answered at edge %0d", write_edge, e);
+        if (s_axi_bvalid && s_axi_bresp !== OKAY)
+          error($sformatf("overrun script: write answered %0d at edge %0d", s_axi_bresp, e));
+        if (s_axi_rvalid) begin
+          answered++;
+          $display("overrun script: read accepted at edge %0d, answered at edge %0d with STATUS 0x%08h, model %04b",
+                   read_edge, e, s_axi_rdata, read_expected);
+          if (s_axi_rresp !== OKAY || s_axi_rdata[3:0] !== read_expected)
+            error($sformatf("overrun script: STATUS read answered %0d with 0x%08h, model bits 3:0 %04b",
+                            s_axi_rresp, s_axi_rdata, read_expected));
+        end
+      end
+    end
+
+    s_axi_bready = 0;
+    s_axi_rready = 0;
+    if (writes != overrun_lengths[2] || reads != overrun_lengths[3] || answered != reads)
+      error($sformatf("overrun script: %0d writes, %0d reads and %0d answers, expected %0d, %0d and %0d",
+                      writes, reads, answered, overrun_lengths[2], overrun_lengths[3], overrun_lengths[3]));
+  endtask
+
+  // Words offered until the input FIFO is full
+  task automatic overrun_fill();
+    int offered = 0;
+    forever begin
+      @(negedge core_clk);
+      if (sample_in_ready !== 1'b1) begin
+        sample_in_valid <= 0;
+        break;
+      end
+      sample_in_valid <= 1;
+      sample_in_data <= 32'h0E00_0000 + 32'(offered);
+      if (++offered > 64)
+        stop_now("overrun: the input FIFO takes more than 64 words");
+    end
+  endtask
+
+  // One word held off for one edge
+  task automatic overrun_hold_off(string what);
+    @(negedge core_clk);
+    if (sample_in_ready !== 1'b0)
+      error($sformatf("%s: input FIFO not full before a word is held off", what));
+    sample_in_valid <= 1;
+    @(negedge core_clk);
+    sample_in_valid <= 0;
+    expect_overrun(1, what);
+  endtask
+
+  // Instruction after PC in the loop EVENT, ADDQ R1, BR 0 with two NOP slots. A step over the
+  // branch also issues both slots.
+  function automatic logic [31:0] overrun_loop_next(logic [31:0] pc);
+    return pc == 0 ? 1 : pc == 1 ? 2 : 0;
+  endfunction
+
+  // The EVENT, ADDQ, BR loop, started after a core reset
+  task automatic overrun_loop_start();
+    code_clear();
+    put16(event_pulse());                 // 0
+    put16(addq(1, 1));                    // 1
+    put32(branch(0, 0, 0));               // 2
+    put16(nop());                         // 4 slot
+    put16(nop());                         // 5 slot
+
+    streams_clear();
+    sample_in_valid <= 0;
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    code_load();
+    code_start(0);
+    core_cycles(40);
+  endtask
+
+  // CLEAR_OVERRUN alone and with RUN, HALT and STEP, from a running and a halted core
+  task automatic overrun_controls();
+    logic [31:0] status;
+    logic [31:0] status_after;
+    logic [31:0] pc;
+    logic [31:0] irq_status;
+    int events_before;
+    bit halted;
+
+    overrun_loop_start();
+    overrun_fill();
+
+    // alone while running: the core keeps running
+    overrun_hold_off("running");
+    read_expect(CTRL, 0, "CTRL with OVERRUN set");
+    write_ok(CTRL, CLEAR_OVERRUN);
+    expect_overrun(0, "CLEAR_OVERRUN while running");
+    events_before = event_count;
+    core_cycles(40);
+    read_status(status);
+    if (status[0] !== 1'b0 || event_count == events_before)
+      error($sformatf("CLEAR_OVERRUN while running: STATUS 0x%08h and %0d EVENT pulses, expected running",
+                      status, event_count - events_before));
+    read_expect(IRQ_STATUS, 0, "IRQ_STATUS after CLEAR_OVERRUN while running");
+
+    // with HALT: halts and clears
+    overrun_hold_off("before HALT");
+    write_ok(CTRL, HALT | CLEAR_OVERRUN);
+    wait_halted(200, halted);
+    if (!halted)
+      stop_now("HALT with CLEAR_OVERRUN did not halt");
+    expect_overrun(0, "HALT with CLEAR_OVERRUN");
+    read_expect(IRQ_STATUS, 1, "IRQ_STATUS after HALT with CLEAR_OVERRUN");
+
+    // alone while halted: nothing else changes
+    overrun_hold_off("halted");
+    read_status(status);
+    read_pc(pc);
+    read_ok(IRQ_STATUS, irq_status);
+    events_before = event_count;
+    write_ok(CTRL, CLEAR_OVERRUN);
+    core_cycles(20);
+    read_status(status_after);
+    if (status_after !== (status & ~32'h8))
+      error($sformatf("CLEAR_OVERRUN while halted: STATUS 0x%08h, expected 0x%08h", status_after,
+                      status & ~32'h8));
+    expect_pc(pc, "CLEAR_OVERRUN while halted");
+    read_expect(IRQ_STATUS, irq_status, "IRQ_STATUS after CLEAR_OVERRUN while halted");
+    if (event_count != events_before || irq !== 3'b001)
+      error($sformatf("CLEAR_OVERRUN while halted: %0d EVENT pulses, irq %b", event_count - events_before, irq));
+
+    // with STEP: one instruction and clears
+    for (int i = 0; i < 3; i++) begin
+      overrun_hold_off("before STEP");
+      read_pc(pc);
+      write_ok(CTRL, STEP | CLEAR_OVERRUN);
+      core_cycles(10);
+      wait_halted(200, halted);
+      if (!halted)
+        stop_now("STEP with CLEAR_OVERRUN did not halt again");
+      expect_overrun(0, "STEP with CLEAR_OVERRUN");
+      expect_pc(overrun_loop_next(pc), "STEP with CLEAR_OVERRUN");
+    end
+
+    // with RUN: resumes and clears
+    overrun_hold_off("before RUN");
+    events_before = event_count;
+    write_ok(CTRL, RUN | CLEAR_OVERRUN);
+    core_cycles(40);
+    read_status(status);
+    if (status[0] !== 1'b0 || event_count == events_before)
+      error($sformatf("RUN with CLEAR_OVERRUN: STATUS 0x%08h and %0d EVENT pulses, expected running",
+                      status, event_count - events_before));
+    expect_overrun(0, "RUN with CLEAR_OVERRUN");
+    halt_core("overrun");
+
+    // the error bit and IRQ_STATUS stay
+    code_clear();
+    put16(16'h7000);
+    code_load();
+    code_start(0);
+    wait_irq_halt(200, "illegal instruction");
+    overrun_hold_off("after an illegal instruction");
+    write_ok(CTRL, CLEAR_OVERRUN);
+    read_status(status);
+    if (status[3:0] !== 4'b0101)
+      error($sformatf("CLEAR_OVERRUN after an error: STATUS 0x%08h, expected error seen, halted", status));
+    read_expect(IRQ_STATUS, 3, "IRQ_STATUS after CLEAR_OVERRUN");
+
+    // a core reset clears the flag
+    overrun_hold_off("before a core reset");
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    expect_overrun(0, "after a core reset");
+  endtask
+
+  // A clear and a STATUS read raised together. The write goes first, and the read is accepted two
+  // bus_clk edges after the write's response is taken, the shortest spacing of the slave. With
+  // held_off set, a word is held off at the edge offset from the clear's edge.
+  task automatic overrun_clear_read(string what, bit held_off, int offset, output int spacing);
+    logic [31:0] data;
+    longint edge_number;
+    longint write_edge;
+    longint held_edge;
+    longint response_edge = -1;
+    longint read_edge = -1;
+    bit write_seen = 0;
+    bit write_fired = 0;
+    bit read_fired = 0;
+    bit answered = 0;
+    bit expected;
+    int waited = 0;
+
+    overrun_hold_off({what, ", before the clear"});
+    core_cycles(4);
+
+    // the idle slave sees the write at the next bus_clk edge and accepts it at the one after
+    bus_align();
+    write_edge = cycle + 2;
+    held_edge = write_edge + offset;
+    s_axi_awaddr = CTRL;
+    s_axi_wdata = CLEAR_OVERRUN;
+    s_axi_wstrb = 4'hF;
+    s_axi_araddr = STATUS;
+    s_axi_awvalid = 1;
+    s_axi_wvalid = 1;
+    s_axi_arvalid = 1;
+    s_axi_bready = 1;
+    s_axi_rready = 1;
+
+    while (!answered || held_off && edge_number < held_edge) begin
+      edge_number = cycle;
+      sample_in_valid <= held_off && edge_number == held_edge;
+      if (held_off && edge_number == held_edge && sample_in_ready !== 1'b0)
+        error($sformatf("%s: input FIFO not full at edge %0d", what, edge_number));
+      if (held_off && edge_number == held_edge)
+        sample_in_data <= 32'h0D00_0000 + 32'(offset);
+
+      if (bus_clk == 1'b0) begin
+        write_fired = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
+        read_fired = s_axi_arvalid && s_axi_arready;
+        if (write_fired) begin
+          write_seen = 1;
+          if (edge_number != write_edge)
+            error($sformatf("%s: clear accepted at edge %0d, expected %0d", what, edge_number, write_edge));
+        end
+        if (read_fired)
+          read_edge = edge_number;
+        if (s_axi_bvalid && s_axi_bready) begin
+          response_edge = edge_number;
+          if (s_axi_bresp !== OKAY)
+            error($sformatf("%s: clear answered %0d", what, s_axi_bresp));
+        end
+        if (s_axi_rvalid && s_axi_rready) begin
+          data = s_axi_rdata;
+          answered = 1;
+          if (s_axi_rresp !== OKAY)
+            error($sformatf("%s: STATUS read answered %0d", what, s_axi_rresp));
+        end
+      end
+
+      @(negedge core_clk);
+      if (write_fired) begin
+        s_axi_awvalid = 0;
+        s_axi_wvalid = 0;
+        write_fired = 0;
+      end
+      if (read_fired) begin
+        s_axi_arvalid = 0;
+        read_fired = 0;
+      end
+      if (++waited > AXI_PATIENCE)
+        stop_now($sformatf("%s: the clear and the read were not both answered", what));
+    end
+    sample_in_valid <= 0;
+    s_axi_bready = 0;
+    s_axi_rready = 0;
+
+    if (!write_seen || read_edge < 0 || response_edge < 0)
+      stop_now($sformatf("%s: clear, response or read not seen", what));
+    spacing = int'(read_edge - write_edge);
+    if (read_edge != response_edge + 4)
+      error($sformatf("%s: read accepted at edge %0d, the clear's response taken at edge %0d", what,
+                      read_edge, response_edge));
+    expected = held_off && held_edge >= write_edge && held_edge < read_edge;
+    $display("overrun spacing: %s: clear at edge %0d, read at edge %0d, STATUS 0x%08h", what, write_edge,
+             read_edge, data);
+    if (data[3] !== expected)
+      error($sformatf("%s: STATUS 0x%08h read %0d edges after the clear, OVERRUN expected %b", what, data,
+                      spacing, expected));
+    expect_overrun(held_off && held_edge >= write_edge, {what, ", next read"});
+  endtask
+
+  // No word, then one word held off at each edge from one before the clear to one after the read
+  task automatic overrun_clear_read_sweep(string where);
+    int spacing;
+    int longest;
+    int cases = 1;
+
+    overrun_clear_read({where, ", no word held off"}, 0, 0, spacing);
+    longest = spacing;
+    for (int offset = -1; offset <= longest + 1; offset++) begin
+      overrun_clear_read($sformatf("%s, word held off at edge %0d from the clear", where, offset), 1, offset,
+                         spacing);
+      if (spacing > longest)
+        longest = spacing;
+      cases++;
+    end
+    $display("overrun: %s, STATUS read accepted %0d edges after the clear, %0d cases", where, longest, cases);
+  endtask
+
+  // Clear and read with a full FIFO, halted and then running
+  task automatic overrun_spacing();
+    streams_clear();
+    sample_in_valid <= 0;
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    overrun_fill();
+    overrun_clear_read_sweep("halted");
+
+    overrun_loop_start();
+    overrun_fill();
+    overrun_clear_read_sweep("running");
+    halt_core("overrun spacing");
+  endtask
+
+  // Held-off words while the core sleeps in a WAIT. A WAIT above the FIFO depth waits for a full
+  // FIFO. The sleeping core wakes in the cycle after the edge that fills it, so the next edge still
+  // finds both gated branches stopped, and a word offered there is held off by a sleeping core.
+  longint overrun_event_edge = -1;
+
+  always @(posedge core_clk) begin
+    if (event_out === 1'b1)
+      overrun_event_edge <= cycle;
+  end
+
+  task automatic overrun_wait_asleep(string what, output logic [31:0] status);
+    int polls = 0;
+    do begin
+      read_status(status);
+      if (++polls > 200)
+        stop_now($sformatf("%s: the core does not wait", what));
+    end while (status[1:0] != 2'b10);
+
+    // past the drain and the fetch stop, the core sleeps
+    core_cycles(20);
+    read_status(status);
+    if (status[1:0] != 2'b10)
+      error($sformatf("%s: STATUS 0x%08h, expected waiting", what, status));
+  endtask
+
+  // One fill of the FIFO from the sleeping core. The last word is taken at edge filled, a word is
+  // held off from filled + 1 for held_edges edges (or until taken with keep_word), and a STATUS
+  // read is accepted at filled + 1 + read_offset. The core then wakes, empties the FIFO and sleeps
+  // again.
+  task automatic overrun_sleep_round(string what, int depth, int held_edges, bit keep_word, int read_offset,
+                                     bit flag_before, output longint wake_edges);
+    logic [31:0] status;
+    logic [31:0] data;
+    longint edge_number;
+    longint first;
+    longint filled;
+    longint read_edge;
+    int events_before;
+    int needed;
+    int waited = 0;
+    int word = 0;
+    bit read_fired = 0;
+    bit answered = 0;
+    bit taken = 0;
+    bit expected;
+
+    overrun_wait_asleep(what, status);
+    if (status[3] !== flag_before)
+      error($sformatf("%s: STATUS 0x%08h before the fill, OVERRUN expected %b", what, status, flag_before));
+    needed = depth - int'(status[13:8]);
+    if (needed < 1)
+      stop_now($sformatf("%s: %0d words in the FIFO while the core waits", what, status[13:8]));
+    events_before = event_count;
+
+    // the read must land on a bus_clk edge
+    bus_align();
+    first = cycle + 2;
+    if ((needed + read_offset) % 2 != 0)
+      first++;
+    filled = first + needed - 1;
+    read_edge = filled + 1 + read_offset;
+
+    while (!answered || edge_number <= filled + held_edges || keep_word && !taken) begin
+      edge_number = cycle;
+      if (edge_number >= first && edge_number <= filled) begin
+        if (sample_in_ready !== 1'b1)
+          error($sformatf("%s: input FIFO full before word %0d of %0d", what, word + 1, needed));
+        sample_in_valid <= 1;
+        sample_in_data <= 32'h0C00_0000 + 32'(word++);
+      end else if (edge_number > filled && (edge_number <= filled + held_edges || keep_word && !taken)) begin
+        if (edge_number == filled + 1) begin
+          if (sample_in_ready !== 1'b0)
+            error($sformatf("%s: input FIFO not full after %0d words", what, needed));
+          sample_in_data <= 32'h0C00_0000 + 32'(word++);
+        end
+        sample_in_valid <= 1;
+        taken = sample_in_ready === 1'b1;
+      end else begin
+        sample_in_valid <= 0;
+      end
+
+      if (edge_number == read_edge - 2) begin
+        s_axi_araddr = STATUS;
+        s_axi_arvalid = 1;
+        s_axi_rready = 1;
+      end
+      if (bus_clk == 1'b0) begin
+        read_fired = s_axi_arvalid && s_axi_arready;
+        if (read_fired && edge_number != read_edge)
+          error($sformatf("%s: STATUS read accepted at edge %0d, expected %0d", what, edge_number, read_edge));
+        if (s_axi_rvalid && s_axi_rready) begin
+          data = s_axi_rdata;
+          answered = 1;
+        end
+      end
+
+      @(negedge core_clk);
+      if (read_fired) begin
+        s_axi_arvalid = 0;
+        read_fired = 0;
+      end
+      if (answered)
+        s_axi_rready = 0;
+      if (++waited > AXI_PATIENCE)
+        stop_now($sformatf("%s: no end to the fill", what));
+    end
+    sample_in_valid <= 0;
+
+    expected = flag_before || held_edges > 0 && read_offset > 0;
+    $display("overrun WAIT: %s: FIFO full at edge %0d, read at edge %0d, STATUS 0x%08h", what, filled,
+             read_edge, data);
+    if (data[3] !== expected)
+      error($sformatf("%s: STATUS 0x%08h read %0d edges after the FIFO filled, OVERRUN expected %b", what,
+                      data, read_offset + 1, expected));
+
+    // the flag keeps its value through the wake and into the next sleep
+    overrun_wait_asleep(what, status);
+    expected = flag_before || held_edges > 0;
+    if (status[3] !== expected)
+      error($sformatf("%s: STATUS 0x%08h asleep again, OVERRUN expected %b", what, status, expected));
+    if (event_count != events_before + 1)
+      error($sformatf("%s: %0d EVENT pulses, expected one WAIT to issue", what, event_count - events_before));
+    wake_edges = overrun_event_edge - filled;
+  endtask
+
+  task automatic overrun_clear_asleep(string what);
+    logic [31:0] status;
+    int events_before;
+
+    events_before = event_count;
+    write_ok(CTRL, CLEAR_OVERRUN);
+    read_status(status);
+    if (status[3:0] !== 4'b0010 || event_count != events_before)
+      error($sformatf("%s: STATUS 0x%08h and %0d EVENT pulses after the clear, expected still asleep", what,
+                      status, event_count - events_before));
+  endtask
+
+  task automatic overrun_wait_sleep();
+    logic [31:0] status;
+    longint wake_edges [0:4];
+    int depth;
+
+    streams_clear();
+    sample_in_valid <= 0;
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    overrun_fill();
+    read_status(status);
+    depth = int'(status[13:8]);
+    if (depth < 8 || depth > 32)
+      stop_now($sformatf("overrun: input FIFO of %0d words", depth));
+
+    code_clear();
+    put16(wait_for(63));                  // 0
+    put16(event_pulse());                 // 1
+    put32(loop_count(depth, 5));          // 2
+    put16(in_reg(1));                     // 4
+    put32(branch(0, 0, 0));               // 5
+    put16(nop());                         // 7 slot
+    put16(nop());                         // 8 slot
+
+    apply_resets(1, 0, RESET_MIN_CYCLES);
+    code_load();
+    code_start(0);
+
+    // a word held off at the one edge, seen only by a read accepted after it
+    overrun_sleep_round("asleep, read at the held-off edge", depth, 1, 0, 0, 0, wake_edges[0]);
+    overrun_clear_asleep("asleep");
+    overrun_sleep_round("asleep, read after the held-off edge", depth, 1, 0, 1, 0, wake_edges[1]);
+
+    // set through a whole fill, wake and sleep
+    overrun_sleep_round("asleep with OVERRUN set", depth, 0, 0, 1, 1, wake_edges[2]);
+    overrun_clear_asleep("asleep with OVERRUN set");
+
+    // the edge that fills the FIFO sets nothing, and a word kept offered until taken sets it
+    overrun_sleep_round("asleep, no word held off", depth, 0, 0, 1, 0, wake_edges[3]);
+    overrun_sleep_round("asleep, word kept until taken", depth, 1, 1, 2, 0, wake_edges[4]);
+    halt_core("overrun WAIT");
+
+    // every round slept, so each WAIT wakes equally late
+    $display("overrun: WAIT above the depth of %0d words, EVENT %0d edges after the FIFO filled", depth,
+             wake_edges[0]);
+    foreach (wake_edges[i])
+      if (wake_edges[i] != wake_edges[0])
+        error($sformatf("overrun WAIT round %0d: EVENT %0d edges after the FIFO filled, round 0 %0d", i,
+                        wake_edges[i], wake_edges[0]));
+  endtask
+
+  task automatic run_overrun();
+    in_direct = 1;
+    in_withdraw = 1;
+    overrun_script();
+    overrun_spacing();
+    overrun_controls();
+    overrun_wait_sleep();
+    $display("overrun: %0d STATUS reads checked against the flag", status_reads_checked);
+    sample_in_valid <= 0;
+  endtask
diff --git a/tb/izar_tb_port_checks.sv b/tb/izar_tb_port_checks.sv
index 1b03bba..aa4f338 100644
--- a/tb/izar_tb_port_checks.sv
+++ b/tb/izar_tb_port_checks.sv
@@ -4,6 +4,7 @@ module izar_tb_port_checks (
   input logic        bus_clk,
   input logic        core_quiet,
   input logic        bus_quiet,
+  input logic        in_withdraw,
   input logic        bus_rst_n,
   input logic        s_axi_awvalid,
   input logic        s_axi_awready,
@@ -84,7 +85,7 @@ module izar_tb_port_checks (
     s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid)
     else $error("bench dropped AWVALID");
 
-  assert property (@(posedge core_clk) disable iff (core_quiet)
+  assert property (@(posedge core_clk) disable iff (core_quiet || in_withdraw)
     sample_in_valid && !sample_in_ready |=> sample_in_valid && $stable(sample_in_data))
     else $error("bench changed the input word before it was taken");
 
