source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_scan_swap
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells first with the pins where the floorplan put them, then the pins beside their cells
global_placement -skip_io -density $place_density
source $flow_dir/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_place_global
