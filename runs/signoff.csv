name,figure,value
amvr,bench_block_cycles,51.05
amvr,bench_cycles,26399
amvr,bench_stream_block_cycles,59.25
amvr,cell_area_um2,28379.5
amvr,core_area_um2,77949
amvr,die_area_um2,81002.7
amvr,excepted_endpoints,1276
amvr,exceptions,16
amvr,hold_slack_ns,0.004115
amvr,max_delays_ns,3.92972
amvr,period_ns,1
amvr,power_mw,166.549
amvr,setup_slack_ns,0.003764
amvr,synth_cells,172701
amvr,timed_endpoints,129312
amvr,wire_length_um,1.36934e+06
