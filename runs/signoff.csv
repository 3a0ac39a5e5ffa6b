name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,cell_area_um2,7798.58
kobellite_dfu,core_area_um2,30140.4
kobellite_dfu,die_area_um2,31659.1
kobellite_dfu,die_aspect,1
kobellite_dfu,excepted_endpoints,14200
kobellite_dfu,exceptions,49
kobellite_dfu,hold_slack_ns,0.009989
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,28.8539
kobellite_dfu,setup_slack_ns,0.036729
kobellite_dfu,synth_cells,36200
kobellite_dfu,timed_endpoints,107006
kobellite_dfu,wire_length_um,382458
