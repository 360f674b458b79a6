# Where a timing path starts and ends, shared by the hold and setup buffer reports

# clock pin and interface of a pin's side of a path
proc side_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    regexp {^([a-z]+)} $name -> prefix
    return [list port $prefix ""]
  }
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  set pin_name [get_property $pin lib_pin_name]
  regexp {^([a-z]+[0-9]*_?[a-z]*)} $pin_name -> pin_group
  if {$ref eq "dbm_bank"} {
    return [list bank $pin_group [get_pins [get_full_name $inst]/clk]]
  }
  if {[string match fake* $ref]} {
    set clock [expr {[string match r* $pin_name] || [string match *rd* $pin_name] ? "rclk" : "wclk"}]
    return [list sram $pin_group [get_pins [get_full_name $inst]/$clock]]
  }
  regexp {^([^./]+)} [get_full_name $inst] -> module
  set clock [get_pins -quiet [get_full_name $inst]/CLK]
  return [list register $module $clock]
}

proc mid_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# the group of a path: where it starts and ends
proc group_of {start_kind start_name end_kind end_name} {
  if {$start_kind eq "port"} {
    return "input $start_name"
  }
  if {$end_kind eq "port"} {
    return "output $end_name"
  }
  if {$start_kind eq "bank" && $end_kind eq "bank"} {
    return "bank to bank"
  }
  if {$start_kind eq "bank"} {
    return "bank output to top"
  }
  if {$end_kind eq "bank"} {
    return "top to bank input"
  }
  if {$end_kind eq "sram"} {
    return "descriptor SRAM input"
  }
  if {$start_kind eq "sram"} {
    return "descriptor SRAM read to register"
  }
  return "register to register"
}
