# Macro grids of the power grid, shared by every level's grid script

proc macro_grids { } {
  # Macro grid
  # The macros' supply pins are M4 rails; M5 and M6 straps cross them and join
  # the M7 straps above. The grid's halo is half the rows' halo, so that the
  # rails beside a macro still meet a strap.
  set halo [expr { $::env(MRE_MACRO_HALO) / 2.0 }]
  define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} \
    -halo [list $halo $halo $halo $halo] -default
  add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.0}
  add_pdn_stripe -grid {macros} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {1.0}
  add_pdn_connect -grid {macros} -layers {M4 M5}
  add_pdn_connect -grid {macros} -layers {M5 M6}
  add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Register file grid
  # A register file is narrower than the M7 strap pitch, so its M6 straps can
  # miss the core's M7 pair, and two M5 straps across 8.4 um carried too little
  # current (the isolation file read 16% of static drop). Its own M5 straps at a
  # fifth of the pitch and M7 straps joined to M8 reach the core grid from above.
  define_pdn_grid -name {queues} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 R180 MX MY} \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid {queues} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.5}
  add_pdn_stripe -grid {queues} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {1.0}
  add_pdn_stripe -grid {queues} -layer {M7} -width {0.544} -spacing {0.64} -pitch {3.6} -offset {1.0}
  add_pdn_connect -grid {queues} -layers {M4 M5}
  add_pdn_connect -grid {queues} -layers {M5 M6}
  add_pdn_connect -grid {queues} -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid {queues} -layers {M7 M8}
}
