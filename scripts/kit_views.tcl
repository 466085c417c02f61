# The kit's LEF and Liberty views of mre's cells and macros at one corner
proc read_kit_views { platform corner } {
  # The kit's liberty files repeat a timing group on output pins (STA-1212).
  suppress_message STA 1212
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt { R L SL } {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set macros { fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64 }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # The releases the platform's own corners use
  foreach { group release } { SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 } {
    foreach vt { RVT LVT SLVT } {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      if { [llength $files] != 1 } { error "no $group $vt library at corner $corner in $platform" }
      read_liberty [lindex $files 0]
    }
  }
  # The macros have typical views only.
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
