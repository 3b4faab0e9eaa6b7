#==============================================================================
# check_spares.tcl : spare cell groups against their record
#==============================================================================

# Environment: CHECK_DB, the final layout (DEF), and SPARE_RECORD, the
# record that the spare stage wrote.
#
# Each fault is printed on a line of its own, naming its cell, pin or net.

source scripts/check_database.tcl

set name  spare_faults
set limit 0

set faults 0
proc fault {object text} {
    puts "fault: $object $text"
    incr ::faults
}

proc um {value} { expr {double($value) / $::dbu} }

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# The port or pin that drives a net, traced back through the cells whose
# masters match pattern, with the masters passed
proc driver_behind {net pattern} {
    set passed {}
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [list open "" $passed] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $passed] }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} {
            return [list drivers "net [$net getName] with [llength $drivers] drivers" $passed]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master]} { return [list pin $driver $passed] }
        lappend passed $master
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return [list pin $driver $passed] }
        set net [$input getNet]
    }
    error "no driver found within 100 cells behind net [$net getName]"
}

# The pins and ports that a net reaches, traced forward through the cells
# whose masters match pattern
proc loads_ahead {net pattern} {
    set found {}
    set queue [list $net]
    for {set count 0} {[llength $queue]} {incr count} {
        if {$count > 1000} { error "net [$net getName] fans out through more than 1000 cells" }
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $pattern [[$inst getMaster] getName]]} {
                lappend found [list pin $iterm]
                continue
            }
            set ends 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                    incr ends
                }
            }
            if {!$ends} { lappend found [list open $iterm] }
        }
    }
    return $found
}

# What a trace ended on, for a fault line
proc seen_as {kind end} {
    switch -- $kind {
        port    { return "port $end" }
        pin     { return "[pin_name $end] ([[[$end getInst] getMaster] getName])" }
        open    { return [expr {$end eq "" ? "an open net" : "[pin_name $end], which drives nothing"}] }
        default { return $end }
    }
}

# Clock port of a chain, from its scan_in or scan_out port
proc chain_clock {port} {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> side chain]} { return "" }
    expr {$chain == $::scan_cfg_chain ? $::scan_cfg_clock : "clk_core"}
}

# Clock port of a scan flop, through the tree and its clock gates
proc flop_clock {inst} {
    lassign [driver_behind [[$inst findITerm CLK] getNet] {^(BUF|INV|CKINV|ICG)}] kind end
    expr {$kind eq "port" ? $end : "none"}
}

if {[catch {
    foreach variable {CHECK_DB SPARE_RECORD} {
        if {![info exists ::env($variable)]} { error "$variable is not set" }
    }
    set block [load_layout $::env(CHECK_DB)]
    set dbu   [$block getDefUnits]

    #==========================================================================
    # Record
    #==========================================================================

    set record_path $::env(SPARE_RECORD)
    if {![file exists $record_path]} { error "no spare record $record_path" }
    set channel [open $record_path]
    set lines [split [read $channel] "\n"]
    close $channel

    set groups  [dict create]
    set members [dict create]
    set records [dict create]
    set prefix ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^group\s+(\d+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line \
                -> index prefix x y clock high low]} {
            if {[dict exists $groups $prefix]} { error "group $prefix stands twice in the record" }
            dict set groups $prefix [dict create clock $clock high $high low $low]
            dict set members $prefix {}
        } elseif {$prefix ne "" && [regexp {^\s+(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)\s*$} $line \
                -> cell master x y orient]} {
            if {[string first "$prefix." $cell] != 0} { error "record cell $cell stands under group $prefix" }
            dict set records $cell [list $prefix $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
            dict lappend members $prefix $cell
        } else {
            error "record line not understood: $line"
        }
    }
    if {![dict size $groups]} { error "the record $record_path holds no group" }

    # Kinds of cell in a group, as the settings list them
    set kinds [dict create tie_high $spare_tie_high tie_low $spare_tie_low]
    foreach {kind master} $spare_cells { dict set kinds $kind $master }
    set expected [lsort [lmap {kind master} $kinds { list $kind $master }]]

    dict for {prefix cells} $members {
        set listed [lsort [lmap cell $cells {
            list [string range $cell [string length "$prefix."] end] [lindex [dict get $records $cell] 1]
        }]]
        if {$listed ne $expected} {
            set changes [lmap entry $expected { if {$entry in $listed} continue; list lacks {*}$entry }]
            lappend changes {*}[lmap entry $listed { if {$entry in $expected} continue; list adds {*}$entry }]
            fault $prefix "differs from the settings: [join [lmap change $changes { join $change " " }] ", "]"
        }
    }

    #==========================================================================
    # Spares in the layout
    #==========================================================================

    set found [dict create]
    set found_groups [dict create]
    set area 0.0
    foreach inst [$block getInsts] {
        set cell [plain_name $inst]
        if {![regexp {^(spares\.g[0-9]+)\.} $cell -> prefix]} continue
        dict set found $cell $inst
        dict incr found_groups $prefix
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {![dict exists $records $cell]} { fault $cell "is in the layout but not in the record" }
    }
    if {[dict size $found_groups] != [dict size $groups]} {
        fault spares "[dict size $found_groups] groups in the layout, [dict size $groups] in the record"
    }
    if {[dict size $found] != [dict size $records]} {
        fault spares "[dict size $found] cells in the layout, [dict size $records] in the record"
    }

    #==========================================================================
    # Placement
    #==========================================================================

    dict for {cell entry} $records {
        lassign $entry prefix master x y orient
        if {![dict exists $found $cell]} {
            fault $cell "is missing"
            continue
        }
        set inst [dict get $found $cell]
        set actual [[$inst getMaster] getName]
        if {$actual ne $master} { fault $cell "is $actual, recorded $master" }
        lassign [$inst getLocation] actual_x actual_y
        if {$actual_x != $x || $actual_y != $y} {
            fault $cell [format "moved to %.3f %.3f, recorded %.3f %.3f" \
                [um $actual_x] [um $actual_y] [um $x] [um $y]]
        }
        if {[$inst getOrient] ne $orient} { fault $cell "turned to [$inst getOrient], recorded $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault $cell "is [$inst getPlacementStatus], not fixed"
        }
    }

    #==========================================================================
    # Ties and gates
    #==========================================================================

    set tie_nets [dict create]
    dict for {prefix group} $groups {
        foreach side {high low} {
            set net_name [dict get $group $side]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                fault $net_name "is missing"
                dict set tie_nets $prefix $side NULL
                continue
            }
            dict set tie_nets $prefix $side $net
            foreach bterm [$net getBTerms] { fault $net_name "reaches port [$bterm getName]" }
            foreach iterm [$net getITerms] {
                set owner [plain_name [$iterm getInst]]
                if {[$iterm isOutputSignal] && $owner ne "$prefix.tie_$side"} {
                    fault $net_name "is driven by [pin_name $iterm]"
                } elseif {[string first "$prefix." $owner] != 0} {
                    fault $net_name "reaches [pin_name $iterm] outside its group"
                }
            }
        }

        foreach cell [dict get $members $prefix] {
            if {![dict exists $found $cell]} continue
            set inst [dict get $found $cell]
            set kind [string range $cell [string length "$prefix."] end]
            if {$kind eq "flop" || ![dict exists $kinds $kind]} continue
            set tie [expr {[string match NAND* [dict get $kinds $kind]] ? "high" : "low"}]
            set tie_net [dict get $tie_nets $prefix $tie]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$kind in {tie_high tie_low}} {
                        if {$net ne [dict get $tie_nets $prefix [string range $kind 4 end]]} {
                            fault [pin_name $iterm] "is not on [dict get $group [string range $kind 4 end]]"
                        }
                    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                        fault [pin_name $iterm] "drives net [$net getName], which has $others other pins"
                    }
                } elseif {$net eq "NULL"} {
                    fault [pin_name $iterm] "is open, not on [dict get $group $tie]"
                } elseif {$net ne $tie_net} {
                    fault [pin_name $iterm] "is on [$net getName], not on [dict get $group $tie]"
                }
            }
        }
    }

    #==========================================================================
    # Flops
    #==========================================================================

    set clock_groups [dict create]
    dict for {prefix group} $groups {
        set cell $prefix.flop
        if {![dict exists $found $cell]} continue
        set inst [dict get $found $cell]
        set clock [dict get $group clock]

        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || $data ne [dict get $tie_nets $prefix low]} {
            fault $cell/D "is not on [dict get $group low]"
        }

        # Clock through the tree's buffers and inverters alone
        lassign [driver_behind [[$inst findITerm CLK] getNet] {^(BUF|INV|CKINV)}] kind end passed
        if {$kind eq "port"} {
            dict incr clock_groups $end
            if {$end ne $clock} { fault $cell/CLK "reaches port $end, recorded $clock" }
        } else {
            fault $cell/CLK "reaches [seen_as $kind $end], not port $clock"
        }

        # Scan enable through the repair's buffers and inverter pairs
        lassign [driver_behind [[$inst findITerm SE] getNet] {^(BUF|HB|INV)}] kind end passed
        set inversions [llength [lsearch -all -regexp $passed {^INV}]]
        if {$kind ne "port" || $end ne "scan_en"} {
            fault $cell/SE "reaches [seen_as $kind $end], not port scan_en"
        } elseif {$inversions % 2} {
            fault $cell/SE "reaches port scan_en through $inversions inverters"
        }

        # Scan input and output through buffers, delay cells and inverters.
        # Repair rebuffers a chain net with inverter pairs, and the chain
        # list of the hand-off counts their inversions.
        lassign [driver_behind [[$inst findITerm SI] getNet] {^(BUF|HB|INV)}] kind end passed
        set before ""
        if {$kind eq "port" && [chain_clock $end] ne ""} {
            set before [chain_clock $end]
        } elseif {$kind eq "pin" && [string match SDF* [[[$end getInst] getMaster] getName]] &&
                  [[$end getMTerm] getName] eq "QN"} {
            set before [flop_clock [$end getInst]]
        } else {
            fault $cell/SI "is driven by [seen_as $kind $end], not by a scan flop or scan_in"
        }
        if {$before ne "" && $before ne $clock} {
            fault $cell/SI "follows a chain element on $before, not on $clock"
        }

        set ends {}
        foreach load [loads_ahead [[$inst findITerm QN] getNet] {^(BUF|HB|INV)}] {
            lassign $load kind end
            if {$kind eq "port" && [chain_clock $end] ne ""} {
                lappend ends [chain_clock $end]
            } elseif {$kind eq "pin" && [string match SDF* [[[$end getInst] getMaster] getName]] &&
                      [[$end getMTerm] getName] eq "SI"} {
                lappend ends [flop_clock [$end getInst]]
            } else {
                fault $cell/QN "reaches [seen_as $kind $end], off the chain"
            }
        }
        if {[llength $ends] != 1} {
            fault $cell/QN "reaches [llength $ends] scan flops or scan_out ports, not one"
        } elseif {[lindex $ends 0] ne $clock} {
            fault $cell/QN "leads to a chain element on [lindex $ends 0], not on $clock"
        }
    }

    #==========================================================================
    # Reach
    #==========================================================================

    # Bounding box of each group's cells in the layout
    set boxes [dict create]
    dict for {cell inst} $found {
        regexp {^(spares\.g[0-9]+)\.} $cell -> prefix
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $prefix]} {
            lassign [dict get $boxes $prefix] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $prefix $edges
    }
    if {![dict size $boxes]} { error "no spare group in the layout" }

    # Distance from each cell's centre to the nearest point of a group
    set reach [expr {$spare_reach * $dbu}]
    set worst -1
    set measured 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set cell [plain_name $inst]
        if {[dict exists $found $cell]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest 1e18
        dict for {prefix edges} $boxes {
            lassign $edges x0 y0 x1 y1
            set distance [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $prefix
            }
        }
        incr measured
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $cell
            set worst_group $nearest_group
        }
        if {$nearest > $reach} {
            fault $cell [format "lies %.3f um from the nearest group %s, over %.1f um" \
                [um $nearest] $nearest_group $spare_reach]
        }
    }
    if {!$measured} { error "no standard cell to measure the reach of" }

    #==========================================================================
    # Figures
    #==========================================================================

    puts [format "groups: %d in the layout, %d in the record" [dict size $found_groups] [dict size $groups]]
    puts [format "cells: %d in the layout, %d in the record, %.1f um2" [dict size $found] [dict size $records] $area]
    puts "groups per clock: [join [lmap {clock count} $clock_groups { list $clock $count }] {, }]"
    # A DEF holds no dont_touch flag
    puts "dont_touch: not checked"
    puts [format "worst reach: %.3f um from %s to %s, limit %.1f um, %d cells measured" \
        [um $worst] $worst_cell $worst_group $spare_reach $measured]
} message]} {
    check_abort $name $limit $message
}

check_verdict $name $faults $limit [expr {$faults <= $limit}]
