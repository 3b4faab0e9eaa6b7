#==============================================================================
# spare_list.tcl : spare cell list for metal-only ECOs
#==============================================================================

source flow/common.tcl

read_db $stage_in/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# DEF names of the database's orientations
set def_orients [dict create R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW]

#==============================================================================
# Groups
#==============================================================================

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spares\.g[0-9]+)\.([a-z0-9_]+)$} [$inst getName] -> group kind]} continue
    dict set groups $group $kind $inst
}
if {![dict size $groups]} { error "the final layout holds no spare cell" }

# Clock and tie nets of each group, as the final layout connects them
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    error "[$inst getName] drives no net"
}

set lines {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set cells [dict get $groups $group]
    foreach kind {flop tie_high tie_low} {
        if {![dict exists $cells $kind]} { error "spare group $group has no $kind" }
    }
    set clock [clock_port [[[dict get $cells flop] findITerm CLK] getNet]]
    if {$clock eq ""} { error "the flop of spare group $group reaches no clock port" }
    set high [output_net [dict get $cells tie_high]]
    set low  [output_net [dict get $cells tie_low]]

    set row {}
    dict for {kind inst} $cells {
        lassign [$inst getLocation] x y
        lappend row [list $x [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [dict get $def_orients [$inst getOrient]] $group $clock $high $low]
    }
    foreach cell [lsort -integer -index 0 $row] { lappend lines [lrange $cell 1 end] }
}

#==============================================================================
# List
#==============================================================================

set channel [open $stage_out/${design}_spares.txt w]
puts $channel "# written by flow/spare_list.tcl (make handoff) from the final layout"
puts $channel "# x_um and y_um are the placement origin of each cell, and orient its DEF orientation"
puts $channel [format "# %-22s %-22s %9s %9s %-6s %-12s %-8s %-22s %s" \
    instance cell x_um y_um orient group clock tie_high tie_low]
foreach line $lines {
    puts $channel [format "  %-22s %-22s %9.3f %9.3f %-6s %-12s %-8s %-22s %s" {*}$line]
}
close $channel

puts "spare list: [llength $lines] cells in [dict size $groups] groups"
