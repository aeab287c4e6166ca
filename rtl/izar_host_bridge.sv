// Core side of the host handshake.
// The bridge copies a bus request into core_clk flops, holds host_valid until izar_core answers with
// host_done, keeps the answer and raises acknowledge. It drops acknowledge once the bus side has dropped
// request. A request withdrawn by a bus reset still runs to host_done in the core, but its answer is
// discarded and not acknowledged.
module izar_host_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // bus side
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic [1:0]  response,

  // izar_core host port
  output logic        host_valid,
  output logic        host_write,
  output logic [15:2] host_address,
  output logic [31:0] host_write_data,
  output logic [3:0]  host_strobe,
  input  logic        host_done,
  input  logic [31:0] host_read_data,
  input  logic [1:0]  host_response
);

  logic start;
  logic finish;
  logic withdrawn;

  assign start  = request & ~host_valid & ~acknowledge;
  assign finish = host_valid & host_done;

  // request copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write      <= 1'b0;
      host_address    <= '0;
      host_write_data <= '0;
      host_strobe     <= '0;
    end else if (start) begin
      host_write      <= request_write;
      host_address    <= request_address;
      host_write_data <= request_write_data;
      host_strobe     <= request_strobe;
    end
  end

  // handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid  <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        host_valid <= 1'b1;
      end else if (finish) begin
        host_valid <= 1'b0;
      end

      if (start) begin
        withdrawn <= 1'b0;
      end else if (host_valid && !request) begin
        withdrawn <= 1'b1;
      end

      if (finish) begin
        acknowledge <= request & ~withdrawn;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
      response      <= '0;
    end else if (finish) begin
      response_data <= host_read_data;
      response      <= host_response;
    end
  end

endmodule
