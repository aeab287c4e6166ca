name,figure,value
izar_dsp,bench_active_end_ns,671971
izar_dsp,bench_active_start_ns,662175
izar_dsp,bench_branch_target_cycles,4
izar_dsp,bench_fir_cycles_per_sample,37.62
izar_dsp,bench_fir_end_ns,686004
izar_dsp,bench_fir_start_ns,676615
izar_dsp,bench_idle_end_ns,712392
izar_dsp,bench_idle_start_ns,686970
izar_dsp,bench_mac_stall_cycles,0
izar_dsp,cell_area_um2,620430
izar_dsp,core_area_um2,1.9476e+06
izar_dsp,die_area_um2,2.00881e+06
izar_dsp,excepted_endpoints,8892
izar_dsp,exceptions,8
izar_dsp,hold_slack_ns,0.099873
izar_dsp,max_delays_ns,24
izar_dsp,period_ns,8.474
izar_dsp,power_mw,30.3461
izar_dsp,setup_slack_ns,0.574421
izar_dsp,synth_cells,36197
izar_dsp,timed_endpoints,28520
izar_dsp,wire_length_um,2.23525e+06
