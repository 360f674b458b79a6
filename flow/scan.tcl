# Scan insertion on the database: flops are swapped for scan flops after the floorplan, and the
# chains are stitched by location after global placement. OpenROAD's own scan commands can't be
# used on ASAP7 (scan_replace fails there), so both steps edit the netlist through odb.

proc scan_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Every DFFHQNx<n> becomes the SDFHx<n> of the same Vt, which has the same data pin, clock and
# inverted output. Until the chains are stitched, each scan input takes the flop's own output,
# so that no input is left open. Instances that match a pattern of exclude keep their flops.
proc swap_scan_flops {scan_enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }

    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [scan_output_net $inst]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $output_net
    incr swapped
  }

  utl::info FLW 901 "Scan swap: $swapped flops now scan flops, $kept kept as they are."
}

# Orders flops into chains by place. The flops are cut into strips of equal count from west to
# east, one strip a chain. Each chain runs south along the west half of its strip and back north
# along the east half, so that both of its ends lie at the north edge, where the scan pins are.
proc scan_chain_order {flops chain_count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]

  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# The net that a scan-in port feeds, behind its port buffer if placement has put one there
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that drives a scan-out port: its port buffer's input if it has one, else the port itself
proc scan_output_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# The net that a block instance's scan output drives towards a scan-out port, such as the last
# partition's scan output in a chain that the RTL joins from scan_in to scan_out. Placement may
# have put repeaters on the way to the port, and the walk steps back through them.
proc scan_block_output {port} {
  set net [[scan_output_pin $port] getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $net
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 905 "Scan output $port is not driven by a block instance."
}

# A net left without loads goes with its driver, if that is a tie cell or a buffer, and a buffer's
# input net is then looked at in the same way, so repeaters towards a rewired port go too.
proc scan_remove_unloaded {net} {
  while {$net != "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitches one chain: the chain's start (a scan-in port, or a net as an odb object) feeds the
# first flop, each flop's output feeds the next scan input, and the last output drives the
# chain's end, which is a scan-out port or a block's scan input (as an iterm).
proc stitch_scan_chain {scan_in chain_end flops} {
  regexp {_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> vt
  if {[string match *dbNet* $scan_in]} {
    set net $scan_in
  } else {
    set net [scan_input_net $scan_in]
    if {$net == [[[ord::get_db_block] findBTerm $scan_in] getNet]} {
      scan_port_buffer $scan_in $vt
      set net [scan_input_net $scan_in]
    }
  }
  foreach inst $flops {
    scan_connect [$inst findITerm SI] $net
    set net [scan_output_net $inst]
  }

  if {[string match *dbITerm* $chain_end]} {
    scan_connect $chain_end $net
    return
  }
  set end_pin [scan_output_pin $chain_end]
  set old_net [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $net
  scan_remove_unloaded $old_net
  if {[string match *dbBTerm* $end_pin]} {
    scan_port_buffer $chain_end $vt
  }
}

# A BUFx2 of the chain's own Vt between a scan port and its chain, at the port's pin, because
# placement buffers the ports before the chains exist and every switching port needs one.
proc scan_port_buffer {port vt} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set chain_net [odb::dbNet_create $block "${name}_buffered"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "${name}_buffer"]

  if {[$bterm getIoType] == "INPUT"} {
    foreach iterm [$port_net getITerms] {
      scan_connect $iterm $chain_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    $bterm disconnect
    $bterm connect $chain_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  }

  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# The scan flops of one clock, found by the constraints' clock at their clock pins
proc scan_flops_of_clock {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitches the scan flops of one clock into chains from scan_ins to chain_ends, in that order
proc stitch_scan_chains {clock scan_ins chain_ends} {
  set flops [scan_flops_of_clock $clock]
  set chains [scan_chain_order $flops [llength $scan_ins]]
  foreach scan_in $scan_ins chain_end $chain_ends flops $chains {
    stitch_scan_chain $scan_in $chain_end $flops
  }
  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  global_connect
  utl::info FLW 903 "Scan chains on $clock: [llength $chains] chains of $lengths flops."
}
