# one extraction, written out and read back at each corner, so the timer sees exactly the SPEF that is
# handed on; a hook may put the router's own extraction for timing in its place
proc read_extraction {name} {
  set ::extracted 0
  hook extract
  if {$::extracted} {
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/reports/$name.spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build/reports/$name.spef
  }
}
