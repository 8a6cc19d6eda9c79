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
rpu_bank,bench_sector_cycles_850,16.77
rpu_bank,bench_sector_cycles_lag2,16
rpu_bank,bench_sector_cycles_lag64,16
rpu_bank,bench_sector_cycles_lead16,16
rpu_bank,cell_area_um2,3634.04
rpu_bank,core_area_um2,11154.3
rpu_bank,die_area_um2,11634.8
rpu_bank,excepted_endpoints,0
rpu_bank,exceptions,2
rpu_bank,hold_slack_ns,0.006066
rpu_bank,period_ns,0.833
rpu_bank,power_mw,82.6952
rpu_bank,setup_slack_ns,0.000538
rpu_bank,synth_cells,18465
rpu_bank,timed_endpoints,21038
rpu_bank,wire_length_um,176050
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
rpu_scoreboard,cell_area_um2,3256.21
rpu_scoreboard,core_area_um2,6535.53
rpu_scoreboard,die_area_um2,6898.75
rpu_scoreboard,excepted_endpoints,0
rpu_scoreboard,exceptions,2
rpu_scoreboard,hold_slack_ns,0.002409
rpu_scoreboard,period_ns,0.833
rpu_scoreboard,power_mw,9.90167
rpu_scoreboard,setup_slack_ns,0.011699
rpu_scoreboard,synth_cells,17015
rpu_scoreboard,timed_endpoints,18738
rpu_scoreboard,wire_length_um,141048
rpu_top,bench_pq_latency_bank0,7
rpu_top,bench_pq_latency_bank1,7
rpu_top,bench_pq_latency_bank2,7
rpu_top,bench_pq_latency_bank3,7
rpu_top,bench_pq_unpaced_wait_bank0,3
rpu_top,bench_pq_unpaced_wait_bank1,3
rpu_top,bench_pq_unpaced_wait_bank2,3
rpu_top,bench_pq_unpaced_wait_bank3,3
rpu_top,bench_sector_cycles,16
rpu_top,bench_sector_cycles_850,16.77
rpu_top,bench_sector_cycles_lag2,16
rpu_top,bench_sector_cycles_lag64,16
rpu_top,bench_sector_cycles_lead16,16
rpu_top,cell_area_um2,9210.3
rpu_top,core_area_um2,143302
rpu_top,die_area_um2,143302
rpu_top,excepted_endpoints,0
rpu_top,exceptions,2
rpu_top,hold_slack_ns,0.004647
rpu_top,period_ns,0.833
rpu_top,power_mw,411.973
rpu_top,setup_slack_ns,0
rpu_top,synth_cells,35257
rpu_top,timed_endpoints,50916
rpu_top,wire_length_um,1.39699e+06
