source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(FLOW_ECO_START)/6_final.odb
source [lindex $::env(FLOW_ECO_INPUTS) 0]

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FREE SPANS
# The fillers of the start mark the free sites: each row's touching fillers
# make one span, and the row's orientation is taken from them.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers {}
set pieces {}
set row_orient {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
    dict lappend pieces $y [list $x [expr {$x + [$master getWidth]}]]
    dict set row_orient $y [$inst getOrient]
  }
}
set spans {}
dict for {y list} $pieces {
  set merged {}
  foreach piece [lsort -integer -index 0 $list] {
    lassign $piece x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  foreach span $merged {
    lappend spans [list $y {*}$span]
  }
}
puts "free spans: [llength $spans] in [dict size $pieces] rows"

# ISLANDS
# Each island's cells, widest first, go into the free span that puts their
# centre nearest the grid point, so that an island spreads over neighbouring
# rows where one gap is short.
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
proc take_site {x y width} {
  set best {}
  set best_distance 1e30
  set index 0
  foreach span $::spans {
    lassign $span row x0 x1
    if {$x1 - $x0 >= $width && abs($row + $::row_height / 2 - $y) < $best_distance} {
      set left [expr {$x - $width / 2}]
      set left [expr {min(max($left, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $::site) * $::site}]
      set distance [expr {abs($left + $width / 2 - $x) + abs($row + $::row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best [list $index $left $row]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "no free span of [expr {$width / double($::dbu)}] um"
  }
  lassign $best index left row
  lassign [lindex $::spans $index] row x0 x1
  set ::spans [lreplace $::spans $index $index]
  if {$left > $x0} {
    lappend ::spans [list $row $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend ::spans [list $row [expr {$left + $width}] $x1]
  }
  return [list $left $row]
}

set added {}
set tie_nets {}
foreach island $spare_islands {
  lassign $island index x y cells
  set grid_x [expr {round($x * $dbu)}]
  set grid_y [expr {round($y * $dbu)}]
  set nets {}
  set order {}
  foreach cell $cells {
    lassign $cell name master_name net output inputs
    if {[$block findInst $name] ne "NULL"} {
      error "$name is already in the start"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    lappend order [list $inst [$master getWidth]]
    if {$net ne "-"} {
      set tie_net [odb::dbNet_create $block $net]
      [$inst findITerm $output] connect $tie_net
      dict set nets $net $tie_net
      lappend tie_nets $tie_net
    }
  }
  foreach cell $cells {
    lassign $cell name master_name net output inputs
    set inst [$block findInst $name]
    foreach {pin net_name} $inputs {
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }
  foreach item [lsort -integer -decreasing -index 1 $order] {
    lassign $item inst width
    lassign [take_site $grid_x $grid_y $width] left row
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $added] cells in [llength $spare_islands] islands, [llength $tie_nets] tie nets"

# PLACEMENT
# The legalizer runs with every start cell locked, as a check: the spares
# already stand on free sites.
set planned {}
foreach inst $added {
  dict set planned [$inst getName] [$inst getLocation]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_i* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set file [open $reports/eco2_cells.rpt w]
set largest 0
set moved 0
foreach island $spare_islands {
  lassign $island index x y cells
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] cell_x cell_y
    if {[dict get $planned [$inst getName]] ne [list $cell_x $cell_y]} {
      incr moved
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    set largest [expr {max($largest, $distance)}]
    puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] $distance]
  }
}
close $file
puts [format "spares: largest distance from the grid point %.2f um, %d moved by the legalizer" $largest $moved]

# INCREMENTAL ROUTE
routing_layers
global_route -start_incremental
global_route -end_incremental

# FILL
# Each filler of the start comes back where no spare stands, so that fill
# changes only under the spares.
set rows {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_fill 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr removed_fill
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
}
puts "fillers under spares: $removed_fill"
filler_placement $fill_masters
global_connect
check_placement
set_thread_count 8
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/eco2_antenna.rpt
tool_hook route_checks $reports/eco2_drc_check.rpt
global_connect
report_design_area

save_stage 5_route
