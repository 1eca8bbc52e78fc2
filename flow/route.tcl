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

# REVISION CELLS
# Each revision bit's two ties go into the rows above and below the read logic
# cell that the bit drives, with their output pins over the reader's input pin,
# so that one Metal2 wire joins the used tie and a metal revision can join the
# other with Metal2 alone. The cells that they displace are legalized around
# them.
set site_width [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set revision_cells {}
set tie_boxes {}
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
  set pin NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $used} {
      set pin $iterm
    }
  }
  set reader [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lassign [$reader getLocation] reader_x reader_y
  set row_height [[$reader getMaster] getHeight]
  set other [expr {$used eq $inst ? $low : $inst}]
  foreach tie [list $used $other] offset [list $row_height [expr {-$row_height}]] {
    set row_y [expr {$reader_y + $offset}]
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $row_y} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      error "[$tie getName]: no row at y = $row_y beside [$reader getName]"
    }
    $tie setOrient $orient
    $tie setLocation 0 $row_y
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_box [$iterm getBBox]
      }
    }
    set tie_pin_x [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
    set x [expr {round(double($pin_x - $tie_pin_x) / $site_width) * $site_width}]

    # Readers of two bits can stand closer than a tie's width. A tie that
    # would overlap one already placed moves along its row to the nearest free
    # sites, and its wire takes a Metal1 jog to the reader's pin.
    set width [[$tie getMaster] getWidth]
    set free_x ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set try_x [expr {$x + $shift * $site_width}]
      set free 1
      foreach box $tie_boxes {
        lassign $box box_x0 box_x1 box_y
        if {$box_y == $row_y && $try_x < $box_x1 && $box_x0 < $try_x + $width} {
          set free 0
        }
      }
      if {$free} {
        set free_x $try_x
        break
      }
    }
    if {$free_x eq ""} {
      error "[$tie getName]: no free sites within ten of [$reader getName]'s pin"
    }
    $tie setLocation $free_x $row_y
    $tie setPlacementStatus FIRM
    lappend tie_boxes [list $free_x [expr {$free_x + $width}] $row_y]
  }
  lappend revision_cells [$inst getName] [$low getName]
}
if {[llength $revision_cells]} {
  detailed_placement
  check_placement
  puts "revision cells: [llength $revision_cells] placed over their readers' pins"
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
