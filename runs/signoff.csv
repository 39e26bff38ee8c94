name,figure,value
baskunchak_fec,bench_decode_cycles,2325
baskunchak_fec,cell_area_um2,8118.57
baskunchak_fec,core_area_um2,47420.8
baskunchak_fec,die_area_um2,49145.2
baskunchak_fec,excepted_endpoints,3218
baskunchak_fec,exceptions,11
baskunchak_fec,hold_slack_ns,0.008006
baskunchak_fec,max_delays_ns,16.943
baskunchak_fec,period_ns,1.176
baskunchak_fec,power_mw,39.3287
baskunchak_fec,setup_slack_ns,0.150197
baskunchak_fec,synth_cells,50309
baskunchak_fec,timed_endpoints,47365
baskunchak_fec,wire_length_um,758330
baskunchak_fec_l18,bench_decode_cycles,2454
baskunchak_fec_l18,cell_area_um2,9289.85
baskunchak_fec_l18,core_area_um2,50101.3
baskunchak_fec_l18,die_area_um2,51873.3
baskunchak_fec_l18,excepted_endpoints,3218
baskunchak_fec_l18,exceptions,11
baskunchak_fec_l18,hold_slack_ns,0.006498
baskunchak_fec_l18,max_delays_ns,16.943
baskunchak_fec_l18,period_ns,1.176
baskunchak_fec_l18,power_mw,38.8837
baskunchak_fec_l18,setup_slack_ns,0.16557
baskunchak_fec_l18,synth_cells,58449
baskunchak_fec_l18,timed_endpoints,48127
baskunchak_fec_l18,wire_length_um,848799
