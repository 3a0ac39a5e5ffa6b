name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,bench_sustained_from_ns,188804
kobellite_dfu,bench_sustained_to_ns,279644
kobellite_dfu,cell_area_um2,7960.68
kobellite_dfu,core_area_um2,30140.4
kobellite_dfu,die_area_um2,31659.1
kobellite_dfu,die_aspect,1
kobellite_dfu,excepted_endpoints,14104
kobellite_dfu,exceptions,48
kobellite_dfu,hold_slack_ns,0.010254
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,29.6857
kobellite_dfu,setup_slack_ns,0.187364
kobellite_dfu,synth_cells,35551
kobellite_dfu,timed_endpoints,118420
kobellite_dfu,wire_length_um,393900
kobellite_dfu_1200mhz,bench_frame_rate_fps,26.85
kobellite_dfu_1200mhz,bench_slot_cycles,120
kobellite_dfu_1200mhz,bench_sustained_from_ns,173314
kobellite_dfu_1200mhz,bench_sustained_to_ns,249075
kobellite_dfu_1200mhz,cell_area_um2,7960.68
kobellite_dfu_1200mhz,core_area_um2,30140.4
kobellite_dfu_1200mhz,die_area_um2,31659.1
kobellite_dfu_1200mhz,die_aspect,1
kobellite_dfu_1200mhz,excepted_endpoints,14104
kobellite_dfu_1200mhz,exceptions,48
kobellite_dfu_1200mhz,hold_slack_ns,0.010254
kobellite_dfu_1200mhz,max_delays_ns,10.833
kobellite_dfu_1200mhz,period_ns,0.833
kobellite_dfu_1200mhz,power_mw,35.292
kobellite_dfu_1200mhz,setup_slack_ns,0.020364
kobellite_dfu_1200mhz,synth_cells,35551
kobellite_dfu_1200mhz,timed_endpoints,118420
kobellite_dfu_1200mhz,wire_length_um,393900
kobellite_dfu_compact,bench_frame_rate_fps,22.37
kobellite_dfu_compact,bench_slot_cycles,120
kobellite_dfu_compact,bench_sustained_from_ns,188804
kobellite_dfu_compact,bench_sustained_to_ns,279644
kobellite_dfu_compact,cell_area_um2,8002.09
kobellite_dfu_compact,core_area_um2,24608.2
kobellite_dfu_compact,die_area_um2,25982.2
kobellite_dfu_compact,die_aspect,1
kobellite_dfu_compact,excepted_endpoints,14080
kobellite_dfu_compact,exceptions,48
kobellite_dfu_compact,hold_slack_ns,0.011062
kobellite_dfu_compact,max_delays_ns,11
kobellite_dfu_compact,period_ns,1
kobellite_dfu_compact,power_mw,29.2987
kobellite_dfu_compact,setup_slack_ns,0.027893
kobellite_dfu_compact,synth_cells,35551
kobellite_dfu_compact,timed_endpoints,120316
kobellite_dfu_compact,wire_length_um,382480
