# Mapping of a metal-only change's cone onto the spare clusters' gate masters

lassign $argv cone top out sdc
if { $cone eq "" || $top eq "" || $out eq "" } {
  error "usage: gatesyn tools/spare_map.tcl CONE TOP OUT \[SDC\]"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 1

# Libraries
# The regular flavour at the slow corner, with every cell barred but the
# gates that each cluster holds
set libs {}
foreach group { INVBUF SIMPLE AO OA } {
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
read_liberty {*}$libs
set spares {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
set barred {}
foreach cell [get_lib_cells *] {
  if { [get_name $cell] ni $spares } { lappend barred [get_name $cell] }
}
set_dont_use $barred

# Cone
# With constraints the inputs arrive as late as on the base, and the mapping
# keeps the late ones near the outputs; the layout step times the result on
# the spares it lands on.
read_verilog $cone
link_design $top
if { $sdc ne "" } {
  read_sdc $sdc
  synthesize -goal speed
} else {
  synthesize -goal area
}
write_verilog -noattr $out
report_cell_usage
