name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,bench_sustained_from_ns,188804
kobellite_dfu,bench_sustained_to_ns,279644
kobellite_dfu,cell_area_um2,7916.55
kobellite_dfu,core_area_um2,30140.4
kobellite_dfu,die_area_um2,31659.1
kobellite_dfu,die_aspect,1
kobellite_dfu,excepted_endpoints,14140
kobellite_dfu,exceptions,48
kobellite_dfu,hold_slack_ns,0.010403
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,31.7115
kobellite_dfu,setup_slack_ns,0.040059
kobellite_dfu,synth_cells,36650
kobellite_dfu,timed_endpoints,117049
kobellite_dfu,wire_length_um,382221
kobellite_dfu_eco1,bench_frame_rate_fps,22.37
kobellite_dfu_eco1,bench_slot_cycles,120
kobellite_dfu_eco1,bench_sustained_from_ns,188804
kobellite_dfu_eco1,bench_sustained_to_ns,279644
kobellite_dfu_eco1,cell_area_um2,7916.55
kobellite_dfu_eco1,core_area_um2,30140.4
kobellite_dfu_eco1,die_area_um2,31659.1
kobellite_dfu_eco1,die_aspect,1
kobellite_dfu_eco1,excepted_endpoints,14156
kobellite_dfu_eco1,exceptions,48
kobellite_dfu_eco1,hold_slack_ns,0.010403
kobellite_dfu_eco1,max_delays_ns,11
kobellite_dfu_eco1,period_ns,1
kobellite_dfu_eco1,power_mw,31.7121
kobellite_dfu_eco1,setup_slack_ns,0.040013
kobellite_dfu_eco1,synth_cells,36671
kobellite_dfu_eco1,timed_endpoints,117067
kobellite_dfu_eco1,wire_length_um,382760
