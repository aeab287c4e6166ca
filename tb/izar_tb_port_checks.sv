// Protocol assertions on the ports of izar_dsp
module izar_tb_port_checks (
  input logic        core_clk,
  input logic        bus_clk,
  input logic        core_quiet,
  input logic        bus_quiet,
  input logic        in_withdraw,
  input logic        bus_rst_n,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic        sample_in_valid,
  input logic        sample_in_ready,
  input logic [31:0] sample_in_data,
  input logic [31:0] sample_out_data,
  input logic        sample_out_valid,
  input logic        sample_out_ready
);

  // core_quiet and bus_quiet cover a reset pin held low and the few edges after it that the
  // synchronizers need, in which an output may legally drop.

  int writes_open;
  int reads_open;

  // write channel
  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_awready == s_axi_wready)
    else $error("AWREADY and WREADY differ");

  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_awready |-> s_axi_awvalid && s_axi_wvalid)
    else $error("AWREADY without a complete write waiting");

  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("BVALID or BRESP changed before BREADY");

  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    !$isunknown(s_axi_bresp) || !s_axi_bvalid)
    else $error("BRESP unknown while BVALID");

  // read channel
  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_arready |-> s_axi_arvalid)
    else $error("ARREADY without ARVALID");

  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("RVALID, RDATA or RRESP changed before RREADY");

  // one transfer at a time
  always @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      writes_open <= 0;
      reads_open  <= 0;
    end else begin
      writes_open <= writes_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
      reads_open  <= reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
      if (!bus_quiet) begin
        if (s_axi_bvalid && writes_open == 0)
          $error("BVALID with no write open");
        if (s_axi_rvalid && reads_open == 0)
          $error("RVALID with no read open");
        if ((s_axi_awready || s_axi_arready) && writes_open + reads_open != 0)
          $error("a transfer was accepted while another was open");
        if (s_axi_awready && s_axi_arready)
          $error("a write and a read were accepted at one edge");
      end
    end
  end

  // the bench side holds valid and its payload until ready
  assert property (@(posedge bus_clk) disable iff (bus_quiet)
    s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid)
    else $error("bench dropped AWVALID");

  assert property (@(posedge core_clk) disable iff (core_quiet || in_withdraw)
    sample_in_valid && !sample_in_ready |=> sample_in_valid && $stable(sample_in_data))
    else $error("bench changed the input word before it was taken");

  // output stream
  assert property (@(posedge core_clk) disable iff (core_quiet)
    sample_out_valid && !sample_out_ready |=> sample_out_valid && $stable(sample_out_data))
    else $error("sample_out_valid or sample_out_data changed before sample_out_ready");

  assert property (@(posedge core_clk) disable iff (core_quiet)
    !sample_out_valid || !$isunknown(sample_out_data))
    else $error("sample_out_data unknown while valid");

endmodule
