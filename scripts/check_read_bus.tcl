#==============================================================================
# check_read_bus.tcl : routed length of the window read bus
#==============================================================================

# Environment: CHECK_DB, a database after detailed routing (.odb or .def).
#
# The bus is the output of the read register in u_win_buf (rd_data, 320
# flops), which the alignment network reads. One bit of the bus is the net
# on its flop's output, together with the nets behind any buffers that the
# flow put on it. Its routed length is that of all their wires. Its Steiner
# estimate is the FLUTE tree over the flop's output pin and the pins of the
# loads that are not such buffers, so that a detour through a buffer counts
# against the bus.

source scripts/check_database.tcl

set name  read_bus_length_ratio
set limit 1.30

set register_pattern {^u_win_buf\.rd_data\[([0-9]+)\]}
set bus_width        320
set buffer_pattern   {^(BUF|HB)}

# Net on the output pin of an instance
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "pin [$iterm getName] has no shape" }
    return [list $x $y]
}

# Routed length of each net in um, as the router reports it
proc wire_lengths {nets} {
    foreach net $nets {
        if {[$net getWire] eq "NULL"} { error "net [$net getName] has no routed wire" }
    }
    utl::redirectStringBegin
    report_wire_length -net [lmap net $nets { $net getName }] -detailed_route
    set report [utl::redirectStringEnd]
    set lengths [dict create]
    foreach {match net length} [regexp -all -inline {Net (\S+) detailed route wire length: ([0-9.]+) ?um} $report] {
        dict set lengths $net $length
    }
    foreach net $nets {
        if {![dict exists $lengths [$net getName]]} { error "no routed length reported for net [$net getName]" }
    }
    return $lengths
}

proc steiner_length {points} {
    if {[llength $points] < 2} { return 0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    utl::redirectStringBegin
    stt::report_flute_tree $xs $ys 0
    set report [utl::redirectStringEnd]
    if {![regexp {Wire length = ([0-9]+)} $report -> length]} {
        error "no wire length in the Steiner tree report"
    }
    return $length
}

if {[catch {
    if {![info exists ::env(CHECK_DB)]} { error "CHECK_DB names no database" }
    set block [load_layout $::env(CHECK_DB)]
    set dbu   [$block getDefUnits]

    #==========================================================================
    # Read register
    #==========================================================================

    set registers [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $register_pattern [plain_name $inst] -> bit]} {
            if {[dict exists $registers $bit]} { error "two read register flops for bit $bit" }
            dict set registers $bit $inst
        }
    }
    if {[dict size $registers] != $bus_width} {
        error "found [dict size $registers] read register flops, expected $bus_width"
    }

    #==========================================================================
    # Routed and Steiner length of each bit
    #==========================================================================

    set bits [dict create]
    set all_nets {}
    set buffers 0
    set sinks 0
    foreach bit [lsort -integer [dict keys $registers]] {
        set flop [dict get $registers $bit]
        set net [output_net $flop]
        if {$net eq "NULL"} { error "read register bit $bit drives no net" }

        set points [list [pin_point [$net getFirstOutput]]]
        set nets {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp $buffer_pattern [[$load getMaster] getName]]} {
                    set next [output_net $load]
                    if {$next eq "NULL"} { error "buffer [$load getName] on bit $bit drives nothing" }
                    lappend pending $next
                    incr buffers
                } else {
                    lappend points [pin_point $iterm]
                    incr sinks
                }
            }
        }
        dict set bits $bit [list $nets [expr {double([steiner_length $points]) / $dbu}]]
        lappend all_nets {*}$nets
    }
    set lengths [wire_lengths $all_nets]

    set routed_total 0.0
    set steiner_total 0.0
    set worst_ratio 0.0
    dict for {bit entry} $bits {
        lassign $entry nets steiner
        set routed 0.0
        foreach net $nets { set routed [expr {$routed + [dict get $lengths [$net getName]]}] }
        set routed_total  [expr {$routed_total + $routed}]
        set steiner_total [expr {$steiner_total + $steiner}]
        if {$steiner > 0 && $routed / $steiner > $worst_ratio} {
            set worst_ratio [expr {$routed / $steiner}]
            set worst [list $bit [[lindex $nets 0] getName] $routed $steiner]
        }
    }
    if {$steiner_total == 0} { error "the bus has no Steiner length" }

    puts "bus: $bus_width bits, [llength $all_nets] nets, $buffers buffers, $sinks loads"
    puts [format "routed %.1f um, Steiner %.1f um" $routed_total $steiner_total]
    lassign $worst bit net routed steiner
    puts [format "worst: rd_data\[%s\] on net %s, ratio %.3f (routed %.2f um, Steiner %.2f um)" \
        $bit $net $worst_ratio $routed $steiner]
    set total_ratio [expr {$routed_total / $steiner_total}]
} message]} {
    check_abort $name $limit $message
}

check_verdict $name [format %.3f $total_ratio] $limit [expr {$total_ratio <= $limit}]
