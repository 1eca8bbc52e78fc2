# Written by make views from constraints/txdfe_3_0.sdc (functional mode, port drivers left out) on the final layout; do not edit.
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design txdfe
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name dsp_clk -period 9.4350 [get_ports {dsp_clk}]
set_clock_uncertainty -setup 0.2800 dsp_clk
set_clock_uncertainty -hold 0.0500 dsp_clk
set_propagated_clock [get_clocks {dsp_clk}]
create_clock -name hclk -period 16.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.2800 hclk
set_clock_uncertainty -hold 0.0500 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hready}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {hresetn}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[0]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[10]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[11]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[12]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[13]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[14]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[15]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[16]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[17]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[18]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[19]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[1]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[20]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[21]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[22]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[23]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[24]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[25]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[26]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[27]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[28]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[29]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[2]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[30]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[31]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[3]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[4]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[5]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[6]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[7]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[8]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[9]}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tuser}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tuser}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tvalid}]
set_input_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[0]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[10]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[11]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[12]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[13]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[14]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[15]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[16]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[17]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[18]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[19]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[1]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[20]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[21]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[22]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[23]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[24]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[25]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[26]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[27]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[28]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[29]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[2]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[30]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[31]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[32]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[33]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[34]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[35]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[36]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[37]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[38]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[39]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[3]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[40]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[41]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[42]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[43]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[44]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[45]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[46]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[47]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[48]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[49]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[4]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[50]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[51]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[52]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[53]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[54]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[55]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[56]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[57]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[58]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[59]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[5]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[60]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[61]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[62]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[63]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[6]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[7]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[8]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[9]}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_valid}]
set_output_delay 3.3000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {afe_valid}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tready}]
set_output_delay 3.8000 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {ifft_tready}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {irq}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {dsp_clk}] -min -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.35875 -clock [get_clocks {dsp_clk}] -max -add_delay -reference_pin [get_pins {u_engine.u_datapath.wrap_q[0][5]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_regs.g_coef[5].value[0]$_DFF_PN0_/CLK}] [get_ports {scan_out[7]}]
set_multicycle_path -hold\
    -through [list [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[9]}]] 1
set_multicycle_path -setup\
    -through [list [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer.u_sram_2.u_macro/A_DOUT[9]}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {dsp_clk}]\
    -to [get_clocks {hclk}] 9.4350
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hclk}]\
    -to [get_clocks {dsp_clk}] 9.4350
set_max_delay -ignore_clock_latency\
    -from [get_ports {dsp_rst_n}] 9.4350
set_false_path -hold\
    -from [get_clocks {dsp_clk}]\
    -to [get_clocks {hclk}]
set_false_path -hold\
    -from [get_clocks {hclk}]\
    -to [get_clocks {dsp_clk}]
set_false_path -hold\
    -from [get_ports {dsp_rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0150 [get_ports {afe_valid}]
set_load -pin_load 0.0150 [get_ports {ahb_hreadyout}]
set_load -pin_load 0.0150 [get_ports {ahb_hresp}]
set_load -pin_load 0.0150 [get_ports {ifft_tready}]
set_load -pin_load 0.0150 [get_ports {irq}]
set_load -pin_load 0.0150 [get_ports {afe_data[63]}]
set_load -pin_load 0.0150 [get_ports {afe_data[62]}]
set_load -pin_load 0.0150 [get_ports {afe_data[61]}]
set_load -pin_load 0.0150 [get_ports {afe_data[60]}]
set_load -pin_load 0.0150 [get_ports {afe_data[59]}]
set_load -pin_load 0.0150 [get_ports {afe_data[58]}]
set_load -pin_load 0.0150 [get_ports {afe_data[57]}]
set_load -pin_load 0.0150 [get_ports {afe_data[56]}]
set_load -pin_load 0.0150 [get_ports {afe_data[55]}]
set_load -pin_load 0.0150 [get_ports {afe_data[54]}]
set_load -pin_load 0.0150 [get_ports {afe_data[53]}]
set_load -pin_load 0.0150 [get_ports {afe_data[52]}]
set_load -pin_load 0.0150 [get_ports {afe_data[51]}]
set_load -pin_load 0.0150 [get_ports {afe_data[50]}]
set_load -pin_load 0.0150 [get_ports {afe_data[49]}]
set_load -pin_load 0.0150 [get_ports {afe_data[48]}]
set_load -pin_load 0.0150 [get_ports {afe_data[47]}]
set_load -pin_load 0.0150 [get_ports {afe_data[46]}]
set_load -pin_load 0.0150 [get_ports {afe_data[45]}]
set_load -pin_load 0.0150 [get_ports {afe_data[44]}]
set_load -pin_load 0.0150 [get_ports {afe_data[43]}]
set_load -pin_load 0.0150 [get_ports {afe_data[42]}]
set_load -pin_load 0.0150 [get_ports {afe_data[41]}]
set_load -pin_load 0.0150 [get_ports {afe_data[40]}]
set_load -pin_load 0.0150 [get_ports {afe_data[39]}]
set_load -pin_load 0.0150 [get_ports {afe_data[38]}]
set_load -pin_load 0.0150 [get_ports {afe_data[37]}]
set_load -pin_load 0.0150 [get_ports {afe_data[36]}]
set_load -pin_load 0.0150 [get_ports {afe_data[35]}]
set_load -pin_load 0.0150 [get_ports {afe_data[34]}]
set_load -pin_load 0.0150 [get_ports {afe_data[33]}]
set_load -pin_load 0.0150 [get_ports {afe_data[32]}]
set_load -pin_load 0.0150 [get_ports {afe_data[31]}]
set_load -pin_load 0.0150 [get_ports {afe_data[30]}]
set_load -pin_load 0.0150 [get_ports {afe_data[29]}]
set_load -pin_load 0.0150 [get_ports {afe_data[28]}]
set_load -pin_load 0.0150 [get_ports {afe_data[27]}]
set_load -pin_load 0.0150 [get_ports {afe_data[26]}]
set_load -pin_load 0.0150 [get_ports {afe_data[25]}]
set_load -pin_load 0.0150 [get_ports {afe_data[24]}]
set_load -pin_load 0.0150 [get_ports {afe_data[23]}]
set_load -pin_load 0.0150 [get_ports {afe_data[22]}]
set_load -pin_load 0.0150 [get_ports {afe_data[21]}]
set_load -pin_load 0.0150 [get_ports {afe_data[20]}]
set_load -pin_load 0.0150 [get_ports {afe_data[19]}]
set_load -pin_load 0.0150 [get_ports {afe_data[18]}]
set_load -pin_load 0.0150 [get_ports {afe_data[17]}]
set_load -pin_load 0.0150 [get_ports {afe_data[16]}]
set_load -pin_load 0.0150 [get_ports {afe_data[15]}]
set_load -pin_load 0.0150 [get_ports {afe_data[14]}]
set_load -pin_load 0.0150 [get_ports {afe_data[13]}]
set_load -pin_load 0.0150 [get_ports {afe_data[12]}]
set_load -pin_load 0.0150 [get_ports {afe_data[11]}]
set_load -pin_load 0.0150 [get_ports {afe_data[10]}]
set_load -pin_load 0.0150 [get_ports {afe_data[9]}]
set_load -pin_load 0.0150 [get_ports {afe_data[8]}]
set_load -pin_load 0.0150 [get_ports {afe_data[7]}]
set_load -pin_load 0.0150 [get_ports {afe_data[6]}]
set_load -pin_load 0.0150 [get_ports {afe_data[5]}]
set_load -pin_load 0.0150 [get_ports {afe_data[4]}]
set_load -pin_load 0.0150 [get_ports {afe_data[3]}]
set_load -pin_load 0.0150 [get_ports {afe_data[2]}]
set_load -pin_load 0.0150 [get_ports {afe_data[1]}]
set_load -pin_load 0.0150 [get_ports {afe_data[0]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[31]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[30]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[29]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[28]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[27]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[26]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[25]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[24]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[23]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[22]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[21]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[20]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[19]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[18]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[17]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[16]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[15]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[14]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[13]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[12]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[11]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[10]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[9]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[8]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[7]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[6]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[5]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[4]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[3]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[2]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[1]}]
set_load -pin_load 0.0150 [get_ports {ahb_hrdata[0]}]
set_load -pin_load 0.0150 [get_ports {scan_out[7]}]
set_load -pin_load 0.0150 [get_ports {scan_out[6]}]
set_load -pin_load 0.0150 [get_ports {scan_out[5]}]
set_load -pin_load 0.0150 [get_ports {scan_out[4]}]
set_load -pin_load 0.0150 [get_ports {scan_out[3]}]
set_load -pin_load 0.0150 [get_ports {scan_out[2]}]
set_load -pin_load 0.0150 [get_ports {scan_out[1]}]
set_load -pin_load 0.0150 [get_ports {scan_out[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
