# Netlist tracing shared by the scan scripts

# Driver of a net: a port name, or an instance terminal
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [list cell $iterm] }
  }
  return {none {}}
}

proc is_buffer_or_inverter { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc single_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return NULL
}

# Port at the root of a clock net, through buffers and clock gates
proc clock_root { start } {
  global clock_roots
  if { [info exists clock_roots($start)] } { return $clock_roots($start) }
  set root unknown
  set net $start
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    lassign [driver_of $net] kind what
    if { $kind eq "port" } { set root $what; break }
    if { $kind ne "cell" } { break }
    set inst [$what getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer_or_inverter $master] } {
      set net [[single_input $inst] getNet]
    } else {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}
