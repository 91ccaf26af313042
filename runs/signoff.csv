name,figure,value
smb_extractor,bench_bist_cycles,6696
smb_extractor,bench_cycles,5927
smb_extractor,bench_dispatch_latency_cycles,6
smb_extractor,bench_ingress_bytes_per_cycle,64
smb_extractor,bench_pairing_latency_cycles,18
smb_extractor,cell_area_um2,35600.7
smb_extractor,core_area_um2,86747.4
smb_extractor,die_area_um2,88200
smb_extractor,excepted_endpoints,1571
smb_extractor,exceptions,13
smb_extractor,hold_slack_ns,0.006574
smb_extractor,max_delays_ns,0.709
smb_extractor,period_ns,0.709
smb_extractor,power_mw,342.585
smb_extractor,setup_slack_ns,0.006498
smb_extractor,synth_cells,192204
smb_extractor,timed_endpoints,283530
smb_extractor,wire_length_um,2.07385e+06
