# Pictures of a DEF (MRE_PICTURE_DEF), named from MRE_PICTURE_STEM
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro { fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(MRE_PICTURE_DEF)
set stem $::env(MRE_PICTURE_STEM)

# Trial global route on the flow's layers
if { [info exists ::env(MRE_GLOBAL_ROUTE)] && $::env(MRE_GLOBAL_ROUTE) } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose -congestion_report_file ${stem}_congestion.rpt
}

# The pictures are drawn by the GUI, which runs the file below and closes.
gui::show "source [file join [file dirname [info script]] picture_views.tcl]" false

