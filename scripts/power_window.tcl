# Power of mre over one VCD window, for scripts/idle_power (OpenROAD)

# Inputs: MRE_NETLIST MRE_VCD MRE_SCOPE MRE_SDC PLATFORM_DIR, and MRE_CORNER
# (TT or SS) and MRE_SPEF when given
foreach name { MRE_NETLIST MRE_VCD MRE_SCOPE MRE_SDC PLATFORM_DIR } {
  if { ![info exists ::env($name)] } { error "power_window: $name is not set" }
}
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_views $::env(PLATFORM_DIR) [expr { [info exists ::env(MRE_CORNER)] ? $::env(MRE_CORNER) : "TT" }]

# Design and activity
read_verilog $::env(MRE_NETLIST)
link_design mre
read_sdc $::env(MRE_SDC)
if { [info exists ::env(MRE_SPEF)] } {
  read_spef $::env(MRE_SPEF)
}
read_vcd -scope $::env(MRE_SCOPE) $::env(MRE_VCD)

report_power -digits 6
report_activity_annotation
