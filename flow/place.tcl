source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_libraries
read_db $::env(FLOW_DIR)/1_floorplan.odb
bar_cells
timing_setup

set density 0.62
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# PLACEMENT PLAN
if {[info exists ::env(FLOW_PLACE_PLAN)] && $::env(FLOW_PLACE_PLAN) ne ""} {
  source $::env(FLOW_PLACE_PLAN)
}

# FIRST PLACEMENT FOR THE SCAN ORDER
global_placement -density $density -skip_routability

# SCAN CHAINS
scan_stitch $::env(FLOW_DIR)/scan_chains.tsv
scan_enable_tree
if {[llength [info procs join_placement_plan]]} {
  join_placement_plan
}

# PLACEMENT
# The placer times paths here; FLOW_TIMING_DRIVEN=0 turns that off where scan breaks it.
set timing_driven [expr {[info exists ::env(FLOW_TIMING_DRIVEN)] ? $::env(FLOW_TIMING_DRIVEN) : 1}]
if {$timing_driven} {
  global_placement -density $density -timing_driven
} else {
  global_placement -density $density
}
if {[llength [info procs lift_placement_plan]]} {
  lift_placement_plan
}

# REVISION CELLS
# Each revision bit is a pair of ties, of which one drives the CONFIG read
# logic. The pair goes to that logic and is kept as it is, so that a metal
# revision changes one short connection.
set block [ord::get_db_block]
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.g_revision*.u_bit.u_high} [$inst getName]]} continue
  set low [$block findInst [string map {u_high u_low} [$inst getName]]]
  set used NULL
  foreach tie [list $inst $low] {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used $tie
        set net [$iterm getNet]
      }
    }
  }
  if {$used eq "NULL"} {
    error "[$inst getName]: neither tie of the pair drives logic"
  }
  set reader NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $used} {
      set reader [$iterm getInst]
    }
  }
  lassign [$reader getLocation] x y
  $used setLocation $x $y
  $used setPlacementStatus PLACED
  set other [expr {$used eq $inst ? $low : $inst}]
  $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $other setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
  incr revision_cells 2
}
if {$revision_cells} {
  puts "revision cells: $revision_cells placed at the read logic"
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# scan_en is held by case analysis in the functional constraints, so slew and
# load on its tree are repaired only with -case_ports.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
check_placement

# Cells added in this stage, the scan buffers among them, join the supply nets.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Overflow estimate from a trial route of a copy
routing_layers
check_routability -allow_congestion -report_file $reports/place_routability.rpt

save_stage 2_place
