// AXI4-Lite slave on the gated bus_clk, bus side of the host handshake.
// One transfer is served at a time. When the slave is idle, the handshake is quiet and the core is not
// in reset, a waiting write (AWVALID and WVALID) or else a waiting read is taken: its ready pulses for one
// cycle and request rises with the captured fields. The response goes out when izar_host_bridge
// acknowledges, or at once with SLVERR if the core reset is seen first.
module izar_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  // write address and data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,

  // write response
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,

  // read address and data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // handshake to izar_host_bridge
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response,

  output logic        clock_enable
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready;
  logic idle;
  logic write_waiting;
  logic take_write;
  logic take_read;
  logic finish;

  assign idle          = ~request & ~s_axi_bvalid & ~s_axi_rvalid & ~acknowledge & core_reset_n;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign take_write    = idle & write_waiting;
  assign take_read     = idle & ~write_waiting & s_axi_arvalid;
  assign finish        = request & (acknowledge | ~core_reset_n);

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // The root gate must stay open while a transfer or the handshake is busy, so the acknowledge
  // of izar_host_bridge and every pending response keep it open.
  assign clock_enable = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | request | acknowledge
                      | s_axi_bvalid | s_axi_rvalid;

  // accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axi_arready <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      write_ready   <= take_write;
      s_axi_arready <= take_read;

      if (take_write || take_read) begin
        request       <= 1'b1;
        request_write <= take_write;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  // request fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= '0;
    end else if (take_write) begin
      request_address <= s_axi_awaddr[15:2];
    end else if (take_read) begin
      request_address <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_data <= '0;
      request_strobe     <= '0;
    end else if (take_write) begin
      request_write_data <= s_axi_wdata;
      request_strobe     <= s_axi_wstrb;
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= '0;
    end else if (finish && request_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= core_reset_n ? response : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= '0;
      s_axi_rresp  <= '0;
    end else if (finish && !request_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= core_reset_n ? response_data : '0;
      s_axi_rresp  <= core_reset_n ? response : SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
