#==============================================================================
# metal_trial.tcl : metal-only ECO trial on spare cells
#==============================================================================

source flow/common.tcl

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set states [cell_states $block]

#==============================================================================
# Places, pins and spares
#==============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Names as the netlist and the timer print them
proc plain {name} { string map {\\ ""} $name }

proc pin_slack {iterm check} {
    get_property [get_pins [pin_name $iterm]] slack_$check
}

# Spare groups by prefix, each at the centre of its first inverter
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spares\.g\d+)\.inv0$} [$inst getName] -> prefix]} {
        dict set groups $prefix [centre $inst]
    }
}
if {![dict size $groups]} { error "the base layout has no spare groups" }

proc spare {prefix kind} {
    set inst [$::block findInst $prefix.$kind]
    if {$inst eq "NULL"} { error "spare $prefix.$kind is not in the layout" }
    return $inst
}

# A group's tie nets, as its tie cells drive them
proc tie_nets {prefix} {
    lmap kind {tie_high tie_low} {
        set net "NULL"
        foreach iterm [[spare $prefix $kind] getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        expr {$net eq "NULL" ? [continue] : [$net getName]}
    }
}

# A spare is free while its output is open and every data input sits on
# one of its group's tie nets.
proc spare_free {prefix kind} {
    foreach iterm [[spare $prefix $kind] getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$kind ne "flop" && $net ne "NULL"} { return 0 }
        } elseif {$pin ni {CLK SE SI}} {
            if {$net eq "NULL" || [$net getName] ni [tie_nets $prefix]} { return 0 }
        }
    }
    return 1
}

# Groups by distance from a point, the nearest first
proc groups_by_distance {point} {
    set ranked {}
    dict for {prefix place} $::groups {
        lappend ranked [list [span $point $place] $prefix]
    }
    lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }
}

# The nearest group in which every kind named is free
proc nearest_free {point kinds} {
    foreach prefix [groups_by_distance $point] {
        set free 1
        foreach kind $kinds {
            if {![spare_free $prefix $kind]} { set free 0 }
        }
        if {$free} { return $prefix }
    }
    return ""
}

# Nets that the patch has taken, which no later target may use
set taken {}

# Cells that no target may take as a driver or load
proc excluded {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match spares.* [$inst getName]] || [regexp {^(TIE|TAP|FILL|DECAP)} $master] ||
          [[$inst getMaster] isBlock]}
}

set scan_pins {CLK SE SI rclk wclk}

#==============================================================================
# Inverter pairs
#==============================================================================

# For each unit, a load of a net from one of its registers, off the scan
# pins, that keeps pair_setup_floor ps of setup slack, with the shortest
# detour through the group nearest the load that has both inverters free.
# The pair goes in front of that load alone. A register's output also
# feeds its chain, so on layout S4 no register drove a single load.
set pair_setup_floor 80

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [excluded $inst]} continue
    dict lappend registers [unit_of [$inst getName]] $inst
}

set pairs {}
dict for {unit flops} $registers {
    set best ""
    foreach flop $flops {
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] in $scan_pins || [excluded [$load getInst]]} continue
            set setup [pin_slack $load max]
            if {$setup eq "" || $setup < $pair_setup_floor} continue
            set from [centre $flop]
            set to   [centre [$load getInst]]
            set prefix [nearest_free $to {inv0 inv1}]
            if {$prefix eq ""} continue
            set detour [expr {[span $from [dict get $groups $prefix]] + [span [dict get $groups $prefix] $to] -
                              [span $from $to]}]
            if {$best eq "" || $detour < [lindex $best 0]} {
                set best [list $detour $net $load $prefix $setup $to]
            }
        }
    }
    if {$best ne ""} { dict set pairs $unit $best }
}

# The three units whose nets lie farthest apart: the largest least distance
# between the loads of any two
set units [dict keys $pairs]
if {[llength $units] < 3} { error "only [llength $units] units have a net for an inverter pair" }
set chosen ""
foreach first $units {
    foreach second $units {
        foreach third $units {
            if {[string compare $first $second] >= 0 || [string compare $second $third] >= 0} continue
            set places [lmap unit [list $first $second $third] { lindex [dict get $pairs $unit] 5 }]
            set prefixes [lmap unit [list $first $second $third] { lindex [dict get $pairs $unit] 3 }]
            if {[llength [lsort -unique $prefixes]] < 3} continue
            lassign $places a b c
            set least [expr {min([span $a $b], [span $b $c], [span $a $c])}]
            if {$chosen eq "" || $least > [lindex $chosen 0]} {
                set chosen [list $least $first $second $third]
            }
        }
    }
}
if {$chosen eq ""} { error "no three units with nets near three different groups" }
set pair_units [lrange $chosen 1 end]

# The NAND gate is the weaker second stage, so it goes to the net with the
# most setup slack.
set ranked [lmap unit $pair_units { list $unit [lindex [dict get $pairs $unit] 4] }]
set nand_unit [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
if {![spare_free [lindex [dict get $pairs $nand_unit] 3] nand0]} {
    error "nand0 of [lindex [dict get $pairs $nand_unit] 3] is taken"
}

foreach unit $pair_units {
    lassign [dict get $pairs $unit] detour net load prefix setup
    dict set taken [$net getName] 1
}

#==============================================================================
# Hold delay
#==============================================================================

# The end point with the least hold slack at the fast corner among those
# that keep hold_setup_floor ps of setup slack, on a register or macro data
# pin. Scan pins are left out, since their hold is the chain's, not the
# function's.
set hold_setup_floor 100
set hold_candidates  2000

set hold ""
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $hold_candidates \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$iterm getMTerm] getName] in $scan_pins || [string match spares.* [$inst getName]]} continue
    set net [$iterm getNet]
    if {[dict exists $taken [$net getName]] || [$net isDoNotTouch]} continue
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_floor} continue
    set prefix [lindex [groups_by_distance [centre $inst]] 0]
    set kind ""
    foreach candidate {delay0 delay1} {
        if {[spare_free $prefix $candidate]} { set kind $candidate; break }
    }
    if {$kind eq ""} continue
    set hold [list $iterm $net $prefix $kind [get_property $path slack] $setup]
    break
}
if {$hold eq ""} { error "no hold end point among the $hold_candidates worst has a free delay cell near it" }
dict set taken [[lindex $hold 1] getName] 1

#==============================================================================
# Spare flop
#==============================================================================

# The data net nearest a free spare flop, on paths of the flop's own clock,
# whose driver keeps flop_setup_floor ps of setup and flop_hold_floor ps of
# hold slack. Drivers are sorted into buckets of flop_radius um.
set flop_radius      10.0
set flop_setup_floor 100
set flop_hold_floor  20

set bucket [expr {round($flop_radius * $dbu)}]
set drivers {}
foreach inst [$block getInsts] {
    if {[excluded $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        if {[dict exists $taken [$net getName]]} continue
        set clocked 0
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] in $scan_pins} { set clocked 1 }
        }
        if {$clocked} continue
        lassign [centre $inst] x y
        dict lappend drivers "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $iterm $x $y]
    }
}

proc path_clocks {pin} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { return {} }
    lmap side {startpoint_clock endpoint_clock} {
        set clock [get_property $path $side]
        expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
    }
}

set flop ""
foreach prefix [dict keys $groups] {
    if {![spare_free $prefix flop]} continue
    set inst [spare $prefix flop]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set place [centre $inst]
    lassign $place fx fy
    set near {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$fx / $bucket + $dx}] [expr {$fy / $bucket + $dy}]"
            if {![dict exists $drivers $key]} continue
            foreach entry [dict get $drivers $key] {
                lassign $entry iterm x y
                lappend near [list [span $place [list $x $y]] $iterm]
            }
        }
    }
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry distance iterm
        if {$distance > $bucket} break
        if {$flop ne "" && $distance >= [lindex $flop 0]} break
        set setup [pin_slack $iterm max]
        set fast_hold [pin_slack $iterm min]
        if {$setup >= 1e6 || $setup < $flop_setup_floor || $fast_hold < $flop_hold_floor} continue
        if {[path_clocks [pin_name $iterm]] ne [list $clock $clock]} continue
        set flop [list $distance $prefix $iterm $clock $setup $fast_hold]
        break
    }
}
if {$flop eq ""} { error "no spare flop has a data net within $flop_radius um" }

#==============================================================================
# Patch
#==============================================================================

set report [open $stage_out/reports/targets.rpt w]
puts $report "units [join $pair_units {, }], loads at least [microns [lindex $chosen 0]] um apart"
puts $report ""
puts $report [format "%-6s %-12s %-12s %-14s %-48s %9s %9s" target unit group cells pin setup_ps hold_ps]

# Pins whose nets change, and the nets that are routed again
set patched {}
proc patch {iterm net} {
    foreach old [list [$iterm getNet] $net] {
        if {$old ne "NULL"} { dict set ::patched [$old getName] $old }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# The spares that the patch uses, and the tie nets on their inputs, may be
# changed from here on.
proc release {prefix kinds} {
    foreach kind $kinds {
        set inst [spare $prefix $kind]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] in [tie_nets $prefix]} {
                $net setDoNotTouch 0
            }
        }
    }
}

global_route -start_incremental

# End points of the patch, which the trial's report times in both layouts
set target_pins {}

# Inverter pairs: the load moves behind inv0 and inv1, or inv0 and the NAND
# gate, whose other input stays on the tie-high net.
foreach unit $pair_units {
    lassign [dict get $pairs $unit] detour net load prefix setup
    set second [expr {$unit eq $nand_unit ? "nand0" : "inv1"}]
    release $prefix [list inv0 $second]
    set first_out  [new_net $prefix.inv0_y]
    set second_out [new_net $prefix.${second}_y]
    patch [[spare $prefix inv0] findITerm A] $net
    [[spare $prefix inv0] findITerm Y] connect $first_out
    patch [[spare $prefix $second] findITerm A] $first_out
    [[spare $prefix $second] findITerm Y] connect $second_out
    set load_pin [plain [pin_name $load]]
    lappend target_pins $load_pin
    lassign [centre [$load getInst]] x y
    patch $load $second_out
    puts $report [format "%-6s %-12s %-12s %-14s %-48s %9.1f %9s" pair $unit $prefix "inv0 $second" \
        $load_pin $setup -]
    puts $report [format "%-6s %-12s %-12s %-14s %s" "" "" "" "" \
        "net [plain [$net getName]], load at [microns $x] [microns $y], detour [microns $detour] um"]
}

# Hold delay: the end point moves behind the delay cell.
lassign $hold iterm net prefix kind hold_slack setup
release $prefix $kind
set out [new_net $prefix.${kind}_y]
patch [[spare $prefix $kind] findITerm A] $net
[[spare $prefix $kind] findITerm Y] connect $out
set end_pin [plain [pin_name $iterm]]
lappend target_pins $end_pin
patch $iterm $out
puts $report [format "%-6s %-12s %-12s %-14s %-48s %9.1f %9.1f" hold [unit_of [[$iterm getInst] getName]] \
    $prefix $kind $end_pin $setup $hold_slack]
puts $report [format "%-6s %-12s %-12s %-14s %s" "" "" "" "" "net [plain [$net getName]]"]

# Spare flop: D leaves the tie-low net for the nearest data net. Its output
# stays on the chain alone.
lassign $flop distance prefix iterm clock setup fast_hold
release $prefix flop
patch [[spare $prefix flop] findITerm D] [$iterm getNet]
lappend target_pins $prefix.flop/D
puts $report [format "%-6s %-12s %-12s %-14s %-48s %9.1f %9.1f" flop $clock $prefix "flop D" \
    [plain [pin_name $iterm]] $setup $fast_hold]
puts $report [format "%-6s %-12s %-12s %-14s %s" "" "" "" "" \
    "net [plain [[$iterm getNet] getName]] from its driver, [microns $distance] um away"]
puts $report ""
puts $report "Setup slack is the worst of both corners. Hold slack is the fast corner's at the hold end"
puts $report "point, and the worst of both corners through the flop's driver."
close $report

set channel [open $stage_out/reports/target_pins.txt w]
puts $channel [join $target_pins "\n"]
close $channel

#==============================================================================
# Routing
#==============================================================================

# Every net whose pins changed loses its wires. Nothing is placed, so the
# fillers and taps stay where they are.
set channel [open $stage_out/reports/patched_nets.txt w]
dict for {name net} $patched {
    puts $channel $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $channel
puts "trial: [dict size $patched] nets to route again"

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_out/reports/route_drc.rpt -verbose 1

#==============================================================================
# Checks and results
#==============================================================================

# Every cell, filler and tap keeps its master, place and orientation.
set moved {}
set now [cell_states $block]
dict for {name state} $states {
    if {![dict exists $now $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $now $name] ne $state} {
        lappend moved "$name [join $state /] -> [join [dict get $now $name] /]"
    }
}
foreach name [dict keys $now] {
    if {![dict exists $states $name]} { lappend moved "$name added" }
}
set channel [open $stage_out/reports/cells.rpt w]
puts $channel "cells [dict size $states] before, [dict size $now] after, [llength $moved] changed"
foreach line $moved { puts $channel $line }
close $channel
if {[llength $moved]} { error "[llength $moved] cells changed, see $stage_out/reports/cells.rpt" }

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies

# Saved ahead of extraction, which drops the router's patches
save_stage
check_constraints
