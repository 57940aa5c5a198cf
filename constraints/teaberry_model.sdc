# Constraints for the hand-off timing views: the flow's, without a driving
# cell on the clock ports. write_timing_model counts a clock port's driving
# cell into every arc of the view, and the top drives these ports from its
# own tree. The shared file drives [all_inputs], so all_inputs leaves out the
# clock ports while the flow's constraints are read.
rename all_inputs flow_all_inputs
proc all_inputs {args} {
    flow_all_inputs -no_clocks {*}$args
}
try {
    source [file join [file dirname [info script]] teaberry_flow.sdc]
} finally {
    rename all_inputs {}
    rename flow_all_inputs all_inputs
}
