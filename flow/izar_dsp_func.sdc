# Izar-DSP functional mode constraints
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name bus_clk -period 16.948 [get_ports bus_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk bus_clk}]

# Between core_clk and bus_clk
# The SoC may deliver the two clock pins up to 0.10 ns apart. Paths between the
# clocks carry that skew on top of the larger uncertainty of the pair.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks bus_clk] -setup 0.50
set_clock_uncertainty -from [get_clocks bus_clk] -to [get_clocks core_clk] -setup 0.50
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks bus_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks bus_clk] -to [get_clocks core_clk] -hold 0.15

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# The SoC ties scan_en and test_mode low outside test. Holding them here keeps
# the clock gates and the reset synchronizers in their functional setting.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set sample_inputs [get_ports {sample_in_data[*] sample_in_valid sample_out_ready}]
set sample_outputs [get_ports {sample_in_ready sample_out_data[*] sample_out_valid}]
set_load 0.010 $sample_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_load 0.020 $axi_outputs

set event_outputs [get_ports {irq[*] event_out}]
set_load 0.020 $event_outputs

set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_bus_inputs [get_ports {scan_in[0]}]
set scan_bus_outputs [get_ports {scan_out[0]}]
set_load 0.020 [get_ports {scan_out[*]}]

# Sample streams on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.4 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.4 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# Interrupts and event on core_clk
set_output_delay {*}$core_outside -max 4.6 $event_outputs
set_output_delay {*}$core_outside -min 0.0 $event_outputs

# AXI4-Lite on bus_clk
set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max 8.5 $axi_inputs
set_input_delay {*}$bus_outside -min 0.0 $axi_inputs
set_output_delay {*}$bus_outside -max 8.5 $axi_outputs
set_output_delay {*}$bus_outside -min 0.0 $axi_outputs

# Scan ports
# Chain 0 holds the bus_clk flops and chains 1 to 7 the core_clk flops. The
# chains run through functional flops, so these ports have real paths in this
# mode too. They share the south edge with the interrupts and get the same
# budget, which keeps the stitched wires short and their hold checked.
set_input_delay {*}$core_outside -max 4.6 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 4.6 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$bus_outside -max 4.6 $scan_bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $scan_bus_inputs
set_output_delay {*}$bus_outside -max 4.6 $scan_bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $scan_bus_outputs

# Resets
set reset_inputs [get_ports {core_rst_n bus_rst_n}]

# The zero input delays only give the timer a clock to start from.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock bus_clk [get_ports bus_rst_n]

# Both reset pins are asynchronous and reach only the first stages of their
# synchronizers while test_mode is low. The bound lets every synchronizer of one
# pin see an edge within half a core_clk cycle of the others.
set_max_delay 4.0 -ignore_clock_latency -from $reset_inputs

# Hold is cut because an asynchronous edge has no launching clock to hold against.
set_false_path -hold -from $reset_inputs
