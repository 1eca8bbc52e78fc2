# ECO 3 on the release 1.2 database: the metal revision field CONFIG[11:8].
# For each bit a spare multiplexer goes in front of the buffer that carries
# the bit's read data to its output buffer. Its select is the net that is high
# exactly while CONFIG is read, and its A1 input holds the bit's value from a
# tie of its own island: bit 8 on a tie-high, bits 9 to 11 on the tie-low that
# the spare already has. The next metal revision changes A1 ties only.
#
#   hold LAYER ...            masks that the change must leave as they are
#   spare KIND X Y LABEL      the free spare of KIND nearest (X, Y) um, called LABEL
#   spare KIND CELL LABEL     the same, nearest the centre of CELL
#   unusable CELL ...         spares that the nearest search passes over
#   connect CELL/PIN TARGET   the pin leaves its net for TARGET: tie_high, tie_low
#                             (the island's own), CELL/PIN or a net name
#   disconnect CELL/PIN       the pin is left open
hold Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Held Metal2 wire covers the output pins of the multiplexers of islands 9
# and 16, so the router finds no way into them.
unusable spare_i09_mux2_0 spare_i16_mux2_0

# CONFIG[8], METAL_REV = 1
spare mux2 rebuffer3263 rev_bit8
connect rev_bit8/S _00576_
connect rev_bit8/A0 net3263
connect rebuffer3263/A rev_bit8/X
connect rev_bit8/A1 tie_high

# CONFIG[9]
spare mux2 rebuffer3264 rev_bit9
connect rev_bit9/S _00576_
connect rev_bit9/A0 net3264
connect rebuffer3264/A rev_bit9/X

# CONFIG[10]
spare mux2 rebuffer4626 rev_bit10
connect rev_bit10/S _00576_
connect rev_bit10/A0 net4626
connect rebuffer4626/A rev_bit10/X

# CONFIG[11]
spare mux2 rebuffer3258 rev_bit11
connect rev_bit11/S _00576_
connect rev_bit11/A0 net3258
connect rebuffer3258/A rev_bit11/X
