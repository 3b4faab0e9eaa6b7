#==============================================================================
# scan_stitch.tcl : scan chains stitched by location
#==============================================================================

source flow/common.tcl

open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

#==============================================================================
# Clock domains
#==============================================================================

# Registers that may be the first stage of a synchronizer: named so, or
# loaded straight from a port or from a register of the other clock
proc first_stage {inst clock} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {![string match SDFH* [[$driver getMaster] getName]]} continue
        if {[clock_port [[$driver findITerm CLK] getNet]] ne $clock} { return 1 }
    }
    return 0
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    if {$clock eq $scan_cfg_clock} {
        lappend cfg_flops $entry
    } elseif {$clock ne ""} {
        lappend core_flops $entry
    } else {
        error "scan flop [$inst getName] has no clock port"
    }
}

#==============================================================================
# Chain order
#==============================================================================

# A band of registers runs east along its upper half and back west along its
# lower half, so that both ends lie near the scan pins on the west edge.
proc serpentine {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set lower [lsort -integer -index 1 -decreasing [lrange $flops 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $flops $half end]]
    return [concat $upper $lower]
}

set chains {}
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $cfg_flops]

#==============================================================================
# Stitch
#==============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set record [open $stage_out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lmap entry [lindex $chains $chain] { lindex $entry 0 }]
    set clock [expr {$chain == $scan_cfg_chain ? $scan_cfg_clock : "clk_core"}]
    if {![llength $flops]} { error "scan chain $chain is empty" }

    # Never end on the first stage of a synchronizer, and end on a register
    # that the reset sets, so that scan_out is known from the first cycle
    # after reset whatever traffic follows.
    for {set end [expr {[llength $flops] - 1}]} {$end >= 0} {incr end -1} {
        set flop [lindex $flops $end]
        if {![first_stage $flop $clock] && [string match $scan_end_pattern [$flop getName]]} break
    }
    if {$end < 0} { error "scan chain $chain holds no register that may end it" }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    # scan_in to the first SI
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # Last QN to scan_out, whose tie cell goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    puts $record "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops { puts $record "  [$flop getName]" }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
}
close $record

estimate_parasitics -placement

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints
report_stage stitch
save_stage
