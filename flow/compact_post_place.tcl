# Detailed placement's hook of the derivative

# The soft blockages along the resolver band's pin faces serve global
# placement alone, and the DEF reader of the picture and sign-off tools
# refuses a blockage that is both soft and partial, so they go here.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Placement: $removed soft blockages removed"

source [file join [file dirname [info script]] post_place.tcl]
