source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(FLOW_ECO_START)/6_final.odb

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Every cell with its master and place, to show at the end that no base layer changed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]

# HELD LAYERS
# A change list may hold masks (hold LAYER ...): a touched net then may have
# no wire on them before or after, and the routing runs apart, in a session
# that holds every other net (flow/metal_route.tcl).
set held {}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc on_held_layers {net} {
  foreach layer [wire_layers $net] {
    if {[lsearch -exact $::held $layer] >= 0} {
      return 1
    }
  }
  return 0
}

# SPARES
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc island_of {inst} {
  regexp {^(spare_i\d+)_} [$inst getName] -> island
  return $island
}

# A spare is free while its output is open and every input is on a tie net of its own island.
proc is_free {inst} {
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "[island_of $inst]_*" [$net getName]]} {
      return 0
    }
    if {[on_held_layers $net]} {
      return 0
    }
  }
  # With held layers a later change must still find a tie of each polarity in
  # the island whose wire is on free layers.
  if {[llength $::held]} {
    foreach polarity {hi lo} {
      set found 0
      foreach net [island_nets $inst] {
        if {[string match "[island_of $inst]_${polarity}_*" [$net getName]] && ![on_held_layers $net]} {
          set found 1
        }
      }
      if {!$found} {
        return 0
      }
    }
  }
  return 1
}

proc island_nets {inst} {
  set island [island_of $inst]
  if {![dict exists $::island_nets $island]} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[string match "${island}_*" [$net getName]]} {
        lappend nets $net
      }
    }
    dict set ::island_nets $island $nets
  }
  return [dict get $::island_nets $island]
}
set island_nets {}

proc centre_distance {inst x y} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc cell_centre {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc nearest_spare {kind x y} {
  set best NULL
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_i\\d+_${kind}_\\d+\$" [$inst getName]]} continue
    if {[lsearch -exact $::used $inst] >= 0 || [lsearch -exact $::unusable [$inst getName]] >= 0 || ![is_free $inst]} continue
    set distance [centre_distance $inst $x $y]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind"
  }
  return $best
}

# The island's tie net of a polarity with the fewest loads
proc tie_net {inst polarity} {
  set best NULL
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "[island_of $inst]_${polarity}_*" [$net getName]] || [on_held_layers $net]} continue
    if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
  if {$best eq "NULL" || [llength [$best getITerms]] > 8} {
    error "[island_of $inst] has no $polarity tie net with a load to spare"
  }
  return $best
}

# CHANGES
set labels {}
set used {}
set unusable {}
set used_rows {}
set touched {}
set edits 0
proc find_iterm {reference} {
  lassign [split $reference /] name pin
  if {[dict exists $::labels $name]} {
    set inst [dict get $::labels $name]
  } else {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc break_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend ::touched $net
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}

routing_layers
global_route -start_incremental
set file [open [lindex $::env(FLOW_ECO_INPUTS) 0]]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    hold {
      set held [lrange $fields 1 end]
      foreach layer $held {
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
          error "line $number: no layer $layer"
        }
      }
      puts "change $number: held layers $held"
    }
    unusable {
      lappend unusable {*}[lrange $fields 1 end]
    }
    spare {
      if {[llength $fields] == 4} {
        lassign $fields - kind reference label
        lassign [cell_centre $reference] x y
        set from "$reference at ([format %.1f $x], [format %.1f $y])"
      } else {
        lassign $fields - kind x y label
        set from "($x, $y)"
      }
      set inst [nearest_spare $kind $x $y]
      lappend used $inst
      dict set labels $label $inst
      set distance [format %.1f [centre_distance $inst $x $y]]
      lappend used_rows [list $label [$inst getName] $kind $distance $from]
      puts "change $number: $label is [$inst getName], $distance um from $from"
    }
    connect {
      lassign $fields - reference target
      set iterm [find_iterm $reference]
      set inst [$iterm getInst]
      if {$target eq "tie_high" || $target eq "tie_low"} {
        set net [tie_net $inst [expr {$target eq "tie_high" ? "hi" : "lo"}]]
      } elseif {[string first / $target] >= 0} {
        set source [find_iterm $target]
        set net [$source getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block metal_eco_$number]
          [$source getInst] setDoNotTouch 0
          $source connect $net
        }
      } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
          error "line $number: no net $target"
        }
      }
      break_pin $iterm
      $net setDoNotTouch 0
      $iterm connect $net
      lappend touched $net
      puts "change $number: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      incr edits
    }
    disconnect {
      set iterm [find_iterm [lindex $fields 1]]
      break_pin $iterm
      puts "change $number: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] open"
      incr edits
    }
    default {
      error "line $number: unknown change '[lindex $fields 0]'"
    }
  }
}
close $file
if {$edits == 0} {
  error "the change list makes no connection"
}

# Spares and their nets stay dont_touch for the next change.
foreach inst [$block getInsts] {
  if {[string match spare_i* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set touched [lsort -unique $touched]
set blocked {}
foreach net $touched {
  if {[on_held_layers $net]} {
    lappend blocked "[$net getName] ([wire_layers $net])"
  }
}
if {[llength $blocked]} {
  error "touched nets with wire on held layers: $blocked"
}
foreach net $touched {
  if {[string match spare_i* [$net getName]]} {
    $net setDoNotTouch 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/metal_eco_nets.rpt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
set file [open $reports/metal_eco_spares.rpt w]
foreach row $used_rows {
  lassign $row label name kind distance from
  puts $file "$label $name $kind $distance $from"
}
close $file

# With held layers the touched nets go to the routing session without wire.
if {[llength $held]} {
  set end_places [cell_places]
  if {$end_places ne $start_places} {
    error "base layers changed by the edits"
  }
  set file [open $reports/metal_eco_held.txt w]
  puts $file $held
  close $file
  write_db $::env(FLOW_DIR)/metal_eco_open.odb
  write_def $::env(FLOW_DIR)/metal_eco_open.def
  puts "metal-only change: [llength $touched] nets to route, layers $held held"
  exit
}

# INCREMENTAL ROUTE
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/metal_eco_antenna.rpt
tool_hook route_checks $reports/metal_eco_drc_check.rpt

# BASE LAYERS
# The change may not add, remove, move, turn or swap a cell, fill included.
set end_places [cell_places]
set changed {}
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    lappend changed $name
  }
}
if {[dict size $end_places] != [dict size $start_places] || [llength $changed]} {
  error "base layers changed: [dict size $start_places] cells before, [dict size $end_places] after,\
         [llength $changed] changed ([lrange $changed 0 9])"
}
puts "metal-only change: [llength $touched] nets rerouted, [dict size $end_places] cells unchanged"

save_stage 5_route
