source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $::env(FLOW_DIR)/5_route.odb
set_mode func
bar_cells
set ::clock_tree_built 1
timing_setup

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set final $::env(FLOW_DIR)/6_final

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_placement
save_stage 6_final

# NETLIST FOR LVS
# The plain netlist has one writer, the netlist rule on the final database.
write_verilog -include_pwr_gnd $final.pg.v

# PARASITICS
# The kit's rules hold one nominal model. The slow and fast corners take its
# capacitance 12% up and down, as the max and min RC corners of these rules.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $final.typ.spef
proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+1\s+(\S+)} $line -> unit]} {
      set line "*C_UNIT $factor $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "$source: no *C_UNIT line"
  }
}
scale_spef $final.typ.spef $final.slow.spef 1.12
scale_spef $final.typ.spef $final.fast.spef 0.88

# TIMING ON EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
  read_spef -name ${corner}_spef $final.$corner.spef
}
test_mode_scenes {slow slow_spef fast fast_spef}
report_design_area
report_corner_slacks "extracted"
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
