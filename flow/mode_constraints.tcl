source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_final
set mode $::env(MODE)
set handoff $::env(HANDOFF)
read_spef $handoff/${design_top}_SS.spef

set file [open $flow_dir/../constraints/$mode.sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# the mode's constraints as sign-off reads them, with the reference pin that each port budget gets
# on this layout at the slow corner kept aside
set helper [lsearch -inline -regexp $lines {^source \S+sdc\.tcl$}]
uplevel #0 $helper
rename at_mean_arrival measured_mean_arrival
proc at_mean_arrival {clock} {
    set words [measured_mean_arrival $clock]
    set ::reference_pin($clock) [get_full_name [lindex $words 3]]
    return $words
}
set ::clock_tree_built 1
set evaluated [open $::env(SDC_OUT).evaluated w]
puts $evaluated [join [lsearch -all -inline -not -exact $lines $helper] "\n"]
close $evaluated
uplevel #0 [list source $::env(SDC_OUT).evaluated]
file delete $::env(SDC_OUT).evaluated

# the same constraints with every object found on this layout written out by name, so that they
# need neither the helper nor the test mode register's search
set out [open $::env(SDC_OUT) w]
puts $out "# $mode mode of $design_top at a core clock period of $clk_period ps, written by flow/mode_constraints.tcl from constraints/$mode.sdc and the routed layout"
set skipping 0
set period_block 0
foreach line $lines {
    if {$line eq $helper} continue

    # the grade's period stands as a number
    if {[string match "# core clock period in ps, by grade*" $line] || [string match "# each sign-off configuration sets CLK_PERIOD_PS*" $line]} {
        continue
    }
    if {[string match "if \{\\\[info exists ::CLK_PERIOD_PS\\\]\} \{" $line]} {
        set period_block 1
        puts $out "set clk_period $clk_period"
        continue
    }
    if {$period_block} {
        if {$line eq "\}"} {
            set period_block 0
        }
        continue
    }
    if {[string match "foreach register \\\[get_cells u_tap.test_mode*" $line]} {
        set skipping 1
        continue
    }
    if {$skipping} {
        if {$line eq "\}"} {
            set skipping 0
        }
        continue
    }
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
        if {![info exists ::reference_pin($clock)]} {
            error "no reference pin for $clock in $mode"
        }
        puts $out "set outside \[list -clock $clock -reference_pin \[get_pins {$::reference_pin($clock)}\]\]"
        continue
    }
    if {[regexp {^set_case_analysis (.+) \$mode_pin\((\d)\)$} $line -> value bit]} {
        set value [uplevel #0 [list subst $value]]
        puts $out "set_case_analysis $value \[get_pins {[get_full_name [set ::mode_pin($bit)]]}\]"
        continue
    }
    if {[regexp {at_mean_arrival|mode_pin|mode_low|CLK_PERIOD_PS} $line]} {
        error "constraints/$mode.sdc: line not written out: $line"
    }
    puts $out $line
}
close $out
