// Reset synchronizers for both clock domains.
// Each pin passes a two-flop synchronizer on its own ungated clock, and core_rst_n also passes one on
// bus_clk so that the AXI slave can close its port early. The core reset is held off for six more edges
// after the detector sees the pin low, which gives the bus side time to close first, and it is released
// as soon as the release synchronizer sees the pin high. test_mode bypasses every synchronizer.
module izar_reset_ctrl (
  input  logic core_clk,
  input  logic bus_clk,
  input  logic core_rst_n,
  input  logic bus_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic bus_reset_n,
  output logic bus_core_reset_n
);

  logic       core_pin_seen;
  logic [2:0] core_delay;
  logic       core_hold;
  logic       core_reset_sync_n;
  logic       bus_reset_sync_n;
  logic       bus_core_sync_n;

  // core reset detector and hold-off
  izar_sync u_core_detect (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_pin_seen)
  );

  // These flops carry no reset, because they make the reset. core_hold falls only after the detector
  // output has been low at four consecutive edges.
  always_ff @(posedge core_clk) begin
    core_delay <= {core_delay[1:0], core_pin_seen};
    core_hold  <= core_pin_seen | (|core_delay);
  end

  // core reset release
  izar_sync u_core_release (
    .clk      (core_clk),
    .data_in  (core_rst_n | core_hold),
    .data_out (core_reset_sync_n)
  );

  // bus reset and the bus view of the core reset
  izar_sync u_bus_detect (
    .clk      (bus_clk),
    .data_in  (bus_rst_n),
    .data_out (bus_reset_sync_n)
  );

  izar_sync u_bus_core_detect (
    .clk      (bus_clk),
    .data_in  (core_rst_n),
    .data_out (bus_core_sync_n)
  );

  // test mode bypass
  assign core_reset_n     = test_mode ? core_rst_n : core_reset_sync_n;
  assign bus_reset_n      = test_mode ? bus_rst_n : bus_reset_sync_n;
  assign bus_core_reset_n = test_mode ? core_rst_n : bus_core_sync_n;

endmodule
