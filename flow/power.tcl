source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] -spacing [dict get $values spacing] \
        -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# core grid: rails on M1 and M2, straps on M5 and M6, mesh on M7 to M9 up to the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $mesh_m7
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches than the default keep the V6 and V8 arrays within the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 and M6 straps across each macro reach its M4 supply pins
define_pdn_grid -name memories -macro -cells [list $weight_master $feature_master $input_master] \
    -voltage_domains CORE -halo {0.5 0.5}
strap memories M5 $strap_m5
strap memories M6 $strap_m6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    check_fail "$unconnected supply pins are unconnected"
}
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
check_end

# bump feed points for the drop analysis of sign-off
source $flow_dir/bumps.tcl

save_stage 2_2_power
