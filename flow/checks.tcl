# every endpoint timed
with_output_to_variable messages {
    check_setup -unconstrained_endpoints
}
puts -nonewline $messages
if {[regexp {unconstrained endpoint} $messages]} {
    with_output_to_variable listed {
        check_setup -verbose -unconstrained_endpoints
    }
    puts $listed
    check_fail "unconstrained endpoints"
}

# macros inside the core, on the manufacturing grid, fixed, apart and in their planned orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 1 || $y % 1} {
        check_fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        check_fail "macro $name is not fixed"
    }
    set orient [expr {$master eq $weight_master ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
        check_fail "macro $name is [$inst getOrient], not $orient"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_fail "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# cells join the rails only once they stand legally in rows
set grid_options [expr {$placement_legal ? {} : {-floorplanning}}]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        check_fail "power grid of $net: $message"
    }
}

check_end
