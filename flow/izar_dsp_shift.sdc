# Izar-DSP scan shift constraints
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives one 25 MHz clock onto both clock pins.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name bus_clk -period 40.0 [get_ports bus_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk bus_clk}]

# Between core_clk and bus_clk
# The two pins may still arrive up to 0.10 ns apart, as in the functional mode.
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
# Shift holds scan_en and test_mode high for the whole load and unload, which
# opens every clock gate, selects the scan data pins and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains
# Chain 0 holds the bus_clk flops and chains 1 to 7 the core_clk flops. The
# tester and the SoC's test routing take a quarter of the period on each side,
# which leaves 20 ns for the block's own share of a shift path. The minimum of
# 0 lets the tester change scan_in right at its clock edge.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs

set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max 10.0 $scan_bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $scan_bus_inputs
set_output_delay {*}$bus_outside -max 10.0 $scan_bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $scan_bus_outputs

# Functional ports
# They keep their functional budgets, which the shift period meets with room.
# The tester holds them steady during shift.
set_input_delay {*}$core_outside -max 3.4 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.4 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs
set_output_delay {*}$core_outside -max 4.6 $event_outputs
set_output_delay {*}$core_outside -min 0.0 $event_outputs

set_input_delay {*}$bus_outside -max 8.5 $axi_inputs
set_input_delay {*}$bus_outside -min 0.0 $axi_inputs
set_output_delay {*}$bus_outside -max 8.5 $axi_outputs
set_output_delay {*}$bus_outside -min 0.0 $axi_outputs

# Resets
set reset_inputs [get_ports {core_rst_n bus_rst_n}]

# The zero input delays only give the timer a clock to start from.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock bus_clk [get_ports bus_rst_n]

# With test_mode high the reset pins bypass the synchronizers and reach every
# flop's asynchronous reset. The bound lets the reset tree settle within half a
# shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs

# Hold is cut because an asynchronous edge has no launching clock to hold against.
set_false_path -hold -from $reset_inputs
