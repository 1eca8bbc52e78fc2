# Metal-only trial on the release 1.2 database, with changes that keep the
# function. A spare NAND2 near the middle of the central region takes input A
# from its island's tie-high instead of the tie-low. A spare flop of island 25
# is clocked from the nearest dsp_clk leaf through the island's spare buffer,
# which takes over the leaf's nearest register, since the leaf drives eight
# loads; its reset joins a reset net of its neighbours with room for a load.
#
#   spare KIND X Y LABEL      the free spare of KIND nearest (X, Y) um, called LABEL
#   connect CELL/PIN TARGET   the pin leaves its net for TARGET: tie_high, tie_low
#                             (the island's own), CELL/PIN or a net name
#   disconnect CELL/PIN       the pin is left open
spare nand2 1100 600 trial_gate
connect trial_gate/A tie_high

spare flop 1077 1258 trial_flop
spare buf 1077 1258 trial_tap
connect trial_tap/A clknet_leaf_191_dsp_clk
connect u_interp.u_hb1.line\[367\]$_DFFE_PP0P_/CLK trial_tap/X
connect trial_flop/CLK trial_tap/X
connect trial_flop/RESET_B net3888
