# The worst setup paths of one mode and corner with the place of each cell on
# them, for reading where a path runs on the layout. Inputs from the
# environment: PLACES_DB, PLACES_LIBERTY, PLACES_SDC, PLACES_SPEF (optional:
# placement estimates and ideal clocks without it), PLACES_MODE, PLACES_COUNT,
# PLACES_DETAIL (optional: the number of paths printed stage by stage) and
# PLACES_FROM (optional: start registers, a cell pattern).
proc cannot {message} {
  puts "path places: cannot report: $message"
  exit 2
}
foreach name {PLACES_DB PLACES_LIBERTY PLACES_SDC PLACES_MODE PLACES_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot "$name is not set"
  }
}
read_db $::env(PLACES_DB)
foreach liberty $::env(PLACES_LIBERTY) {
  read_liberty $liberty
}
if {[info exists ::env(PLACES_SPEF)] && $::env(PLACES_SPEF) ne ""} {
  read_spef $::env(PLACES_SPEF)
}
set ::env(SIGNOFF_MODE) $::env(PLACES_MODE)
# Ahead of the clock tree the constraints keep ideal clocks
set ::clock_tree_built [expr {[info exists ::env(PLACES_SPEF)] && $::env(PLACES_SPEF) ne ""}]
read_sdc $::env(PLACES_SDC)
if {![info exists ::env(PLACES_SPEF)] || $::env(PLACES_SPEF) eq ""} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_of {pin} {
  set inst [get_property $pin instance]
  if {$inst eq ""} {
    return "port"
  }
  set db [$::block findInst [get_full_name $inst]]
  if {$db eq "NULL"} {
    return "?"
  }
  lassign [$db getLocation] x y
  return [format "(%.0f, %.0f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set from {}
if {[info exists ::env(PLACES_FROM)] && $::env(PLACES_FROM) ne ""} {
  set from [list -from [get_cells $::env(PLACES_FROM)]]
}
set paths [find_timing_paths -path_delay max {*}$from -group_path_count $::env(PLACES_COUNT) -endpoint_path_count 1 \
             -sort_by_slack]
if {[llength $paths] == 0} {
  cannot "no setup path"
}
set rank 0
foreach path $paths {
  incr rank
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "path %2d  slack %7.3f  %s %s -> %s %s" $rank [get_property $path slack] \
          [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
  set previous ""
  set length 0
  set worst_stage 0
  set worst_pin ""
  set last_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_property $pin instance]
    if {$inst ne ""} {
      set db [$block findInst [get_full_name $inst]]
      if {$db ne "NULL"} {
        lassign [$db getLocation] x y
        if {$previous ne ""} {
          lassign $previous px py
          set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
      }
    }
    if {$last_arrival ne "" && $arrival - $last_arrival > $worst_stage} {
      set worst_stage [expr {$arrival - $last_arrival}]
      set worst_pin [get_full_name $pin]
    }
    set last_arrival $arrival
  }
  if {[info exists ::env(PLACES_DETAIL)] && $rank <= $::env(PLACES_DETAIL)} {
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set step [expr {$last eq "" ? 0 : $arrival - $last}]
      set last $arrival
      set net [get_nets -quiet -of_objects $pin]
      set fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      puts [format "           %7.3f %7.3f  %-60s %-14s fanout %3d" $step $arrival [get_full_name $pin] [place_of $pin] $fanout]
    }
  }
  puts [format "         cell to cell %.0f um, longest step %.3f ns at %s %s" [expr {$length / double($dbu)}] \
          $worst_stage $worst_pin [place_of [get_pins $worst_pin]]]
}
