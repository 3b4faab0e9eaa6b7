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

# The tree is built for the registers alone, balanced on their own sinks,
# and each macro clock gate joins it afterwards through a chain of its own.
# With the gates among the sinks (layout M), the leaves that lost their gate
# arrived early and the flop spread was 33.1 ps.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
    if {[string match $macro_gate_pattern [$inst getName]]} {
        lappend macro_gates $inst
        [$inst findITerm CLK] disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

report_cts -out_file $stage_out/reports/cts.rpt
estimate_parasitics -placement

#==============================================================================
# Macro clock gates
#==============================================================================

# Each macro port's clock splits off the tree where the branches to the
# registers that drive its input pins and its gate's enable meet, above
# every register clock gate, so that both share the path above that net.
# A buffer chain from that net sets the macro's arrival: it grows while the
# macro input pins miss their setup aim at SS, and only while their hold at
# FF and the read data's setup at SS keep room for another buffer, so that
# each chain is as short as the margins allow. Where a single buffer still
# clocks the macro too late for the hold of its input pins, it moves up the
# tree a net at a time.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# Nets from a register's clock pin up to the port, with the nets below a
# register clock gate left out
proc free_nets {net} {
    set nets {}
    set gated 0
    while {$net ne "NULL"} {
        if {!$gated} { lappend nets $net }
        set driver [tree_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set nets {}
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$driver getName]"
        }
    }
    return $nets
}

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

# The macro behind a gate, through the buffers that the tree builder may
# have put on the gated net
proc macro_of {gate} {
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { return $inst }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        set net $next
    }
    error "macro clock gate [$gate getName] reaches no macro"
}

set chains {}
foreach gate $macro_gates {
    set macro [macro_of $gate]
    set side [expr {[string match *read_gate* [$gate getName]] ? "r" : "w"}]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        set name [get_property $pin lib_pin_name]
        if {[string match ${side}*_in* $name]} { lappend inputs $pin }
        if {$side eq "r" && [string match rdata_out* $name]} { lappend outputs $pin }
    }
    if {![llength $inputs]} { error "no input pin of [$macro getName] behind [$gate getName]" }
    set enable [get_pins [$gate getName]/ENA]
    set writers {}
    foreach start [get_fanin -to [concat $inputs $enable] -startpoints_only -flat] {
        if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
        set inst [$block findInst [odb_name [get_full_name $cell]]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { lappend writers $net }
    }
    if {![llength $writers]} { error "no register drives the pins of [$macro getName]" }
    set shared ""
    foreach net [lsort -unique $writers] {
        set nets [free_nets $net]
        set shared [expr {$shared eq "" ? $nets : [lmap net $shared { expr {$net in $nets ? $net : [continue]} }]}]
    }
    if {![llength $shared]} { error "the writers of [$macro getName] share no net of the tree" }
    set split [lindex $shared 0]

    # The chain's first buffer stands beside the driver of the split net, so
    # that the net takes one input pin and no long wire, and the chain runs
    # from there to the gate.
    set net $split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "[$gate getName]_clock0"]
    $buffer setLocation {*}[[tree_driver $split] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$gate getName]_clock0_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    set ends [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}]
    dict set chains $gate [list [$split getName] 1 $inputs $enable $ends]
}
estimate_parasitics -placement

# Worst slack of the pins in the timer's unit (ps, the libraries' unit)
proc worst {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Slack of the gate's pins: hold at the inputs, setup at the inputs and the
# gate's enable, and setup at the ends of the read data
proc gate_slacks {gate} {
    lassign [dict get $::chains $gate] split length inputs enable ends
    list [worst $inputs slack_min] [worst [concat $inputs $enable] slack_max] \
        [expr {[llength $ends] ? [worst $ends slack_max] : 1e9}]
}

set channel [open $stage_out/reports/macro_clocks.rpt w]
puts $channel [format "%-56s %-30s %6s %9s %9s %9s" gate split chain hold_ps setup_in setup_out]
set growing [dict keys $chains]
for {set step 0} {$step < $macro_clock_chain_limit && [llength $growing]} {incr step} {
    set next {}
    foreach gate $growing {
        lassign [gate_slacks $gate] hold setup_in setup_out
        lassign [dict get $chains $gate] split length
        set first [$block findInst "[$gate getName]_clock0"]

        # A single buffer that still clocks the macro too late for hold
        # moves up one net, while the input pins keep their setup aim.
        set parent [tree_driver [$block findNet $split]]
        set above "NULL"
        if {$parent ne "NULL" && [regexp {^BUF} [[$parent getMaster] getName]]} {
            set above [[$parent findITerm A] getNet]
            if {[tree_driver $above] eq "NULL"} { set above "NULL" }
        }
        if {$length == 1 && $hold < $macro_hold_aim && $above ne "NULL" &&
            $setup_in - $macro_clock_step_slow >= $macro_input_aim} {
            [$first findITerm A] disconnect
            [$first findITerm A] connect $above
            $first setLocation {*}[[tree_driver $above] getLocation]
            dict set chains $gate [lreplace [dict get $chains $gate] 0 0 [$above getName]]
            lappend next $gate
            continue
        }

        set room [expr {$hold - $macro_hold_aim >= $macro_clock_step_fast &&
                        $setup_out - $macro_output_aim >= $macro_clock_step_slow}]
        if {$setup_in >= $macro_input_aim || !$room} continue
        set last [$block findInst "[$gate getName]_clock[expr {$length - 1}]"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "[$gate getName]_clock$length"]
        lassign [$last getLocation] x0 y0
        lassign [$gate getLocation] x1 y1
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $buffer setPlacementStatus PLACED
        set net [[$last findITerm Y] getNet]
        [$gate findITerm CLK] disconnect
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "[$gate getName]_clock${length}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$gate findITerm CLK] connect $net
        dict set chains $gate [lreplace [dict get $chains $gate] 1 1 [expr {$length + 1}]]
        lappend next $gate
    }
    set growing $next
    estimate_parasitics -placement
}
set added 0
dict for {gate chain} $chains {
    lassign $chain split length
    incr added $length
    puts $channel [format "%-56s %-30s %6d %9.1f %9.1f %9.1f" [$gate getName] $split $length {*}[gate_slacks $gate]]
}
close $channel
puts "macro clock gates: [dict size $chains] split off the tree, $added chain buffers"
dict set stage_figures macro_clock_buffers $added
detailed_placement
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

crossings_left_to_eco {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}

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
