#==============================================================================
# repair.tcl : laypnr options of the flow's hold repair
#==============================================================================

# laypnr's hold repair also pads ends that meet the margin narrowly, for
# coupling and variation (RSZ-9495). On the global routes of layout D that
# took 787 cells for 156 ends that missed the 6 ps margin, and left the
# worst end 2.9 ps over it. -hold_missed_only pads the missing ends alone.
set hold_repair_options {-hold_missed_only}
