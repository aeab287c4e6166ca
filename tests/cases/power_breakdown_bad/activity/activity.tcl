set "::so::activity(bus_clk)" {1.18007e+08 0.499997}
set "::so::activity(bus_rst_n)" {0 1}
set "::so::activity(core_clk)" {2.36117e+08 0.499998}
