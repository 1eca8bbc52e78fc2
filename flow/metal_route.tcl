source [file dirname [info script]]/setup.tcl

# A scratch session for a metal-only change with held layers. It reads the
# edited layout from DEF, since such a session has been seen to crash on the
# routed database, and makes every net but the touched ones special, with its
# wire kept as special shapes, so that the router moves none of them.
read_libraries
read_def $::env(FLOW_DIR)/metal_eco_open.def

set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_words {path} {
  set file [open $path]
  set words [regexp -all -inline {\S+} [read $file]]
  close $file
  return $words
}
set touched [read_words $reports/metal_eco_nets.rpt]
set held [read_words $reports/metal_eco_held.txt]

# HOLD EVERY OTHER NET
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the edited layout"
  }
  dict set routed $name 1
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "metal route: [llength $held_nets] nets held, [llength $touched] to route"

# ROUTE
# Only the layers below the held ones carry the new wire.
set free {}
set above_held 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[lsearch -exact $held [$layer getName]] >= 0} {
    set above_held 1
  } elseif {$above_held} {
    error "[$layer getName] is free above a held layer"
  } else {
    lappend free [$layer getName]
  }
}
set top [lindex $free end]
# With Metal2 the highest free layer, Metal1 carries the crossing direction.
# Its gcells then count few free tracks, and the detailed route and the
# checks after the splice judge the result.
if {$top eq "Metal2"} {
  set_routing_layers -signal Metal1-Metal2 -clock Metal1-Metal2
  global_route -guide_file $reports/metal_route.guide -allow_congestion
} else {
  set_routing_layers -signal Metal2-$top -clock Metal2-$top
  global_route -guide_file $reports/metal_route.guide
}
set_thread_count 8
detailed_route -top_routing_layer $top -output_drc $reports/metal_route_drc.rpt -verbose 1
set_thread_count 4

# The held nets' shapes are dropped before the DEF is written, since DEF can't
# carry every patch as special wire; only the routed nets are read from it.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(FLOW_DIR)/metal_route.def
