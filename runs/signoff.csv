name,figure,value
sdir,bench_contended_miss_snoop_cycles,57
sdir,bench_cycles,6827
sdir,bench_fills,112
sdir,bench_filtered_snoops,0
sdir,bench_lookups_per_cycle,2
sdir,bench_miss_mix_lookups_per_cycle,1.79
sdir,bench_pft_peak_fills,24
sdir,bench_random_bank_lookups_per_cycle,1.595
sdir,bench_random_requests,1844
sdir,bench_random_snoops,1042
sdir,bench_requests_completed,8710
sdir,bench_snoop_hit_cycles,6
sdir,bench_snoops_answered,0
sdir,bench_spills,52
sdir,bench_tracker_peak,16
sdir,cell_area_um2,11285.5
sdir,core_area_um2,32869
sdir,die_area_um2,34476.1
sdir,excepted_endpoints,36613
sdir,exceptions,17
sdir,hold_slack_ns,0.004672
sdir,max_delays_ns,11
sdir,period_ns,1.111
sdir,power_mw,138.854
sdir,setup_slack_ns,0.02102
sdir,synth_cells,68221
sdir,timed_endpoints,63150
sdir,wire_length_um,778266
sdir_b0,bench_contended_miss_snoop_cycles,57
sdir_b0,bench_cycles,6827
sdir_b0,bench_fills,112
sdir_b0,bench_filtered_snoops,0
sdir_b0,bench_lookups_per_cycle,2
sdir_b0,bench_miss_mix_lookups_per_cycle,1.79
sdir_b0,bench_pft_peak_fills,24
sdir_b0,bench_random_bank_lookups_per_cycle,1.595
sdir_b0,bench_random_requests,1844
sdir_b0,bench_random_snoops,1042
sdir_b0,bench_requests_completed,8710
sdir_b0,bench_snoop_hit_cycles,6
sdir_b0,bench_snoops_answered,0
sdir_b0,bench_spills,52
sdir_b0,bench_tracker_peak,16
sdir_b0,cell_area_um2,11344
sdir_b0,core_area_um2,30856.6
sdir_b0,die_area_um2,32407.5
sdir_b0,excepted_endpoints,36616
sdir_b0,exceptions,17
sdir_b0,hold_slack_ns,0.005064
sdir_b0,max_delays_ns,11
sdir_b0,period_ns,1.111
sdir_b0,power_mw,138.957
sdir_b0,setup_slack_ns,0.00668
sdir_b0,synth_cells,68221
sdir_b0,timed_endpoints,63153
sdir_b0,wire_length_um,808476
sdir_b0_eco,bench_contended_miss_snoop_cycles,57
sdir_b0_eco,bench_cycles,6827
sdir_b0_eco,bench_fills,112
sdir_b0_eco,bench_filtered_snoops,0
sdir_b0_eco,bench_lookups_per_cycle,2
sdir_b0_eco,bench_miss_mix_lookups_per_cycle,1.79
sdir_b0_eco,bench_pft_peak_fills,24
sdir_b0_eco,bench_random_bank_lookups_per_cycle,1.595
sdir_b0_eco,bench_random_requests,1844
sdir_b0_eco,bench_random_snoops,1042
sdir_b0_eco,bench_requests_completed,8710
sdir_b0_eco,bench_snoop_hit_cycles,6
sdir_b0_eco,bench_snoops_answered,0
sdir_b0_eco,bench_spills,52
sdir_b0_eco,bench_tracker_peak,16
sdir_b0_eco,cell_area_um2,11415.6
sdir_b0_eco,core_area_um2,30856.6
sdir_b0_eco,die_area_um2,32407.5
sdir_b0_eco,excepted_endpoints,37003
sdir_b0_eco,exceptions,17
sdir_b0_eco,hold_slack_ns,0.003781
sdir_b0_eco,max_delays_ns,11
sdir_b0_eco,period_ns,1.111
sdir_b0_eco,power_mw,139.1
sdir_b0_eco,setup_slack_ns,0.004445
sdir_b0_eco,synth_cells,69081
sdir_b0_eco,timed_endpoints,63568
sdir_b0_eco,wire_length_um,818574
