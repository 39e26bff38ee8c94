name,figure,value
baskunchak_fec,bench_decode_cycles,2325
baskunchak_fec,cell_area_um2,8303.31
baskunchak_fec,core_area_um2,47420.8
baskunchak_fec,die_area_um2,49145.2
baskunchak_fec,excepted_endpoints,3218
baskunchak_fec,exceptions,11
baskunchak_fec,hold_slack_ns,0.007592
baskunchak_fec,max_delays_ns,16.943
baskunchak_fec,period_ns,1.176
baskunchak_fec,power_mw,39.2052
baskunchak_fec,setup_slack_ns,0.179347
baskunchak_fec,synth_cells,50309
baskunchak_fec,timed_endpoints,47365
baskunchak_fec,wire_length_um,758337
baskunchak_fec-id,bench_decode_cycles,2325
baskunchak_fec-id,cell_area_um2,8344.08
baskunchak_fec-id,core_area_um2,47420.8
baskunchak_fec-id,die_area_um2,49145.2
baskunchak_fec-id,excepted_endpoints,3218
baskunchak_fec-id,exceptions,11
baskunchak_fec-id,hold_slack_ns,0.006275
baskunchak_fec-id,max_delays_ns,16.943
baskunchak_fec-id,period_ns,1.176
baskunchak_fec-id,power_mw,39.3017
baskunchak_fec-id,setup_slack_ns,0.169445
baskunchak_fec-id,synth_cells,50344
baskunchak_fec-id,timed_endpoints,47365
baskunchak_fec-id,wire_length_um,757851
baskunchak_fec_l18,bench_decode_cycles,2454
baskunchak_fec_l18,cell_area_um2,9503.71
baskunchak_fec_l18,core_area_um2,50101.3
baskunchak_fec_l18,die_area_um2,51873.3
baskunchak_fec_l18,excepted_endpoints,3218
baskunchak_fec_l18,exceptions,11
baskunchak_fec_l18,hold_slack_ns,0.006931
baskunchak_fec_l18,max_delays_ns,16.943
baskunchak_fec_l18,period_ns,1.176
baskunchak_fec_l18,power_mw,38.931
baskunchak_fec_l18,setup_slack_ns,0.166056
baskunchak_fec_l18,synth_cells,58449
baskunchak_fec_l18,timed_endpoints,48127
baskunchak_fec_l18,wire_length_um,849343
baskunchak_fec_l18-id,bench_decode_cycles,2454
baskunchak_fec_l18-id,cell_area_um2,9560.97
baskunchak_fec_l18-id,core_area_um2,50101.3
baskunchak_fec_l18-id,die_area_um2,51873.3
baskunchak_fec_l18-id,excepted_endpoints,3218
baskunchak_fec_l18-id,exceptions,11
baskunchak_fec_l18-id,hold_slack_ns,0.00812
baskunchak_fec_l18-id,max_delays_ns,16.943
baskunchak_fec_l18-id,period_ns,1.176
baskunchak_fec_l18-id,power_mw,38.7698
baskunchak_fec_l18-id,setup_slack_ns,0.171551
baskunchak_fec_l18-id,synth_cells,58566
baskunchak_fec_l18-id,timed_endpoints,48127
baskunchak_fec_l18-id,wire_length_um,843574
