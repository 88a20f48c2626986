name,figure,value
fmm_engine-base,bench_m2p_lane_cycles,90
fmm_engine-base,bench_p2m_lane_cycles,90
fmm_engine-base,cell_area_um2,12424
fmm_engine-base,core_area_um2,33995.5
fmm_engine-base,die_area_um2,35703.9
fmm_engine-base,excepted_endpoints,780
fmm_engine-base,exceptions,14
fmm_engine-base,hold_slack_ns,0.000725
fmm_engine-base,max_delays_ns,1.25
fmm_engine-base,period_ns,1.25
fmm_engine-base,power_mw,86.5597
fmm_engine-base,setup_slack_ns,0.036996
fmm_engine-base,synth_cells,82611
fmm_engine-base,timed_endpoints,50684
fmm_engine-base,wire_length_um,596270
fmm_engine-revb,bench_m2p_lane_cycles,90
fmm_engine-revb,bench_p2m_lane_cycles,90
fmm_engine-revb,cell_area_um2,12364.3
fmm_engine-revb,core_area_um2,31930.3
fmm_engine-revb,die_area_um2,33604.4
fmm_engine-revb,excepted_endpoints,776
fmm_engine-revb,exceptions,14
fmm_engine-revb,hold_slack_ns,0.001992
fmm_engine-revb,max_delays_ns,1.25
fmm_engine-revb,period_ns,1.25
fmm_engine-revb,power_mw,87.0289
fmm_engine-revb,setup_slack_ns,0.009958
fmm_engine-revb,synth_cells,81616
fmm_engine-revb,timed_endpoints,50664
fmm_engine-revb,wire_length_um,630994
