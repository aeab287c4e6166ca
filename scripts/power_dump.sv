// Workload bench with a value dump of the netlist over one window
`timescale 1ns/1ps

module izar_power_dump;

  izar_dsp_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  // Filterbank window
  // The workload's first program runs from its first input handshake after a core reset to
  // its last output handshake before the core reset that starts the next program. The bench
  // prints no figure for it, so the ports mark it here.
  real filterbank_from_ns = -1.0;
  real filterbank_to_ns = -1.0;
  int  filterbank_outputs = 0;
  bit  filterbank_over = 0;

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n && !filterbank_over) begin
      if (filterbank_from_ns < 0.0 && bench.sample_in_valid && bench.sample_in_ready)
        filterbank_from_ns = $realtime;
      if (filterbank_from_ns >= 0.0 && bench.sample_out_valid && bench.sample_out_ready) begin
        filterbank_to_ns = $realtime;
        filterbank_outputs++;
      end
    end
  end

  always @(negedge bench.core_rst_n) begin
    if (filterbank_from_ns >= 0.0 && !filterbank_over) begin
      filterbank_over = 1;
      $display("WINDOW filterbank %0.1f %0.1f %0d", filterbank_from_ns, filterbank_to_ns, filterbank_outputs);
    end
  end

  // Traffic in the dumped window
  bit dumping = 0;
  int bus_cycles = 0;
  int inputs = 0;
  int outputs = 0;

  always @(posedge bench.core_clk) begin
    if (dumping) begin
      if (bench.s_axi_awvalid || bench.s_axi_wvalid || bench.s_axi_arvalid || bench.s_axi_bvalid
          || bench.s_axi_rvalid)
        bus_cycles++;
      if (bench.sample_in_valid && bench.sample_in_ready)
        inputs++;
      if (bench.sample_out_valid && bench.sample_out_ready)
        outputs++;
    end
  end

  // The run ends with the window, since the simulator cannot stop a dump once started.
  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("DUMP FAIL: dump_from_ns and dump_to_ns are needed with dump_file");
        $finish;
      end
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      dumping = 1;
      #(to_ns - from_ns);
      $display("DUMP END %0.1f ns, %0d bus cycles, %0d inputs, %0d outputs", $realtime, bus_cycles, inputs,
               outputs);
      $finish;
    end
  end

endmodule
