lassign $argv netlist folder libraries top stages

# the netlist copy loses the scan outputs, which the reference lacks, and the tap cells, which have
# no function
set source [open $netlist]
set text [read $source]
close $source
regsub {,\s*scan_out\);} $text {);} text
regsub {output \[15:0\] scan_out;} $text {wire [15:0] scan_out;} text
regsub -all -line {^\s*TAPCELL_\S+\s+\S+\s*\(\);\n} $text {} text
set copy [open $folder/in/net.v w]
puts -nonewline $copy $text
close $copy

file copy -force $stages $folder/in/stages

# values the RTL leaves open may take any value in the netlist
set findings [open $folder/in/ref.findings]
set golden_x free
foreach line [split [read $findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { format {'%s'} $lib }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk', 'tap_tck'\]"
# several clocks: glitches and crossings are left to the timing and crossing checks of sign-off
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: 6"
puts $job "report_json: equiv.json"
close $job
