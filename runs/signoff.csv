name,figure,value
lamprey_channel,bench_gbps_per_channel,307.3
lamprey_channel,bench_read_latency_cycles,9
lamprey_channel,cell_area_um2,9442.4
lamprey_channel,core_area_um2,16076.2
lamprey_channel,die_area_um2,16637.8
lamprey_channel,excepted_endpoints,17626
lamprey_channel,exceptions,14
lamprey_channel,hold_slack_ns,0.005037
lamprey_channel,max_delays_ns,1.666
lamprey_channel,multicycles,1
lamprey_channel,period_ns,0.833
lamprey_channel,power_mw,18.9341
lamprey_channel,setup_slack_ns,0.013136
lamprey_channel,synth_cells,51897
lamprey_channel,timed_endpoints,44271
lamprey_channel,wire_length_um,521437
lamprey_ecc,bench_gbps_per_channel,307.3
lamprey_ecc,bench_read_latency_cycles,9
lamprey_ecc,cell_area_um2,6306.7
lamprey_ecc,core_area_um2,120246
lamprey_ecc,die_area_um2,122145
lamprey_ecc,excepted_endpoints,113
lamprey_ecc,exceptions,16
lamprey_ecc,hold_slack_ns,-0.190454
lamprey_ecc,max_delays_ns,0.833
lamprey_ecc,multicycles,1
lamprey_ecc,period_ns,0.833
lamprey_ecc,power_mw,183.594
lamprey_ecc,setup_slack_ns,-0.080771
lamprey_ecc,synth_cells,26022
lamprey_ecc,timed_endpoints,53788
lamprey_ecc,wire_length_um,982700
