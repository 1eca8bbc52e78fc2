source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $::env(FLOW_DIR)/6_final.odb
set_mode func
bar_cells
set ::clock_tree_built 1
timing_setup
tool_hook repair_settings

set eco $::env(FLOW_ECO_DIR)
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction where a run has left it, else the flow's.
set spef_dir [expr {[info exists ::env(FLOW_ECO_SPEF)] ? $::env(FLOW_ECO_SPEF) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/slow_1p08V_125C.spef]} {
  set spef_files [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
  puts "parasitics from $spef_dir"
} else {
  set spef_files [dict create slow $::env(FLOW_DIR)/6_final.slow.spef fast $::env(FLOW_DIR)/6_final.fast.spef]
  puts "parasitics from the flow's extraction"
}
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
  read_spef -name ${corner}_spef $file
}
test_mode_scenes {slow slow_spef fast fast_spef}
report_corner_slacks "before the change"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# REPAIR
# Only what fails is repaired. At the fast corner this timer read hold up to
# 0.020 ns above sign-off's on sign-off's parasitics, and 0.027 ns above on the
# flow's own extraction (runs/006-hand-off.rst), so hold is repaired to 0.05 ns.
# Cells that stand keep their places; only new and resized cells are legalized.
set hold_margin [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 0.05}]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
routing_layers
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp {*}[tool_hook eco_setup_options]
repair_timing -hold -hold_margin $hold_margin {*}[tool_hook eco_hold_options]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells new or resized: [llength $changed]"
set file [open $reports/eco_cells.rpt w]
puts $file [join $changed "\n"]
close $file

# INCREMENTAL ROUTE
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/eco_antenna.rpt
tool_hook route_checks $reports/eco_drc_check.rpt
global_connect

# Written as the routed stage of the ECO folder, from which finish, gds and views run.
write_db $eco/5_route.odb
write_def $eco/5_route.def

# TIMING AFTER THE CHANGE
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/eco_nominal.spef
read_spef $reports/eco_nominal.spef
report_corner_slacks "after the change, nominal RC"
report_design_area
