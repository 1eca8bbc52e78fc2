proc cannot {message} {
  puts "crossing hold: cannot report: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot "$name is not set"
  }
  return $::env($name)
}

# DESIGN
read_db [need CROSS_DB]
foreach liberty [need CROSS_LIBERTY] {
  read_liberty $liberty
}

# PARASITICS
# Read ahead of the constraints, whose port budgets count from the mean clock
# arrival that the parasitics set.
read_spef [need CROSS_SPEF]

# CONSTRAINTS
set ::env(SIGNOFF_MODE) [need CROSS_MODE]
set ::clock_tree_built 1
read_sdc [need CROSS_SDC]

# CROSSING PATHS
# Worst hold paths in each direction, and how many endpoints miss. A mode that
# times no crossing for hold says so, which is the expected answer in func.
set pairs {{hclk dsp_clk} {dsp_clk hclk}}
set failing 0
set timed 0
foreach pair $pairs {
  lassign $pair launch capture
  set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count [llength $paths]
  incr timed $count
  if {$count == 0} {
    puts "crossing hold: $launch to $capture: no path timed for hold"
    continue
  }
  set negative 0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  incr failing $negative
  puts [format "crossing hold: %s to %s: %d endpoints, worst slack %.3f ns, %d negative" \
          $launch $capture $count $worst $negative]
  report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count [need CROSS_PATHS] -format end
  report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -fields {slew cap} -digits 3
}
puts "crossing hold: $timed endpoints timed, $failing with negative hold slack"
