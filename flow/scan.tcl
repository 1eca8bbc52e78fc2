# SCAN SETTINGS
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {dsp_clk {0 1 2 3 4 5 6} hclk {7}}   ;# clock port, chain numbers
set scan_async_ports {dsp_rst_n hresetn}
set scan_out_buffer sg13g2_buf_2
set scan_out_gate sg13g2_and2_1
set scan_band 30.0                                    ;# serpentine band height, um

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, keeping name, place and nets.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_net_of_port scan_en]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $::scan_twins $master_name]} {
      if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
        lappend left [$inst getName]
      }
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable
    $new setOrient $orient
    $new setLocation $x $y
    if {$status ne "NONE"} {
      $new setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $left]} {
    error "scan: flops or latches without a scan twin: [lrange $left 0 9]"
  }
}

# Driving pin of a net: an ITerm or a BTerm, or NULL.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp)_} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: its D comes straight from a flop of another
# clock, from a tie cell (reset synchronizer) or from an asynchronous port.
proc scan_is_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  if {[string match *dbBTerm* $driver]} {
    return [expr {[$driver getName] in $::scan_async_ports}]
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[dict exists $clock_of [$source getName]]} {
    return [expr {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
  }
  return 0
}

proc scan_drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {{x y} payload} along horizontal bands, alternating direction, from the south edge up.
proc scan_serpentine_points {items} {
  set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach item $items {
    lassign $item point payload
    lassign $point x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_serpentine {insts} {
  set items {}
  foreach inst $insts {
    lappend items [list [scan_center $inst] $inst]
  }
  return [scan_serpentine_points $items]
}

proc scan_q_net {inst index} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_link_$index]
    $q connect $net
  }
  return $net
}

# Stitch the chains by location and write their order.
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set clock_of [$inst getName] [scan_clock_of $inst]
    }
  }

  set by_clock {}
  foreach inst $flops {
    set clock [dict get $clock_of [$inst getName]]
    if {![dict exists $::scan_chains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend by_clock $clock $inst
  }

  set out [open $chain_file w]
  puts $out "chain\tposition\tclock\tinstance"
  set link 0
  dict for {clock chains} $::scan_chains {
    if {![dict exists $by_clock $clock]} {
      error "scan: no flop on $clock"
    }
    set ordered [scan_serpentine [dict get $by_clock $clock]]
    set total [llength $ordered]
    set count [llength $chains]
    set start 0
    foreach chain $chains {
      set length [expr {$total / $count + ($chain - [lindex $chains 0] < $total % $count ? 1 : 0)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # No chain may end on a synchronizer's first stage: move the nearest other flop to the end.
      set last [expr {[llength $members] - 1}]
      if {[scan_is_first_stage [lindex $members end] $clock_of]} {
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
          if {![scan_is_first_stage [lindex $members $i] $clock_of]} {
            set other [lindex $members $i]
            set members [lreplace $members $i $i]
            lappend members $other
            break
          }
        }
        if {[scan_is_first_stage [lindex $members end] $clock_of]} {
          error "scan: chain $chain can only end on a synchronizer"
        }
      }

      set previous [scan_net_of_port "scan_in\[$chain\]"]
      set position 0
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [scan_q_net $inst [incr link]]
        puts $out "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
        incr position
      }

      # scan_out is tied low in the RTL. A buffer at the port is kept and takes the
      # chain; a tie cell there is removed.
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set port_net [$bterm getNet]
      if {$port_net eq "NULL" || [llength [$port_net getBTerms]] > 1} {
        $bterm disconnect
        set port_net [odb::dbNet_create $block scan_out_$chain]
        $bterm connect $port_net
      }
      set buffer NULL
      foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set buffer $driver
        } else {
          $iterm disconnect
          scan_drop_if_unused $driver
        }
      }
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster $::scan_out_buffer] scan_out_buf_$chain]
        [$buffer findITerm X] connect $port_net
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 4000}]
        $buffer setPlacementStatus PLACED
      }
      # The interface keeps scan_out low in functional mode, so the chain's end
      # reaches the port through an AND gate with test_mode.
      set gate [odb::dbInst_create $block [$db findMaster $::scan_out_gate] scan_out_gate_$chain]
      set gated [odb::dbNet_create $block scan_out_gated_$chain]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [scan_net_of_port test_mode]
      [$gate findITerm X] connect $gated
      set buffer_box [$buffer getBBox]
      $gate setLocation [$buffer_box xMin] [$buffer_box yMin]
      $gate setPlacementStatus PLACED
      # Timing repair may remap the gate into other cells, which the floorplan
      # check's trace of the chain can't follow, so it is left untouched.
      $gate setDoNotTouch 1

      set old_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] connect $gated
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie_term [lindex [$old_net getITerms] 0]
        set tie [$tie_term getInst]
        $tie_term disconnect
        scan_drop_if_unused $tie
      }

      puts [format "scan: chain %d on %s, %d flops" $chain $clock [llength $members]]
    }
  }
  close $out
}

# Buffer tree for scan_en: groups of at most eight pins, nearest first, one
# buffer at the centre of each group, level by level up to the port. Upper
# levels drive long wires and get the larger buffer.
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_fanout 8

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [scan_net_of_port scan_en]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set level 0
  set count 0
  set names {}
  while {[llength $sinks] > $::scan_enable_fanout} {
    set master [[ord::get_db] findMaster [lindex $::scan_enable_buffers [expr {$level > 0}]]]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [scan_center [$iterm getInst]] $iterm]
    }
    set ordered [scan_serpentine_points $keyed]
    set next {}
    for {set start 0} {$start < [llength $ordered]} {incr start $::scan_enable_fanout} {
      set group [lrange $ordered $start [expr {$start + $::scan_enable_fanout - 1}]]
      set name scan_en_buf_${level}_[incr count]
      lappend names $name
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [scan_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $port_net
      lappend next [$buffer findITerm A]
    }
    set sinks $next
    incr level
  }

  # Placement with timing removes and rebuilds buffers it did not insert itself,
  # which turned this tree into a chain of 24 buffers; dont_touch keeps it.
  foreach name $names {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_out]
  }
  puts "scan: scan_en tree of $level levels, $count buffers"
}
