source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_final
set handoff $::env(HANDOFF)
set lef $handoff/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp

# bump lattice and M9 straps as the power stage placed them; its feed points go to the hand-off folder
set layout_build $build
set build $handoff
source $flow_dir/bumps.tcl
set build $layout_build

proc rect {box} {
    format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box
}

# supply pins: each net's M9 straps under the pads of its bumps; the rest of the straps is obstruction
foreach net [list $power_net $ground_net] {
    set pins($net) {}
    set pads $bump_pads($net)
    foreach strap [lsort -real -index 0 $straps($net)] {
        lassign $strap strap_x width bottom top
        set left [expr {$strap_x - $width / 2.0}]
        set right [expr {$strap_x + $width / 2.0}]
        set spans {}
        foreach pad $pads {
            lassign $pad x y
            if {abs($strap_x - $x) > $half_pad - $width / 2.0} continue
            set low [expr {max($bottom, $y - $half_pad)}]
            set high [expr {min($top, $y + $half_pad)}]
            if {$high > $low} {
                lappend spans [list $low $high]
            }
        }
        set from $bottom
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            lappend pins($net) [list $left $low $right $high]
            if {$low > $from} {
                lappend obstructions(M9) [list $left $from $right $low]
            }
            set from $high
        }
        if {$top > $from} {
            lappend obstructions(M9) [list $left $from $right $top]
        }
    }
    if {[llength $pins($net)] == 0} {
        error "abstract: no $net strap under a bump"
    }
}

# M8 mesh, drawn as it is
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set obstructions(M8) {}
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend obstructions(M8) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
}

# the written abstract up to its supply pins, then ours, then its obstructions through M7 with the mesh
set file [open $lef.tmp]
set lines [split [read $file] "\n"]
close $file
file delete $lef.tmp
set out [open $lef w]
puts $out "# $design_top abstract, written by flow/abstract.tcl from the routed layout"
set section head
set layer ""
foreach line [lrange $lines 1 end] {
    # the written supply pins are dropped wherever they stand, since their order among the pins
    # follows the database's
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
        set section supply
        continue
    }
    if {$section eq "supply"} {
        if {[regexp {^  END (VDD|VSS)$} $line]} {
            set section head
        }
        continue
    }
    if {$section eq "head" && [regexp {^  OBS} $line]} {
        foreach net [list $power_net $ground_net] use {POWER GROUND} {
            puts $out "  PIN $net"
            puts $out "    DIRECTION INOUT ;"
            puts $out "    USE $use ;"
            puts $out "    PORT"
            puts $out "      LAYER M9 ;"
            foreach box $pins($net) {
                puts $out [rect $box]
            }
            puts $out "    END"
            puts $out "  END $net"
        }
        puts $out $line
        set section obstructions
        continue
    }
    if {$section eq "obstructions"} {
        if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
            if {$layer in {M8 M9}} continue
        } elseif {[regexp {^  END$} $line]} {
            foreach layer {M8 M9} {
                puts $out "    LAYER $layer ;"
                foreach box [lsort -real -index 1 [lsort -real -index 0 $obstructions($layer)]] {
                    puts $out [string range [rect $box] 3 end]
                }
            }
            set section tail
        } elseif {$layer in {M8 M9}} {
            continue
        }
    }
    puts $out $line
}
close $out
if {$section ne "tail"} {
    error "abstract: no supply pins or obstructions in the written abstract"
}
