# Bank clock pin arrivals and the top's timing by bank, for the evening-out of the bank clock pins

# the routed top with its clock tree, at the corner of its Liberty files
proc load_routed_top {libs database constraints} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}

proc bank_clock_pins {} {
  set arrivals {}
  foreach cell [lsort [lmap cell [get_cells -filter "ref_name == dbm_bank" *] {get_full_name $cell}]] {
    dict set arrivals $cell [get_property [get_pins $cell/clk] arrival_max_rise]
  }
  return $arrivals
}

proc format_arrivals {arrivals} {
  return [join [lmap {name time} $arrivals {format {%s %.1f} $name $time}] {, }]
}

proc worst_through {pins check} {
  set path [lindex [find_timing_paths -through $pins -path_delay $check -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

# Worst slack through each bank's outputs and inputs, and through the link loop's two halves
proc bank_path_figures {check} {
  set lines [list [format "%s: worst slack %.1f ps, total %.1f ps" $check [worst_slack -$check] \
    [total_negative_slack -$check]]]
  foreach bank [dict keys [bank_clock_pins]] {
    set outputs [get_pins $bank/* -filter "direction == output"]
    set inputs [get_pins $bank/* -filter "direction == input && name != clk"]
    lappend lines [format "  %s  out %s  in %s  links out %s  commands in %s" $bank \
      [worst_through $outputs $check] [worst_through $inputs $check] \
      [worst_through [get_pins $bank/rd_link*] $check] [worst_through [get_pins $bank/rd_index*] $check]]
  }
  return [join $lines \n]
}
