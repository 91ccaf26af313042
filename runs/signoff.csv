name,figure,value
smb_extractor,bench_bist_cycles,6696
smb_extractor,bench_cycles,5927
smb_extractor,bench_dispatch_latency_cycles,6
smb_extractor,bench_ingress_bytes_per_cycle,64
smb_extractor,bench_pairing_latency_cycles,18
smb_extractor,cell_area_um2,30595.2
smb_extractor,core_area_um2,86747.4
smb_extractor,die_area_um2,88200
smb_extractor,excepted_endpoints,1571
smb_extractor,exceptions,13
smb_extractor,hold_slack_ns,0.008842
smb_extractor,max_delays_ns,0.709
smb_extractor,period_ns,0.709
smb_extractor,power_mw,329.335
smb_extractor,setup_slack_ns,0.015449
smb_extractor,synth_cells,164143
smb_extractor,timed_endpoints,243276
smb_extractor,wire_length_um,1.92529e+06
