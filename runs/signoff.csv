name,figure,value
smb_extractor,bench_bist_cycles,6696
smb_extractor,bench_cycles,5927
smb_extractor,bench_dispatch_latency_cycles,6
smb_extractor,bench_ingress_bytes_per_cycle,64
smb_extractor,bench_pairing_latency_cycles,18
smb_extractor,cell_area_um2,34242
smb_extractor,core_area_um2,86747.4
smb_extractor,die_area_um2,88200
smb_extractor,excepted_endpoints,1571
smb_extractor,exceptions,13
smb_extractor,hold_slack_ns,0.001463
smb_extractor,max_delays_ns,0.709
smb_extractor,period_ns,0.709
smb_extractor,power_mw,339.084
smb_extractor,setup_slack_ns,0.002429
smb_extractor,synth_cells,179155
smb_extractor,timed_endpoints,273300
smb_extractor,wire_length_um,2.05087e+06
