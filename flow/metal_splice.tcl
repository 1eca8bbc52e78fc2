source [file dirname [info script]]/setup.tcl

# The touched nets' wires from the scratch routing session go into the edited
# database, whose other wires are the start's own.
read_libraries
read_db $::env(FLOW_DIR)/metal_eco_open.odb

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

# ROUTED NETS OF THE SCRATCH DEF
set file [open $::env(FLOW_DIR)/metal_route.def]
set text [read $file]
close $file
if {![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets_text]} {
  error "metal_route.def has no NETS section"
}
set statements {}
foreach statement [split $nets_text ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[llength $words] == 0} continue
  if {[lindex $words 0] ne "-"} {
    error "unparsed net statement: [lrange $words 0 5]"
  }
  dict set statements [lindex $words 1] $words
}

proc layer_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "no routing layer $name"
  }
  return $layer
}

# Path, point, via and patch of a ROUTED statement, written as the DEF reader would
proc encode_routing {net words} {
  set start [lsearch -exact $words ROUTED]
  if {$start < 0 || [lindex $words [expr {$start - 1}]] ne "+"} {
    error "[$net getName] has no routing in metal_route.def"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index [expr {$start + 1}]
  set count [llength $words]
  $encoder newPath [layer_of [lindex $words $index]] ROUTED
  incr index
  set x {}
  set y {}
  while {$index < $count} {
    set word [lindex $words $index]
    switch -regexp -- $word {
      {^\($} {
        set close [lsearch -exact -start $index $words ")"]
        set point [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
        if {[llength $point] != 2} {
          error "[$net getName]: point ($point) is not x y"
        }
        lassign $point px py
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        $encoder addPoint $x $y
        set index [expr {$close + 1}]
      }
      {^RECT$} {
        lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        if {[lindex $words [expr {$index + 1}]] ne "(" || [lindex $words [expr {$index + 6}]] ne ")"} {
          error "[$net getName]: unparsed RECT"
        }
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      }
      {^NEW$} {
        $encoder newPath [layer_of [lindex $words [expr {$index + 1}]]] ROUTED
        incr index 2
      }
      {^\+$} {
        break
      }
      default {
        set via [[ord::get_db_tech] findVia $word]
        if {$via eq "NULL"} {
          error "[$net getName]: unparsed word $word"
        }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
}

proc wire_layers {net} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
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

# SPLICE
set report [open $reports/metal_splice.rpt w]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $statements $name]} {
    error "touched net $name is missing from the database or from metal_route.def"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name already has wire"
  }
  encode_routing $net [dict get $statements $name]
  set layers [wire_layers $net]
  foreach layer $layers {
    if {[lsearch -exact $held $layer] >= 0} {
      error "touched net $name has wire on held layer $layer"
    }
  }
  puts $report "$name [format %.1f [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]] um $layers"
}
close $report
puts "metal splice: [llength $touched] nets spliced, none on $held"

# CHECKS
check_antennas -report_file $reports/metal_eco_antenna.rpt
tool_hook route_checks $reports/metal_eco_drc_check.rpt

save_stage 5_route
