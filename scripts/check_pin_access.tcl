#==============================================================================
# check_pin_access.tcl : block pins routed from a parent over the abstract
#==============================================================================

# Environment: CHECK_LEF, the block's abstract; CHECK_OUT, a folder for the
# router's reports.

source scripts/check_database.tcl

set name  pin_access_faults
set limit 0

# Parent margin on the north and west, in routing tracks
set margin_tracks 10

set start [clock milliseconds]
if {[catch {
    foreach variable {CHECK_LEF CHECK_OUT} {
        if {![info exists ::env($variable)]} { error "$variable is not set" }
    }
    if {![file exists $::env(CHECK_LEF)]} { error "no abstract $::env(CHECK_LEF)" }
    file mkdir $::env(CHECK_OUT)
    set_thread_count $threads

    # Libraries and the abstract
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_lef $::env(CHECK_LEF)
    set db     [ord::get_db]
    set tech   [$db getTech]
    set master [$db findMaster $design]
    if {$master eq "NULL"} { error "$::env(CHECK_LEF) holds no macro $design" }

    # Parent outline: the block at the south-east corner, with the margin
    # beyond its north and west edges
    set chip   [odb::dbChip_create $db $tech]
    set parent [odb::dbBlock_create $chip parent]
    set west   [expr {$margin_tracks * [[$tech findLayer M5] getPitch]}]
    set north  [expr {$margin_tracks * [[$tech findLayer M4] getPitch]}]
    set width  [$master getWidth]
    set height [$master getHeight]
    set top_x  [expr {$west + $width}]
    set top_y  [expr {$height + $north}]
    $parent setDieArea [odb::new_Rect [odb::new_Point 0 0] [odb::new_Point $top_x $top_y]]
    source $tracks_script

    set inst [odb::dbInst_create $parent $master u_block]
    $inst setOrigin $west 0
    $inst setPlacementStatus LOCKED
    puts [format "parent %.3f x %.3f um, block at (%.3f, 0)" \
        [expr {double($top_x) / [$parent getDbUnitsPerMicron]}] \
        [expr {double($top_y) / [$parent getDbUnitsPerMicron]}] \
        [expr {double($west) / [$parent getDbUnitsPerMicron]}]]

    # One net and one parent port for each signal pin, on the pin's layer
    # and track at the parent's edge
    set pins 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_name [$mterm getName]
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [$box getTechLayer]
        set x1 [expr {$west + [$box xMin]}]
        set x2 [expr {$west + [$box xMax]}]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {[$box xMin] == 0} {
            set depth [expr {$x2 - $x1}]
            set x1 0
            set x2 $depth
        } elseif {[$box yMax] == $height} {
            set depth [expr {$y2 - $y1}]
            set y1 [expr {$top_y - $depth}]
            set y2 $top_y
        } else {
            error "pin $pin_name reaches neither the north nor the west edge"
        }

        set net [odb::dbNet_create $parent $pin_name]
        $iterm connect $net
        set bterm [odb::dbBTerm_create $net $pin_name]
        $bterm setIoType [$mterm getIoType]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr pins
    }
    puts "signal pins: $pins"
    if {!$pins} { error "the abstract has no signal pins" }

    # The parent's supply straps run over the block's straps from its south
    # to its north edge, as a parent grid that joins them would.
    set die [$parent getDieArea]
    foreach supply {VDD VSS} {
        set mterm [$master findMTerm $supply]
        if {$mterm eq "NULL"} { error "the abstract has no supply pin $supply" }
        set net [odb::dbNet_create $parent $supply]
        $net setSpecial
        $net setSigType [$mterm getSigType]
        [$inst findITerm $supply] connect $net
        set swire [odb::dbSWire_create $net ROUTED]
        set straps 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} continue
                odb::dbSBox_create $swire [$box getTechLayer] [expr {$west + [$box xMin]}] [$die yMin] \
                    [expr {$west + [$box xMax]}] [$die yMax] STRIPE
                incr straps
            }
        }
        puts "$supply straps on $supply_pin_layer: $straps"
        if {!$straps} { error "the abstract has no $supply strap on $supply_pin_layer" }
    }

    # Access points as the detailed router finds them. The command fails
    # where a pin has none, which the count below reports.
    if {[catch {pin_access} message]} {
        puts "pin_access: $message"
    }
    set blocked {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![llength [$iterm getPrefAccessPoints]]} {
            lappend blocked [[$iterm getMTerm] getName]
        }
    }
    set without [llength $blocked]
    puts "pins without access: $without of $pins"
    foreach pin_name [lrange [lsort -dictionary $blocked] 0 19] {
        puts "  no access: $pin_name"
    }
    if {$without > 20} { puts "  and [expr {$without - 20}] more" }

    # Route from each pin to its port. The report is removed first, so that
    # a route that writes none is not read from an older run.
    set report $::env(CHECK_OUT)/route_drc.rpt
    file delete -force $report
    set_routing_layers -signal $signal_layers
    set routed [expr {![catch {
        global_route
        detailed_route -output_drc $report
    } message]}]
    if {!$routed} { puts "route: $message" }

    # Each marker of the router's report is a type line, a sources line and
    # a box line that names the layer. Any other line fails the check.
    set markers none
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set markers 0
        set kind ""
        set kinds {}
        foreach line [split $text "\n"] {
            if {[regexp {^violation type:\s*(.*\S)} $line -> kind]} {
                incr markers
            } elseif {$kind ne "" && [regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
                dict incr kinds "$kind on $layer"
            } elseif {$kind eq "" || ![regexp {^\s+srcs:} $line]} {
                if {[string trim $line] ne ""} { error "cannot read the line '$line' of $report" }
            }
        }
        dict for {kind count} $kinds {
            puts "  $count $kind"
        }
    } elseif {$routed} {
        error "the router wrote no report $report"
    }
    puts "route markers: $markers"
} message]} {
    check_abort $name $limit $message
}

puts [format "run time: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set faults [expr {$without + ($markers eq "none" ? 0 : $markers)}]
check_verdict $name $faults $limit [expr {$routed && $markers ne "none" && $faults == 0}]
