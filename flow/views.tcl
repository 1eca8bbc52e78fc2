source [file dirname [info script]]/setup.tcl

# FLOW_VIEW is abstract (LEF and constraints) or one corner: slow, typ or fast.
# Each corner runs in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output and hides hold at the top.
set view $::env(FLOW_VIEW)
set final $::env(FLOW_DIR)/6_final
set views $::env(FLOW_DIR)/views
file mkdir $views
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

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
set out [open $views/txdfe_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $views/txdfe_views.sdc
wire_values

if {$view eq "abstract"} {

  # ABSTRACT AND CONSTRAINTS
  # The writer blocks each layer over the whole die, the notch too, which belongs
  # to the AFE interface: the obstructions are cut back to the block's own L.
  source $::env(FLOW_GEOMETRY)
  write_abstract_lef -bloat_occupied_layers $views/txdfe_die.lef
  lassign $fp_notch notch_x0 notch_y0 notch_x1 notch_y1
  set in [open $views/txdfe_die.lef]
  set out [open $views/txdfe.lef w]
  set inside_obs 0
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    } elseif {$inside_obs && [regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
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
  file delete $views/txdfe_die.lef
  puts "abstract: $cut obstructions cut back to the notch edges"
  read_spef $final.slow.spef
  write_sdc $views/txdfe.sdc

} else {

  # TIMING MODEL
  read_spef $final.$view.spef
  report_corner_slacks $view
  write_timing_model -library_name txdfe_[dict get $corner_names $view] \
    $views/txdfe_[dict get $corner_names $view].lib

}
