#==============================================================================
# eco_function.tcl : functional patch on the routed database
#==============================================================================

source flow/common.tcl
source flow/eco_common.tcl

set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set steps $stage_out/steps
file mkdir $steps

# The patch: eco_new_nets, eco_new_gates, eco_new_registers, eco_end_points
source $::env(ECO_PATCH)

#==============================================================================
# Names
#==============================================================================

# The database keeps the brackets of flattened names escaped, and those of
# bus bits plain.
proc escaped {name} {
    if {[string first . $name] < 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "net $name is not in the database"
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "instance $name is not in the database"
}

#==============================================================================
# Starting state
#==============================================================================

remove_fillers
set states [cell_states $block]
set pins   [net_pins $block]

global_route -start_incremental

#==============================================================================
# Logic
#==============================================================================

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}

set added {}
foreach {name master connections} $eco_new_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend added $inst
}

# A new register takes the clock net and scan enable of its sibling for
# now. Its leaf clock net is chosen once it is placed.
set registers {}
foreach {name master sibling connections} $eco_new_registers {
    set twin [find_inst $sibling]
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [find_net $net]
    }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
    }
    lappend added $inst
    lappend registers $inst $twin
}

foreach {point net} $eco_end_points {
    lassign $point name pin
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# Gates that drive nothing any more, repeated until none is left
proc dead_gate {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
    }
    return 1
}

set removed {}
while {1} {
    set dead [lmap inst [$block getInsts] { expr {[dead_gate $inst] ? $inst : [continue]} }]
    if {![llength $dead]} break
    foreach inst $dead {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
write_db $steps/1_logic.odb

#==============================================================================
# Placement
#==============================================================================

# Each new cell starts at the mean of the placed cells that it joins, which
# is repeated so that cells joined only to new cells follow.
proc joined_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach inst $added { $inst setPlacementStatus NONE }
for {set pass 0} {$pass < 8} {incr pass} {
    set left 0
    foreach inst $added {
        set centre [joined_centre $inst]
        if {![llength $centre]} { incr left; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {!$left} break
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] joins no placed cell" }
}

place_changed $block $states
write_db $steps/2_placed.odb

#==============================================================================
# Clock and scan of the new registers
#==============================================================================

# The first cell behind a clock pin that is neither a buffer nor an
# inverter: a clock gate, or the port
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The port behind a clock pin, through clock gates too
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Leaf clock nets by root, with their drivers: every net on a scan flop's
# clock pin
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || $driver in $added} continue
    dict lappend leaves [clock_root $net] [list $net $driver]
}

# The stitching record of the frozen layout
set chains {}
set chain_heads {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+\d+\s+(\S+)\s+(\S+)} $line -> index clock scan_in scan_out]} {
        dict set chain_heads $index [list $clock $scan_in $scan_out]
        dict set chains $index {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $index [string trim $line]
    }
}
close $channel

set scan_report [open $stage_out/reports/eco_registers.rpt w]
puts $scan_report [format "%-44s %-28s %-8s %-44s" register clock_net chain before]
foreach {inst twin} $registers {
    set root [clock_root [[$twin findITerm CLK] getNet]]
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net driver
        set span [distance $inst $driver]
        if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net] }
    }
    set clock_net [lindex $best 1]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $clock_net

    # Stitched ahead of the nearest flop of a chain of the same clock port
    set port [clock_port [[$twin findITerm CLK] getNet]]
    set best ""
    dict for {index flops} $chains {
        set clock [lindex [dict get $chain_heads $index] 0]
        if {$clock ne $port} continue
        foreach name [lrange $flops 1 end] {
            set flop [$block findInst $name]
            set span [distance $inst $flop]
            if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $index $name $flop] }
        }
    }
    lassign $best span index name flop
    set si [$flop findITerm SI]
    set previous [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $previous
    $si connect [[$inst findITerm QN] getNet]
    set flops [dict get $chains $index]
    set at [lsearch -exact $flops $name]
    dict set chains $index [linsert $flops $at [$inst getName]]
    puts $scan_report [format "%-44s %-28s %-8d %-44s" [string map {\\ ""} [$inst getName]] \
        [$clock_net getName] $index [string map {\\ ""} $name]]
}
close $scan_report

set channel [open $stage_out/reports/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chain_heads $index] clock scan_in scan_out
    set flops [dict get $chains $index]
    puts $channel "chain $index $clock [llength $flops] $scan_in $scan_out"
    foreach name $flops { puts $channel "  $name" }
}
close $channel
write_db $steps/3_scan.odb

#==============================================================================
# Routing
#==============================================================================

route_changed $block $states $pins

#==============================================================================
# Checks and results
#==============================================================================

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
check_rows_filled $stage_out/reports/rows.rpt
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies

# Saved ahead of extraction, which drops the router's patches
save_stage
check_constraints
report_stage eco_function
