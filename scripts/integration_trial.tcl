foreach lef $::env(TRIAL_LEF) {
  read_lef $lef
}
source $::env(TRIAL_GEOMETRY)
set block_name $::env(TRIAL_BLOCK)
set out_dir $::env(TRIAL_OUT)
file mkdir $out_dir
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_text {x0 y0 x1 y1} {
  return "([microns $x0] [microns $y0] [microns $x1] [microns $y1])"
}

set findings {}
proc finding {text} {
  lappend ::findings $text
  puts "finding: $text"
}

# AFE PLACEHOLDER
lassign $fp_notch notch_x0 notch_y0 notch_x1 notch_y1
set placeholder afe_placeholder
set file [open $out_dir/$placeholder.lef w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file ""
puts $file "MACRO $placeholder"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE [microns [expr {[to_dbu $notch_x1] - [to_dbu $notch_x0]}]] BY [microns [expr {[to_dbu $notch_y1] - [to_dbu $notch_y0]}]] ;"
puts $file "END $placeholder"
puts $file ""
puts $file "END LIBRARY"
close $file

read_lef $::env(TRIAL_ABSTRACT)
read_lef $out_dir/$placeholder.lef
read_liberty $::env(TRIAL_LIBERTY)

# TRIAL TOP
set file [open $out_dir/integration_trial.v w]
puts $file "module integration_trial ();"
puts $file "  $block_name u_block ();"
puts $file "  $placeholder u_afe ();"
puts $file "endmodule"
close $file
read_verilog $out_dir/integration_trial.v
link_design integration_trial

# DIE AND PLACEMENT
# The block sits at the origin and the placeholder exactly in the notch.
set db [ord::get_db]
set block_master [$db findMaster $block_name]
set die_x1 [expr {max([$block_master getWidth], [to_dbu $notch_x1])}]
set die_y1 [expr {max([$block_master getHeight], [to_dbu $notch_y1])}]
initialize_floorplan -die_area [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list 0 0 [microns $die_x1] [microns $die_y1]]
place_inst -name u_block -location {0 0} -status FIRM
place_inst -name u_afe -location [list $notch_x0 $notch_y0] -status FIRM

set top [ord::get_db_block]
set block_inst [$top findInst u_block]
set afe_inst [$top findInst u_afe]
foreach {inst x y} [list $block_inst 0 0 $afe_inst [to_dbu $notch_x0] [to_dbu $notch_y0]] {
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne "R0"} {
    finding "[$inst getName] is at ([microns $at_x] [microns $at_y]) [$inst getOrient], not ([microns $x] [microns $y]) R0"
  }
}

# OUTLINES
# A macro's outline is its OVERLAP geometry where the LEF gives one, else its SIZE box.
proc outline {inst} {
  lassign [$inst getLocation] at_x at_y
  set rects {}
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
      lappend rects [list [expr {[$box xMin] + $at_x}] [expr {[$box yMin] + $at_y}] \
                          [expr {[$box xMax] + $at_x}] [expr {[$box yMax] + $at_y}]]
    }
  }
  if {[llength $rects]} {
    return [list OVERLAP $rects]
  }
  set box [$inst getBBox]
  return [list SIZE [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
}

proc common {first second} {
  lassign $first a_x0 a_y0 a_x1 a_y1
  lassign $second b_x0 b_y0 b_x1 b_y1
  set x0 [expr {max($a_x0, $b_x0)}]
  set y0 [expr {max($a_y0, $b_y0)}]
  set x1 [expr {min($a_x1, $b_x1)}]
  set y1 [expr {min($a_y1, $b_y1)}]
  if {$x0 < $x1 && $y0 < $y1} {
    return [list $x0 $y0 $x1 $y1]
  }
  return {}
}

lassign [outline $block_inst] block_kind block_rects
lassign [outline $afe_inst] afe_kind afe_rects
puts "outline u_block ($block_name): $block_kind, [llength $block_rects] rectangles"
puts "outline u_afe ($placeholder): $afe_kind, [llength $afe_rects] rectangles"
foreach block_rect $block_rects {
  foreach afe_rect $afe_rects {
    set shared [common $block_rect $afe_rect]
    if {$shared ne ""} {
      finding "overlap: u_block ($block_kind) and u_afe ($afe_kind) share [rect_text {*}$shared]"
    }
  }
}

# BLOCK SHAPES IN THE NOTCH
set notch [list [to_dbu $notch_x0] [to_dbu $notch_y0] [to_dbu $notch_x1] [to_dbu $notch_y1]]
foreach box [$block_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} continue
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  set shared [common [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]
  if {$shared ne ""} {
    finding "notch: obstruction on $name at [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] inside the notch"
  }
}
foreach mterm [$block_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      set shared [common [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]
      if {$shared ne ""} {
        finding "notch: pin [$mterm getName] on $name at [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] inside the notch"
      }
    }
  }
}

# PIN EDGES
# The edge of each interface, as the specification's floorplan gives it
proc expected_edge {name} {
  if {[regexp {^afe_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit < 32 ? "notch_west" : "notch_south"}]
  }
  switch -glob -- $name {
    afe_valid { return notch_west }
    ifft_* - dsp_clk - dsp_rst_n { return west }
    ahb_* - irq - hclk - hresetn - test_mode - scan_* { return south }
  }
  return {}
}

set width [$block_master getWidth]
set height [$block_master getHeight]
lassign $notch inner_x inner_y
proc shape_edges {box} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box xMax] == $::width} { lappend edges east }
  if {[$box yMax] == $::height} { lappend edges north }
  if {[$box xMax] == $::inner_x && [$box yMin] >= $::inner_y} { lappend edges notch_west }
  if {[$box yMax] == $::inner_y && [$box xMin] >= $::inner_x} { lappend edges notch_south }
  return $edges
}

set checked 0
foreach mterm [$block_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set expected [expected_edge $name]
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend edges {*}[shape_edges $box]
    }
  }
  set edges [lsort -unique $edges]
  set found [expr {[llength $edges] ? [join $edges {, }] : "none"}]
  if {$expected eq ""} {
    finding "edge: pin $name has no edge in the specification (found: $found)"
  } elseif {$expected ni $edges} {
    finding "edge: pin $name is not on the $expected edge (found: $found)"
  }
  incr checked
}
puts "edges: $checked signal pins checked"

# ABSTRACT AGAINST LIBERTY
set lef_pins {}
foreach mterm [$block_master getMTerms] {
  dict set lef_pins [$mterm getName] 1
}
set liberty_pins {}
set cell [sta::find_liberty_cell $block_name]
if {$cell eq "NULL" || $cell eq ""} {
  finding "liberty: no cell $block_name in $::env(TRIAL_LIBERTY)"
} else {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set liberty_pins [get_full_name [$members next]] 1
      }
      $members finish
    } else {
      dict set liberty_pins [get_full_name $port] 1
    }
  }
  $ports finish
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $liberty_pins $name]} {
    finding "liberty: pin $name is in the abstract but not in the Liberty"
  }
}
foreach name [lsort -dictionary [dict keys $liberty_pins]] {
  if {![dict exists $lef_pins $name]} {
    finding "liberty: pin $name is in the Liberty but not in the abstract"
  }
}
puts "pins: [dict size $lef_pins] in the abstract, [dict size $liberty_pins] in the Liberty"

write_def $out_dir/integration_trial.def

if {[llength $findings]} {
  puts "integration trial: failed, [llength $findings] findings"
  exit 1
}
puts "integration trial: passed"
