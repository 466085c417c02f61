# Power grid

source $::env(MRE_ROOT)/flow/pdn_procs.tcl

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# M8 and M9 straps are the block's supply pins.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.64} -pitch {10.8} -offset {2.0}
# M8 at half the M9 pitch: the queue files in the north-east read 4.6% of
# static drop with one M8 pair across each, so their M7 straps get twice as
# many ways up. M9 keeps its pitch, which the feed points follow.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {2.0} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {2.0} -pitch {21.6} -offset {4.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart where the rules want 45, and stock V8
# arrays break the GDS's wire checks: both get a wider cut pitch.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro and register file grids
macro_grids
