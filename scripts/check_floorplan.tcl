#==============================================================================
# check_floorplan.tcl : layout held to floorplan and scan targets
#==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

# floorplan before placement, placed after global placement and stitching,
# legal after detailed placement
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]

#==============================================================================
# Outline
#==============================================================================

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > 0.001} {
    fault [format "outline is %.3f x %.3f um, not %.1f:1 with the long side north" \
        [um [$die dx]] [um [$die dy]] $aspect]
}

#==============================================================================
# Utilization
#==============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $used}] $cell_area $macro_area $core_area]

# The core is sized in whole row pairs, so the start lies just under the aim.
if {$stage eq "floorplan" && ![llength $die_fixed] &&
    ($used > $utilization || $used < $utilization - 0.005)} {
    fault [format "starting utilization %.2f%%, planned %.0f%%" [expr {100 * $used}] \
        [expr {100 * $utilization}]]
}
if {$stage ne "floorplan" && $used < $utilization - 0.005} {
    fault [format "placed utilization %.2f%% is under the start" [expr {100 * $used}]]
}

#==============================================================================
# Macros
#==============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {(even|odd)} [$inst getName] bank] || ![regexp {([0-9]+)} [$inst getName] -> slice]} {
        fault "macro [$inst getName] names no even or odd slice"
        continue
    }
    dict set macros $slice $bank $inst
}
if {[dict size $macros] != 5} { fault "[dict size $macros] macro slices, not five" }

set halo [expr {round($macro_halo * $dbu)}]
set previous_east ""
set keepouts {}
foreach slice [lsort -integer [dict keys $macros]] {
    if {![dict exists $macros $slice even] || ![dict exists $macros $slice odd]} {
        fault "slice $slice lacks a macro"
        continue
    }
    set even [dict get $macros $slice even]
    set odd  [dict get $macros $slice odd]

    # Orientation, south edge, pin edges facing across the channel
    if {[$even getOrient] ne "MY"} { fault "[$even getName] is [$even getOrient], not MY" }
    if {[$odd getOrient] ne "R0"}  { fault "[$odd getName] is [$odd getOrient], not R0" }
    foreach inst [list $even $odd] {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            fault "[$inst getName] does not stand on the south core edge"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "[$inst getName] is not fixed"
        }
    }
    set channel [um [expr {[[$odd getBBox] xMin] - [[$even getBBox] xMax]}]]
    if {abs($channel - $macro_channel) > 0.1} {
        fault [format "slice %d channel is %.3f um, not %.1f" $slice $channel $macro_channel]
    }
    if {$previous_east ne "" && [[$even getBBox] xMin] < $previous_east} {
        fault "slice $slice is not east of slice [expr {$slice - 1}]"
    }
    set previous_east [[$odd getBBox] xMax]

    # Keep-out: a halo, and no row or cell within it
    foreach inst [list $even $odd] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set own [$inst getHalo]
        if {$own eq "NULL" || [$own xMin] < $halo || [$own xMax] < $halo} {
            fault "[$inst getName] has no halo of $macro_halo um"
        }
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
                fault "row [$row getName] enters the keep-out of [$inst getName]"
                break
            }
        }
        lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
    }
}

# Cells keep out of the halos once they are legally placed
if {$stage eq "legal"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout name x0 y0 x1 y1
            if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} {
                fault "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}

#==============================================================================
# Pins
#==============================================================================

proc ports_in_order {names} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index]} {
            dict lappend bits $base [list $index $bterm]
        } else {
            dict lappend bits $port [list 0 $bterm]
        }
    }
    set ordered {}
    foreach name $names {
        if {![dict exists $bits $name]} { fault "no port $name"; continue }
        foreach bit [lsort -integer -index 0 [dict get $bits $name]] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Each port on its edge and layer, in the listed order
proc check_edge {names edge layer} {
    set last ""
    set checked {}
    foreach bterm [ports_in_order $names] {
        set name [$bterm getName]
        lappend checked $name
        set pins [$bterm getBPins]
        if {![llength $pins]} { fault "port $name has no pin"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set pin_layer [[$box getTechLayer] getName]
        set die [[ord::get_db_block] getDieArea]
        set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box xMin] == [$die xMin]}]
        if {!$on_edge} { fault "port $name is not on the $edge edge" }
        if {$pin_layer ne $layer} { fault "port $name is on $pin_layer, not $layer" }
        set along [expr {$edge eq "north" ? [$box xMin] : -[$box yMin]}]
        if {$last ne "" && $along <= $last} { fault "port $name is out of order on the $edge edge" }
        set last $along
    }
    return $checked
}

set placed_ports [concat [check_edge $pins_north north $pin_layer_north] \
                         [check_edge $pins_west west $pin_layer_west]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} {
        fault "port [$bterm getName] is outside the north and west pin lists"
    }
}

#==============================================================================
# Layers
#==============================================================================

set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
foreach layer [list $top_signal $top_clock] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        fault "signal routing reaches $layer, above M7"
    }
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { fault "no supply net $net"; continue }
    set layers {}
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {![llength $layers] || [lsort -unique $layers] ne $supply_pin_layer} {
        fault "supply pins of $net are on [lsort -unique $layers], not $supply_pin_layer"
    }
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend straps [[$box getTechLayer] getName]
        }
    }
    foreach layer {M8 M9} {
        if {$layer ni $straps} { fault "$net has no straps on $layer" }
    }
}

#==============================================================================
# Scan chains
#==============================================================================

# Next element along a net, through buffers and inverter pairs of repair
proc loads_through {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through [$out getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

if {$stage ne "floorplan"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set chained 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set clock [expr {$chain == $scan_cfg_chain ? $scan_cfg_clock : "clk_core"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            set next {}
            foreach entry [loads_through $net] {
                lassign $entry kind load
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$chain\]"} { set next end }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend next [$load getInst]
                }
            }
            if {$next eq "end"} break
            if {[llength $next] != 1} {
                fault "chain $chain breaks after $length flops"
                break
            }
            set last [lindex $next 0]
            incr length
            set flop_clock [clock_port [[$last findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                fault "chain $chain holds [$last getName] on $flop_clock"
            }
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL" || $length > 100000} {
                fault "chain $chain ends open at [$last getName]"
                break
            }
        }
        foreach pattern $sync_first_stage {
            if {$last ne "" && [string match $pattern [$last getName]]} {
                fault "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
        puts "chain $chain on $clock: $length flops"
        incr chained $length
    }
    if {$chained != $scan_flops} {
        fault "$chained of $scan_flops scan flops are on chains"
    }
}

#==============================================================================
# Verdict
#==============================================================================

if {$faults} {
    puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: $stage checks pass for $::env(CHECK_DEF)"
