# Power grid of the compact derivative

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
# The same power in 80% of mre's area: the M5 and M6 straps among the cells
# close to 0.8 of mre's pitch, since rail drop goes with current density
# times the pitch squared. M8 takes the closest pitch that its pairs allow and
# M9 half of mre's. M7 keeps mre's pitch, because its straps also run over
# the macros, where the power per area is unchanged. Its offset puts a pair
# over the group records, which are narrower than the pitch: at mre's offset
# their M6 straps met no VDD strap on M7, and record 1 read 12% of drop.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {4.32} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.64} -pitch {10.8} -offset {7.34}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {2.0} -pitch {7.2} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {2.0} -pitch {10.8} -offset {4.0}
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
