#==============================================================================
# spares.tcl : spare cell groups on a grid over the rows
#==============================================================================

source flow/common.tcl

open_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }
set site_w [um $site_width]

#==============================================================================
# Group contents
#==============================================================================

set group_width 0
foreach {kind master} [concat $spare_cells [list tie_high $spare_tie_high tie_low $spare_tie_low]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spare cell $master is not in the libraries" }
    incr group_width [$cell getWidth]
}

#==============================================================================
# Free spans of the rows
#==============================================================================

# Row segments, and the spans in them that taps and fixed cells already take
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} &&
        [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        lassign $span s0 s1
        if {$x0 < $s1 && $x1 > $s0} { return 0 }
    }
    return 1
}

# The free span nearest a target point that holds one group, rows nearest
# in height first, then sites nearest in x
proc free_spot {tx ty} {
    set width $::group_width
    set ranked [lsort -integer -index 0 [lmap segment $::segments {
        lassign $segment x0 x1 y
        if {$x1 - $x0 < $width} continue
        list [expr {abs($y + [um $::row_height] / 2 - $ty)}] $segment
    }]]
    set best ""
    foreach entry $ranked {
        lassign $entry dy segment
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign $segment x0 x1 y orient
        set start [expr {$tx - $width / 2}]
        set start [expr {$x0 + max(0, min($x1 - $width - $x0, $start - $x0)) / $::site_w * $::site_w}]
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site_w}]
            set x [expr {$start + $offset}]
            if {$x < $x0 || $x + $width > $x1} continue
            if {![span_free $y $x [expr {$x + $width}]]} continue
            set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
            break
        }
    }
    if {$best eq ""} { error "no free span for a spare group near [expr {double($tx) / $::dbu}] [expr {double($ty) / $::dbu}]" }
    return [lrange $best 1 end]
}

#==============================================================================
# Grid
#==============================================================================

# An even grid of about spare_pitch um over the core. A point that falls on
# a macro or its halo moves to the nearest free span, and a channel of the
# macro band that is still without a group gets one at its centre. Any row
# site that is then farther than spare_reach um from every group gets a group
# of its own.
set columns [expr {max(1, round(double([$core dx]) / [um $spare_pitch]))}]
set lines   [expr {max(1, round(double([$core dy]) / [um $spare_pitch]))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]

set groups {}
proc add_group {spot} {
    lappend ::groups $spot
    lassign $spot gx gy
    dict lappend ::taken $gy [list $gx [expr {$gx + $::group_width}]]
}

# A point that had to move and lands within half a pitch of a group already
# placed is dropped, so that two points beside one channel share its group.
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
        set spot [free_spot $x $y]
        lassign $spot gx gy
        set moved [expr {hypot($gx + $group_width / 2 - $x, $gy - $y) > $pitch_x / 4}]
        set crowded 0
        foreach group $groups {
            lassign $group ox oy
            if {hypot($ox - $gx, $oy - $gy) < $pitch_x / 2} { set crowded 1 }
        }
        if {$moved && $crowded} continue
        add_group $spot
    }
}

# Channels: the row segments narrower than a grid pitch, gathered by their
# x extent
set channels {}
foreach segment $segments {
    lassign $segment x0 x1 y
    if {$x1 - $x0 >= $pitch_x} continue
    set key "$x0 $x1"
    if {![dict exists $channels $key]} { dict set channels $key [list $y $y] }
    lassign [dict get $channels $key] low high
    dict set channels $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
}
dict for {key span} $channels {
    lassign $key x0 x1
    lassign $span low high
    set served 0
    foreach group $groups {
        lassign $group gx gy
        if {$gx >= $x0 && $gx < $x1 && $gy >= $low && $gy <= $high} { set served 1 }
    }
    if {!$served} { add_group [free_spot [expr {($x0 + $x1) / 2}] [expr {($low + $high) / 2}]] }
}

# Sites out of reach, sampled along every row at half a reach. Reach is
# counted to the nearest point of a group.
set reach [um $spare_reach]
proc group_distance {x y} {
    set best 1e18
    foreach group $::groups {
        lassign $group gx gy
        set dx [expr {max(0, $gx - $x, $x - ($gx + $::group_width))}]
        set dy [expr {max(0, $gy - $y, $y - ($gy + [um $::row_height]))}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return $best
}
set step [expr {$reach / 2}]
foreach segment [lsort -integer -index 2 $segments] {
    lassign $segment x0 x1 y
    for {set x $x0} {$x < $x1 + $step} {incr x $step} {
        set sample [expr {min($x, $x1)}]
        if {[group_distance $sample $y] <= $reach} continue
        add_group [free_spot $sample $y]
    }
}

#==============================================================================
# Clock of each group
#==============================================================================

# A group takes clk_cfg where most registers within spare_cfg_radius um of
# it are clocked by clk_cfg, else clk_core.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [clock_port [[$inst findITerm CLK] getNet]] [[$inst findITerm SE] getNet]]
}
proc group_clock {x y} {
    set cfg 0
    set other 0
    set radius [um $::spare_cfg_radius]
    foreach flop $::flops {
        lassign $flop fx fy clock
        if {hypot($fx - $x, $fy - $y) > $radius} continue
        if {$clock eq $::scan_cfg_clock} { incr cfg } else { incr other }
    }
    expr {$cfg > $other ? $::scan_cfg_clock : "clk_core"}
}

# The flop's scan enable joins the net of the nearest register's, on the
# buffers that the timing-driven placement left on scan_en. Joined to the
# port itself, the flops' far-apart loads made the placement stage rebuild
# the enable tree, and the tree stage then added 3,061 cells against
# 1,865 (layouts Q and O).
proc nearest_enable {x y} {
    set best 1e18
    set net "NULL"
    foreach flop $::flops {
        lassign $flop fx fy clock enable
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best} {
            set best $distance
            set net $enable
        }
    }
    return $net
}

#==============================================================================
# Cells, ties and clocks
#==============================================================================

set record [open $stage_out/reports/spares.txt w]
set index 0
set area 0.0
set cells 0
set cfg_groups 0
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
    lassign $group x y orient
    set prefix [format "spares.g%02d" $index]
    set clock [group_clock [expr {$x + $group_width / 2}] $y]
    set scan_enable [nearest_enable [expr {$x + $group_width / 2}] $y]
    if {$clock eq $scan_cfg_clock} { incr cfg_groups }

    # Nets are named apart from the tie cells, since a netlist cannot give a
    # wire and a cell one name.
    set high [odb::dbNet_create $block "$prefix.high"]
    set low  [odb::dbNet_create $block "$prefix.low"]
    puts $record "group $index $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $prefix.high $prefix.low"

    foreach {kind master} [concat [list tie_high $spare_tie_high tie_low $spare_tie_low] $spare_cells] {
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell "$prefix.$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        incr cells
        puts $record [format "  %-24s %-24s %.3f %.3f %s" "$prefix.$kind" $master \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        incr x [$cell getWidth]

        # The tie cells drive the group's two tie nets. The NAND gates' inputs
        # are tied high and every other input low, so that each output sits
        # at a known level and both tie cells serve. The flop keeps SI, SE and
        # its clock for the chain and the tree.
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tie_high"} { $iterm connect $high }
                if {$kind eq "tie_low"}  { $iterm connect $low }
                continue
            }
            switch -- $pin {
                SI      { }
                SE      { $iterm connect $scan_enable }
                CLK     { $iterm connect [[$block findBTerm $clock] getNet] }
                default { $iterm connect [expr {[string match NAND* $master] ? $high : $low}] }
            }
        }

        # The tree builder stops on a flop that may not be touched, so the
        # flop stays free until the tree is built.
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr index
}
close $record

puts [format "spares: %d groups, %d cells, %.1f um2, %d groups on %s" $index $cells $area $cfg_groups $scan_cfg_clock]
dict set stage_figures spare_groups $index
dict set stage_figures spare_cells $cells
dict set stage_figures spare_area_um2 [format %.1f $area]
dict set stage_figures spare_groups_cfg $cfg_groups

connect_supplies
estimate_parasitics -placement

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints {*/SI}
report_stage spares
save_stage
