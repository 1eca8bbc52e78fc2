proc cannot {message} {
  puts "fill margin: cannot report: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set spef [need FILL_SPEF]
foreach file [concat [need FILL_DB] [need FILL_LIBERTY] [need FILL_SDC] $spef] {
  if {![file readable $file]} {
    cannot "$file not found"
  }
}
set mode [need FILL_MODE]
set corner [need FILL_CORNER]
set factor [need FILL_FACTOR]

# DESIGN
read_db [need FILL_DB]
foreach liberty [need FILL_LIBERTY] {
  read_liberty $liberty
}

# PARASITICS
# Read ahead of the constraints, whose port budgets count from the mean clock
# arrival that the parasitics set.
read_spef $spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need FILL_SDC]

# WORST PATHS
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    cannot "no $check path"
  }
  set worst($side) [get_property $path endpoint]
  puts [format "fill margin: %-7s %-4s %5s %-5s %8.3f  %s -> %s" $mode $corner $factor $check \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name $worst($side)]]
}

# The corner's own check in full: setup at the slow corner, hold at the fast one.
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts ""
report_checks -path_delay $side -to $worst($side) -format full_clock_expanded -digits 3
