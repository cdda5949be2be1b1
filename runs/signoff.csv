name,figure,value
cpe_tile,bench_latency_cycles,20
cpe_tile,bench_symbols_per_cycle,4
cpe_tile,cell_area_um2,3081.88
cpe_tile,core_area_um2,5080.14
cpe_tile,die_area_um2,5715.36
cpe_tile,die_aspect,1
cpe_tile,excepted_endpoints,0
cpe_tile,exceptions,2
cpe_tile,hold_slack_ns,0.00487
cpe_tile,period_ns,0.8889
cpe_tile,power_mw,12.9177
cpe_tile,setup_slack_ns,0.00888
cpe_tile,synth_cells,22108
cpe_tile,timed_endpoints,8218
cpe_tile,wire_length_um,72491.2
juliet_cpe,bench_latency_cycles,20
juliet_cpe,bench_symbols_per_cycle,4
juliet_cpe,cell_area_um2,5814.2
juliet_cpe,core_area_um2,134607
juliet_cpe,die_area_um2,136198
juliet_cpe,die_aspect,1.08537
juliet_cpe,excepted_endpoints,1324
juliet_cpe,exceptions,14
juliet_cpe,hold_slack_ns,0.000917
juliet_cpe,max_delays_ns,2.6667
juliet_cpe,period_ns,0.8889
juliet_cpe,power_mw,239.791
juliet_cpe,setup_slack_ns,-0.008835
juliet_cpe,synth_cells,24454
juliet_cpe,timed_endpoints,21232
juliet_cpe,wire_length_um,833021
