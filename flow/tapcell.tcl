# Taps
# The step of 25 um keeps within the kit's 30 um rule. Rows are cut round the
# macros by their halo, and a piece shorter than 14 um is dropped, because it
# would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MRE_MACRO_HALO) \
  -halo_width_y $::env(MRE_MACRO_HALO) \
  -row_min_width 14
