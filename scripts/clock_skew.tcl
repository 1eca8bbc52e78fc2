proc cannot {message} {
  puts "clock skew: cannot compute: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot "$name is not set"
  }
  return $::env($name)
}

# Count, least, mean and largest of a list of numbers.
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

# DESIGN
set corner [need SKEW_CORNER]
if {[info exists ::env(SKEW_DB)] && $::env(SKEW_DB) ne ""} {
  read_db $::env(SKEW_DB)
} else {
  foreach lef [need SKEW_LEF] {
    read_lef $lef
  }
  read_def [need SKEW_DEF]
}
foreach liberty [need SKEW_LIBERTY] {
  read_liberty $liberty
}

# CONSTRAINTS
# The tree is in place, so the SDC propagates the clocks. Derates are set to one
# because the figures are the tree's own delays, not an OCV bound.
set ::clock_tree_built 1
read_sdc [need SKEW_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# PARASITICS
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "SPEF $::env(SKEW_SPEF)"
} else {
  source [need SKEW_RC]
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    set parasitics "estimated from global routes"
  }
}

# CLOCK PINS
# Macros count apart from the registers. Each pin takes the late arrival of the
# rising edge, which is also the early one with unit derates.
set clocks {}
set arrival {}
set clock_of {}
set pin_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  foreach group {registers macros} {
    dict set arrival $name $group {}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      cannot "no clock arrival at [get_full_name $pin] ($value)"
    }
    set master [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster]
    set group [expr {[$master isBlock] ? "macros" : "registers"}]
    dict with arrival $name {
      lappend $group $value
    }
    dict set clock_of [get_full_name $instance] $name
    dict set pin_of [get_full_name $instance] [list [get_full_name $pin] $group $value]
  }
  if {[llength [dict get $arrival $name registers]] == 0} {
    cannot "clock $name reaches no register"
  }
}

if {[llength $clocks] == 0} {
  cannot "no clock defined"
}

# PORT REGISTERS
# Registers that take data from an input port or give it to an output port.
# Clock ports and the static test controls are left out.
set static_ports {test_mode scan_en}
if {[info exists ::env(SKEW_STATIC_PORTS)]} {
  set static_ports $::env(SKEW_STATIC_PORTS)
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $static_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $static_ports} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}
if {[dict size $port_registers] == 0} {
  cannot "no register on a port path"
}

# TABLE
puts "clock skew: corner $corner, parasitics $parasitics, unit derates"
puts [format "%-6s %-8s %-15s %6s %8s %8s %8s %8s %8s  %s" \
  corner clock group pins min mean max skew limit result]
set misses 0
foreach name $clocks {
  set period [get_property [get_clocks $name] period]
  lassign [spread [dict get $arrival $name registers]] count least mean largest
  set register_mean $mean
  puts [format "%-6s %-8s %-15s %6d %8.3f %8.3f %8.3f %8.3f %8s  %s" \
    $corner $name registers $count $least $mean $largest [expr {$largest - $least}] - -]
  lassign [spread [dict get $arrival $name macros]] count least mean largest
  if {$count > 0} {
    puts [format "%-6s %-8s %-15s %6d %8.3f %8.3f %8.3f %8.3f %8s  %s" \
      $corner $name macros $count $least $mean $largest [expr {$largest - $least}] - -]
  }

  # Deviation of each port register from the registers' mean. The looser of
  # the share of the period and the absolute figure is the limit.
  foreach group {registers macros} {
    set limit [expr {$group eq "registers" ? max(0.02 * $period, 0.300) : max(0.03 * $period, 0.500)}]
    set deviations {}
    set worst_pin ""
    set worst 0.0
    dict for {instance unused} $port_registers {
      if {![dict exists $clock_of $instance] || [dict get $clock_of $instance] ne $name} {
        continue
      }
      lassign [dict get $pin_of $instance] pin pin_group value
      if {$pin_group ne $group} {
        continue
      }
      set deviation [expr {$value - $register_mean}]
      lappend deviations $deviation
      if {abs($deviation) >= abs($worst)} {
        set worst $deviation
        set worst_pin $pin
      }
    }
    if {[llength $deviations] == 0} {
      continue
    }
    lassign [spread $deviations] count least mean largest
    set result [expr {abs($worst) <= $limit ? "pass" : "FAIL $worst_pin"}]
    if {abs($worst) > $limit} {
      incr misses
    }
    puts [format "%-6s %-8s %-15s %6d %+8.3f %+8.3f %+8.3f %8.3f %8.3f  %s" \
      $corner $name "port $group" $count $least $mean $largest [expr {$largest - $least}] $limit $result]
  }
}

if {$misses > 0} {
  puts "clock skew: $misses port register group(s) outside the limit at $corner"
  exit 1
}
puts "clock skew: port registers within the limits at $corner"
