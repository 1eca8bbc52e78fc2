# Placement plan: units held where the data flow puts them. The boxes are taken
# from the floorplan's geometry, and each unit's cells are found by name and by
# the logic that serves them alone, so the plan follows the outline it is given.
source $::env(FLOW_GEOMETRY)

# SETTINGS
set engine_fill 0.50                  ;# share of the engine's box that its cells take
set mouth_depth 40                    ;# um into channel 2 from its open end
set sample_side 40                    ;# um, side of the drain's read samples' box

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc cell_area {cells} {
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
  }
  return $area
}

# Named cells of a unit (glob patterns)
proc named_cells {patterns} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "placement plan: no cell matches $patterns"
  }
  return $cells
}

# A unit's named cells and the unnamed logic whose every load is one of them,
# followed back from the unit's inputs. Scan inputs are not loads.
proc unit_logic {patterns} {
  set members [dict create]
  foreach inst [named_cells $patterns] {
    dict set members [$inst getName] $inst
  }
  set queue [dict values $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set name [$driver getName]
        if {[dict exists $members $name] || [string first . $name] >= 0} continue
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
        if {[serves_only $driver $members]} {
          dict set members $name $driver
          lappend queue $driver
        }
      }
    }
  }
  return [dict values $members]
}

proc serves_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} continue
      if {[[$load getMTerm] getName] in {SCD SCE}} continue
      if {![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A unit's named cells and the unnamed logic that they alone drive: cells whose
# every input comes from the unit or a tie, followed forward from its outputs.
proc unit_fanout {patterns} {
  set members [dict create]
  foreach inst [named_cells $patterns] {
    dict set members [$inst getName] $inst
  }
  set queue [dict values $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set reader [$load getInst]
        set name [$reader getName]
        if {[dict exists $members $name] || [string first . $name] >= 0} continue
        if {[[$reader getMaster] isSequential] || [[$reader getMaster] isBlock]} continue
        if {[driven_only $reader $members]} {
          dict set members $name $reader
          lappend queue $reader
        }
      }
    }
  }
  return [dict values $members]
}

proc driven_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      if {![dict exists $members [$driver getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Region of a unit: its cells are held inside the box, and global placement
# keeps other cells out of it.
proc hold_cells {name box cells} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "placement plan: %s holds %d cells (%.0f um2) in x %.1f to %.1f, y %.1f to %.1f um" \
          $name [llength $cells] [cell_area $cells] $x0 $x1 $y0 $y1]
}

# The regions hold only the cells that exist now, so they are lifted once
# global placement is done, before buffering and legalization.
proc lift_placement_plan {} {
  foreach region [$::block getRegions] {
    set name [$region getName]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "placement plan: $name lifted"
  }
}

# Cells added after the plan was drawn, such as the scan enable's buffers,
# join a region when every load of theirs is already in it.
proc join_placement_plan {} {
  foreach group [$::block getGroups] {
    set members [dict create]
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    set joined 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} continue
            incr loads
            if {![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {$inside && $loads > 0} {
          $group addInst $inst
          dict set members [$inst getName] 1
          incr joined
          set changed 1
        }
      }
    }
    puts "placement plan: $joined added cells join [$group getName]"
  }
}

# CHANNELS
# The west channel opens to the east and the east one to the west; the central
# column lies between their open ends.
lassign [lindex $fp_channels 0] west_x0 west_y0 west_x1 west_y1
lassign [lindex $fp_channels 1] east_x0 east_y0 east_x1 east_y1
if {$west_x0 > 1.0 || $east_x0 <= $west_x1} {
  error "placement plan: expected a west and an east channel, got $fp_channels"
}

# CLIP ENGINE
# The engine reads samples from all three buffers and writes corrections to
# all three, so it is held in the central column between the channels' open
# ends, along the south edge where channel 2 opens, and out of both channels.
# Its read sample register, the engine's input, goes with it, but not the
# lane multiplexers ahead of it, which stay by their SRAMs' read registers so
# that lanes of 16 bits cross the die rather than words of 64. Its cells take
# half of the box, about the share of the rows that they had in 3.1's central
# column, so its wires keep the room they had there. The AHB-Lite registers
# stand above it, as in 3.0 and 3.1.
set engine [concat [unit_logic {u_engine.*}] [named_cells {u_buffer.engine_read_sample*}]]
set engine_top [expr {[lindex $fp_die 1] + [cell_area $engine] / $engine_fill / ($east_x0 - $west_x1)}]
hold_cells engine [list $west_x1 [lindex $fp_die 1] $east_x0 $engine_top] $engine

# DRAIN'S READ SAMPLES
# The drain's read sample register takes a 16-bit lane from any of the three
# SRAMs in one cycle. It is held at channel 1's open end, where SRAM 0's and
# 1's lanes leave the channel and SRAM 2's come in, as 3.0 and 3.1 had it, and
# not at the drain's west end, which would add half a die to SRAM 2's path.
set sample_y [expr {($west_y0 + $west_y1) / 2.0}]
hold_cells drain_samples [list $west_x1 [expr {$sample_y - $sample_side / 2.0}] [expr {$west_x1 + $sample_side}] \
  [expr {$sample_y + $sample_side / 2.0}]] [named_cells {u_buffer.drain_read_sample*}]

# BUFFER 2
# SRAM 2's wrapper and port sequencer, with the lane selects and multiplexers
# that they alone drive, are held in channel 2 past its mouth, by the SRAM's
# pins, as buffers 0 and 1 stand in channel 1. Global placement keeps other
# cells out of the box: channel 2 is open only at its mouth, so any other
# logic there would add nets across it. The wrapper's input multiplexers stay
# outside, where fewer nets cross the mouth.
hold_cells buffer_2 [list [expr {$east_x0 + $mouth_depth}] $east_y0 $east_x1 $east_y1] \
  [unit_fanout {u_buffer.u_sram_2.* u_buffer.u_port_2.*}]

# CHANNEL 2'S MOUTH
# Every net between the central column and channel 2 crosses the mouth, and
# the channel is only 142 um high there, so no cells are placed in its first
# 40 um, where the mouth report measures.
create_blockage -region [list $east_x0 $east_y0 [expr {$east_x0 + $mouth_depth}] $east_y1]
puts "placement plan: no cells in channel 2's mouth over $mouth_depth um"
