run,stage,core_clk_wns_ns,core_clk_tns_ns,bus_clk_wns_ns,bus_clk_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
first_rtl_1,3_place,-3.189,-1574.0,0.000,0.000,-0.165,0,,454776,53.45,place_first_rtl.rst
first_rtl_2,3_place,-2.099,-714.2,0.000,0.000,-0.119,0,,465441,53.35,place_first_rtl.rst
