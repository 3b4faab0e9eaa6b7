#==============================================================================
# cts.tcl : clock trees, timing repair and legal placement
#==============================================================================

source flow/common.tcl

# Up to global routing the repair carries part of the hold margin itself
set hold_in_repair $hold_margin

open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

estimate_parasitics -placement

#==============================================================================
# Clock trees
#==============================================================================

# The macros' rclk and wclk stay on their gates while the trees are built.
# The builder then balances those gates with the register gates, and the
# macro pins land within a few ps of the flops' mean. Taking the pins off
# the gates during the build put them about 110 ps late instead.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

report_cts -out_file $stage_out/reports/cts.rpt
estimate_parasitics -placement

#==============================================================================
# Macro clock gates
#==============================================================================

# Each macro clock gate moves up the tree by macro_clock_lift buffers, onto
# the net that feeds its leaf buffer, so that the macros clock ahead of the
# registers that write them. Their input pins then need fewer hold cells,
# and their read data leaves earlier. A leaf buffer left without loads goes.
set gates {}
foreach inst [$block getInsts] {
    if {[string match $macro_gate_pattern [$inst getName]]} { lappend gates $inst }
}
set lifted 0
set removed 0
foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    for {set level 0} {$level < $macro_clock_lift} {incr level} {
        set leaf [$clock_pin getNet]
        set driver "NULL"
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        incr lifted
        if {[llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
            incr removed
        }
    }
}
puts "macro clock gates: $lifted moves up the tree, $removed leaf buffers removed"
dict set stage_figures macro_gate_lifts $lifted
estimate_parasitics -placement

#==============================================================================
# clk_cfg against clk_core
#==============================================================================

# The two clocks are timed as one, but clk_cfg has a fifth of the registers
# and so a shallower tree. Buffers at its root delay it to clk_core's mean
# arrival at the slow corner and the offset of the settings, each placed
# beside the previous one.
set ::clock_tree_built 1
set cfg_port [$block findBTerm clk_cfg]
set cfg_pin  [lindex [$cfg_port getBPins] 0]
set cfg_box  [$cfg_pin getBBox]
set dbu      [$block getDefUnits]
set location [list [expr {double([$cfg_box xMax]) / $dbu + 1.0}] \
                   [expr {double([$cfg_box yMin] + [$cfg_box yMax]) / 2 / $dbu}]]

set delays 0
set lag [expr {[mean_clock_arrival clk_core slow] + $clock_cfg_offset - [mean_clock_arrival clk_cfg slow]}]
puts [format "clk_cfg arrives %.1f ps ahead of its aim" $lag]
while {$lag > $clock_balance_step / 2 && $delays < $clock_balance_limit} {
    insert_buffer -buffer_cell $clock_balance_buffer -net [[$cfg_port getNet] getName] \
        -location $location -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    incr delays
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk_core slow] + $clock_cfg_offset - [mean_clock_arrival clk_cfg slow]}]
    puts [format "clk_cfg delay %d: %.1f ps ahead of its aim" $delays $lag]
}

detailed_placement
estimate_parasitics -placement

set channel [open $stage_out/reports/clock_balance.rpt w]
puts $channel [format "%-14s %8s %8s" corner clk_core clk_cfg]
foreach scene {slow fast} {
    puts $channel [format "%-14s %8.1f %8.1f" $scene [mean_clock_arrival clk_core $scene] \
        [mean_clock_arrival clk_cfg $scene]]
}
puts $channel "root delays on clk_cfg: $delays x $clock_balance_buffer"
close $channel

#==============================================================================
# Scan chains in clock order
#==============================================================================

# The chains were stitched by location before the tree existed, so three
# hops in four ran between registers on different leaf nets, and hold repair
# padded 4,934 of them with 5,681 delay cells in layout C. Each chain keeps
# its registers and its ends' nets, but registers on one leaf net now follow
# each other, and the leaf groups follow the chain's former course.
proc chain_record {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock]} {
            dict set chains $index clock $clock
            dict set chains $index flops {}
        } elseif {[string trim $line] ne ""} {
            dict with chains $index { lappend flops [string trim $line] }
        }
    }
    close $channel
    return $chains
}

# A buffer or inverter left without loads goes, and so does the one before it
# once it has none either.
proc remove_unloaded {inst} {
    while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        set inst "NULL"
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
            }
        }
    }
}

set chains [chain_record [file dirname $stage_in]/stitch/reports/scan_chains.txt]
set record [open $stage_out/reports/scan_chains.txt w]
set hops_before 0
set hops_after 0
dict for {index chain} $chains {
    set names [dict get $chain flops]
    set flops [lmap name $names { $block findInst $name }]
    if {"NULL" in $flops} { error "scan chain $index names a register that is not in the block" }

    # The net into the first SI and the loads behind the last QN stay.
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]

    # Leaf net of each register, and the mean place of each leaf group in
    # the former order
    set groups {}
    set position 0
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $leaf [list $position $flop]
        incr position
    }
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr hops_before }
        set previous $leaf
    }
    set ranked {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend ranked [list $mean $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        foreach member [lindex $group 1] { lappend order [lindex $member 1] }
    }

    # The last register stays last, so that no chain ends on a synchronizer's
    # first stage and scan_out keeps its driver.
    set at [lsearch -exact $order $last]
    set order [concat [lreplace $order $at $at] [list $last]]

    # Take every SI off its net, with the buffers and inverters that served it
    # alone, then link the registers in the new order.
    foreach flop $order {
        set si [$flop findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {$net eq "NULL" || $net eq $head} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
        }
    }
    set net $head
    set previous ""
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr hops_after }
        set previous $leaf
    }

    set clock [dict get $chain clock]
    puts $record "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach flop $order { puts $record "  [$flop getName]" }
}
close $record
puts "scan chains: hops between leaf nets $hops_before before, $hops_after after"
dict set stage_figures scan_leaf_hops_before $hops_before
dict set stage_figures scan_leaf_hops_after $hops_after

detailed_placement
estimate_parasitics -placement

#==============================================================================
# Timing repair
#==============================================================================

# The constraints are read again behind the tree, so that the port delays
# count from the mean clock arrival at the registers.
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
estimate_parasitics -placement

foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $stage_out/reports/clock_latency.rpt
}

#==============================================================================
# scan_en tree
#==============================================================================

# The electrical repair of the placement stage buffers scan_en, which the
# flow's constraints leave free. The tree is counted here, and the stage
# stops where one of its nets drives more loads than the settings allow.
set level [list [$block findNet scan_en]]
set levels 0
set buffers 0
set widest 0
set leaves 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            } else {
                incr leaves
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr levels
}
dict set stage_figures scan_en_buffers $buffers
dict set stage_figures scan_en_loads $leaves
dict set stage_figures scan_en_fanout $widest
dict set stage_figures scan_en_levels $levels
if {$widest > $scan_enable_fanout} {
    error "scan_en drives $widest loads from one net, more than $scan_enable_fanout"
}

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints
report_stage cts
save_stage
