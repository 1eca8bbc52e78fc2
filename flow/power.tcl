source [file dirname [info script]]/setup.tcl

set database $::env(FLOW_POWER_DB)
set saif $::env(FLOW_POWER_SAIF)
set out $::env(FLOW_POWER_OUT)
set scope [expr {[info exists ::env(FLOW_POWER_SCOPE)] ? $::env(FLOW_POWER_SCOPE) : "txdfe_tb/dut"}]
set min_annotated [expr {[info exists ::env(FLOW_POWER_MIN_ANNOTATED)] ? $::env(FLOW_POWER_MIN_ANNOTATED) : 90}]
file mkdir $out

# TYPICAL CORNER
# Power is estimated at the typical corner, with the Liberty that sign-off reads for power.
foreach lib $typ_libs {
  read_liberty $lib
}

# A DEF serves OpenROAD builds that can't read the layout tool's .odb files.
if {[file extension $database] eq ".def"} {
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# FUNCTIONAL MODE
# Stage numbers follow the flow (2_place, 4_cts), and from the clock tree on
# the SDC propagates the clocks.
if {![regexp {^(\d+)_} [file tail $database] -> stage]} {
  error "power: no stage number in [file tail $database]"
}
set ::clock_tree_built [expr {$stage >= 4}]
set ::env(SIGNOFF_MODE) func
timing_setup

# PARASITICS
if {[grt::have_routes]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics

# ACTIVITY
read_saif -scope $scope $saif

# Every connected signal pin of a Liberty cell counts, and it is annotated when
# its activity was read from the file. Pins of the clock tree ahead of the clock
# gates take the clock's own activity whatever the file says, so they count as
# not annotated.
set pins 0
set annotated 0
set missing [open $out/unannotated.txt w]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      puts $missing [get_full_name $pin]
    }
  }
}
close $missing
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: %d of %d pins annotated from %s (%.1f%%), parasitics from %s" \
        $annotated $pins [file tail $saif] $share $parasitics]
if {$share < $min_annotated} {
  error [format "power: only %.1f%% of the pins annotated, %s%% needed; the rest are in %s" \
           $share $min_annotated $out/unannotated.txt]
}

# REPORTS
report_power -digits 4 > $out/power.rpt
report_power -digits 4

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$values] "\t"]
}
close $table
