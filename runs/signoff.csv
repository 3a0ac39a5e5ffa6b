name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,bench_sustained_from_ns,188804
kobellite_dfu,bench_sustained_to_ns,279644
kobellite_dfu,cell_area_um2,7947.76
kobellite_dfu,core_area_um2,30140.4
kobellite_dfu,die_area_um2,31659.1
kobellite_dfu,die_aspect,1
kobellite_dfu,excepted_endpoints,14112
kobellite_dfu,exceptions,48
kobellite_dfu,hold_slack_ns,0.011178
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,29.8479
kobellite_dfu,setup_slack_ns,0.19362
kobellite_dfu,synth_cells,35560
kobellite_dfu,timed_endpoints,118200
kobellite_dfu,wire_length_um,391493
kobellite_dfu_1200mhz,bench_frame_rate_fps,26.85
kobellite_dfu_1200mhz,bench_slot_cycles,120
kobellite_dfu_1200mhz,bench_sustained_from_ns,173314
kobellite_dfu_1200mhz,bench_sustained_to_ns,249075
kobellite_dfu_1200mhz,cell_area_um2,7947.76
kobellite_dfu_1200mhz,core_area_um2,30140.4
kobellite_dfu_1200mhz,die_area_um2,31659.1
kobellite_dfu_1200mhz,die_aspect,1
kobellite_dfu_1200mhz,excepted_endpoints,14112
kobellite_dfu_1200mhz,exceptions,48
kobellite_dfu_1200mhz,hold_slack_ns,0.011178
kobellite_dfu_1200mhz,max_delays_ns,10.833
kobellite_dfu_1200mhz,period_ns,0.833
kobellite_dfu_1200mhz,power_mw,35.4856
kobellite_dfu_1200mhz,setup_slack_ns,0.02662
kobellite_dfu_1200mhz,synth_cells,35560
kobellite_dfu_1200mhz,timed_endpoints,118200
kobellite_dfu_1200mhz,wire_length_um,391493
kobellite_dfu_compact,bench_frame_rate_fps,22.37
kobellite_dfu_compact,bench_slot_cycles,120
kobellite_dfu_compact,bench_sustained_from_ns,188804
kobellite_dfu_compact,bench_sustained_to_ns,279644
kobellite_dfu_compact,cell_area_um2,8038.95
kobellite_dfu_compact,core_area_um2,24608.2
kobellite_dfu_compact,die_area_um2,25982.2
kobellite_dfu_compact,die_aspect,1
kobellite_dfu_compact,excepted_endpoints,14144
kobellite_dfu_compact,exceptions,48
kobellite_dfu_compact,hold_slack_ns,0.011859
kobellite_dfu_compact,max_delays_ns,11
kobellite_dfu_compact,period_ns,1
kobellite_dfu_compact,power_mw,29.1818
kobellite_dfu_compact,setup_slack_ns,0.027126
kobellite_dfu_compact,synth_cells,35560
kobellite_dfu_compact,timed_endpoints,120168
kobellite_dfu_compact,wire_length_um,377356
