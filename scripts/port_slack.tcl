# worst slack of the paths from an input or to an output that end in a clocked check, so that a bound on
# a path that stops inside the block (a mux input cut by case analysis) does not count
proc port_slack {port side} {
    set key [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set worst 1e30
    foreach path [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
        if {[get_property $path endpoint_clock] eq ""} continue
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
