# MODE
# The mode comes from SIGNOFF_MODE (func, shift or capture) and is func by default.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "txdfe_3_0.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
    set dsp_period 9.435
    set ahb_period 16.0
} else {
    set dsp_period 40.0
    set ahb_period 40.0
}
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.28 [get_clocks {dsp_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {dsp_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: the reset synchronizers drive the register resets.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: scan enable low, so the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: registers take their resets straight from the ports.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every flop loads its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Capture mode: registers take their resets straight from the ports.
    set_case_analysis 1 [get_ports test_mode]
    # Capture mode: flops load their functional data for one pulse.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival dsp_clk]
set ahb [at_mean_arrival hclk]

set ifft_inputs [get_ports {ifft_tdata[*] ifft_tvalid ifft_tuser}]
set ifft_outputs [get_ports ifft_tready]
set afe_outputs [get_ports {afe_data[*] afe_valid}]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_inputs [get_ports {scan_in[7]}]
set ahb_scan_outputs [get_ports {scan_out[7]}]

if {$mode eq "func"} {

    # DSP_CLK: IFFT STREAM
    set_input_delay {*}$dsp -max 3.8 $ifft_inputs
    set_input_delay {*}$dsp -min 0.0 $ifft_inputs
    set_output_delay {*}$dsp -max 3.8 $ifft_outputs
    set_output_delay {*}$dsp -min 0.0 $ifft_outputs

    # DSP_CLK: AFE OUTPUT
    set_output_delay {*}$dsp -max 3.3 $afe_outputs
    set_output_delay {*}$dsp -min 0.0 $afe_outputs

    # DSP_CLK: RESET
    # dsp_rst_n is asynchronous and clears the reset synchronizers. On hclk, the synchronizer's output is also
    # data to the commit's decision flop, which alone samples it. So it gets a bound instead of a budget.
    set_max_delay 9.435 -ignore_clock_latency -from [get_ports dsp_rst_n]
    # dsp_rst_n is asynchronous, so no hold check applies to it.
    set_false_path -hold -from [get_ports dsp_rst_n]

    # HCLK: AHB-LITE AND INTERRUPT
    set_input_delay {*}$ahb -max 8.0 $ahb_inputs
    set_input_delay {*}$ahb -min 0.0 $ahb_inputs
    set_output_delay {*}$ahb -max 8.0 $ahb_outputs
    set_output_delay {*}$ahb -min 0.0 $ahb_outputs

    # HCLK: RESET
    # The fabric releases hresetn in step with hclk, so its release is timed as recovery and removal.
    set_input_delay {*}$ahb -max 8.0 [get_ports hresetn]
    set_input_delay {*}$ahb -min 0.0 [get_ports hresetn]

    # SCAN PORTS
    # The scan ports carry no data in this mode. They keep the test modes' share
    # of the period (10 of 40 ns) so that every scan path stays timed.
    set_input_delay {*}$dsp -max [expr {$dsp_period / 4}] $dsp_scan_inputs
    set_input_delay {*}$dsp -min 0.0 $dsp_scan_inputs
    set_output_delay {*}$dsp -max [expr {$dsp_period / 4}] $dsp_scan_outputs
    set_output_delay {*}$dsp -min 0.0 $dsp_scan_outputs
    set_input_delay {*}$ahb -max [expr {$ahb_period / 4}] $ahb_scan_inputs
    set_input_delay {*}$ahb -min 0.0 $ahb_scan_inputs
    set_output_delay {*}$ahb -max [expr {$ahb_period / 4}] $ahb_scan_outputs
    set_output_delay {*}$ahb -min 0.0 $ahb_scan_outputs

} else {

    # DSP_CLK: TESTER PORTS
    set dsp_inputs [concat $ifft_inputs $dsp_scan_inputs [get_ports {dsp_rst_n test_mode scan_en}]]
    set dsp_outputs [concat $ifft_outputs $afe_outputs $dsp_scan_outputs]
    set_input_delay {*}$dsp -max 10.0 $dsp_inputs
    set_input_delay {*}$dsp -min 0.0 $dsp_inputs
    set_output_delay {*}$dsp -max 10.0 $dsp_outputs
    set_output_delay {*}$dsp -min 0.0 $dsp_outputs

    # HCLK: TESTER PORTS
    set ahb_test_inputs [concat $ahb_inputs $ahb_scan_inputs [get_ports hresetn]]
    set ahb_test_outputs [concat $ahb_outputs $ahb_scan_outputs]
    set_input_delay {*}$ahb -max 10.0 $ahb_test_inputs
    set_input_delay {*}$ahb -min 0.0 $ahb_test_inputs
    set_output_delay {*}$ahb -max 10.0 $ahb_test_outputs
    set_output_delay {*}$ahb -min 0.0 $ahb_test_outputs
}

# DSP_CLK: SRAM READ
# Each SRAM's capture register loads at the second edge after the macro's read,
# on a clock gated by that read, and no access follows a read in the next cycle,
# so A_DOUT holds for two cycles. The testbench asserts both on the RTL and on
# the netlists. Hold stays on the read's own edge. The test modes keep one
# cycle of 40 ns, with the capture gate open.
if {$mode eq "func"} {
    set sram_dout [get_pins {u_buffer.u_sram_*.u_macro/A_DOUT[*]}]
    # Two-cycle read, as above
    set_multicycle_path 2 -setup -through $sram_dout
    # Hold against the read's own edge, as above
    set_multicycle_path 1 -hold -through $sram_dout
}

# CROSSINGS
if {$mode eq "func"} {
    # dsp_clk and hclk are asynchronous, and every crossing goes through a synchronizer or a qualified hold register.
    # Bound each direction to one dsp_clk period so that a synchronized word arrives within a sampling cycle.
    set_max_delay 9.435 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk]
    # Asynchronous crossing, so no hold relation exists between the clocks.
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
    # Asynchronous crossing, bounded as above.
    set_max_delay 9.435 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk]
    # Asynchronous crossing, so no hold relation exists between the clocks.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
}
# The tester pulses both clocks from one edge in shift and capture, so the
# crossings are timed as ordinary paths between the two clocks there, hold included.
