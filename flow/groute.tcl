source [file dirname [info script]]/setup.tcl
source $::env(FLOW_GEOMETRY)

read_libraries
read_db $::env(FLOW_DIR)/2_place.odb
bar_cells
timing_setup

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ROUTE
routing_layers
global_route -congestion_report_file $reports/groute_congestion.rpt \
  -guide_file $::env(FLOW_DIR)/3_groute.guide

report_mouths $reports/groute_mouths.rpt
write_congestion_map $reports/groute_congestion.tsv

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_groute
