// Control outputs of izar_dsp after reset, in a four-state simulation from unknown flops
`timescale 1ns/1ps

module izar_reset_x_bench;

  localparam real CORE_PERIOD = 8.474;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 200;

  logic        core_clk = 0;
  logic        bus_clk = 0;
  logic        core_rst_n = 0;
  logic        bus_rst_n = 0;
  logic [15:0] s_axi_araddr = 16'h0014;
  logic        s_axi_arvalid = 0;
  logic        s_axi_rready = 0;

  wire         sample_in_ready;
  wire [31:0]  sample_out_data;
  wire         sample_out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire [2:0]   irq;
  wire         event_out;
  wire [7:0]   scan_out;

  izar_dsp dut (
    .core_clk         (core_clk),
    .bus_clk          (bus_clk),
    .core_rst_n       (core_rst_n),
    .bus_rst_n        (bus_rst_n),
    .sample_in_data   (32'd0),
    .sample_in_valid  (1'b0),
    .sample_in_ready  (sample_in_ready),
    .sample_out_data  (sample_out_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_ready (1'b0),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .event_out        (event_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // bus_clk rises with every second core_clk edge
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1;
    bus_clk = !bus_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 0;
  end

  wire [15:0] controls = {sample_in_ready, sample_out_valid, s_axi_awready, s_axi_wready, s_axi_bresp,
                          s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, irq, event_out};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(sample_in_ready))  names = {names, " sample_in_ready"};
    if ($isunknown(sample_out_valid)) names = {names, " sample_out_valid"};
    if ($isunknown(s_axi_awready))    names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))     names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bresp))      names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid))     names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready))    names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rresp))      names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid))     names = {names, " s_axi_rvalid"};
    if ($isunknown(irq))              names = {names, " irq"};
    if ($isunknown(event_out))        names = {names, " event_out"};
    return names;
  endfunction

  int unknown = 0;
  int unknown_early = 0;
  int checked = 0;
  int reads = 0;
  bit checking = 0;

  always @(posedge bus_clk)
    if (s_axi_rvalid === 1'b1 && s_axi_rready && s_axi_rdata === 32'h495A_0001)
      reads++;

  // Unknown outputs early in reset show that the flops did start unknown.
  always @(negedge core_clk) begin
    if (!checking && $isunknown(controls))
      unknown_early++;
    if (checking) begin
      checked++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL at %0.1f ns: unknown%s", $realtime, unknown_names());
      end
    end
  end

  // Both resets for their minimum length, then checks in and after reset, with ID reads
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    checking = 1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    bus_rst_n = 1;
    repeat (40) @(negedge core_clk);
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    repeat (CHECK_CYCLES) @(negedge core_clk);
    $display("%0d cycles unknown early in reset, %0d cycles checked, %0d with an unknown control output",
             unknown_early, checked, unknown);
    $display("%0d reads of ID", reads);
    if (unknown == 0 && unknown_early > 0 && reads > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
