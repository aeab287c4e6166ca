// Izar-DSP top level: resets, AXI4-Lite port, host handshake, sample FIFOs and the core
module izar_dsp #(
  parameter int SAMPLE_FIFO_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        bus_clk,
  input  logic        core_rst_n,
  input  logic        bus_rst_n,

  // sample streams
  input  logic [31:0] sample_in_data,
  input  logic        sample_in_valid,
  output logic        sample_in_ready,
  output logic [31:0] sample_out_data,
  output logic        sample_out_valid,
  input  logic        sample_out_ready,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // interrupts and event
  output logic [2:0]  irq,
  output logic        event_out,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic        core_reset_n;
  logic        bus_reset_n;
  logic        bus_core_reset_n;

  logic        bus_clock_enable;
  logic        bus_clk_gated;

  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [1:0]  response;

  logic        host_valid;
  logic        host_write;
  logic [15:2] host_address;
  logic [31:0] host_write_data;
  logic [3:0]  host_strobe;
  logic        host_done;
  logic [31:0] host_read_data;
  logic [1:0]  host_response;

  logic        in_pop;
  logic [31:0] in_data;
  logic [5:0]  in_count;
  logic        out_push;
  logic [31:0] out_data;
  logic [5:0]  out_count;

  // resets
  izar_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .bus_clk          (bus_clk),
    .core_rst_n       (core_rst_n),
    .bus_rst_n        (bus_rst_n),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .bus_reset_n      (bus_reset_n),
    .bus_core_reset_n (bus_core_reset_n)
  );

  // bus side
  izar_clock_gate u_bus_gate (
    .clk         (bus_clk),
    .enable      (bus_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk_gated)
  );

  izar_axi_slave u_axi_slave (
    .clk                (bus_clk_gated),
    .rst_n              (bus_reset_n),
    .core_reset_n       (bus_core_reset_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response           (response),
    .clock_enable       (bus_clock_enable)
  );

  // core side of the handshake
  izar_host_bridge u_host_bridge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response           (response),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_strobe        (host_strobe),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .host_response      (host_response)
  );

  // sample FIFOs
  // verilator lint_off PINCONNECTEMPTY
  izar_sample_fifo #(
    .DEPTH (SAMPLE_FIFO_DEPTH)
  ) u_input_fifo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (sample_in_valid & sample_in_ready),
    .push_data (sample_in_data),
    .pop       (in_pop),
    .head      (in_data),
    .count     (in_count),
    .not_empty (),
    .not_full  (sample_in_ready)
  );

  izar_sample_fifo #(
    .DEPTH (SAMPLE_FIFO_DEPTH)
  ) u_output_fifo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (out_push),
    .push_data (out_data),
    .pop       (sample_out_valid & sample_out_ready),
    .head      (sample_out_data),
    .count     (out_count),
    .not_empty (sample_out_valid),
    .not_full  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // core
  izar_core #(
    .FIFO_DEPTH (SAMPLE_FIFO_DEPTH)
  ) u_core (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_strobe     (host_strobe),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .host_response   (host_response),
    .in_count        (in_count),
    .in_data         (in_data),
    .in_pop          (in_pop),
    .in_held_off     (sample_in_valid & ~sample_in_ready),
    .out_count       (out_count),
    .out_pop         (sample_out_valid & sample_out_ready),
    .out_starved     (sample_out_ready & ~sample_out_valid),
    .out_push        (out_push),
    .out_data        (out_data),
    .irq             (irq),
    .event_out       (event_out)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
