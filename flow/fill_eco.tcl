source [file dirname [info script]]/setup.tcl

# Fill-margin ECO on a routed database: the endpoints whose setup at the slow
# corner falls under FLOW_FILL_SETUP with every wire's capacitance raised by a
# fifth are repaired, on the start's own extraction scaled so. FLOW_ECO_INPUTS
# names the scaled slow and fast parasitics, in that order. Hold is repaired to
# FLOW_FILL_HOLD, 0 unless it is given.
read_corner_libraries
read_db $::env(FLOW_ECO_START)/6_final.odb
set_mode func
bar_cells
set ::clock_tree_built 1
timing_setup
tool_hook repair_settings

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# SCALED PARASITICS
# The test modes get scenes of their own on the same parasitics, so that hold
# is repaired in shift and capture too, where the two trees meet at one edge.
lassign $::env(FLOW_ECO_INPUTS) slow_spef fast_spef
foreach {corner file} [list slow $slow_spef fast $fast_spef] {
  if {![file readable $file]} {
    error "fill ECO: $file not found"
  }
  read_spef -corner $corner $file
  read_spef -name ${corner}_spef $file
}
test_mode_scenes {slow slow_spef fast fast_spef}
set margin $::env(FLOW_FILL_SETUP)
proc count_under {margin} {
  return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $margin]]
}
report_corner_slacks "fill ECO start"
puts "fill ECO: [count_under $margin] endpoints under $margin ns of setup before the change"

# REPAIR
# Only data paths are sized or buffered; cells that stand keep their places,
# and hold is repaired where the change breaks it.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
routing_layers
global_route -start_incremental
tool_hook fill_eco_settings
repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
set hold_margin [expr {[info exists ::env(FLOW_FILL_HOLD)] && $::env(FLOW_FILL_HOLD) ne "" ? $::env(FLOW_FILL_HOLD) : 0.0}]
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
puts "fill ECO: cells new or resized: [llength $changed]"
set file [open $reports/fill_eco_cells.rpt w]
puts $file [join $changed "\n"]
close $file
puts "fill ECO: [count_under $margin] endpoints under $margin ns of setup after the change, on the scaled parasitics"

# INCREMENTAL ROUTE
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set_thread_count 8
detailed_route -output_drc $reports/fill_eco_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/fill_eco_antenna.rpt
tool_hook route_checks $reports/fill_eco_drc_check.rpt
global_connect

save_stage 5_route
