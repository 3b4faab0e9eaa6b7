#==============================================================================
# eco.tcl : repair round on the routed database
#==============================================================================

source flow/common.tcl

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

#==============================================================================
# Parasitics
#==============================================================================

# The stage opens on the route stage's extraction. Sign-off's own
# parasitics replace it where a sign-off run has left them (ECO_SPEF_DIR).
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(ECO_SPEF_DIR)/[dict get $eco_spef_files $scene]
    }
}

# clk_core's mean arrival and the settings' offset less clk_cfg's at the slow
# corner, in ps
proc clock_lag {} {
    expr {[mean_clock_arrival clk_core slow] + $::clock_cfg_offset - [mean_clock_arrival clk_cfg slow]}
}

proc figures {} {
    list [worst_slack -max] [worst_slack -min] [clock_lag] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# scan_en is held scan_en_pin_range ps earlier (flow settings).
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$scan_en_pin_range}] [get_ports scan_en]

set before [figures]
lassign $before setup hold lag slews caps fanouts
set channel [open $stage_out/reports/eco.rpt w]
puts $channel [format "%-8s %10s %10s %10s %6s %6s %6s" round setup_ps hold_ps cfg_lag_ps slew cap fanout]
puts $channel [format "%-8s %10.1f %10.1f %10.1f %6d %6d %6d" before {*}$before]

#==============================================================================
# clk_cfg against clk_core
#==============================================================================

# The tree stage counted clk_cfg's root delays on estimated wires, which put
# the larger clk_core tree up to 30 ps later than the extracted wires do. The
# delays are counted again here: one is taken out or added for each delay's
# worth of lag.
set delays [lsort [lmap inst [$block getInsts] {
    if {![string match clk_cfg_delay* [$inst getName]]} continue
    $inst getName
}]]
set chain_end 0.0
foreach name $delays {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/Y] vertices] 0] rise max]
    set chain_end [expr {max($chain_end, [$path arrival] * 1e12)}]
}
set delay_step [expr {[llength $delays] ? $chain_end / [llength $delays] : $clock_balance_step}]
set delay_change [expr {-round(-$lag / $delay_step)}]
if {$delay_change < -[llength $delays]} { set delay_change -[llength $delays] }
puts [format "eco: clk_cfg arrives %.1f ps ahead of its aim, %d delays of %.1f ps, change %d" \
    $lag [llength $delays] $delay_step $delay_change]

#==============================================================================
# Register clock gates
#==============================================================================

# The tree stage balances the gated branches on estimated wires. On the
# extraction of layout O the window buffer's read register, 320 flops behind
# one gate in the macro band's channels, arrived 12.7 ps after the mean of
# clk_core's flops at SS (285.4 against 272.7 ps) and set the flop spread of
# 31.4 ps, where the tree stage's estimate had it within 2 ps. A register
# gate whose flops arrive more than clock_gate_lift ps after the mean moves
# onto the input net of the tree buffer that drives it, and its two nets are
# routed again in the round below.
set latencies [flop_latencies]
set flop_mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set lifts {}
set gate_channel [open $stage_out/reports/gate_lift.rpt w]
puts $gate_channel [format "clk_core flop mean %.1f ps at SS" $flop_mean]
puts $gate_channel [format "%-52s %6s %9s %s" gate flops late_ps moved]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $macro_gate_pattern [$inst getName]]} continue
    set flops [lmap name [gated_flops $inst] { expr {[dict exists $latencies $name] ? [dict get $latencies $name] : [continue]} }]
    if {![llength $flops]} continue
    set late [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $flop_mean}]
    if {$late <= $clock_gate_lift} continue
    set driver "NULL"
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set moved [expr {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]}]
    if {$moved} { lappend lifts [list $inst [[$driver findITerm A] getNet]] }
    puts $gate_channel [format "%-52s %6d %9.1f %s" [$inst getName] [llength $flops] $late [expr {$moved ? "yes" : "no"}]]
}
close $gate_channel
dict set stage_figures eco_gates_lifted [llength $lifts]

#==============================================================================
# Repair round
#==============================================================================

# ECO_ROUND=1 asks for a round even where nothing fails
set asked [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "1"}]
set rounds 0
if {$asked || $delay_change || [llength $lifts] || $setup < $setup_margin || $hold < 0 ||
    $slews + $caps + $fanouts > 0} {
    incr rounds
    remove_fillers
    set states [cell_states $block]
    set pins [net_pins $block]

    global_route -start_incremental

    if {$delay_change < 0} {
        remove_buffers {*}[lrange $delays 0 [expr {-$delay_change - 1}]]
    }
    set cfg_port [$block findBTerm clk_cfg]
    for {set added 0} {$added < $delay_change} {incr added} {
        insert_buffer -buffer_cell $clock_balance_buffer -net [[$cfg_port getNet] getName] \
            -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    }

    foreach lift $lifts {
        lassign $lift gate above
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $above
    }

    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    route_changes $states $pins $stage_out/reports/route_drc.rpt
}

#==============================================================================
# Checks and results
#==============================================================================

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
check_rows_filled $stage_out/reports/rows.rpt
if {!$rounds} {
    detailed_route -check_only -output_drc $stage_out/reports/route_drc.rpt -verbose 0
}
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies

# Saved ahead of extraction, which drops the router's patches
save_stage

if {$rounds} {
    extract_routed
} else {
    file copy -force $stage_in/$design.spef $stage_out/$design.spef
}
puts $channel [format "%-8s %10.1f %10.1f %10.1f %6d %6d %6d" after {*}[figures]]
puts $channel "rounds $rounds, clk_cfg root delays changed by $delay_change"
close $channel
dict set stage_figures eco_rounds $rounds

check_constraints
report_stage eco
