# the timer takes the inputs of some gates as switching together and adds about 10 ps to their arcs. It picks
# the gates by instance name, so copies of the core read one path up to 30 ps apart, where sign-off adds nothing.
proc hook_flat_timing {} {
  set_joint_inputs 0
}
