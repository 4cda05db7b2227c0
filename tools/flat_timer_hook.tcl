# Sourced by scripts/flat_timing.tcl in laypnr's timer: the inputs of a gate are timed one by one, with no delay for
# inputs that switch together, as OpenSTA inside OpenROAD (the sign-off's timer) times them.
set_joint_inputs 0
