# Metal-only trial on the release 1.2 database. A spare NAND2 near the middle
# of the central region takes input A from its island's tie-high instead of
# the tie-low, which changes no function.
#
#   spare KIND X Y LABEL      the free spare of KIND nearest (X, Y) um, called LABEL
#   connect CELL/PIN TARGET   the pin leaves its net for TARGET: tie_high, tie_low
#                             (the island's own), CELL/PIN or a net name
#   disconnect CELL/PIN       the pin is left open
spare nand2 1100 600 trial_gate
connect trial_gate/A tie_high
