# Liberty models against flat timing, port group by port group: setup at SS, hold at FF
# usage: tclsh compare_models.tcl TABLE SLACK_FILES...
# A positive difference is a model more optimistic than flat timing. The top's model must also
# meet the port budgets, which its slacks count from.

lassign $argv table
set rows {}
foreach file [lrange $argv 1 end] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line level setup corner group direction slack sram
    set side [expr {$setup eq "flat" ? "flat" : "model"}]
    dict set rows [list $level $group $direction] $corner $side $slack
    if {$sram} {
      dict set rows [list $level $group $direction] estimate 1
    }
  }
  close $in
}

set out [open $table w]
set missing 0
puts $out [format "%-8s %-36s %-4s | %9s %9s %7s | %9s %9s %7s | %s" level "port group" dir \
  "SS flat" "SS model" diff "FF flat" "FF model" diff note]
dict for {key sides} $rows {
  lassign $key level group direction
  set cells {}
  foreach corner {slow fast} {
    foreach side {flat model} {
      if {![dict exists $sides $corner $side]} {
        puts stderr "models: no $corner $side figure for $level $group"
        incr missing
        lappend cells -
      } else {
        lappend cells [dict get $sides $corner $side]
      }
    }
    lassign [lrange $cells end-1 end] flat model
    lappend cells [expr {[string is double -strict $flat] && [string is double -strict $model] ? \
      [format %+.1f [expr {$model - $flat}]] : "-"}]
  }
  set note [expr {[dict exists $sides estimate] ? "estimate (typical-only SRAM view)" : ""}]
  puts $out [format "%-8s %-36s %-4s | %9s %9s %7s | %9s %9s %7s | %s" $level $group $direction {*}$cells $note]
}
close $out
if {$missing || [dict size $rows] == 0} {
  exit 1
}

# The chip times its ports on the top's model, so that model must never give more slack than flat
# timing, and its slack under the port budgets must not be negative. The bank's model serves only
# the top, whose paths flat timing judges itself.
set failed 0
dict for {key sides} $rows {
  lassign $key level group direction
  if {$level ne "top"} {
    continue
  }
  foreach corner {slow fast} check {"setup at SS" "hold at FF"} {
    set model [dict get $sides $corner model]
    set flat [dict get $sides $corner flat]
    if {![string is double -strict $model] || ![string is double -strict $flat]} {
      puts stderr "FAIL models: the $check figures of the top's $group are '$model' and '$flat'"
      incr failed
      continue
    }
    if {$model > $flat} {
      puts stderr [format "FAIL models: the top's model of the %s gives %.1f ps more slack than flat timing (%s)" \
        $group [expr {$model - $flat}] $check]
      incr failed
    }
    if {$model < 0} {
      puts stderr [format "FAIL models: the top's model of the %s misses its port budget by %.1f ps (%s)" \
        $group [expr {-$model}] $check]
      incr failed
    }
  }
}
if {$failed} {
  exit 1
}
