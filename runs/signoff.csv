name,figure,value
sdir,bench_contended_miss_snoop_cycles,55
sdir,bench_cycles,6825
sdir,bench_fills,112
sdir,bench_filtered_snoops,0
sdir,bench_lookups_per_cycle,2
sdir,bench_miss_mix_lookups_per_cycle,1.762
sdir,bench_pft_peak_fills,24
sdir,bench_random_bank_lookups_per_cycle,1.493
sdir,bench_random_requests,1147
sdir,bench_random_snoops,1227
sdir,bench_requests_completed,8600
sdir,bench_snoop_hit_cycles,6
sdir,bench_snoops_answered,0
sdir,bench_spills,52
sdir,bench_tracker_peak,16
sdir,cell_area_um2,11187.7
sdir,core_area_um2,32869
sdir,die_area_um2,34476.1
sdir,excepted_endpoints,646
sdir,exceptions,16
sdir,hold_slack_ns,0.002713
sdir,max_delays_ns,1
sdir,period_ns,1.111
sdir,power_mw,138.898
sdir,setup_slack_ns,0.001936
sdir,synth_cells,67626
sdir,timed_endpoints,50910
sdir,wire_length_um,767378
sdir_b0,bench_contended_miss_snoop_cycles,55
sdir_b0,bench_cycles,6825
sdir_b0,bench_fills,112
sdir_b0,bench_filtered_snoops,0
sdir_b0,bench_lookups_per_cycle,2
sdir_b0,bench_miss_mix_lookups_per_cycle,1.762
sdir_b0,bench_pft_peak_fills,24
sdir_b0,bench_random_bank_lookups_per_cycle,1.493
sdir_b0,bench_random_requests,1147
sdir_b0,bench_random_snoops,1227
sdir_b0,bench_requests_completed,8600
sdir_b0,bench_snoop_hit_cycles,6
sdir_b0,bench_snoops_answered,0
sdir_b0,bench_spills,52
sdir_b0,bench_tracker_peak,16
sdir_b0,cell_area_um2,11214.4
sdir_b0,core_area_um2,30856.6
sdir_b0,die_area_um2,32407.5
sdir_b0,excepted_endpoints,646
sdir_b0,exceptions,16
sdir_b0,hold_slack_ns,0.003125
sdir_b0,max_delays_ns,1
sdir_b0,period_ns,1.111
sdir_b0,power_mw,138.76
sdir_b0,setup_slack_ns,0.004541
sdir_b0,synth_cells,67626
sdir_b0,timed_endpoints,50910
sdir_b0,wire_length_um,810558
sdir_b0_eco,bench_contended_miss_snoop_cycles,55
sdir_b0_eco,bench_cycles,6825
sdir_b0_eco,bench_fills,112
sdir_b0_eco,bench_filtered_snoops,0
sdir_b0_eco,bench_lookups_per_cycle,2
sdir_b0_eco,bench_miss_mix_lookups_per_cycle,1.762
sdir_b0_eco,bench_pft_peak_fills,24
sdir_b0_eco,bench_random_bank_lookups_per_cycle,1.493
sdir_b0_eco,bench_random_requests,1147
sdir_b0_eco,bench_random_snoops,1227
sdir_b0_eco,bench_requests_completed,8600
sdir_b0_eco,bench_snoop_hit_cycles,6
sdir_b0_eco,bench_snoops_answered,0
sdir_b0_eco,bench_spills,52
sdir_b0_eco,bench_tracker_peak,16
sdir_b0_eco,cell_area_um2,11289.3
sdir_b0_eco,core_area_um2,30856.6
sdir_b0_eco,die_area_um2,32407.5
sdir_b0_eco,excepted_endpoints,784
sdir_b0_eco,exceptions,16
sdir_b0_eco,hold_slack_ns,0.002561
sdir_b0_eco,max_delays_ns,1
sdir_b0_eco,period_ns,1.111
sdir_b0_eco,power_mw,138.901
sdir_b0_eco,setup_slack_ns,0.000897
sdir_b0_eco,synth_cells,68484
sdir_b0_eco,timed_endpoints,51242
sdir_b0_eco,wire_length_um,821793
