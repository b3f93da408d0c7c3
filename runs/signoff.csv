name,figure,value
pasiphae_acl,bench_cycles,3016
pasiphae_acl,bench_latency_cycles,17
pasiphae_acl,bench_lookups_per_cycle,2
pasiphae_acl,bench_rule_write_other_bank_cycles,51
pasiphae_acl,bench_scrub_pass_idle_cycles,12174
pasiphae_acl,bench_scrub_pass_load75_cycles,14101
pasiphae_acl,bench_tree_write_free_slots,2
pasiphae_acl,cell_area_um2,10705
pasiphae_acl,core_area_um2,223634
pasiphae_acl,die_area_um2,223634
pasiphae_acl,excepted_endpoints,356
pasiphae_acl,exceptions,14
pasiphae_acl,hold_slack_ns,0.009286
pasiphae_acl,max_delays_ns,0.6896
pasiphae_acl,period_ns,0.6896
pasiphae_acl,power_mw,600.753
pasiphae_acl,setup_slack_ns,0.015345
pasiphae_acl,synth_cells,40143
pasiphae_acl,timed_endpoints,50966
pasiphae_acl,wire_length_um,847599
pasiphae_acl_eco,bench_cycles,3016
pasiphae_acl_eco,bench_latency_cycles,17
pasiphae_acl_eco,bench_lookups_per_cycle,2
pasiphae_acl_eco,bench_rule_write_other_bank_cycles,44
pasiphae_acl_eco,bench_scrub_pass_idle_cycles,12174
pasiphae_acl_eco,bench_scrub_pass_load75_cycles,13870
pasiphae_acl_eco,bench_tree_write_free_slots,2
pasiphae_acl_eco,cell_area_um2,10701.4
pasiphae_acl_eco,core_area_um2,223634
pasiphae_acl_eco,die_area_um2,223634
pasiphae_acl_eco,excepted_endpoints,352
pasiphae_acl_eco,exceptions,14
pasiphae_acl_eco,hold_slack_ns,0.004803
pasiphae_acl_eco,max_delays_ns,0.6896
pasiphae_acl_eco,period_ns,0.6896
pasiphae_acl_eco,power_mw,599.963
pasiphae_acl_eco,setup_slack_ns,0.008354
pasiphae_acl_eco,synth_cells,38931
pasiphae_acl_eco,timed_endpoints,50948
pasiphae_acl_eco,wire_length_um,875091
set_engine,bench_cycles,3016
set_engine,bench_latency_cycles,17
set_engine,bench_lookups_per_cycle,2
set_engine,bench_rule_write_other_bank_cycles,44
set_engine,bench_scrub_pass_idle_cycles,12174
set_engine,bench_scrub_pass_load75_cycles,13870
set_engine,bench_tree_write_free_slots,2
set_engine,cell_area_um2,7007.09
set_engine,core_area_um2,29365.2
set_engine,die_area_um2,29505.3
set_engine,excepted_endpoints,0
set_engine,exceptions,2
set_engine,hold_slack_ns,0.00923
set_engine,period_ns,0.6896
set_engine,power_mw,92.0152
set_engine,setup_slack_ns,0.021536
set_engine,synth_cells,30414
set_engine,timed_endpoints,30614
set_engine,wire_length_um,487048
