# Static IR drop of the routed top, from the bump sites to the bank pins and the top's own cells

set report_lines {}

proc finish {status} {
  global report_lines
  if {[info exists ::env(IR_REPORT)] && $::env(IR_REPORT) ne ""} {
    set file [open $::env(IR_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
  }
  exit $status
}

proc fail {message} {
  global report_lines
  lappend report_lines "FAIL dbm_top ir: $message"
  puts stderr "ir: $message"
  finish 1
}

# Keys of one table of a TOML file, each with its value as text. The files that this reads keep
# every value that we need on one line.
proc toml_table {path table} {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set current ""
  set values {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\[\[?([^]]+)\]\]?$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp {^([A-Za-z0-9_.]+)\s*=\s*(.*)$} $line -> key value]} {
      dict set values $key [string trim [regsub {\s+#.*$} $value {}]]
    }
  }
  return $values
}

foreach name {IR_LIBS IR_DB IR_SDC IR_SPEF IR_CONFIG IR_LIMITS IR_FIGURES IR_VOLTAGE IR_ACTIVITY IR_FOLDER IR_REPORT
  LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DB IR_SDC IR_SPEF IR_CONFIG IR_LIMITS IR_FIGURES} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$::env($name) is missing or empty"
  }
}
foreach lib $::env(IR_LIBS) {
  if {![file readable $lib]} {
    fail "the library $lib can't be read"
  }
}
set supply $::env(IR_VOLTAGE)
if {![string is double -strict $supply] || $supply <= 0} {
  fail "the supply '$supply' is not a voltage"
}
file mkdir $::env(IR_FOLDER)

# limits of the top
set limits [toml_table $::env(IR_LIMITS) limits]
set limit_pct [expr {[dict exists $limits ir_drop_pct] ? [dict get $limits ir_drop_pct] : ""}]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "$::env(IR_LIMITS) gives no ir_drop_pct under \[limits\]"
}
set routing [toml_table $::env(IR_LIMITS) routing]
if {![dict exists $routing top_supply_layer]} {
  fail "$::env(IR_LIMITS) gives no top_supply_layer under \[routing\]"
}
set supply_layer [string trim [dict get $routing top_supply_layer] {"}]
set macro_mw {}
dict for {key value} [toml_table $::env(IR_LIMITS) power] {
  if {[regexp {^macro_mw\.(.+)$} $key -> master]} {
    if {![string is double -strict $value] || $value < 0} {
      fail "macro_mw of $master is '$value'"
    }
    dict set macro_mw $master $value
  }
}

# the bank's power from its own sign-off run
set bank_mw ""
set file [open $::env(IR_FIGURES)]
foreach line [split [read $file] \n] {
  set fields [split [string trim $line] ,]
  if {[lrange $fields 0 1] eq {dbm_bank power_mw}} {
    set bank_mw [lindex $fields 2]
  }
}
close $file
if {![string is double -strict $bank_mw] || $bank_mw <= 0} {
  fail "$::env(IR_FIGURES) gives no power_mw of dbm_bank above zero"
}

# bump sites, one source file a net
set power [toml_table $::env(IR_CONFIG) power]
set source_count {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  set key sources.$net
  if {![dict exists $power $key]} {
    fail "$::env(IR_CONFIG) gives no $key under \[power\]"
  }
  set points [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} [dict get $power $key]]
  if {[llength $points] == 0} {
    fail "no sources of $net in $::env(IR_CONFIG)"
  }
  # A point of size zero takes the nearest node of the net's M9 wires.
  set file [open $::env(IR_FOLDER)/$net.vsrc w]
  foreach {match layer x y} $points {
    if {$layer ne $supply_layer} {
      fail "a source of $net is on $layer, not on the top supply layer $supply_layer"
    }
    puts $file "$x,$y,0,$volts"
  }
  close $file
  dict set source_count $net [expr {[llength $points] / 4}]
}

# design at the power corner
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)

# The flow writes its constraints with the slow corner's library named in every set_driving_cell,
# so the name is dropped and the inputs are driven by the cell of the corner read here.
set file [open $::env(IR_SDC)]
set constraints [regsub -all {\-library \S+ } [read $file] {}]
close $file
set file [open $::env(IR_FOLDER)/constraints.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $::env(IR_FOLDER)/constraints.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

# layer resistances of the flow, M8 and M9 from the extraction rules
source $::env(LAYER_PARASITICS_FILE)

# Every net but the clocks switches at the given activity, and the clock nets at their clocks'.
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5

# powers
set scene [lindex [sta::scenes] 0]
set total_w [lindex [sta::design_power $scene] 3]
if {![string is double -strict $total_w] || $total_w <= 0} {
  fail "the design's power '$total_w' is not above zero"
}

set banks [get_cells -filter "ref_name == dbm_bank" *]
if {[llength $banks] == 0} {
  fail "no dbm_bank instance in the top"
}
set cell_w $total_w
foreach bank $banks {
  set cell_w [expr {$cell_w - [lindex [sta::instance_power $bank $scene] 3]}]
  set_pdnsim_inst_power -inst [get_full_name $bank] -power [expr {$bank_mw * 1e-3}]
}
set banks_mw [expr {[llength $banks] * $bank_mw}]

# The macros that sit inside the banks are counted in the bank's own figure.
set srams_mw 0.0
set sram_count 0
dict for {master added_mw} $macro_mw {
  foreach sram [get_cells -quiet -filter "ref_name == $master" *] {
    set liberty_w [lindex [sta::instance_power $sram $scene] 3]
    set cell_w [expr {$cell_w - $liberty_w}]
    set sram_w [expr {$liberty_w + $added_mw * 1e-3}]
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_w
    set srams_mw [expr {$srams_mw + $sram_w * 1e3}]
    incr sram_count
  }
}
if {$sram_count == 0} {
  fail "none of the macros of the limits ([dict keys $macro_mw]) is placed at the top"
}
set cells_mw [expr {$cell_w * 1e3}]
if {$cells_mw <= 0} {
  fail "the top's cells draw no power"
}
set expected_w [expr {($cells_mw + $banks_mw + $srams_mw) * 1e-3}]
puts [format "ir: %.1f mW in cells, %d banks at %.4f mW, %d SRAMs with %.1f mW, at %s of activity" \
  $cells_mw [llength $banks] $bank_mw $sram_count $srams_mw $::env(IR_ACTIVITY)]

# static drop of each net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set status 0
foreach net {VDD VSS} {
  if {[catch {
    tee -variable output [list analyze_power_grid -net $net -vsrc $::env(IR_FOLDER)/$net.vsrc \
      -voltage_file $::env(IR_FOLDER)/$net.voltage.csv -error_file $::env(IR_FOLDER)/$net.errors]
  } message]} {
    fail "the analysis of $net stopped: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $output -> solved_w]
      || ![regexp {Supply voltage\s*:\s*(\S+) V} $output -> solved_supply]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $output -> drop]
      || ![string is double -strict $solved_w] || ![string is double -strict $drop]} {
    fail "the report of $net could not be read:\n$output"
  }

  # The report rounds the power to three figures.
  if {abs($solved_w - $expected_w) > 0.01 * $expected_w} {
    fail [format "the analysis of %s took %.3f W, not the %.3f W set here" $net $solved_w $expected_w]
  }
  if {$net eq "VDD" && abs($solved_supply - $supply) > 1e-3} {
    fail "the analysis of VDD took a supply of $solved_supply V, not $supply V"
  }

  set share [expr {100.0 * $drop / $supply}]
  set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  set line [format "%s dbm_top ir %s: worst drop %.1f mV, %.2f%% of %.2f V (at most %s%%), %d sources" \
    $verdict $net [expr {$drop * 1e3}] $share $supply $limit_pct [dict get $source_count $net]]
  append line [format ", %.1f mW in cells, %.1f mW in banks, %.1f mW in SRAMs" $cells_mw $banks_mw $srams_mw]
  lappend report_lines $line
  puts $line
}

finish $status
