name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,bench_sustained_from_ns,188804
kobellite_dfu,bench_sustained_to_ns,279644
kobellite_dfu,cell_area_um2,7998.88
kobellite_dfu,core_area_um2,30140.4
kobellite_dfu,die_area_um2,31659.1
kobellite_dfu,die_aspect,1
kobellite_dfu,excepted_endpoints,14228
kobellite_dfu,exceptions,49
kobellite_dfu,hold_slack_ns,0.009946
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,31.9978
kobellite_dfu,setup_slack_ns,0.033901
kobellite_dfu,synth_cells,36650
kobellite_dfu,timed_endpoints,107790
kobellite_dfu,wire_length_um,384424
