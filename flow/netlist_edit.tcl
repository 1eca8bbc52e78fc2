source [file dirname [info script]]/setup.tcl

# The base netlist is edited until its registers, SRAMs and ports take the
# signals of the target synthesis. Logic that already gives a register its
# new signal stays as it is, so only the changed cones are redrawn.
if {![llength [info procs ::hook_netlist_update]]} {
  error "no netlist update in the layout tool's hooks (FLOW_HOOKS)"
}
read_libraries
read_verilog $::env(FLOW_EDIT_BASE)
link_design txdfe
bar_cells

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set nets [tool_hook netlist_update $::env(FLOW_EDIT_TARGET)]
puts "netlist edit: $before cells before, [llength [$block getInsts]] after, $nets nets with other pins"
write_verilog $::env(FLOW_EDIT_OUT)
