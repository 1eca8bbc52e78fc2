run,date,commit,rtl,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,record
001,2026-12-20,ac7b395,17 taps,synthesis,0.000,0,,,,0.544,001-trial-synthesis.rst
001,2026-12-20,ac7b395,15 taps,synthesis,0.000,0,,,,0.525,001-trial-synthesis.rst
001,2026-12-20,ac7b395,13 taps,synthesis,0.000,0,,,,0.516,001-trial-synthesis.rst
002,2026-12-20,ac7b395,17 taps,global route (0.63 mm2 outline),,,,over 100% at channel 1,,0.655,002-first-placement.rst
002,2026-12-20,ac7b395,17 taps,global route (0.77 mm2 outline),+0.874,0,,0,,0.655,002-first-placement.rst
003,2026-12-20,75c2970,13 taps,GDS (0.77 mm2 outline),+1.279,0,+0.085,0,0,0.637,003-first-route.rst
003,2026-12-20,fb001d5,13 taps,clock tree with SRAMs at the leaves,+0.920,0,+0.099,,,,003-first-route.rst
003,2026-12-20,fb001d5,13 taps,GDS (frozen outline),+1.209,0,+0.054,0,0,0.637,003-first-route.rst
004,2026-12-20,fb001d5,13 taps,sign-off,+1.333,0,+0.032,0,0,0.637,004-signoff.rst
005,2026-12-20,9c01c08,13 taps,sign-off from a clean checkout,+1.333,0,+0.032,0,0,0.637,005-signoff-record.rst
