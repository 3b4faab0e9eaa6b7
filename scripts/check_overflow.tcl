#==============================================================================
# check_overflow.tcl : global route overflow on every routing layer
#==============================================================================

# Environment: CHECK_DB, a globally routed database (.odb).

source scripts/check_database.tcl

set name  route_overflow
set limit 0

if {[catch {
    if {![info exists ::env(CHECK_DB)]} { error "CHECK_DB names no database" }
    set block [load_layout $::env(CHECK_DB)]
    set tech  [ord::get_db_tech]

    # Guides show that the router has run
    set routed 0
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[llength [$net getGuides]]} { incr routed } else { incr unrouted }
    }
    puts "nets with route guides: $routed, without: $unrouted"
    if {!$routed} { error "no net has global route guides" }

    # The router leaves each layer's capacity and usage by gcell in the
    # database. Usage counts blockages, so a gcell overflows where usage
    # exceeds capacity, as in the router's own report.
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "no gcell grid: the database was not globally routed" }
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    if {!$columns || !$rows} { error "the gcell grid is empty" }
    puts "gcell grid: $columns x $rows"

    lassign [split $signal_layers -] lowest highest
    set lowest  [[$tech findLayer $lowest] getRoutingLevel]
    set highest [[$tech findLayer $highest] getRoutingLevel]

    set total 0
    set missing {}
    set worst_layer ""
    set worst 0
    puts [format "%-6s %10s %10s %9s %9s" layer capacity usage overflow gcells]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set capacity 0
        set usage 0
        set overflow 0
        set congested 0
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set cell_capacity [$grid getCapacity $layer $x $y]
                set cell_usage    [$grid getUsage $layer $x $y]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage    [expr {$usage + $cell_usage}]
                if {$cell_usage > $cell_capacity} {
                    set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
                    incr congested
                }
            }
        }
        set level [$layer getRoutingLevel]
        if {$level >= $lowest && $level <= $highest && $capacity == 0} {
            lappend missing [$layer getName]
        }
        puts [format "%-6s %10.0f %10.0f %9.0f %9d" [$layer getName] $capacity $usage $overflow $congested]
        set total [expr {$total + $overflow}]
        if {$overflow > $worst} {
            set worst $overflow
            set worst_layer [$layer getName]
        }
    }

    if {[llength $missing]} {
        puts "signal layers without router data: [join $missing { }]"
    }
    if {$worst_layer ne ""} {
        puts "most overflow on $worst_layer: [format %.0f $worst]"
    }
} message]} {
    check_abort $name $limit $message
}

check_verdict $name [format %.0f $total] $limit [expr {$total <= $limit && ![llength $missing]}]
