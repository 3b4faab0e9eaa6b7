#==============================================================================
# check_mutate.tcl : faulty copies of layout databases for checks
#==============================================================================

# Environment: CHECK_MUTATION (overflow, detour or spares), CHECK_DB,
# CHECK_OUT.
#
# overflow: the global route is run again with nine tenths of every signal
#           layer's tracks taken away, so that it must overflow.
# detour:   every net of the window read bus gets 40 um of extra wire.
# spares:   spares.g00.inv0 becomes INVx2, and the output of
#           spares.g00.nand0 joins the nearest live cell's output net.

source scripts/check_database.tcl

set block [load_layout $::env(CHECK_DB)]

switch -- $::env(CHECK_MUTATION) {
    overflow {
        set_thread_count $threads
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_global_routing_layer_adjustment $signal_layers 0.9
        global_route -allow_congestion -congestion_iterations 2
        write_db $::env(CHECK_OUT)
    }
    detour {
        set layer [[ord::get_db_tech] findLayer M5]
        set detour [expr {40 * [$block getDefUnits]}]
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^u_win_buf\.rd_data\[[0-9]+\]} [plain_name $inst]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set wire [[$iterm getNet] getWire]
                if {$wire eq "NULL"} { error "net [[$iterm getNet] getName] is not routed" }
                lassign [$iterm getAvgXY] found x y
                set encoder [odb::dbWireEncoder]
                $encoder append $wire
                $encoder newPath $layer ROUTED
                $encoder addPoint $x $y
                $encoder addPoint [expr {$x + $detour}] $y
                $encoder end
                incr changed
            }
        }
        if {!$changed} { error "no read register output to lengthen" }
        puts "$changed nets lengthened"
        write_def $::env(CHECK_OUT)
    }
    spares {
        set inverter [$block findInst spares.g00.inv0]
        set gate     [$block findInst spares.g00.nand0]
        if {$inverter eq "NULL" || $gate eq "NULL"} { error "no spares.g00.inv0 or spares.g00.nand0" }
        if {![$inverter swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]]} {
            error "spares.g00.inv0 cannot take INVx2"
        }

        lassign [$gate getLocation] gate_x gate_y
        set nearest ""
        foreach inst [$block getInsts] {
            if {[string match spares.* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$nearest ne "" && $distance >= [lindex $nearest 0]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [$net getITerms]] > 1} { set nearest [list $distance $net] }
            }
        }
        if {$nearest eq ""} { error "no live net near spares.g00.nand0" }
        set net [lindex $nearest 1]
        [$gate findITerm Y] connect $net
        puts "spares.g00.inv0 made INVx2, spares.g00.nand0/Y joined to [$net getName]"
        write_def $::env(CHECK_OUT)
    }
    default {
        error "unknown mutation $::env(CHECK_MUTATION)"
    }
}
