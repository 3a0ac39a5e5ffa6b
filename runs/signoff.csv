name,figure,value
kobellite_dfu,bench_frame_rate_fps,22.37
kobellite_dfu,bench_slot_cycles,120
kobellite_dfu,cell_area_um2,7801.52
kobellite_dfu,core_area_um2,30131.1
kobellite_dfu,die_area_um2,31649.5
kobellite_dfu,die_aspect,1.0003
kobellite_dfu,excepted_endpoints,15624
kobellite_dfu,exceptions,49
kobellite_dfu,hold_slack_ns,0.010019
kobellite_dfu,max_delays_ns,11
kobellite_dfu,period_ns,1
kobellite_dfu,power_mw,28.5912
kobellite_dfu,setup_slack_ns,0.034658
kobellite_dfu,synth_cells,36018
kobellite_dfu,timed_endpoints,107202
kobellite_dfu,wire_length_um,381691
