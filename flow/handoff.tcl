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
        stamp_view $stage_out/$design.lef "# %s"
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
