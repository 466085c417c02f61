# Placed design as DEF and netlist
file mkdir $::env(MRE_BUILD)/place
write_def $::env(MRE_BUILD)/place/mre.def
write_verilog $::env(MRE_BUILD)/place/mre.v
