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
006,2026-12-20,9c01c08,13 taps,capture-mode crossings on the signed-off layout (fast hold),,,-0.338,,,0.637,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,global route (variant: IFFT pins in the sram2-sram1 gap),-0.130,-0.134,,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,global route (variant: channel 1 5 um higher with gap pins),-2.774,-3.017,,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,global route (variant: IFFT pins on Metal5 over u_sram_3),+0.955,0,,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,route-stage global route (variant: channel 1 12 um higher),+1.131,0,+0.082,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,route-stage global route (variant: channel 1 20 um higher),+1.378,0,+0.043,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,route-stage global route (variant: 40% density at channel 1's mouth),+1.151,0,+0.022,0,,,006-hand-off.rst
006,2026-12-20,5e27cbc,13 taps,route-stage global route (variant: 60% density at channel 1's mouth),+1.176,0,+0.068,0,,,006-hand-off.rst
006,2026-12-20,efcda84,13 taps,sign-off from a clean checkout (record only failed),+1.264,0,+0.041,0,0,0.639,006-hand-off.rst
006,2026-12-21,e07af77,13 taps and commit fix,sign-off from a clean checkout,+1.455,0,+0.057,0,0,0.633,006-hand-off.rst
007,2026-12-21,e2a2ad4,13 taps and commit fix,release 1.0 from a clean checkout (make signoff and --release),+1.455,0,+0.057,0,0,0.633,007-release.rst
008,2026-12-21,da75b17,13 taps and commit fix with ECO 1,release 1.1: ECO 1 on the 1.0 database from a clean checkout (make signoff and --release),+1.455,0,+0.057,0,0,0.634,008-eco1.rst
009,2026-12-21,c6939c7,13 taps and commit fix with ECO 1 and ECO 2,release 1.2: ECO 2 spare islands on the 1.1 database from a clean checkout (make signoff and --release),+1.453,0,+0.057,0,0,0.645,009-eco2.rst
010,2026-12-21,70eefd7,13 taps and commit fix with ECO 1 ECO 2 and ECO 3,release 1.3: ECO 3 metal revision field on the 1.2 database from a clean checkout (make signoff and --release),+1.453,0,+0.057,0,0,0.645,010-eco3.rst
011,2026-12-21,70eefd7,13 taps and commit fix with ECO 1 ECO 2 and ECO 3,release 1.3 power breakdown by unit and group from the clean make signoff's instance table and the register activity of the workload (no new layout),+1.453,0,+0.057,0,0,0.645,011-power-breakdown.rst
012,2026-12-21,before 82eef4e,13 taps with ECO 1 and the 2.0 series before its review's fixes,release 2.0 first build: sign-off power 23.96 mW and every check up to lvs passed; the review then found the memory test failing (P1),,,,,,,012-release-2.0.rst
012,2026-12-21,15ed69d,13 taps with ECO 1 and the 2.0 series,release 2.0 development build: whole sign-off passed but record (no rows yet); power 23.996 mW,+1.108,0,+0.036,0,0,0.617,012-release-2.0.rst
012,2026-12-21,9538699,13 taps with ECO 1 and the 2.0 series,release 2.0 from a clean checkout: make signoff --record rebuilt 1.0 to 2.0 to their listed bytes and gave SIGNOFF PASS; --release on 31e6eb8 gave SIGNOFF PASS with record (power 23.996 mW),+1.108,0,+0.036,0,0,0.617,012-release-2.0.rst
012,2026-12-21,3ba8e0e,13 taps with ECO 1 and the 2.0 series,release 2.0 second clean make signoff with the recorded rows: same bytes and SIGNOFF PASS with record compared,+1.108,0,+0.036,0,0,0.617,012-release-2.0.rst
013,2026-12-22,30b63c1,13 taps with ECO 1 and the 2.0 and 3.0 series,release 3.0 base builds: the outline from 2.0's growth routed at 53.16%; the outline frozen at the first build's 0.5673 mm2 routes at 53.91% (the flow's own timer and global route),+1.600,0,+0.018,6,0,0.567,013-release-3.0-floorplan.rst
014,2026-12-22,f9e3bf4,13 taps with ECO 1 and the 2.0 and 3.0 series,release 3.0 development build: sign-off passed 30 checks; rebuilt and record had nothing to compare yet; power 24.255 mW,+1.688,0,+0.028,0,0,0.577,014-release-3.0.rst
014,2026-12-22,cd0e3e2,13 taps with ECO 1 and the 2.0 and 3.0 series,release 3.0 from a clean checkout: make signoff --record rebuilt 1.0 to 3.0 to their listed bytes and gave SIGNOFF PASS (30 passed); the make stopped after it at the path report,+1.688,0,+0.028,0,0,0.577,014-release-3.0.rst
014,2026-12-22,6247e74,13 taps with ECO 1 and the 2.0 and 3.0 series,release 3.0 second clean make signoff with the recorded rows: SIGNOFF PASS (31 passed) and every own check; --release on that build gave SIGNOFF PASS (32 passed) with lock and record,+1.688,0,+0.028,0,0,0.577,014-release-3.0.rst
015,2026-12-22,a7e1127,13 taps with ECO 1 and the 2.0 3.0 and 3.1 series,release 3.1 first build: base placement +0.922 ns; the route stage stopped on overlapping revision ties and the held route left 3 faults until the ties moved along their rows; then routed with no violation,+1.35,0,+0.06,0,0,0.577,015-release-3.1-count.rst
016,2026-12-22,d9bd3a6,13 taps with ECO 1 and the 2.0 3.0 and 3.1 series,release 3.1 development build: make rel31-signoff --record gave SIGNOFF PASS (32 passed); power 23.248 mW; access power 6.212 mW,+1.436,0,+0.048,0,0,0.577,016-release-3.1.rst
016,2026-12-22,8145207,13 taps with ECO 1 and the 2.0 3.0 and 3.1 series,release 3.1 clean make signoff: 1.0 to 3.1 at their listed bytes and SIGNOFF PASS (33 passed) with record; --release SIGNOFF PASS (33 passed),+1.436,0,+0.048,0,0,0.577,016-release-3.1.rst
017,2026-12-22,bc6804e,13 taps with ECO 1 and the 2.0 3.0 3.1 and 3.2 series,release 3.2 attempt 1: the placement plan after its review; both mouths under 90% in the route stage (channel 2 71/70/26/49); fill margin +0.829 ns on the flow's extraction; power not measured,+1.245,0,,0,0,,017-release-3.2-plan.rst
017,2026-12-22,2df30df,13 taps with ECO 1 and the 2.0 3.0 3.1 and 3.2 series,release 3.2 attempt 2 (the release): drain samples held at channel 1's open end; fill margin +0.884 ns on the flow's extraction; power and slack checks alone 23.427 mW,+1.236,0,+0.046,0,0,0.575,017-release-3.2-plan.rst
017,2026-12-22,e7b1ffa,13 taps with ECO 1 and the 2.0 3.0 3.1 and 3.2 series,release 3.2 attempt 3 (not released): fill-margin ECO on attempt 2; sizing alone +1.155 ns at 23.594 mW and with buffers +1.237 ns at 23.815 mW on the flow's extraction,+1.448,0,,0,0,,017-release-3.2-plan.rst
018,2026-12-22,bf17a88,13 taps with ECO 1 and the 2.0 3.0 3.1 and 3.2 series,release 3.2 clean make signoff --record: 1.0 to 3.2 at their listed bytes and SIGNOFF PASS (32 passed); fill margin +1.013 ns on sign-off's extraction (open); --release on that build SIGNOFF PASS (33 passed),+1.236,0,+0.046,0,0,0.575,018-release-3.2.rst
018,2026-12-22,0aebbeb,13 taps with ECO 1 and the 2.0 3.0 3.1 and 3.2 series,release 3.2 second clean make signoff with the recorded rows: 1.0 to 3.2 at their listed bytes and SIGNOFF PASS (33 passed) with record; --release SIGNOFF PASS (33 passed),+1.236,0,+0.046,0,0,0.575,018-release-3.2.rst
019,2026-12-23,0f38398,13 taps with ECO 1 and the 2.0 3.0 3.1 3.2 and 3.3 series,release 3.3 build 1 (not released): 3.2's netlist edited to 3.3's logic under 3.2's plan; final netlist not equivalent (SRAM A_CLK on the inverted root of an inverter tree),,,,0,0,,019-release-3.3.rst
019,2026-12-23,7ee6f6a,13 taps with ECO 1 and the 2.0 3.0 3.1 3.2 and 3.3 series,release 3.3 build 2 (not released): whole sign-off on the development build; fill margin setup +1.268 ns but hold -0.010 ns at +20% in shift and capture (slow),+1.431,0,+0.058,0,0,0.575,019-release-3.3.rst
019,2026-12-23,1c85852,13 taps with ECO 1 and the 2.0 3.0 3.1 3.2 and 3.3 series,release 3.3 clean make signoff --record with the hold-only fill-margin ECO: 1.0 to 3.3 at their listed bytes and SIGNOFF PASS (32 passed); --release on that build SIGNOFF PASS (33 passed),+1.431,0,+0.058,0,0,0.575,019-release-3.3.rst
020,2026-12-23,8eb2b7d,13 taps with ECO 1 and the 2.0 and 2.1 series,release 2.1 builds 1 and 2 (not released): build 1 missed hold by 0.007 ns in shift and capture at the fast corner; the hold ECO to 0.05 ns gave +0.012 ns,+1.098,0,-0.007,0,0,0.617,020-releases-3.4-2.1.rst
020,2026-12-23,0bd0238,13 taps with ECO 1 and the 2.0 3.0 3.1 3.2 3.3 and 3.4 series,release 3.4 first clean make signoff: 1.0 to 3.4 and 2.1 at their listed bytes and SIGNOFF PASS txdfe_3_4 (32 passed); plan goals failed on the fill margin (+0.817 ns at +20%) and stopped the make before 2.1,+1.419,0,+0.052,0,0,0.575,020-releases-3.4-2.1.rst
020,2026-12-23,a48e02b,13 taps with ECO 1 and the 2.0 3.0 3.1 3.2 3.3 and 3.4 series,release 3.4 clean make signoff --record with the fill-margin ECO: SIGNOFF PASS txdfe_3_4 (32 passed); --release SIGNOFF PASS (33 passed),+1.456,0,+0.052,0,0,0.575,020-releases-3.4-2.1.rst
020,2026-12-23,a48e02b,13 taps with ECO 1 and the 2.0 and 2.1 series,release 2.1 clean make signoff --record with the hold ECO to 0.08 ns: SIGNOFF PASS txdfe_2_1 (32 passed); --release SIGNOFF PASS (33 passed),+1.098,0,+0.070,0,0,0.617,020-releases-3.4-2.1.rst
