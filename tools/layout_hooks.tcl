# Options of the layout tool that OpenROAD's own commands don't take. The flow
# stages call these through tool_hook, which sources this file when FLOW_HOOKS
# names it.

# Repair buffers against crosstalk, which no limit asks for, so turn it off
proc hook_repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# The tree builder spends skew on slack unless it is bounded
proc hook_cts_options {} {
  return {-max_skew 0.15}
}

# The router's own count on the finished wires, and opens by metal alone
proc hook_route_checks {report} {
  detailed_route -check_only -output_drc $report
  check_wiring
}

# ECO repair touches as few cells as it can
proc hook_eco_setup_options {} {
  return {-few_cells}
}

# The fill-margin ECO pays area for slack past the point where the default
# price of area stops the repair
proc hook_fill_eco_settings {} {
  set_opt_config -area_per_period 20
}

# ECO hold repair only on ends that miss
proc hook_eco_hold_options {} {
  return {-hold_missed_only}
}

# Logic edit of a netlist: registers, blocks and ports take the signals of the
# target netlist, and cells that still serve are kept
proc hook_netlist_update {netlist} {
  return [update_netlist $netlist]
}

# The writers of abstracts, models and constraints name themselves on a first comment line
proc hook_is_writer_line {line} {
  return [regexp {^\s*(#|/\*)\s*generated-by: } $line]
}
