# Detailed route hook of the top: markers that the router's passes leave are mended in laypnr
# The top's route ended with five to thirty markers, shorts among them, beside the descriptor
# SRAMs and the banks' edges, and a short stops the extraction of the final report (RCX-0577).
# finish_route mends most. The signal nets of the markers that it leaves are routed again from
# their guides, and what is left is mended once more.
set markers [finish_route]
utl::info FLW 960 "$markers router markers left after mending."

if {$markers > 0} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set nets {}
  foreach line [split [read $report] \n] {
    # The report's net names keep their backslashes, which a Tcl list would strip, so the
    # sources are split on white space.
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $report
  set destroyed 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::warn FLW 962 "The router's report names net $name, which the database does not hold."
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 961 "$destroyed nets of the markers routed again."
  detailed_route {*}$::all_args
  set markers [finish_route]
  utl::info FLW 960 "$markers router markers left after mending."
}

# A route that still has markers stops the flow, so its database is written for reading first.
if {$markers > 0} {
  write_def $::env(RESULTS_DIR)/5_2_route_markers.def
}
