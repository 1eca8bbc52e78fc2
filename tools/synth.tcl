set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set files $::env(SYNTH_FILES)
set_thread_count 4

# LIBRARIES
# Standard cells first, since the first library sets the units, then the SRAM.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}

# The technology LEF gives the wire estimate; without it the library's wire load model is used.
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# APPROVED CELLS
set channel [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $dont_use

# DESIGN RULES
# Registers keep their names and polarity, and none is merged or dropped as
# constant from reset, so the netlist pairs register by register with the RTL
# in the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# DESIGN
set includes {}
foreach folder $::env(SYNTH_INCLUDE) {
    lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, including any that the RTL ties enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Keep the tie cells that the RTL instantiates for revision fields, the unused
# one of each pair too, and the nets that they drive, so that their constants
# are not folded into the read logic.
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties]} {
    set_dont_touch $ties
    set_dont_touch [get_nets -quiet -of_objects $ties]
}

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_wns > $out/wns.txt

write_netlist $out/txdfe.v
