name,figure,value
llc_bank,bench_port_beat_rate_pct,93.8
llc_bank,bench_read_hit_latency_cycles,8
llc_bank,bench_steady_end_ns,25652
llc_bank,bench_steady_start_ns,2132
llc_bank,cell_area_um2,10123.2
llc_bank,core_area_um2,58987.9
llc_bank,die_area_um2,60063.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.010042
llc_bank,period_ns,1.176
llc_bank,power_mw,32.2835
llc_bank,setup_slack_ns,-0.02106
llc_bank,synth_cells,28637
llc_bank,timed_endpoints,48582
llc_bank,wire_length_um,1.04581e+06
llc_top,bench_port_beat_rate_pct,93.8
llc_top,bench_read_hit_latency_cycles,8
llc_top,bench_steady_end_ns,25652
llc_top,bench_steady_start_ns,2132
llc_top,cell_area_um2,24374.1
llc_top,core_area_um2,199988
llc_top,die_area_um2,705223
llc_top,excepted_endpoints,3740
llc_top,exceptions,20
llc_top,hold_slack_ns,0.000967
llc_top,max_delays_ns,11.176
llc_top,period_ns,1.176
llc_top,power_mw,299.243
llc_top,setup_slack_ns,0.016089
llc_top,synth_cells,36235
llc_top,timed_endpoints,59158
llc_top,wire_length_um,4.05242e+06
