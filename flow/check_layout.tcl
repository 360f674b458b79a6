# Checks on a placed level that stop the flow: constraints that match nothing or leave endpoints
# unconstrained, macros that are unplaced, off the core or on each other, and supply pins or
# grids that are not connected

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set findings {}

# constraints
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend findings "constraints: $line"
  }
}
# The first run builds the timing graph, whose own notes on the views are no findings.
# Asynchronous inputs are bounded by set_max_delay alone, so a missing input delay is no finding.
check_setup -unconstrained_endpoints -no_clock
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [string trim [sta::redirect_string_end]]
if {$messages != ""} {
  foreach line [split $messages "\n"] {
    lappend findings "timing setup: $line"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend findings "macro [$inst getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
    lappend findings "macro [$inst getName] reaches out of the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || $result != 1} {
    lappend findings "supply net $net is not connected throughout: $result"
  }
}

set report [open $::env(CHECK_REPORT) w]
foreach finding $findings {
  puts $report $finding
}
close $report
if {[llength $findings] > 0} {
  utl::error FLW 910 "[llength $findings] layout checks failed, listed in $::env(CHECK_REPORT)."
}
puts "Layout checks passed: constraints, macros, supplies."
