#==============================================================================
# hold_correlation.tcl : hold timing of one stage's wires, by end point
#==============================================================================

# Environment: CORRELATION_DB (a stage's database), CORRELATION_WIRES
# (placement, groute or a SPEF file), CORRELATION_OUT (a TSV file), and
# CORRELATION_RC (a layer RC script in place of the kit's, optional).

source flow/settings.tcl

foreach name {CORRELATION_DB CORRELATION_WIRES CORRELATION_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set wires $::env(CORRELATION_WIRES)
set rc_file [expr {[info exists ::env(CORRELATION_RC)] ? $::env(CORRELATION_RC) : ""}]

suppress_message STA 1212

define_corners {*}$corners
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CORRELATION_DB)

#==============================================================================
# Wires
#==============================================================================

proc rc_settings {} {
    source $::rc_script
    if {$::rc_file ne ""} { source $::rc_file }
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_wires {} {
    global wires
    if {$wires eq "placement"} {
        estimate_parasitics -placement
    } elseif {$wires eq "groute"} {
        estimate_parasitics -global_routing
    } else {
        foreach scene $::corners { read_spef -corner $scene $wires }
    }
}

rc_settings
if {$wires eq "groute"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
}

# As the stages do behind the tree: the port delays count from the mean
# clock arrival, so the wires are loaded before and after the constraints.
set clock_tree_built 1
load_wires
read_sdc constraints/${design}_flow.sdc
rc_settings
load_wires

#==============================================================================
# End points
#==============================================================================

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set channel [open $::env(CORRELATION_OUT) w]
puts $channel [join {scene end start slack arrival required capture_clock launch_clock crpr margin} \t]
foreach scene $corners {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        set start [[[$end path] start_path] pin]
        puts $channel [join [list $scene [get_full_name [$end pin]] [get_full_name $start] \
            [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
            [ps [$end target_clk_delay]] [ps [$end source_clk_latency]] [ps [$end check_crpr]] \
            [ps [$end margin]]] \t]
    }
}
close $channel
puts "hold correlation: [get_full_name [sta::top_instance]] written to $::env(CORRELATION_OUT)"
