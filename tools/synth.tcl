# Synthesis of mre and its grades for ASAP7 at the slow corner

lassign $argv design_json out_dir
if { $design_json eq "" || $out_dir eq "" } {
  error "usage: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8 }]
set_thread_count $threads

# Design description
set in [open $design_json]
set text [read $in]
close $in
if { ![regexp {"top"\s*:\s*"([^"]+)"} $text -> top] } { error "$design_json names no top" }
if { ![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list] } { error "$design_json lists no files" }
set sources [regexp -all -inline {[^",\s]+} $file_list]
set includes {}
if { [regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> inc_list] } {
  set includes [regexp -all -inline {[^",\s]+} $inc_list]
}
# The clock and port constraints of the level, the flow's first SDC
if { ![regexp {"sdc"\s*:\s*\[\s*"([^"]+)"} $text -> sdc] } { error "$design_json names no SDC" }

# Libraries
# RVT comes first: it sets the units and gives the flops and the clock gates.
# LVT is read for logic only, and SLVT is left out until a path needs it.
set libs {}
foreach vt { RVT LVT } {
  foreach group { SEQ INVBUF SIMPLE AO OA } {
    if { $vt ne "RVT" && $group eq "SEQ" } { continue }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro { fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64 } {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# Cells kept out
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and
# the x1p and xp cells stay barred as they are in the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Technology and wires
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Registers
# Registers keep their names and polarity, for the equivalence check and for
# the scan chains, which are stitched by those names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# The instantiated root gates stay as written; the finer gates come from
# register enables, on the kit's ICG with its test enable tied low until the
# scan step ties it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Sources
set read_args [list -top $top]
foreach dir $includes { lappend read_args -include $dir }
read_rtl {*}$read_args {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written, also one whose enable turns out
# constant.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if { [llength $gates] } { set_dont_touch $gates }
puts "Clock gates kept as instantiated: [llength $gates]"

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
report_results
report_results > $out_dir/mre.results.txt
report_cell_usage > $out_dir/mre.stat
report_design_area > $out_dir/mre.area
write_hints $out_dir/hints
write_netlist $out_dir/mre.v
