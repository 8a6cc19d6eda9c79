name,figure,value
rpu_bank,bench_pq_latency_bank0,7
rpu_bank,bench_pq_latency_bank1,7
rpu_bank,bench_pq_latency_bank2,7
rpu_bank,bench_pq_latency_bank3,7
rpu_bank,bench_pq_unpaced_wait_bank0,3
rpu_bank,bench_pq_unpaced_wait_bank1,3
rpu_bank,bench_pq_unpaced_wait_bank2,3
rpu_bank,bench_pq_unpaced_wait_bank3,3
rpu_bank,bench_sector_cycles,16
rpu_bank,bench_sector_cycles_850,16.51
rpu_bank,bench_sector_cycles_lag2,16
rpu_bank,bench_sector_cycles_lag64,16
rpu_bank,bench_sector_cycles_lead16,16
rpu_bank,cell_area_um2,3582.55
rpu_bank,core_area_um2,10062.3
rpu_bank,die_area_um2,10521
rpu_bank,excepted_endpoints,0
rpu_bank,exceptions,2
rpu_bank,hold_slack_ns,0.005163
rpu_bank,period_ns,0.833
rpu_bank,power_mw,81.7918
rpu_bank,setup_slack_ns,0.006223
rpu_bank,synth_cells,18465
rpu_bank,timed_endpoints,21040
rpu_bank,wire_length_um,171236
rpu_scoreboard,bench_pq_latency_bank0,7
rpu_scoreboard,bench_pq_latency_bank1,7
rpu_scoreboard,bench_pq_latency_bank2,7
rpu_scoreboard,bench_pq_latency_bank3,7
rpu_scoreboard,bench_pq_unpaced_wait_bank0,3
rpu_scoreboard,bench_pq_unpaced_wait_bank1,3
rpu_scoreboard,bench_pq_unpaced_wait_bank2,3
rpu_scoreboard,bench_pq_unpaced_wait_bank3,3
rpu_scoreboard,bench_sector_cycles,16
rpu_scoreboard,bench_sector_cycles_850,16.52
rpu_scoreboard,bench_sector_cycles_lag2,16
rpu_scoreboard,bench_sector_cycles_lag64,16
rpu_scoreboard,bench_sector_cycles_lead16,16
rpu_scoreboard,cell_area_um2,3255.15
rpu_scoreboard,core_area_um2,5821.15
rpu_scoreboard,die_area_um2,6162.79
rpu_scoreboard,excepted_endpoints,0
rpu_scoreboard,exceptions,2
rpu_scoreboard,hold_slack_ns,0.005963
rpu_scoreboard,period_ns,0.833
rpu_scoreboard,power_mw,9.86474
rpu_scoreboard,setup_slack_ns,0.010358
rpu_scoreboard,synth_cells,17015
rpu_scoreboard,timed_endpoints,18738
rpu_scoreboard,wire_length_um,135717
