source [file dirname [info script]]/setup.tcl
source $::env(FLOW_GEOMETRY)

read_corner_libraries
read_db $::env(FLOW_DIR)/4_cts.odb
set_mode func
bar_cells
set ::clock_tree_built 1
timing_setup

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# TRACKS
# The floorplan made tracks at 0.48 um in x and 0.42 um in y on Metal1 to Metal5;
# a database without them would route on the kit's grid, which misses the pins.
set block [ord::get_db_block]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  if {$grid eq "NULL"} {
    error "no tracks on $name"
  }
}

# GLOBAL ROUTE
routing_layers
global_route -congestion_report_file $reports/route_congestion.rpt \
  -guide_file $::env(FLOW_DIR)/5_route.guide
report_mouths $reports/route_mouths.rpt
write_congestion_map $reports/route_congestion.tsv
estimate_parasitics -global_routing
report_corner_slacks "global route"

# ANTENNAS
# Long nets get a diode where the ratio is within 10% of the rule.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports/route_antenna_global.rpt

# FILLERS
# Plain fill cells only: the decap cells break rule M1.b of the kit's deck.
# Placed before detailed routing, so that the router sees their pins and rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count 4

# CHECKS
check_antennas -report_file $reports/route_antenna.rpt
tool_hook route_checks $reports/route_drc_check.rpt
global_connect
report_design_area
report_wire_length -summary

save_stage 5_route
