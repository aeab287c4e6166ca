run,stage,core_clk_wns_ns,core_clk_tns_ns,bus_clk_wns_ns,bus_clk_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
first_rtl_1,3_place,-3.189,-1574.0,0.000,0.000,-0.165,0,,454776,53.45,place_first_rtl.rst
first_rtl_2,3_place,-2.099,-714.2,0.000,0.000,-0.119,0,,465441,53.35,place_first_rtl.rst
rtl_timing_base,3_place,-1.554,-61.74,0.000,0.000,,0,,,,rtl_timing_closure.rst
rtl_timing_5,3_place,-0.187,-2.62,0.000,0.000,,0,,554120,53.01,rtl_timing_closure.rst
first_full_pass,6_final,-1.149,-89.4,,,0.003,0,0,609713,55.87,signoff_first_full.rst
closure_baseline,6_final,-1.114,-91.9,,,-0.015,0,0,609707,55.87,closure_baseline.rst
closure_place,3_place,0.000,0.000,0.000,0.000,,0,,558719,53.25,setup_closure.rst
closure_final,6_final,0.358,0.0,,,0.030,0,0,608526,55.80,signoff_closure.rst
release_1_0,6_final,0.358,0.0,,,0.030,0,0,608526,55.80,signoff_closure.rst
eco_dev,6_final,0.362,0.0,,,0.031,0,0,608673,55.81,eco_overrun.rst
release_1_1_base,6_final,0.358,0.0,,,0.032,0,0,608526,55.80,eco_overrun.rst
release_1_1,6_final,0.362,0.0,,,0.033,0,0,608673,55.81,eco_overrun.rst
order_fix_base,6_final,0.358,0.0,,,0.032,0,0,608526,55.80,rebuild_order.rst
order_fix,6_final,0.363,0.0,,,0.033,0,0,608673,55.81,rebuild_order.rst
order_fix_env_base,6_final,0.358,0.0,,,0.032,0,0,608526,55.80,rebuild_order.rst
order_fix_env,6_final,0.363,0.0,,,0.033,0,0,608673,55.81,rebuild_order.rst
release_1_1_final_base,6_final,0.358,0.0,,,0.032,0,0,608526,55.80,eco_overrun.rst
release_1_1_final,6_final,0.363,0.0,,,0.033,0,0,608673,55.81,eco_overrun.rst
r12_dev,3_place,-0.053,-0.32,0.000,0.000,-0.131,0,,567815,53.71,release_1_2.rst
r12_dev,5_1_grt,-0.246,-4.17,0.000,0.000,0.000,0,,620512,56.42,release_1_2.rst
r12_dev,6_final,0.364,0.0,,,0.096,0,0,622816,56.54,release_1_2.rst
release_1_2,6_final,0.364,0.0,,,0.096,0,0,622816,56.54,release_1_2.rst
eco_underrun_dev,6_final,0.353,0.0,,,0.097,0,0,622816,56.54,eco_underrun.rst
release_1_3,6_final,0.353,0.0,,,0.097,0,0,622816,56.54,eco_underrun.rst
r14_a,6_final,,,,,,0,,,,power_recovery.rst
r14_d,6_final,0.681,0.0,,,0.098,0,,,,power_recovery.rst
release_1_4,6_final,0.671,0.0,,,0.100,0,0,617569,56.27,power_recovery.rst
r15_dev,6_final,0.531,0.0,,,0.093,0,0,613349,56.05,release_1_5.rst
r15_clean,6_final,0.531,0.0,,,0.093,0,0,613349,56.05,release_1_5.rst
r16_dev,6_final,0.574,0.0,,,0.100,0,0,620430,56.42,release_1_6.rst
release_1_6,6_final,0.574,0.0,,,0.100,0,0,620430,56.42,release_1_6.rst
