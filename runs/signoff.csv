name,figure,value
amvr,bench_block_cycles,51.05
amvr,bench_cycles,26399
amvr,bench_stream_block_cycles,59.25
amvr,cell_area_um2,28126.7
amvr,core_area_um2,77949
amvr,die_area_um2,81002.7
amvr,excepted_endpoints,1282
amvr,exceptions,17
amvr,hold_slack_ns,-0.079396
amvr,max_delays_ns,11.0151
amvr,period_ns,1
amvr,power_mw,167.223
amvr,setup_slack_ns,-0.128996
amvr,synth_cells,173083
amvr,timed_endpoints,129386
amvr,wire_length_um,1.41585e+06
