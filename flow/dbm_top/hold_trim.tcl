# Hold buffers that the extracted slack does not need come out
# The stages before the routes pad hold on estimated wires, and on the routed top most of those
# paths kept far more hold slack than their padding (run r41: 9,159 of 13,388 buffers on paths
# that met hold without them). Each hold buffer is charged to the worst hold path through its
# output, at both corners. The buffers of one path come out while the path keeps HOLD_TRIM_KEEP
# ps of its slack, the largest delays first, and the repair that follows pads only what then
# misses. A buffer whose worst path has been charged already by another buffer's removal counts
# against what that path has left.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The ECO sources this at global level, so the work stays inside procedures.
proc hold_trim_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set before ""
    set delay ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name [$pin instance]] ne $name} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set before [get_property $point arrival]
      } elseif {$before ne ""} {
        set delay [expr {[get_property $point arrival] - $before}]
      }
    }
    if {$delay ne ""} {
      lappend candidates [list $name [get_full_name [get_property $path endpoint]] [get_property $path slack] $delay]
    }
  }
  return $candidates
}

# largest delay first within each path's surplus
proc hold_trim {keep} {
  set candidates [hold_trim_candidates]
  set spare {}
  set removed {}
  foreach entry [lsort -real -decreasing -index 3 $candidates] {
    lassign $entry name end slack delay
    if {![dict exists $spare $end]} {
      dict set spare $end [expr {$slack - $keep}]
    }
    if {$delay <= [dict get $spare $end]} {
      dict set spare $end [expr {[dict get $spare $end] - $delay}]
      lappend removed $name
    }
  }
  utl::info FLW 976 "Hold trim: [llength $removed] of [llength $candidates] hold buffers come out, each path keeping $keep ps."
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
}
hold_trim $::env(HOLD_TRIM_KEEP)
