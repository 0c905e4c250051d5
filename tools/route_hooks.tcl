# the router's extraction for timing: a SPEF written and read back in this session timed some
# long nets 80 ps slower than the sign-off timer did
proc hook_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::extracted 1
}

# repair rounds of the router on extracted wires: setup, hold and limits, each round routed and
# extracted again, and a round that loses slack undone
proc hook_route_repair {} {
  repair_routed_timing -rounds 6 -all_gains -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args "-ext_model_file $::env(RCX_RULES)"
  set ::route_repaired 1
}

# the router can leave a ring of wire on a net; its finish opens them
proc hook_finish {} {
  set rings [finish_route]
  puts "markers left after the finish: $rings"
}
