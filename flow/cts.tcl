source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $::env(FLOW_DIR)/2_place.odb
set_mode func
bar_cells
timing_setup

tool_hook repair_settings

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set sram_master [file rootname [file tail $sram_lef]]
set srams {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {A_DIN*} $pin] || [string match {A_ADDR*} $pin]} {
      lappend sram_inputs [$inst getName]/$pin
    }
  }
}

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
# A buffer distance made the tree deeper here (1.7 ns of latency became 2.5 ns at
# 400 um, 3.8 ns at 160 um), so the builder spaces its own buffers. A builder
# that trades skew for slack gets its bound from the tool hook.
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_hook cts_options]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_corner_slacks "after the tree"

# SRAM CLOCK
# Each SRAM clock pin leaves its leaf net for the first net of the tree, behind a
# buffer of its own. The SRAMs are then clocked before their edge registers, by
# about 1.26 ns at the slow corner and 0.49 ns at the fast one, which covers the
# hold on A_DIN and A_ADDR; the inputs give that time up for setup and the read
# path gains it. FLOW_SRAM_EARLY=0 keeps them on the leaves.
set sram_early [expr {[info exists ::env(FLOW_SRAM_EARLY)] ? $::env(FLOW_SRAM_EARLY) : 1}]
if {$sram_early} {
  # The tree may be built of inverters, so the pin takes the net nearest the
  # root that the port drives through an even number of them.
  foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    set path [list $net]
    set inverting {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set upper NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set upper [$input getNet]
        }
      }
      if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} break
      lappend inverting [string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]
      set net $upper
      lappend path $net
    }
    set root [[lindex $path end] getFirstOutput]
    set parity [expr {$root ne "NULL" && [string match {sg13g2_inv_*} [[[$root getInst] getMaster] getName]]}]
    set net [lindex $path end]
    for {set index [expr {[llength $path] - 2}]} {$index >= 0 && $parity} {incr index -1} {
      set parity [expr {$parity ^ [lindex $inverting $index]}]
      set net [lindex $path $index]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$inst getName]/A_CLK] \
      -buffer_name sram_clock_buffer -net_name sram_clock
    puts "[$inst getName]/A_CLK on [$net getName]"
  }
  detailed_placement
  estimate_parasitics -placement
  report_corner_slacks "SRAMs clocked early"
}

# TEST-MODE BALANCE
# The tester pulses both clocks from one edge in shift and capture, so the hold
# of each crossing rests on the two trees' latencies. Buffers at the hclk root
# bring its registers to the mean arrival of dsp_clk's, where the crossings meet
# hold both ways with few delay cells; without them hold repair put 890 delay
# cells on the crossings' data paths.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set balance_cell sg13g2_buf_2
set balance_limit 40
set balance_stages 0
estimate_parasitics -placement
set dsp_mean [mean_register_arrival dsp_clk]
while {[set hclk_mean [mean_register_arrival hclk]] < $dsp_mean - 0.05} {
  if {[incr balance_stages] > $balance_limit} {
    error "hclk still [format %.3f [expr {$dsp_mean - $hclk_mean}]] ns early after $balance_limit buffers"
  }
  set root [[[ord::get_db_block] findBTerm hclk] getNet]
  insert_buffer -buffer_cell $balance_cell -net [$root getName] -buffer_name hclk_balance -net_name hclk_balanced
  estimate_parasitics -placement
}
puts [format "hclk balance: %d buffers, register mean arrival %.3f ns against %.3f ns on dsp_clk, slow corner" \
        $balance_stages $hclk_mean $dsp_mean]
detailed_placement

# Port budgets count from the registers' mean arrival, which the balance moved.
read_sdc $::env(FLOW_SDC)

# TEST MODES
# Hold repair also sees shift and capture, where the tester pulses both clocks
# from one edge, the clock gates are open and the resets bypass the synchronizers.
test_mode_scenes

# TIMING REPAIR
# Setup first, then hold at both corners with 0.1 ns in hand, which the SRAM
# inputs need to meet hold after extraction.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1

# HOLD CELLS
# Cells of the hold repair, and those of them in a chain that ends at an SRAM data or address pin
set new_kinds [dict create]
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    dict incr new_kinds [[$inst getMaster] getName]
    incr new_count
  }
}
set on_sram 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {A_DIN*} $pin] && ![string match {A_ADDR*} $pin]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[dict exists $names_before [$cell getName]]} break
      incr on_sram
      set net NULL
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
}
set file [open $reports/cts_hold_cells.rpt w]
puts $file "cells added by hold repair: $new_count"
dict for {kind count} $new_kinds {
  puts $file "  $kind $count"
}
puts $file "in chains that end at SRAM A_DIN or A_ADDR pins: $on_sram"
close $file
puts "cells added by hold repair: $new_count, at SRAM inputs: $on_sram"

# Delay cells have weak outputs, so slew and load are repaired once more behind them.
repair_design
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_corner_slacks "after repair"
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -path_delay min -scenes slow -to [get_pins $sram_inputs] -group_path_count 3 -format full_clock_expanded > $reports/cts_sram_hold_slow.rpt
report_checks -path_delay min -scenes fast -to [get_pins $sram_inputs] -group_path_count 3 -format full_clock_expanded > $reports/cts_sram_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew > $reports/cts_skew_final.rpt

save_stage 4_cts
