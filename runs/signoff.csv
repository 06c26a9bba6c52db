name,figure,value
tours_ipb,bench_aged_lookup_promote_cycles,6
tours_ipb,bench_candidates_per_kcycle,1000
tours_ipb,bench_filter_change_gap_lost_late,0
tours_ipb,bench_filter_change_held_lost_late,0
tours_ipb,bench_filter_decided_without_counter_per_kcycle,235
tours_ipb,bench_filter_decisions_per_kcycle,1000
tours_ipb,bench_filter_prefetch_lines_per_kcycle,380
tours_ipb,bench_filter_switch_decided_without_counter_per_kcycle,5
tours_ipb,bench_filter_switch_lost_early,5
tours_ipb,bench_filter_switch_lost_late,0
tours_ipb,bench_filter_switch_without_counter_early,11
tours_ipb,bench_filter_switch_without_counter_late,0
tours_ipb,bench_filter_training_lost_per_kcycle,225
tours_ipb,bench_filter_training_updates_per_kcycle,368
tours_ipb,bench_idle_end_ns,4325
tours_ipb,bench_idle_start_ns,797
tours_ipb,bench_invalidate_cycles,9
tours_ipb,bench_lookup_hit_cycles,3
tours_ipb,bench_lookup_promote_cycles,6
tours_ipb,bench_outstanding_peak,24
tours_ipb,bench_prefetch_lines_per_kcycle,376
tours_ipb,bench_promote_fill_per_kcycle,2000
tours_ipb,bench_sustained_promotions_and_victims_per_kcycle,997
tours_ipb,bench_sustained_promotions_per_kcycle,1000
tours_ipb,bench_sustained_promotions_with_victims_per_kcycle,952
tours_ipb,bench_training_dropped,0
tours_ipb,bench_workload_decided_without_counter,0
tours_ipb,bench_workload_decisions_per_kcycle,1000
tours_ipb,bench_workload_end_ns,5007
tours_ipb,bench_workload_start_ns,1010
tours_ipb,bench_workload_training_lost_per_kcycle,0
tours_ipb,bench_workload_training_updates_per_kcycle,358
tours_ipb,cell_area_um2,9709.03
tours_ipb,core_area_um2,30254.5
tours_ipb,die_area_um2,32123.1
tours_ipb,excepted_endpoints,321
tours_ipb,exceptions,21
tours_ipb,hold_slack_ns,0.001082
tours_ipb,max_delays_ns,1
tours_ipb,period_ns,1.17647
tours_ipb,power_mw,20.0475
tours_ipb,prefetch_efficiency,0.94
tours_ipb,setup_slack_ns,0.04159
tours_ipb,standard_cell_power_mw,4.79331
tours_ipb,synth_cells,45254
tours_ipb,timed_endpoints,97707
tours_ipb,wire_length_um,611671
tours_ipb_eco,bench_aged_lookup_promote_cycles,6
tours_ipb_eco,bench_candidates_per_kcycle,1000
tours_ipb_eco,bench_filter_change_gap_lost_late,0
tours_ipb_eco,bench_filter_change_held_lost_late,0
tours_ipb_eco,bench_filter_decided_without_counter_per_kcycle,235
tours_ipb_eco,bench_filter_decisions_per_kcycle,1000
tours_ipb_eco,bench_filter_prefetch_lines_per_kcycle,380
tours_ipb_eco,bench_filter_switch_decided_without_counter_per_kcycle,5
tours_ipb_eco,bench_filter_switch_lost_early,5
tours_ipb_eco,bench_filter_switch_lost_late,0
tours_ipb_eco,bench_filter_switch_without_counter_early,11
tours_ipb_eco,bench_filter_switch_without_counter_late,0
tours_ipb_eco,bench_filter_training_lost_per_kcycle,225
tours_ipb_eco,bench_filter_training_updates_per_kcycle,368
tours_ipb_eco,bench_idle_end_ns,4325
tours_ipb_eco,bench_idle_start_ns,797
tours_ipb_eco,bench_invalidate_cycles,9
tours_ipb_eco,bench_lookup_hit_cycles,3
tours_ipb_eco,bench_lookup_promote_cycles,6
tours_ipb_eco,bench_outstanding_peak,24
tours_ipb_eco,bench_prefetch_lines_per_kcycle,376
tours_ipb_eco,bench_promote_fill_per_kcycle,2000
tours_ipb_eco,bench_sustained_promotions_and_victims_per_kcycle,997
tours_ipb_eco,bench_sustained_promotions_per_kcycle,1000
tours_ipb_eco,bench_sustained_promotions_with_victims_per_kcycle,952
tours_ipb_eco,bench_training_dropped,0
tours_ipb_eco,bench_workload_decided_without_counter,0
tours_ipb_eco,bench_workload_decisions_per_kcycle,1000
tours_ipb_eco,bench_workload_end_ns,5007
tours_ipb_eco,bench_workload_start_ns,1010
tours_ipb_eco,bench_workload_training_lost_per_kcycle,0
tours_ipb_eco,bench_workload_training_updates_per_kcycle,358
tours_ipb_eco,cell_area_um2,9745.77
tours_ipb_eco,core_area_um2,30254.5
tours_ipb_eco,die_area_um2,32123.1
tours_ipb_eco,excepted_endpoints,214
tours_ipb_eco,exceptions,14
tours_ipb_eco,hold_slack_ns,0.001657
tours_ipb_eco,max_delays_ns,1
tours_ipb_eco,period_ns,1.17647
tours_ipb_eco,power_mw,20.3475
tours_ipb_eco,prefetch_efficiency,0.94
tours_ipb_eco,setup_slack_ns,0.031874
tours_ipb_eco,synth_cells,44723
tours_ipb_eco,timed_endpoints,65148
tours_ipb_eco,wire_length_um,600802
