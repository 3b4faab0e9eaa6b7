#==============================================================================
# eco_common.tcl : procedures of the ECO's layout stages
#==============================================================================

# Master, place and orientation of every cell
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $states
}

# The pins of every signal net
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}

# Legalizes the new and resized cells with every other cell locked
proc place_changed {block states} {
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
}

# Every net whose pins changed, or that reaches a cell that is new, resized
# or moved, loses its wires and is routed again, after the fillers are back
# in. Returns the names of those nets. The global route must have been
# started incrementally before the changes.
proc route_changed {block states pins} {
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
    puts "eco: [dict size $changed] nets to route again"
    global_route -end_incremental

    filler_placement $::filler_cells
    connect_supplies

    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::stage_out/reports/route_drc.rpt -verbose 1
    return [dict keys $changed]
}
