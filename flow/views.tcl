source [file dirname [info script]]/setup.tcl

# FLOW_VIEW is abstract (LEF and constraints) or one corner: slow, typ or fast.
# Each corner runs in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output and hides hold at the top.
set view $::env(FLOW_VIEW)
set final $::env(FLOW_DIR)/6_final
set views $::env(FLOW_DIR)/views

# Sources that the headers name. Releases 1.0 to 2.0 name build/flow and
# constraints/txdfe.sdc whichever build wrote them, and keep those bytes.
set header_db build/flow/6_final.odb
if {[info exists ::env(FLOW_VIEW_DB)]} {
  set header_db $::env(FLOW_VIEW_DB)
}
set header_sdc constraints/txdfe.sdc
if {[info exists ::env(FLOW_VIEW_SDC)]} {
  set header_sdc $::env(FLOW_VIEW_SDC)
}
file mkdir $views
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

# The committed views carry a first line of our own in place of the writer's
proc set_view_header {path header} {
  set in [open $path]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set kept {}
  foreach line $lines {
    if {[llength $kept] < 3 && [tool_hook is_writer_line $line] == 1} {
      continue
    }
    lappend kept $line
  }
  set out [open $path w]
  puts $out $header
  puts $out [join $kept "\n"]
  close $out
}

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
if {$view eq "abstract"} {
  set libs $slow_libs
} elseif {[dict exists $corner_libs $view]} {
  set libs [dict get $corner_libs $view]
} else {
  error "FLOW_VIEW: unknown view $view"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The port drivers are left out: a driving cell would go into every arc of the
# model and count twice once the top drives the pins itself.
set in [open $::env(FLOW_SDC)]
set text [read $in]
close $in
set out [open $views/txdfe_views_$view.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $views/txdfe_views_$view.sdc
wire_values

if {$view eq "abstract"} {

  # ABSTRACT AND CONSTRAINTS
  # The writer blocks each layer over the whole die, the notch too, which belongs
  # to the AFE interface: the obstructions are cut back to the block's own L.
  # SIZE stays the full rectangle, so the L is also given on the technology's
  # overlap layer, which placers take as the outline of a rectilinear block.
  source $::env(FLOW_GEOMETRY)
  write_abstract_lef -bloat_occupied_layers $views/txdfe_die.lef
  lassign $fp_die die_x0 die_y0 die_x1 die_y1
  lassign $fp_notch notch_x0 notch_y0 notch_x1 notch_y1
  if {$notch_x1 != $die_x1 || $notch_y1 != $die_y1} {
    error "abstract: the notch $fp_notch does not take the northeast corner of the die $fp_die"
  }
  set overlap_layer {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
      set overlap_layer [$layer getName]
      break
    }
  }
  if {$overlap_layer eq ""} {
    error "abstract: the technology LEF has no layer of type OVERLAP"
  }
  set outline [list \
    [list $die_x0 $die_y0 $die_x1 $notch_y0] \
    [list $die_x0 $notch_y0 $notch_x0 $die_y1]]

  set in [open $views/txdfe_die.lef]
  set out [open $views/txdfe.lef w]
  set inside_obs 0
  set cut 0
  set outline_written 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    } elseif {$inside_obs && [regexp {^(\s*)END\s*$} $line -> indent]} {
      set inside_obs 0
      puts $out "${indent}  LAYER $overlap_layer ;"
      foreach rect $outline {
        puts $out "${indent}   RECT  [join $rect { }] ;"
      }
      set outline_written 1
    }
    if {!$inside_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      puts $out $line
      continue
    }
    if {$x1 <= $notch_x0 || $y1 <= $notch_y0 || $x0 >= $notch_x1 || $y0 >= $notch_y1} {
      puts $out $line
      continue
    }
    incr cut
    set pieces {}
    if {$y0 < $notch_y0} { lappend pieces [list $x0 $y0 $x1 $notch_y0] }
    if {$y1 > $notch_y1} { lappend pieces [list $x0 $notch_y1 $x1 $y1] }
    set low [expr {max($y0, $notch_y0)}]
    set high [expr {min($y1, $notch_y1)}]
    if {$x0 < $notch_x0} { lappend pieces [list $x0 $low $notch_x0 $high] }
    if {$x1 > $notch_x1} { lappend pieces [list $notch_x1 $low $x1 $high] }
    foreach piece $pieces {
      puts $out "${indent}RECT  [join $piece { }] ;"
    }
  }
  close $in
  close $out
  if {!$outline_written} {
    error "abstract: the written LEF has no OBS section to take the $overlap_layer outline"
  }
  file delete $views/txdfe_die.lef
  puts "abstract: $cut obstructions cut back to the notch edges, outline on $overlap_layer"
  set_view_header $views/txdfe.lef \
    "# Written by make views from the final layout ($header_db); do not edit."

  read_spef $final.slow.spef
  write_sdc $views/txdfe.sdc
  set_view_header $views/txdfe.sdc \
    "# Written by make views from $header_sdc (functional mode, port drivers left out) on the final layout; do not edit."

} else {

  # TIMING MODEL
  read_spef $final.$view.spef
  report_corner_slacks $view
  set corner [dict get $corner_names $view]
  write_timing_model -library_name txdfe_$corner $views/txdfe_$corner.lib
  set_view_header $views/txdfe_$corner.lib \
    "/* Written by make views from the final layout ($header_db) and its $view parasitics; do not edit. */"

}
