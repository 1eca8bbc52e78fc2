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

# CHANNEL MOUTHS
# Use of each layer in a 40 um window at the open end of every SRAM channel:
# the west channels open to the east, channel 2 to the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set mouth_reports {}
set index 0
foreach box $fp_channels {
  lassign $box x0 y0 x1 y1
  if {$x0 < 1.0} {
    set x0 [expr {$x1 - 40}]
  } else {
    set x1 [expr {$x0 + 40}]
  }
  set line "channel $index mouth"
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set usage 0
    set capacity 0
    for {set col 0} {$col < [llength $grid_x]} {incr col} {
      set gx [lindex $grid_x $col]
      if {$gx < $x0 * $dbu - 1 || $gx >= $x1 * $dbu} continue
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set gy [lindex $grid_y $row]
        if {$gy < $y0 * $dbu - 1 || $gy >= $y1 * $dbu} continue
        set usage [expr {$usage + [$grid getUsage $layer $col $row]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $col $row]}]
      }
    }
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}]
    append line [format "  %s %.0f%%" $name $share]
  }
  puts $line
  lappend mouth_reports $line
  incr index
}
set file [open $reports/groute_mouths.rpt w]
puts $file [join $mouth_reports "\n"]
close $file

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_groute
