#==============================================================================
# cts.tcl : clock trees, timing repair and legal placement
#==============================================================================

source flow/common.tcl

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
# clk_cfg against clk_core
#==============================================================================

# The two clocks are timed as one, but clk_cfg has a fifth of the registers
# and so a shallower tree. Buffers at its root delay it to clk_core's mean
# arrival at the slow corner, each placed beside the previous one.
set ::clock_tree_built 1
set cfg_port [$block findBTerm clk_cfg]
set cfg_pin  [lindex [$cfg_port getBPins] 0]
set cfg_box  [$cfg_pin getBBox]
set dbu      [$block getDefUnits]
set location [list [expr {double([$cfg_box xMax]) / $dbu + 1.0}] \
                   [expr {double([$cfg_box yMin] + [$cfg_box yMax]) / 2 / $dbu}]]

set delays 0
set lag [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
puts [format "clk_cfg lags clk_core by %.1f ps" [expr {-$lag}]]
while {$lag > $clock_balance_step / 2 && $delays < $clock_balance_limit} {
    insert_buffer -buffer_cell $clock_balance_buffer -net [[$cfg_port getNet] getName] \
        -location $location -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    incr delays
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
    puts [format "clk_cfg delay %d: lags clk_core by %.1f ps" $delays [expr {-$lag}]]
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
# Timing repair
#==============================================================================

# The constraints are read again behind the tree, so that the port delays
# count from the mean clock arrival at the registers.
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
