// Workload bench with a value dump of the netlist over one window
`timescale 1ns/1ps

module izar_power_dump;

  izar_dsp_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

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
      #(to_ns - from_ns);
      $display("DUMP END %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
