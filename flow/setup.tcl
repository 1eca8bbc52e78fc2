# LIBRARIES
# The views are the open flow platform's copies of the kit's. Sign-off reads the
# same copies, and their technology LEF names other via rules than the kit's, so
# a DEF written with one can't be read with the other.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
if {[info exists ::env(FLOW_SRAM)] && $::env(FLOW_SRAM) ne ""} {
  set sram_master $::env(FLOW_SRAM)
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram_master}_slow_1p08V_125C.lib]

set_thread_count 4

# Corners for the clock tree, routing and the views
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${sram_master}_typ_1p20V_25C.lib]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc read_libraries {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Slow and fast corners in one session; define_corners must come before any Liberty.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Cells outside the approved list stay barred in every step that adds or resizes.
proc bar_cells {} {
  set names {}
  set file [open $::env(FLOW_DONT_USE)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names $line
    }
  }
  close $file
  set_dont_use $names
}

# Layer and wire RC from the kit's platform folder of the open flow.
proc wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Metal2 carries the SRAM pins and most cell access, so it gets the largest cut.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Shift and capture scenes beside func, from the same SDC; on a routed design
# each corner's scenes take the parasitics read under that corner's name.
proc test_mode_scenes {{parasitics {}}} {
  foreach mode {shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
    foreach corner {slow fast} {
      set spef {}
      if {[dict exists $parasitics $corner]} {
        set spef [list -spef [dict get $parasitics $corner]]
      }
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] {*}$spef
    }
  }
  set ::env(SIGNOFF_MODE) func
}

proc timing_setup {} {
  read_sdc $::env(FLOW_SDC)
  wire_values
}

proc report_corner_slacks {label} {
  foreach scene [get_scenes] {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts "$label: worst $side slack in [get_name $scene] $slack"
    }
  }
}

# TOOL HOOKS
# A layout tool's own commands and options stay with the tool: FLOW_HOOKS names a
# file of hook_NAME procs, and tool_hook returns what the hook gives, or nothing.
proc tool_hook {name args} {
  if {[llength [info procs ::hook_$name]]} {
    return [::hook_$name {*}$args]
  }
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Use of each layer in a 40 um window at the open end of every SRAM channel:
# the west channels open to the east, the east ones to the west. Channels go
# by fp_channel_names where the geometry names them, else by their number.
proc report_mouths {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set mouth_reports {}
  set index 0
  foreach box $::fp_channels {
    set name $index
    if {[info exists ::fp_channel_names]} {
      set name [lindex $::fp_channel_names $index]
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < 1.0} {
      set x0 [expr {$x1 - 40}]
    } else {
      set x1 [expr {$x0 + 40}]
    }
    set line "channel $name mouth"
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set usage 0
      set capacity 0
      for {set col 0} {$col < [llength $grid_x]} {incr col} {
        set gx [lindex $grid_x $col]
        if {$gx < $x0 * $dbu - 1 || $gx >= $x1 * $dbu} continue
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
          set gy [lindex $grid_y $row]
          if {$gy < $y0 * $dbu - 1 || $gy >= $y1 * $dbu} continue
          set usage [expr {$usage + [$grid getUsage $layer $col $row]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $col $row]}]
        }
      }
      set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}]
      append line [format "  %s %.0f%%" $layer_name $share]
    }
    puts $line
    lappend mouth_reports $line
    incr index
  }
  set file [open $path w]
  puts $file [join $mouth_reports "\n"]
  close $file
}

# Usage and capacity of every GCell on Metal2 to Metal5, for the congestion maps.
proc write_congestion_map {path} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set file [open $path w]
  puts $file "layer\tx\ty\tusage\tcapacity"
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set col 0} {$col < [llength $grid_x]} {incr col} {
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        puts $file "$name\t[lindex $grid_x $col]\t[lindex $grid_y $row]\t[$grid getUsage $layer $col $row]\t[$grid getCapacity $layer $col $row]"
      }
    }
  }
  close $file
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
}
