# Release 2.0's routed stage: the spare-cell islands of ECO 2's stage on the
# base build's routed database, then the revision nets prepared for a routing
# session of their own on Metal1 and Metal2.
source [file dirname [info script]]/eco2.tcl

# REVISION NETS
# Each revision bit's net runs from its tie to the read logic beside it. It is
# routed again on Metal1 and Metal2 alone, with every other net held, so that a
# metal revision moves the bit to the other tie of its pair on those masks.
set block [ord::get_db_block]
set touched {}
foreach inst [$block getInsts] {
  if {![string match {u_regs.g_revision*.u_bit.u_*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
  }
}
if {[llength $touched] != 8} {
  error "[llength $touched] revision nets with a load, expected 8"
}
set held {Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set reports $::env(FLOW_DIR)/reports
set file [open $reports/metal_eco_nets.rpt w]
puts $file [join $touched \n]
close $file
set file [open $reports/metal_eco_held.txt w]
puts $file $held
close $file
write_db $::env(FLOW_DIR)/metal_eco_open.odb
write_def $::env(FLOW_DIR)/metal_eco_open.def
puts "revision nets: [llength $touched] to route, layers $held held"
