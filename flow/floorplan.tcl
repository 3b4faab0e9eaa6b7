#==============================================================================
# floorplan.tcl : outline, macro band, rows, taps and pins
#==============================================================================

source flow/common.tcl

read_libraries
read_verilog $stage_in/$design.v
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {round($value * $::dbu)} }

#==============================================================================
# Outline
#==============================================================================

# Cell area with every flop counted at its scan twin's size
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    error "expected ten $macro_master macros, found [llength $macros]"
}

# Rows come in pairs, so that three halves of the die height is a whole
# number of sites. The margin is a multiple of the row height and of the M4
# pitch, which keeps the rows, the M2 tracks and the macro pins in step.
set row  [um $row_height]
set pad  [um $core_margin]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
if {[llength $die_fixed]} {
    lassign $die_fixed die_width die_height
    set die_w [um $die_width]
    set die_h [um $die_height]
} else {
    set rows [expr {2 * int(sqrt($core_target / $aspect) / $row_height / 2)}]
    while 1 {
        set die_h [expr {$rows * $row + 2 * $pad}]
        set die_w [expr {$die_h * 3 / 2}]
        set core_w [expr {($die_w - 2 * $pad) / [um $site_width] * [um $site_width]}]
        if {double($core_w) * $rows * $row / $dbu / $dbu >= $core_target} break
        incr rows 2
    }
}
set core_x0 $pad
set core_y0 $pad
set core_x1 [expr {$die_w - $pad}]
set core_y1 [expr {$die_h - $pad}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}]] \
    -core_area [list [expr {double($core_x0) / $dbu}] [expr {double($core_y0) / $dbu}] \
                     [expr {double($core_x1) / $dbu}] [expr {double($core_y1) / $dbu}]]
source $tracks_script

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, die %.3f x %.3f um, core %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}] \
    $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

#==============================================================================
# Macro band
#==============================================================================

# Slice s holds the even and the odd macro of one 64-bit slice. The even one
# is mirrored (MY) so that both pin edges face the channel between them.
set slices {}
foreach inst $macros {
    if {![regexp {(even|odd)} [$inst getName] bank] || ![regexp {([0-9]+)} [$inst getName] -> slice]} {
        error "macro [$inst getName] names no even or odd slice"
    }
    dict set slices $slice $bank $inst
}

set master     [$db findMaster $macro_master]
set macro_w    [$master getWidth]
set macro_h    [$master getHeight]
set channel    [um $macro_channel]
set pair_gap   [um $macro_pair_gap]
set pair_pitch [expr {2 * $macro_w + $channel + $pair_gap}]
set site_w     [um $site_width]

# On the south core edge, centred under the alignment network, with the rest
# of the width in two strips of rows beside the band
set band_w  [expr {5 * $pair_pitch - $pair_gap}]
set band_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $band_w) / 2 / $site_w * $site_w}]
foreach slice [lsort -integer [dict keys $slices]] {
    set x_even [expr {$band_x0 + $slice * $pair_pitch}]
    set x_odd  [expr {$x_even + $macro_w + $channel}]
    set x_even [expr {$core_x0 + ($x_even - $core_x0) / $site_w * $site_w}]
    set x_odd  [expr {$core_x0 + ($x_odd - $core_x0) / $site_w * $site_w}]
    foreach {bank x orient} [list even $x_even MY odd $x_odd R0] {
        set inst [dict get $slices $slice $bank]
        place_macro -macro_name [$inst getName] -orientation $orient \
            -location [list [expr {double($x) / $dbu}] [expr {double($core_y0) / $dbu}]]
        $inst setPlacementStatus FIRM
    }
}

# Keep-out round every macro: no rows, and so no cells, within the halo
set halo [um $macro_halo]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

#==============================================================================
# Macro legality
#==============================================================================

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned [$inst getOrient]"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

#==============================================================================
# Rows and taps
#==============================================================================

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

#==============================================================================
# Pins
#==============================================================================

# Ports of each listed name, bus bits ascending
proc ports_in_order {names} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index]} {
            dict lappend bits $base [list $index $port]
        } else {
            dict lappend bits $port [list 0 $port]
        }
    }
    set ordered {}
    foreach name $names {
        if {![dict exists $bits $name]} { error "no port $name" }
        foreach bit [lsort -integer -index 0 [dict get $bits $name]] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Spreads the ports evenly from start to end, with a gap between groups,
# each on the nearest track of the layer
proc place_edge {ports groups layer track start end fixed axis} {
    set gaps 0
    set previous ""
    set grouped {}
    foreach port $ports {
        set group ""
        foreach prefix $groups { if {[string first $prefix $port] == 0} { set group $prefix } }
        if {$previous ne "" && $group ne $previous} { incr gaps }
        set previous $group
        lappend grouped [list $port $gaps]
    }
    set span [expr {abs($end - $start) - $gaps * $::pin_group_gap}]
    set step [expr {$span / ([llength $ports] - 1)}]
    set sign [expr {$end > $start ? 1 : -1}]
    lassign $track offset pitch
    set count 0
    foreach entry $grouped {
        lassign $entry port gap
        set along [expr {$start + $sign * ($count * $step + $gap * $::pin_group_gap)}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set location [expr {$axis eq "x" ? [list $along $fixed] : [list $fixed $along]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr count
    }
}

set die_width_um  [expr {double($die_w) / $dbu}]
set die_height_um [expr {double($die_h) / $dbu}]

# North: the whole width but the corners
place_edge [ports_in_order $pins_north] $pin_groups_north $pin_layer_north $m5_track \
    $pin_corner_gap [expr {$die_width_um - $pin_corner_gap}] $die_height_um x

# West: from the top corner down to the macro band, whose west face has no pins
set band_top [expr {double($core_y0 + $macro_h + $halo) / $dbu + $pin_corner_gap}]
place_edge [ports_in_order $pins_west] $pin_groups_west $pin_layer_west $m4_track \
    [expr {$die_height_um - $pin_corner_gap}] $band_top 0.0 y

foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the north or west edge"
    }
}

#==============================================================================
# Checks and results
#==============================================================================

check_constraints
report_stage floorplan
save_stage
