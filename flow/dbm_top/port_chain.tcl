# The register behind an output port, and the buffers and inverters between it and the pin
# Gives {register cells}, or nothing where no register drives the pin within the given steps.
proc port_chain {port {steps 3}} {
  set cells {}
  set net [$port getNet]
  for {set step 0} {$step < $steps && $net != "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] != "NULL"} {
      return [list $inst $cells]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return {}
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return {}
}

proc port_register {port} {
  lindex [port_chain $port] 0
}
