# A laypnr database as DEF, since OpenROAD can't read laypnr's databases
#   MRE_ODB=IN.odb MRE_DEF=OUT.def [MRE_VERILOG=OUT.v] laypnr -no_init -exit tools/odb_to_def.tcl
foreach name { MRE_ODB MRE_DEF } {
  if { ![info exists ::env($name)] } { error "odb_to_def: $name is not set" }
}
read_db $::env(MRE_ODB)
file mkdir [file dirname $::env(MRE_DEF)]
write_def $::env(MRE_DEF)
if { [info exists ::env(MRE_VERILOG)] } {
  write_verilog $::env(MRE_VERILOG)
}
