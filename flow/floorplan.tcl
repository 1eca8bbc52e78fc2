source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source $::env(FLOW_GEOMETRY)

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design txdfe
bar_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# OUTLINE AND ROWS
initialize_floorplan -die_area $fp_die -core_area $fp_core -site CoreSite

set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach piece $fp_rows {
  lassign $piece index x y sites
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_${index}_[dbu $x] $site [dbu $x] [dbu $y] $orient HORIZONTAL $sites [$site getWidth]
}

# The kit's tracks miss the cell pins. These follow the site grid, 0.48 um in x and
# 0.42 um in y on every signal layer, and route faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 3.28 -x_offset 1.64 -y_pitch 3.28 -y_offset 1.64

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fp_sram_master} {
    lappend srams $inst
  }
}
proc sram_index {inst} {
  if {![regexp {u_sram_(\d+)} [$inst getName] -> index]} {
    error "SRAM [$inst getName] has no u_sram_N in its name"
  }
  return $index
}
set srams [lsort -command {apply {{a b} {expr {[sram_index $a] - [sram_index $b]}}}} $srams]
if {[llength $srams] != [llength $fp_macros]} {
  error "found [llength $srams] SRAMs, the floorplan places [llength $fp_macros]"
}
foreach inst $srams spot $fp_macros {
  lassign $spot index x y orient
  if {[sram_index $inst] != $index} {
    error "SRAM [$inst getName] where u_sram_$index was expected"
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "sram%d %-40s %s at %.3f %.3f" $index [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# KEEP-OUTS
# Halo rings and the gaps beside the SRAMs hold no cells; the notch holds none either.
foreach rect [concat $fp_keepouts [list $fp_notch]] {
  create_blockage -region $rect
}

# No wire of the block on any layer it uses in the notch
lassign $fp_notch_blockage x0 y0 x1 y1
foreach name $fp_notch_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# PINS
proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}
proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {
    lassign [port_order $a] bus_a bit_a
    lassign [port_order $b] bus_b bit_b
    if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

set afe_low {}
set afe_high {}
foreach name [ports_like {afe_data*}] {
  lassign [port_order $name] bus bit
  if {$bit < 32} { lappend afe_low $name } else { lappend afe_high $name }
}
set pin_groups [dict create \
  ifft [concat [ports_like {ifft_tdata*}] [ports_like {ifft_tvalid ifft_tuser ifft_tready}] [ports_like {dsp_clk dsp_rst_n}]] \
  ahb [concat [ports_like {hclk hresetn}] [ports_like {ahb_*}] [ports_like {irq}] \
         [ports_like {test_mode scan_en}] [ports_like {scan_in* scan_out*}]] \
  afe_low [concat $afe_low [ports_like {afe_valid}]] \
  afe_high $afe_high]

set placed 0
dict for {group names} $pin_groups {
  lassign [dict get $fp_pins $group] edge layer span
  lassign $span x0 y0 x1 y1
  set count [llength $names]
  set step [expr {(($x1 - $x0) + ($y1 - $y0)) / double($count)}]
  # Pins go on tracks: Metal3 every 0.42 um in y, Metal4 every 0.48 um in x.
  set pitch [expr {$layer eq "Metal3" ? 0.42 : 0.48}]
  set i 0
  foreach name $names {
    set along [expr {$step * ($i + 0.5)}]
    switch $edge {
      west        { set x 0.5;            set y [expr {$y0 + $along}] }
      notch_west  { set x [expr {$x0 - 0.5}]; set y [expr {$y0 + $along}] }
      south       { set x [expr {$x0 + $along}]; set y 0.5 }
      notch_south { set x [expr {$x0 + $along}]; set y [expr {$y0 - 0.5}] }
    }
    if {$layer eq "Metal3"} {
      set y [expr {round($y / $pitch) * $pitch}]
      set size {1.0 0.2}
    } else {
      set x [expr {round($x / $pitch) * $pitch}]
      set size {0.2 1.0}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr i
    incr placed
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports with no place: $unplaced"
}
puts "placed $placed pins"

# SCAN FLOPS
# Swapped before the grid is built, so that global_connect reaches the new cells.
scan_swap

# POWER GRID
source [file dirname [info script]]/pdn.tcl

report_design_area
save_stage 1_floorplan
