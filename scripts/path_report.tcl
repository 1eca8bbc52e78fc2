proc cannot {message} {
  puts "path report: cannot report: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot "$name is not set"
  }
  return $::env($name)
}

# DESIGN
read_db [need PATHS_DB]
foreach liberty [need PATHS_LIBERTY] {
  read_liberty $liberty
}
# PARASITICS
# Read ahead of the constraints, whose port budgets count from the mean clock
# arrival that the parasitics set.
read_spef [need PATHS_SPEF]

# CONSTRAINTS
set mode [need PATHS_MODE]
set side [need PATHS_SIDE]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need PATHS_SDC]

# GROUPS
# Each group is a name and the report_checks arguments that select its paths.
set srams [get_cells -hierarchical u_buffer.u_sram_*.u_macro]
if {[llength $srams] != [need PATHS_SRAMS]} {
  cannot "found [llength $srams] SRAMs, expected $::env(PATHS_SRAMS)"
}
set sram_inputs {}
foreach pattern {A_DIN* A_ADDR* A_MEN A_WEN A_REN} {
  foreach sram $srams {
    lappend sram_inputs {*}[get_pins -of_objects $sram -filter "name=~$pattern"]
  }
}
set sram_outputs {}
foreach sram $srams {
  lappend sram_outputs {*}[get_pins -of_objects $sram -filter "name=~A_DOUT*"]
}
set notch_registers [get_cells -hierarchical u_notch.*]
set groups [list \
  "dsp_clk, register to register" [list -from [all_registers -clock dsp_clk] -to [all_registers -clock dsp_clk]] \
  "notch recursion" [list -from $notch_registers -to $notch_registers] \
  "SRAM read" [list -through $sram_outputs] \
  "SRAM write and address" [list -to $sram_inputs] \
  "IFFT in" [list -from [get_ports {ifft_tdata[*] ifft_tvalid ifft_tuser}]] \
  "IFFT out" [list -to [get_ports ifft_tready]] \
  "AFE out" [list -to [get_ports {afe_data[*] afe_valid}]] \
  "AHB in" [list -from [get_ports {ahb_*}]] \
  "AHB out" [list -to [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]] \
  "scan in" [list -from [get_ports {scan_in[*]}]] \
  "scan out" [list -to [get_ports {scan_out[*]}]] \
  "resets" [list -from [get_ports {dsp_rst_n hresetn}]] \
  "hclk, register to register" [list -from [all_registers -clock hclk] -to [all_registers -clock hclk]] \
  "crossing hclk to dsp_clk" [list -from [get_clocks hclk] -to [get_clocks dsp_clk]] \
  "crossing dsp_clk to hclk" [list -from [get_clocks dsp_clk] -to [get_clocks hclk]]]
if {[info exists ::env(PATHS_GROUPS)]} {
  set chosen {}
  foreach {name arguments} $groups {
    if {$name in $::env(PATHS_GROUPS)} {
      lappend chosen $name $arguments
    }
  }
  set groups $chosen
}

# TABLE
# The worst path of each group, then each path in full.
puts [format "path report: %s, %s, %s" $mode [need PATHS_CORNER] [expr {$side eq "max" ? "setup" : "hold"}]]
set full {}
foreach {name arguments} $groups {
  set path [lindex [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts [format "  %-30s  no path" $name]
    continue
  }
  puts [format "  %-30s %8.3f  %s -> %s" $name [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  lappend full $name $arguments
}
foreach {name arguments} $full {
  puts "\n=== $name"
  report_checks -path_delay $side {*}$arguments -group_path_count 1 -format full_clock_expanded -digits 3
}
