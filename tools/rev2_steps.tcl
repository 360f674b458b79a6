# The steps of the revision 2 ECO (flow/rev2_eco.tcl) that use laypnr's own commands

# A plain extraction reaches the timer only through a SPEF file, so the figures take -for_timing.
proc rev2_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# mends the router's markers and returns how many are left
proc rev2_finish_route {} {
  return [finish_route]
}

proc rev2_fanin_cells {pins} {
  return [get_fanin -to $pins -only_cells]
}

# The repair's extraction is exact: with its quick estimate of the other nets (about 2% off), 19
# ends of the read arbiter that keep 11.8 ps read under 10 ps, and the round took 1,503 buffers
# (run r55). Setup repair moves no cell, hold pads only the ends that miss, and design repair
# covers the scan enable too, which the constraints hold at 0.
proc rev2_repair {setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] -hold_args {-hold_missed_only} \
    -repair_args {-skip_cell_moves} -design_args {-case_ports -slew_margin 10}
}
