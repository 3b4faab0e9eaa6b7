#==============================================================================
# timing_model.tcl : laypnr timer settings for the Liberty views
#==============================================================================

# Where one net drives several inputs of a gate (address bits into the
# AO332x1 and OA331x1 read multiplexers of the register file), laypnr
# times those inputs as switching together, which shortened the early delay
# of one such gate by 16 ps at SS. The sign-off timer times them one by one, and the
# models must follow the sign-off timer.
set_joint_inputs 0
