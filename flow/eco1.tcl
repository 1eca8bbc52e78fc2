source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $::env(FLOW_ECO_START)/6_final.odb
set_mode func
bar_cells
set ::clock_tree_built 1
timing_setup

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING OF THE START
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_ECO_START)/6_final.$corner.spef
}
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 6} {
  error "found [llength $srams] SRAMs, six expected"
}

proc report_enable_paths {label} {
  foreach sram $::srams {
    set pin [get_pins [$sram getName]/A_MEN]
    foreach {side scene} {max slow min fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $scene] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts "$label: [$sram getName]/A_MEN [expr {$side eq "max" ? "setup" : "hold"}] $scene $slack"
    }
  }
}
report_enable_paths "1.0"

# SCAN_EN TREE
# Every net from the port through the tree's buffers, with the loads that are
# not tree buffers.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "no port scan_en"
}
set tree_nets {}
set pending [list [$port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}
puts "scan_en tree: [llength $tree_nets] nets"

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The load of the tree nearest a point that is not itself a tree buffer
proc nearest_tree_load {x y} {
  set best {}
  set best_distance 1e30
  foreach net $::tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
      lassign [iterm_center $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best [list $net $iterm]
        set best_distance $distance
      }
    }
  }
  return $best
}

# GATES
# One NOR2B a SRAM: Y = B_N and not A, with men_q on B_N and scan_en on A.
# The IHP Liberty allows eight loads a net, clocks and scan_en included; a
# full leaf gives its nearest load to a new buffer, which drives that load
# and the gate, so the leaf keeps eight.
set max_fanout 8
set halo 5.0
set db [ord::get_db]
set gate_master [$db findMaster sg13g2_nor2b_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set added {}
set touched {}
set index 0
foreach sram $srams {
  set enable [$sram findITerm A_MEN]
  set old_net [$enable getNet]
  lassign [iterm_center $enable] pin_x pin_y

  # Start point outside the halo, on the pin side
  set box [$sram getBBox]
  set reach [expr {round(($halo + 2.0) * $dbu)}]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set start_y [expr {[$box yMin] - $reach}]
  } else {
    set start_y [expr {[$box yMax] + $reach}]
  }
  set start_x $pin_x

  set gate [odb::dbInst_create $block $gate_master eco1_men_gate_$index]
  set gate_net [odb::dbNet_create $block eco1_men_$index]
  $enable disconnect
  $enable connect $gate_net
  [$gate findITerm Y] connect $gate_net
  [$gate findITerm B_N] connect $old_net
  $gate setLocation $start_x $start_y
  $gate setPlacementStatus PLACED
  lappend added $gate
  lappend touched $old_net $gate_net

  # The tree's nets and buffers are dont_touch since the scan stage built them,
  # so each edit lifts that for its net and sets it again.
  lassign [nearest_tree_load $start_x $start_y] leaf load
  $leaf setDoNotTouch 0
  if {[sink_count $leaf] < $max_fanout} {
    [$gate findITerm A] connect $leaf
    lappend touched $leaf
    puts "[$sram getName]: gate [$gate getName] on [$old_net getName], scan_en from [$leaf getName]"
  } else {
    set buffer [odb::dbInst_create $block $buffer_master eco1_scan_en_buf_$index]
    set tap_net [odb::dbNet_create $block eco1_scan_en_$index]
    $load disconnect
    $load connect $tap_net
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $tap_net
    [$gate findITerm A] connect $tap_net
    $buffer setLocation $start_x $start_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $tap_net setDoNotTouch 1
    lappend added $buffer
    lappend touched $leaf $tap_net
    puts "[$sram getName]: gate [$gate getName] on [$old_net getName], scan_en from [$leaf getName]\
          through [$buffer getName], which takes over [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  $leaf setDoNotTouch 1
  incr index
}

# PLACEMENT
# The fillers come out, every cell of the start is locked, and only the new
# cells are legalized into the free sites nearest their start points.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set location [$inst getLocation]
  puts [format "placed %s at %.2f %.2f" [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

set file [open $reports/eco1_cells.rpt w]
foreach inst $added {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
set touched [lsort -unique $touched]
set file [open $reports/eco1_nets.rpt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file

# INCREMENTAL ROUTE
# The edited nets lose their wires and are routed again; every other wire stays.
routing_layers
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Antennas are judged on the routed wires. Repair on the global route flagged
# 14 nets that the start's wires hold clean, a clock net among them, and put
# jumpers into all of them (runs/008-eco1.rst).

# FILL
# Each filler of the start comes back where no new cell stands, so that fill
# changes only under the new cells and in the gaps they leave.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set removed_fill {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach inst $added {
    if {[overlaps [$inst getBBox] $x $y $x1 $y1]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
}
puts "fillers under new cells: [llength $removed_fill] ([join $removed_fill {, }])"
filler_placement $fill_masters
global_connect
check_placement
set_thread_count 8
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/eco1_antenna.rpt
tool_hook route_checks $reports/eco1_drc_check.rpt
global_connect
report_design_area

save_stage 5_route

# TIMING AFTER THE CHANGE
# The flow's nominal extraction, scaled for the corners as the finish stage does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/eco1_nominal.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco1_nominal.spef
}
report_enable_paths "ECO 1, nominal RC"
