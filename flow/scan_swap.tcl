#==============================================================================
# scan_swap.tcl : flops replaced by their scan twins
#==============================================================================

source flow/common.tcl

open_stage

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "port scan_en drives no net" }

#==============================================================================
# Swap
#==============================================================================

# The twin has the pins of the flop plus SE and SI, so the flop is rebuilt
# under its own name with its connections carried over. SE joins scan_en now,
# SI is joined when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {![dict exists $scan_twins $flop]} continue
    set twin [$db findMaster [dict get $scan_twins $flop]]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} { error "$flop pin $pin is missing on [$twin getName]" }
        $iterm connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        puts "not swapped: [$inst getName] ($master)"
        incr left
    }
}
if {$left} { error "$left flops have no scan twin" }
puts "scan: $swapped flops swapped"

#==============================================================================
# Checks and results
#==============================================================================

check_supplies
check_constraints {*/SI}
report_stage scan
save_stage
