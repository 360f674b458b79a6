# Worst slew on the scan-enable nets and the farthest clock gate from its enable's driver
# The functional constraints hold scan_en at 0, and the timer then neither estimates the wires of
# its nets nor gives them a slew. The case is lifted while the slews are read and set again
# afterwards, so this runs last in a stage. The greatest slew over both corners is the slow
# corner's. PARASITICS is placement or global_routing, or empty where extracted ones are read.

proc report_scan_enable {stage parasitics report_file} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }

  # every input on the enable's nets, through its buffers and inverters
  set worst 0
  set worst_pin ""
  set nets [get_nets -of_objects $port]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      set instance [$pin instance]
      if {[regexp {^(BUF|INV)} [get_property $instance ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      }
    }
  }
  set_case_analysis 0 $port

  # clock gates from the driver of their test enable, in um
  set block [ord::get_db_block]
  set farthest 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {![string match ICG* [[$inst getMaster] getName]] || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$inst getBBox]
    set buffer [[$driver getInst] getBBox]
    set distance [expr {(abs([$gate xMin] - [$buffer xMin]) + abs([$gate yMin] - [$buffer yMin])) \
      / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
  }

  set line [format "scan-enable at %s: worst slew %.1f ps at %s (SS), farthest clock gate %.1f um from its enable's driver" \
    $stage $worst $worst_pin $farthest]
  if {[info exists ::scan_enable_gates_moved]} {
    append line ", $::scan_enable_gates_moved gates moved to a nearer leaf"
  }
  utl::info FLW 964 $line
  set out [open $report_file a]
  puts $out "\n$line"
  close $out
}
