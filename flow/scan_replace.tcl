# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set async_ports $::env(MRE_ASYNC_PORTS)

source [file join [file dirname [info script]] scan_procs.tcl]

# Flops that a net reaches through buffers and inverters, or -1 where it
# also reaches logic or a port
proc flop_loads { net } {
  if { [llength [$net getBTerms]] } { return -1 }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_buffer_or_inverter $master] } {
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } { continue }
        set more [flop_loads [$output getNet]]
        if { $more < 0 } { return -1 }
        incr loads $more
      }
    } elseif { [$master isSequential] && [[$iterm getMTerm] getName] eq "D" } {
      incr loads
    } else {
      return -1
    }
  }
  return $loads
}

# Where the data of a flop comes from, through buffers and inverters:
# a port, or the clock root of the flop that drives it
proc data_source { net } {
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    lassign [driver_of $net] kind what
    if { $kind eq "port" } { return [list port $what] }
    if { $kind ne "cell" } { return {none {}} }
    set inst [$what getInst]
    set master [$inst getMaster]
    if { [is_buffer_or_inverter $master] } {
      set net [[single_input $inst] getNet]
      continue
    }
    if { [$master isSequential] } {
      set clock [$inst findITerm CLK]
      if { $clock ne "NULL" && [$clock getNet] ne "NULL" } { return [list flop [clock_root [$clock getNet]]] }
    }
    return {logic {}}
  }
  return {none {}}
}

# Swap
# OpenROAD's scan_replace crashes on ASAP7, so the flops are swapped on the
# database. No scan flop has an asynchronous reset, so those flops stay plain,
# and so do the first stages of synchronizers: flops fed from another clock
# domain or an asynchronous port that feed one flop alone.
set swapped 0
set kept_async 0
set kept_sync 0
set kept_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFASRHQN} $name] } { incr kept_async; continue }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor] } {
    if { [regexp {^DFF|^DFFL} $name] } { incr kept_other }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  lassign [data_source $data_net] kind origin
  set own_root [clock_root $clock_net]
  set output_net [[$inst findITerm QN] getNet]
  if { (($kind eq "port" && $origin in $async_ports) || ($kind eq "flop" && $origin ne $own_root))
       && $output_net ne "NULL" && [flop_loads $output_net] == 1 } {
    if { $kept_sync < 20 } { puts "Scan: [$inst getName] stays plain, first stage of a synchronizer" }
    incr kept_sync
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_R]
  if { $twin eq "NULL" } { utl::error FLW 921 "no scan twin for $name" }
  set inst_name [$inst getName]
  set new [odb::dbInst_create $block $twin "${inst_name}__scan"]
  $new setOrient [$inst getOrient]
  foreach { pin net } [list CLK $clock_net D $data_net QN $output_net] {
    [$inst findITerm $pin] disconnect
    if { $net ne "NULL" } { [$new findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  $new rename $inst_name
  [$new findITerm SE] connect $scan_en
  # Until the chains are stitched, each flop shifts into itself.
  if { $output_net ne "NULL" } { [$new findITerm SI] connect $output_net }
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept_async with an asynchronous reset and $kept_sync synchronizer first stages kept plain, $kept_other other flops left"

# Test enables of clock gates that synthesis tied low go to scan_en.
set retied 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net eq $scan_en } { continue }
  if { $net ne "NULL" } {
    lassign [driver_of $net] kind what
    if { $kind ne "cell" || ![string match TIELO* [[[$what getInst] getMaster] getName]] } {
      utl::error FLW 922 "test enable of [$inst getName] is driven by neither scan_en nor a tie"
    }
    $enable disconnect
  }
  $enable connect $scan_en
  incr retied
}
# Ties left without a load
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "Scan: $retied clock gate test enables tied to scan_en"
