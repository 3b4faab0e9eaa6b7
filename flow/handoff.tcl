#==============================================================================
# handoff.tcl : abstract, timing models and constraints for integration
#==============================================================================

source flow/common.tcl

# One view a session. With both corners loaded, a timing model takes the
# slow corner's clock-to-output at the fast corner too, which hides hold
# misses at the level above.
set view $::env(HANDOFF_VIEW)

# Corner and Liberty of each view
set view_corner [dict create func SS shift SS SS SS FF FF]
set corner      [dict get $view_corner $view]
set corner_libs [dict create SS $slow_libs FF $fast_libs]

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $stage_in/$design.odb
read_spef $stage_in/$design.spef

# Port delays count from the mean clock arrival of the built tree.
set clock_tree_built 1

#==============================================================================
# Helpers
#==============================================================================

# Every view opens with a line that names its generator. The tool's own
# stamp goes, so that a view changes only with the layout.
proc stamp_view {path comment} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set channel [open $path w]
    puts $channel [format $comment "written by flow/handoff.tcl (make handoff) from the final layout"]
    puts $channel [join $lines "\n"]
    close $channel
}

# The next scan flop or scan output behind a net, through the buffers and
# inverters that repair put on the chain, and the inverters passed
proc next_on_chain {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|INV|HB)} $master kind] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "net [$net getName] leads to [llength $found] scan flops or outputs"
    }
    return [lindex $found 0]
}

# The clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    error "no clock port found behind net [$net getName]"
}

#==============================================================================
# Constraints, abstract and timing models
#==============================================================================

if {$view in {func shift}} {

    # Constraints of the mode, written out with every value resolved
    read_sdc constraints/${design}_$view.sdc
    write_sdc -no_timestamp $stage_out/${design}_$view.sdc
    stamp_view $stage_out/${design}_$view.sdc "# %s"

    if {$view eq "func"} {
        write_abstract_lef -bloat_occupied_layers $stage_out/$design.lef
    }

} else {

    # The model is written from the functional constraints without the input
    # driving cell, which would otherwise count into every arc from an input.
    read_sdc $stage_out/${design}_model.sdc

    # The layout tool's timer settings for the models, so that their arcs
    # follow the sign-off timer
    source $::env(HANDOFF_MODEL_HOOK)
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $stage_out/${design}_$corner.lib
    stamp_view $stage_out/${design}_$corner.lib "/* %s */"
}

#==============================================================================
# Abstract obstructions
#==============================================================================

# The outline less the cut-outs {x1 y1 x2 y2}, as rectangles in bands from
# south to north. Bands with the same spans are merged.
proc outline_less {die cuts} {
    set edges [list [$die yMin] [$die yMax]]
    foreach cut $cuts {
        lappend edges [lindex $cut 1] [lindex $cut 3]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set open {}
    set open_from [$die yMin]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach cut $cuts {
            lassign $cut x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high} { lappend spans [list $x1 $x2] }
        }
        set free {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend free [list $x $x1] }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} { lappend free [list $x [$die xMax]] }

        if {$free ne $open} {
            foreach span $open {
                lappend rects [list [lindex $span 0] $open_from [lindex $span 1] $low]
            }
            set open $free
            set open_from $low
        }
    }
    foreach span $open {
        lappend rects [list [lindex $span 0] $open_from [lindex $span 1] [$die yMax]]
    }
    return $rects
}

# Every occupied layer stays obstructed over the whole outline, so that the
# parent routes nothing across the block, except where a pin is cut out of
# its own layer. A signal pin is cut out with the pin clearance on the sides
# away from the edge. Each supply strap on M9 is cut out along its length
# across the whole outline, with the strap clearance on both sides, so that
# the parent's M9 grid can run over it from either edge.
#
# The obstruction is wide metal to the parent's router. The kit holds M4 and
# M5 wire 0.072 um from metal wider than 0.025 um, which also covers the
# 0.024 um end-of-line space. M9 metal wider than 1 um that runs beside
# other metal for over 1.8 um needs 1.0 um. Pin cut-outs 0.012 um narrower,
# or strap cut-outs 0.04 um narrower, left the parent's router with spacing
# faults.
set pin_clearance   0.072
set strap_clearance 1.000

if {$view eq "func"} {

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pin_grow   [expr {round($pin_clearance * $dbu)}]
    set strap_grow [expr {round($strap_clearance * $dbu)}]

    # Cut-outs by layer, held inside the outline
    set cuts {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach swire [[$bterm getNet] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_pin_layer} continue
                    dict lappend cuts $supply_pin_layer [list \
                        [expr {max([$sbox xMin] - $strap_grow, [$die xMin])}] [$die yMin] \
                        [expr {min([$sbox xMax] + $strap_grow, [$die xMax])}] [$die yMax]]
                }
            }
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend cuts [[$box getTechLayer] getName] [list \
                    [expr {max([$box xMin] - $pin_grow, [$die xMin])}] \
                    [expr {max([$box yMin] - $pin_grow, [$die yMin])}] \
                    [expr {min([$box xMax] + $pin_grow, [$die xMax])}] \
                    [expr {min([$box yMax] + $pin_grow, [$die yMax])}]]
            }
        }
    }
    if {![dict exists $cuts $supply_pin_layer]} {
        error "no supply strap on $supply_pin_layer to cut out of the abstract"
    }

    # The written obstruction of each layer with pins is replaced by the
    # outline less that layer's cut-outs.
    set channel [open $stage_out/$design.lef]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set written {}
    set in_obs 0
    set layer ""
    set cut_layers {}
    foreach line $lines {
        set words [string trim $line " ;"]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
            set layer ""
        } elseif {$in_obs && [regexp {^LAYER\s+(\S+)$} $words -> layer]} {
            if {[dict exists $cuts $layer]} {
                lappend written $line
                foreach rect [outline_less $die [dict get $cuts $layer]] {
                    lassign $rect x1 y1 x2 y2
                    lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}] \
                        [expr {double($x2 - [$die xMin]) / $dbu}] [expr {double($y2 - [$die yMin]) / $dbu}]]
                }
                lappend cut_layers $layer
                continue
            }
        } elseif {$in_obs && [dict exists $cuts $layer] && [string match "RECT*" $words]} {
            continue
        }
        lappend written $line
    }
    foreach layer [dict keys $cuts] {
        if {$layer ni $cut_layers} { error "the abstract has no obstruction on $layer to cut" }
    }
    set channel [open $stage_out/$design.lef w]
    puts $channel [join $written "\n"]
    close $channel
    stamp_view $stage_out/$design.lef "# %s"
}

#==============================================================================
# Pin list
#==============================================================================

if {$view eq "func"} {

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # North and south run west to east, west and east north to south.
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box yMax] == [$die yMax]} {
                    set edge north
                    set rank [list 0 $x]
                } elseif {[$box xMin] == [$die xMin]} {
                    set edge west
                    set rank [list 1 [expr {-$y}]]
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                    set rank [list 2 $x]
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                    set rank [list 3 [expr {-$y}]]
                } else {
                    error "port [$bterm getName] does not reach the die edge"
                }
                lappend pins [list {*}$rank [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] $x $y]
            }
        }
    }

    set channel [open $stage_out/${design}_pins.txt w]
    puts $channel "# written by flow/handoff.tcl (make handoff) from the final layout"
    puts $channel [format "# %-18s %-9s %-6s %-6s %9s %9s" port direction edge layer x_um y_um]
    foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin side order port direction edge layer x y
        puts $channel [format "  %-18s %-9s %-6s %-6s %9.3f %9.3f" $port $direction $edge $layer $x $y]
    }
    close $channel
}

#==============================================================================
# Scan chain list
#==============================================================================

if {$view eq "func"} {

    # The stitching record, against which every traced chain is compared
    set record {}
    set channel [open $::env(HANDOFF_CHAINS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain\s+(\d+)} $line -> index]} {
            dict set record $index {}
        } elseif {[string trim $line] ne ""} {
            dict lappend record $index [string map {\\ ""} [string trim $line]]
        }
    }
    close $channel

    set channel [open $stage_out/${design}_scan_chains.txt w]
    puts $channel "# written by flow/handoff.tcl (make handoff) from the final layout"
    puts $channel [format "# %-5s %-8s %-12s %-12s %7s %10s" chain clock scan_in scan_out length inversions]
    foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} continue
        set flops {}
        set clock none
        set inversions 0
        set step [next_on_chain [[$block findBTerm $bterm] getNet]]
        while {[lindex $step 0] eq "flop"} {
            lassign $step kind flop passed
            lappend flops [string map {\\ ""} [$flop getName]]
            incr inversions [expr {$passed + 1}]
            if {[llength $flops] == 1} {
                set clock [clock_port [[$flop findITerm CLK] getNet]]
            }
            set step [next_on_chain [[$flop findITerm QN] getNet]]
        }
        lassign $step kind scan_out passed
        incr inversions $passed
        if {![dict exists $record $index] || [dict get $record $index] ne $flops} {
            error "chain $index of the final netlist differs from the stitching record"
        }
        puts $channel [format "  %-5d %-8s %-12s %-12s %7d %10d" $index $clock $bterm $scan_out \
            [llength $flops] $inversions]
    }
    close $channel
}
