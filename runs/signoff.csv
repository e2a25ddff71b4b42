name,figure,value
ltc_port,bench_axi_w_beat_pct,100
ltc_port,bench_pcs_beats_lost,0
ltc_port,bench_records_lost_within_rate,0
ltc_port,cell_area_um2,6692.13
ltc_port,core_area_um2,11634.8
ltc_port,die_area_um2,12112.5
ltc_port,excepted_endpoints,465
ltc_port,exceptions,14
ltc_port,hold_slack_ns,0.002634
ltc_port,max_delays_ns,10.889
ltc_port,period_ns,0.889
ltc_port,power_mw,19.75
ltc_port,setup_slack_ns,0.025628
ltc_port,synth_cells,40678
ltc_port,timed_endpoints,35394
ltc_port,wire_length_um,243874
ltc_top,bench_axi_w_beat_pct,100
ltc_top,bench_pcs_beats_lost,0
ltc_top,bench_records_lost_within_rate,0
ltc_top,cell_area_um2,12436.3
ltc_top,core_area_um2,348727
ltc_top,die_area_um2,351413
ltc_top,excepted_endpoints,476
ltc_top,exceptions,16
ltc_top,hold_slack_ns,0.003
ltc_top,max_delays_ns,10.889
ltc_top,period_ns,0.889
ltc_top,power_mw,229.723
ltc_top,setup_slack_ns,-0.281334
ltc_top,synth_cells,55762
ltc_top,timed_endpoints,63782
ltc_top,wire_length_um,3.05751e+06
