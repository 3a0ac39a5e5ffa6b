source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_final
set handoff $::env(HANDOFF)

# physical-only cells are those without a signal pin: fill, decap and tap cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {^(POWER|GROUND)$}]
    if {[llength $signals] == 0} {
        lappend physical [$master getName]
    }
}
puts "physical-only cells: [lsort $physical]"

write_verilog -remove_cells $physical $handoff/${design_top}.v
write_verilog -include_pwr_gnd $handoff/${design_top}_physical.v
