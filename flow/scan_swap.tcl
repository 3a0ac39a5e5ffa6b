source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_power

# every plain rising-edge flop becomes its scan twin, with the scan enable on SE and SI left for the
# stitching after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_master_map {
        if {[string match ${plain}_* $master]} {
            set twin [string map [list $plain $scan] $master]
        }
    }
    if {$twin eq ""} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept left plain"

save_stage 2_3_scan_swap
