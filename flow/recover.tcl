#==============================================================================
# recover.tcl : power recovery on the routed database
#==============================================================================

source flow/common.tcl

# Behind the tree the clocks are propagated, and the port delays count from
# their mean arrival.
set clock_tree_built 1
open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The stage opens on the eco stage's extraction, made as the sign-off
# extracts. Sign-off's own parasitics replace it where a sign-off run has
# left them (ECO_SPEF_DIR).
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(ECO_SPEF_DIR)/[dict get $eco_spef_files $scene]
    }
}

#==============================================================================
# Setup by end class
#==============================================================================

# Data pins of the registers by class, and the macros' input pins
set control_flops {}
set classes {control {} datapath {} macro {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {rclk wclk}} {
                dict lappend classes macro [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    set class datapath
    foreach pattern $control_registers {
        if {[string match $pattern [$inst getName]]} { set class control }
    }
    if {$class eq "control"} { lappend control_flops $inst }
    dict lappend classes $class [$inst getName]/D
}

# Worst setup slack of each class, with its end point. Pins are found by
# name each time, since resizing replaces them.
proc class_slacks {} {
    set result {}
    dict for {class names} $::classes {
        set worst 1e9
        set end ""
        foreach name $names {
            set slack [get_property [get_pins $name] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
                set end $name
            }
        }
        dict set result $class [list $worst $end]
    }
    return $result
}

# Worst setup slack of a register's data, scan and enable pins
proc worst_input_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

set class_channel [open $stage_out/reports/recover_classes.rpt w]
puts $class_channel [format "%-8s %-9s %7s %9s  %s" step class ends worst_ps end]
proc report_classes {label} {
    dict for {class entry} [class_slacks] {
        lassign $entry worst end
        puts $::class_channel [format "%-8s %-9s %7d %9.1f  %s" $label $class \
            [llength [dict get $::classes $class]] $worst $end]
    }
}
report_classes before

#==============================================================================
# Macro setup margins and the ECO reserve
#==============================================================================

# The macros' typical-only view times setup and clock-to-output at SS as at
# typical. While this stage recovers, their input pins carry the setup
# margin as uncertainty and their clock-to-output the slow corner's delay,
# so that every stop below holds the margins of the specification, section
# 5.1.6. A control register carries the reserve as uncertainty in the same
# way, cut to the slack that it had over the floor before the stage. The
# sizing, which stops recover_size_guard ps above the floor, takes the
# reserve cut to the slack over that stop, so that it leaves every control
# register at its opening slack or above the reserve: given in full, the
# reserve put control ends under the sizing's margin, and the layout tool
# took the whole sizing back (layout Q, 28.7 ps at the worst control end).
proc reserve_table {stop} {
    set table {}
    foreach inst $::control_flops {
        set slack [worst_input_slack $inst]
        if {$slack eq ""} continue
        set extra [expr {max(0.0, min($::reserve_setup - $::recover_setup_floor, $slack - $stop))}]
        if {$extra <= 0} continue
        dict lappend table [expr {floor($extra * 2) / 2}] [$inst getName]/CLK
    }
    return $table
}
set reserve_final  [reserve_table $recover_setup_floor]
set reserve_sizing [reserve_table [expr {$recover_setup_floor + $recover_size_guard}]]
set reserve $reserve_final
puts "eco reserve: [llength $control_flops] control registers, [tcl::mathop::+ 0 {*}[lmap {extra pins} $reserve { llength $pins }]] with uncertainty added"

# While the sizing runs, scan_en's setup paths are false and its buffer
# tree stays as the earlier stages built it. The flow times scan_en at the
# functional clock, where its paths into the macro read gates' test enables
# can stand under the sizing's margin, and the layout tool then takes back
# every resized cell. A free tree would be sized down instead. Sign-off
# times scan_en at 100 MHz in the shift mode and holds it at 0 in the
# functional mode. The threshold swap times it again at the functional
# clock.
proc enable_tree {} {
    set tree {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            lappend tree $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $tree
}

# scan_en is held scan_en_pin_range ps earlier in every repair, as in the
# eco stage (flow settings).
proc margin_constraints {} {
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::scan_en_pin_range}] [get_ports scan_en]
    set_clock_uncertainty -setup [expr {28 + $::macro_input_margin}] [get_pins {*u_macro/rclk *u_macro/wclk}]
    set_timing_derate -late -cell_delay $::macro_late_derate [get_lib_cells */$::macro_master]
    dict for {extra names} $::reserve_final {
        set_clock_uncertainty -setup 28 [get_pins $names]
    }
    dict for {extra names} $::reserve {
        set_clock_uncertainty -setup [expr {28 + $extra}] [get_pins $names]
    }
}
margin_constraints

# New routes move the clocks' mean arrival, from which the port delays
# count, so the constraints are read again after each extraction, and the
# wires once more behind them.
proc extract_again {} {
    extract_open
    read_constraints
    margin_constraints
    read_spef $::stage_out/extract/$::design.spef
}

proc figures {} {
    list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Cells by threshold voltage, with their leakage at the slow corner in uW
proc vt_census {} {
    set census {}
    foreach vt {L R SL} { dict set census $vt [list 0 0.0] }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
        set cell [get_cells [$inst getName]]
        set leakage [expr {[lindex [sta::instance_power $cell [sta::cmd_scene]] 2] * 1e6}]
        lassign [dict get $census $vt] count sum
        dict set census $vt [list [expr {$count + 1}] [expr {$sum + $leakage}]]
    }
    return $census
}

set channel [open $stage_out/reports/recover.rpt w]
proc report_line {label} {
    global channel
    set census [vt_census]
    set total 0
    dict for {vt entry} $census { incr total [lindex $entry 0] }
    set line [format "%-10s %9.1f %9.1f" $label {*}[lrange [figures] 0 1]]
    foreach vt {L R SL} {
        lassign [dict get $census $vt] count leakage
        append line [format " %7d %9.2f" $count $leakage]
    }
    append line [format " %6.2f" [expr {100.0 * [lindex [dict get $census SL] 0] / $total}]]
    puts $channel $line
    puts $line
}
puts $channel [format "%-10s %9s %9s %7s %9s %7s %9s %7s %9s %6s" step setup_ps hold_ps \
    lvt lvt_uw rvt rvt_uw slvt slvt_uw slvt_%]
report_line before
lassign [figures] setup_before hold_before

# A stop is the floor, or the stage's opening figure where that is lower
set setup_stop [expr {min($recover_setup_floor, $setup_before)}]
set hold_stop  [expr {min($eco_hold_margin, $hold_before)}]

#==============================================================================
# Sizing down
#==============================================================================

# Cells on paths with slack are sized down first by the layout tool's power
# recovery, which stops recover_size_guard ps above the floor because it
# times the changed nets on estimated wires. Resized cells are legalized with
# the rest locked, and their nets routed again. The layout is then extracted
# by the open extractor as the sign-off extracts: the layout tool's own
# extraction read setup 8 ps worse than it on layout L's unchanged routes.
# Should setup fall under the floor or hold under its stop, as the new
# routes of layout K did (-3.4 and -2.3 ps), a repair round follows.
remove_fillers
set states [cell_states $block]
set pins [net_pins $block]
global_route -start_incremental
set reserve $reserve_sizing
margin_constraints
set enable_tree [enable_tree]
foreach inst $enable_tree { $inst setDoNotTouch 1 }
set_false_path -setup -from [get_ports scan_en]
repair_timing -recover_power $recover_paths_pct -setup_margin [expr {$recover_setup_floor + $recover_size_guard}] \
    -skip_vt_swap
unset_path_exceptions -setup -from [get_ports scan_en]
foreach inst $enable_tree { $inst setDoNotTouch 0 }
set reserve $reserve_final
margin_constraints
if {[worst_slack -min] < $hold_stop} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
set rerouted [route_changes $states $pins $stage_out/reports/route_drc.rpt]
if {$rerouted} { extract_again }
report_line "sized"

if {[worst_slack -max] < $setup_stop || [worst_slack -min] < $hold_stop} {
    remove_fillers
    set states [cell_states $block]
    set pins [net_pins $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $recover_setup_floor
    repair_timing -hold -hold_margin $eco_hold_margin
    incr rerouted [route_changes $states $pins $stage_out/reports/route_drc.rpt]
    extract_again
    report_line "repaired"
}
dict set stage_figures recover_nets_rerouted $rerouted

#==============================================================================
# Threshold voltage
#==============================================================================

# SLVT cells then go back to their LVT twins, which have the same footprint
# and pins, so no wire changes and the extraction stands. Cells are taken in batches by the worst slack
# through them, largest first. A batch that takes setup below the floor goes
# back and is tried again in halves, down to recover_vt_smallest cells.
proc worst_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_all {insts suffix} {
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        regsub {_ASAP7_75t_(L|SL)$} $name "_ASAP7_75t_$suffix" twin
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
    }
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue

    # Clock gates keep the threshold that the tree was balanced with: on
    # layout O the window buffer's read gate went to LVT here, late in a
    # branch that already arrived 12.7 ps after the mean.
    if {[string match ICG* $name]} continue
    regsub {_SL$} $name _L twin
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    set slack [worst_through $inst]
    if {$slack >= $setup_stop + $recover_vt_guard} { lappend candidates [list $slack $inst] }
}
set ranked [lmap entry [lsort -real -decreasing -index 0 $candidates] { lindex $entry 1 }]
set queue {}
for {set first 0} {$first < [llength $ranked]} {incr first $recover_vt_batch} {
    lappend queue [lrange $ranked $first [expr {$first + $recover_vt_batch - 1}]]
}
set swapped 0
set returned 0
set setup_now [worst_slack -max]
while {[llength $queue]} {
    set queue [lassign $queue batch]
    swap_all $batch L
    if {[worst_slack -max] >= min($setup_stop, $setup_now) && [worst_slack -min] >= $hold_stop} {
        incr swapped [llength $batch]
        set setup_now [worst_slack -max]
        continue
    }
    swap_all $batch SL
    if {[llength $batch] < 2 * $recover_vt_smallest} {
        incr returned [llength $batch]
        continue
    }
    set half [expr {[llength $batch] / 2}]
    set queue [concat [list [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]] $queue]
}
puts "threshold voltage: [llength $candidates] SLVT cells tried, $swapped to LVT, $returned kept"

# The base's fill follows the final cells, so that a metal-only round, which
# leaves every filler in place, compares equal with it.
remove_fillers
filler_placement $filler_cells
connect_supplies
dict set stage_figures recover_slvt_tried [llength $candidates]
dict set stage_figures recover_slvt_to_lvt $swapped
report_line "vt"

#==============================================================================
# Checks and results
#==============================================================================

lassign [figures] setup hold slews caps fanouts
if {$setup < $setup_stop || $hold < $hold_stop || $slews + $caps + $fanouts} {
    error [format "recovery left setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout faults" \
        $setup $hold $slews $caps $fanouts]
}
close $channel

check_placement -verbose -report_file_name $stage_out/reports/placement.rpt
check_rows_filled $stage_out/reports/rows.rpt
report_route_faults $stage_out/reports/route_drc.rpt
check_supplies

# The constraints are read again for the report, without the stage's
# margins.
save_stage
dict for {extra names} $reserve_final {
    unset_clock_uncertainty -setup [get_pins $names]
}
read_constraints
if {$rerouted} {
    read_spef $stage_out/extract/$design.spef
} else {
    load_wires
}
report_classes after
close $class_channel
check_constraints
report_stage recover
