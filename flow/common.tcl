#==============================================================================
# common.tcl : steps common to the flow's stages
#==============================================================================

source flow/settings.tcl

# Options of the layout tool's own, from the tools' hook
if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
    source $::env(FLOW_TOOL_HOOK)
}

# The make stage may pin another count (the detailed router's)
if {[info exists ::env(STAGE_THREADS)]} { set threads $::env(STAGE_THREADS) }
set_thread_count $threads

set stage_in  [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : ""}]
set stage_out $::env(STAGE_OUT)
file mkdir $stage_out/reports

#==============================================================================
# Libraries
#==============================================================================

proc read_libraries {} {
    define_corners {*}$::corners
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }

    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

#==============================================================================
# Constraints
#==============================================================================

# The flow's constraints are read with queries that fail on an empty match,
# so that a constraint naming nothing stops the stage.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint names nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc constraints/tukuche_rfu_flow.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error $message }

    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_common
}

# The crossings between clk_core and clk_cfg wait for the eco stage (flow
# settings, crossing_pin_range) in every repair that may pad hold. The
# setup repair pads hold as well, and padded 376 crossings at the tree
# stage of layout M, 176 of which the final wires did not need.
proc crossings_left_to_eco {body} {
    set core [get_clocks clk_core]
    set cfg  [get_clocks clk_cfg]
    set_false_path -hold -from $core -to $cfg
    set_false_path -hold -from $cfg -to $core
    set failed [catch {uplevel 1 $body} message options]
    unset_path_exceptions -hold -from $core -to $cfg
    unset_path_exceptions -hold -from $cfg -to $core
    return -options $options $message
}

# Every endpoint constrained, every register clocked, every port timed. Until
# the chains are stitched, the open scan inputs (SI) are let pass.
proc check_constraints {{open_pins {}}} {
    set report $::stage_out/reports/check_setup.rpt

    # Timing is brought up to date first, so that library warnings go to the
    # log and the report holds only what the check finds.
    worst_slack -max
    check_setup -verbose > $report

    set findings {}
    set items {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string is space [string index $line 0]]} {
            set heading $line
            dict set items $heading {}
        } else {
            dict lappend items $heading [string trim $line]
        }
    }
    close $channel
    dict for {heading pins} $items {
        if {![llength $pins]} { lappend findings $heading }
        foreach pin $pins {
            set allowed 0
            foreach pattern $open_pins {
                if {[string match $pattern $pin]} { set allowed 1 }
            }
            if {!$allowed} { lappend findings "$heading $pin" }
        }
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 19] "\n"]
        error "check_setup found [llength $findings] unconstrained or unclocked points, see $report"
    }
}

#==============================================================================
# Design
#==============================================================================

# Wires of a stage after the tree: the extraction that the stage before it
# left, else estimates from the placement
proc load_wires {} {
    if {[file exists $::stage_in/$::design.spef]} {
        read_spef $::stage_in/$::design.spef
    } else {
        estimate_parasitics -placement
    }
}

proc open_stage {} {
    read_libraries
    read_db $::stage_in/$::design.odb
    read_constraints

    # Behind the tree the port delays count from the register nearest the
    # mean clock arrival, which is picked again once the wires are known.
    # The wires are read again after the constraints, whose output loads
    # they must follow.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        load_wires
        read_constraints
        load_wires
    }
}

# Via resistances of the kit, from its RC script, in ohms
proc set_via_resistances {} {
    set channel [open $::rc_script]
    set vias 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
            incr vias
        }
    }
    close $channel
    if {!$vias} { error "no via resistance in $::rc_script" }
}

# Parasitics of the routed wires from the kit's rules, which hold one set
# for every corner, with the kit's via resistances as the sign-off takes them
proc extract_routed {} {
    set_via_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::stage_out/$::design.spef
    read_spef $::stage_out/$::design.spef
}

# Parasitics of the stage's routes by the open extractor, from a DEF, as
# extract.tcl gives them to the later stages and as the sign-off extracts
proc extract_open {} {
    set folder $::stage_out/extract
    file mkdir $folder
    write_def $folder/$::design.def
    exec env STAGE_OUT=$folder openroad -no_splash -exit -threads $::threads flow/extract.tcl \
        > $folder/extract.log 2>@1
    read_spef $folder/$::design.spef
}

proc save_stage {} {
    write_db      $::stage_out/$::design.odb
    write_def     $::stage_out/$::design.def
    write_verilog $::stage_out/$::design.v
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Every supply pin of every instance on its net
proc check_supplies {} {
    connect_supplies
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
}

#==============================================================================
# Clock domains
#==============================================================================

# The port behind a clock pin, found through clock gates, buffers and
# inverters
proc clock_port {net} {
    set start [$net getId]
    if {[info exists ::clock_of($start)]} { return $::clock_of($start) }
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} break
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        set net $next
    }
    set ::clock_of($start) $port
    return $port
}

# Latency of every clk_core register's clock pin at the slow corner, in ps
# by instance name, with the clocks propagated as behind the tree
proc flop_latencies {} {
    set built [info exists ::clock_tree_built]
    set ::clock_tree_built 1
    set found [dict get [::clock_arrival::sinks clk_core] slow]
    if {!$built} { unset ::clock_tree_built }
    set latencies {}
    dict for {pin latency} $found {
        dict set latencies [file dirname [get_full_name $pin]] $latency
    }
    return $latencies
}

# Registers behind a clock gate, through the buffers of its own branch
proc gated_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
                lappend flops [$inst getName]
            }
        }
    }
    return $flops
}

#==============================================================================
# Reports
#==============================================================================

# Unit of an instance: the first level of its flattened name
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^([A-Za-z0-9_]+)[./]} $name -> unit]} { return $unit }
    return top
}

# Registers and macros carry their unit in their names, logic does not. Logic
# joins the unit of the registers that it feeds, else of those that feed it.
# Clock and scan pins are not followed, so their trees stay with the top.
proc units_by_cone {block} {
    set unit {}
    set queue {}
    foreach inst [$block getInsts] {
        set name_unit [unit_of [$inst getName]]
        if {$name_unit ne "top"} {
            dict set unit [$inst getId] $name_unit
            lappend queue $inst
        }
    }
    foreach direction {INPUT OUTPUT} {
        while {[llength $queue]} {
            set next {}
            foreach inst $queue {
                set own [dict get $unit [$inst getId]]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne $direction || [$iterm getSigType] ne "SIGNAL"} continue
                    if {[[$iterm getMTerm] getName] in {CLK SE SI rclk wclk}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    foreach other [$net getITerms] {
                        if {[$other getIoType] eq $direction} continue
                        set neighbour [$other getInst]
                        if {[dict exists $unit [$neighbour getId]]} continue
                        dict set unit [$neighbour getId] $own
                        lappend next $neighbour
                    }
                }
            }
            set queue $next
        }
        set queue {}
        foreach inst [$block getInsts] {
            if {[dict exists $unit [$inst getId]]} { lappend queue $inst }
        }
    }
    return $unit
}

# Figures of a stage's own, added to its summary
set stage_figures {}

proc report_stage {stage} {
    set reports $::stage_out/reports
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # Cells by unit and threshold
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set taps 0
    array set by_unit {}
    array set by_vt {L 0 R 0 SL 0}
    set units [units_by_cone $block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set unit top
        if {[dict exists $units [$inst getId]]} { set unit [dict get $units [$inst getId]] }
        if {![info exists by_unit($unit)]} { set by_unit($unit) {0 0.0} }
        lassign $by_unit($unit) count unit_area
        set by_unit($unit) [list [incr count] [expr {$unit_area + $area}]]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { incr by_vt($vt) }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set slvt_share [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]

    set channel [open $reports/cells_by_unit.rpt w]
    puts $channel [format "%-14s %8s %12s" unit cells area_um2]
    foreach unit [lsort [array names by_unit]] {
        lassign $by_unit($unit) count unit_area
        puts $channel [format "%-14s %8d %12.1f" $unit $count $unit_area]
    }
    puts $channel [format "%-14s %8d %12.1f" total $cells $cell_area]
    close $channel

    # Timing at every corner
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
    report_design_area > $reports/design_area.rpt
    report_cell_usage -verbose > $reports/cell_usage.rpt

    set channel [open $reports/summary.rpt w]
    puts $channel [format "%-20s %s" stage $stage]
    puts $channel [format "%-20s %.3f x %.3f" die_um [expr {double([$die dx]) / $dbu}] \
        [expr {double([$die dy]) / $dbu}]]
    puts $channel [format "%-20s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] \
        [expr {double([$core dy]) / $dbu}]]
    puts $channel [format "%-20s %d" cells $cells]
    puts $channel [format "%-20s %d" taps $taps]
    puts $channel [format "%-20s %.1f" cell_area_um2 $cell_area]
    puts $channel [format "%-20s %.1f" macro_area_um2 $macro_area]
    puts $channel [format "%-20s %.2f" utilization_pct $utilization]
    puts $channel [format "%-20s %d %d %d" cells_lvt_rvt_slvt $by_vt(L) $by_vt(R) $by_vt(SL)]
    puts $channel [format "%-20s %.2f" slvt_share_pct $slvt_share]
    puts $channel [format "%-20s %.1f" setup_wns_ps $setup_wns]
    puts $channel [format "%-20s %.1f" setup_tns_ps $setup_tns]
    puts $channel [format "%-20s %.1f" hold_wns_ps $hold_wns]
    dict for {figure value} $::stage_figures {
        puts $channel [format "%-20s %s" $figure $value]
    }
    close $channel
    puts [read [set channel [open $reports/summary.rpt]]]
    close $channel
}

#==============================================================================
# Changes on a routed database
#==============================================================================

# Only new and resized cells move: the rest are locked around legalization.
# Every net whose pins changed, or that reaches a cell that changed or moved,
# loses its wires and is routed again, after the fillers are back in.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $states
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}

# Legal places for new and resized cells, with every other cell locked, then
# new wires for every net whose pins changed or that reaches a cell that
# changed or moved. Opens with global_route -start_incremental done and the
# fillers removed.
proc route_changes {states pins report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name] &&
            [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [dict get $states $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    dict for {name now} [net_pins $block] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
            dict set changed $name [$block findNet $name]
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "[dict size $changed] nets to route again"
    global_route -end_incremental

    filler_placement $::filler_cells
    connect_supplies

    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report -verbose 1
    return [dict size $changed]
}

#==============================================================================
# Routing and fill
#==============================================================================

# Faults that the detailed router left, counted from its report
proc report_route_faults {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    dict set ::stage_figures route_drc $count
    puts "detailed route violations: $count"
    return $count
}

# Every site of every row taken by a cell, a tap or a filler
proc check_rows_filled {report} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    set channel [open $report w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        if {[dict exists $taken [$box yMin]]} {
            set spans [lsort -integer -index 0 [dict get $taken [$box yMin]]]
        }
        set x [$box xMin]
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            if {$x0 > $x} {
                incr gaps
                puts $channel "[$row getName] gap [expr {$x0 - $x}] at $x"
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$box xMax]} {
            incr gaps
            puts $channel "[$row getName] gap [expr {[$box xMax] - $x}] at $x"
        }
    }
    puts $channel "gaps $gaps"
    close $channel
    dict set ::stage_figures row_gaps $gaps
    if {$gaps} { error "$gaps gaps left in the rows, see $report" }
}
