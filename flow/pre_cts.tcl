# Clock tree: wire values and macro clock pins

# The tree is routed on M4 to M7, mostly M5, so clock wires are estimated
# there rather than at the platform's value for all layers (51 ohm/um).
set_wire_rc -clock -layer M5

# Macro clock pins leave their nets for the tree, or the tree builder gives
# the macros a tree of their own, far earlier than the registers.
# post_cts.tcl hangs each pin on the register tree of its net.
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp $::env(MRE_MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]] } { continue }
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off their nets"
