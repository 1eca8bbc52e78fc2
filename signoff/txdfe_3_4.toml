include = "signoff/txdfe.limits.toml"
design = "build/rel34/design.json"

# Release 3.4: release 3.3 with the commit's decision shown at the ports from
# its own edge, from 3.3's sources with the patches in rel34/. Its netlist is
# 3.3's with the changed logic redrawn, placed under 3.2's plan through the
# whole flow on 3.0's floorplan. The fill-margin ECO repairs hold at +20%
# capacitance on its routed database, and the ECO 2 stage places the
# spare-cell islands after it.
[vars]
layout = "build/rel34/flow/6_final"

[files]
synth = "build/rel34/synth/txdfe.v"
def = "$layout.def"
gds = "$layout.gds"

# DROP-IN
# The chip takes 3.4 in place of 3.3 without placing it anew, so the ports,
# pin shapes, pin order and outline of 3.3's routed layout, as make rebuilds
# it, must hold. Its clock tree and placement are not kept, because 3.4 is
# placed anew under the same plan.
[frozen]
start = "build/rel33/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# OUTLINE
# Release 3.0's: 2,165.28 x 1,443.54 um, the rectangle that gives 54%
# utilization of the area left by the macros, halos and the notch at 3.0's
# first base build's routed cell area (specification, Release 3.0).
[[goal]]
figure = "die_area_um2"
max = 3125669

# POWER GOAL
# Release 3.2 gave 23.427 mW and 3.3 23.321 mW on the same workload at the same
# corner. The netlist is 3.3's with a few gates more, so 3.2's goal holds.
[[goal]]
figure = "power_mw"
max = 23.5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txdfe_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdfe_3_0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txdfe_3_0.sdc"]

# PORTS
# Ports that the specification's port groups leave out in functional mode.
# hresetn is released by the fabric with the AHB-Lite signals, so it takes their budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The scan ports carry no data in functional mode and keep the test modes'
# share of the period there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "dsp_clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "dsp_rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
    "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]",
    "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]",
]
reason = "read data bits 31:16 carry only the block identifier, and these are its zero bits"

[[allow]]
what = "unread_input"
names = [
    "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
    "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "every register is 16 bits wide or less, and htrans[1] alone tells an active transfer from IDLE and BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the first placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so dsp_rst_n reaches the hclk side's view of the dsp reset directly; the tester drives it against both clocks from one edge, and the paths are timed"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "dsp_rst_n is asserted asynchronously and released through a reset synchronizer in each clock domain. On hclk the synchronizer's output is also data to one flop, the commit's decision, from which the pending flag, the request and STATUS.DONE load a cycle later (make rel34-reset-data)"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit.request", "u_commit.acknowledge"]
reason = "four-phase request and acknowledge of the configuration commit, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.request", "u_status.acknowledge"]
reason = "four-phase request and acknowledge of the status copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.threshold", "u_regs.g_coef[*].value", "u_regs.g_notch[*].a", "u_regs.g_notch[*].b1",
        "u_regs.g_notch[*].b2", "u_regs.g_notch[*].enable"]
reason = "staging registers, held while a commit is pending, copied into the hold register when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold_symbol", "u_status.hold_underrun", "u_status.hold_framing"]
reason = "status counters held on the dsp_clk side and copied on hclk when the synchronized request arrives"

# HAND-OFF VIEWS
# Release 3.4's views against the ones that its make handoff has just written.
[[rebuilt]]
committed = "views/3.4/txdfe.lef"
built = "build/rel34/flow/views/txdfe.lef"

[[rebuilt]]
committed = "views/3.4/txdfe.sdc"
built = "build/rel34/flow/views/txdfe.sdc"

[[rebuilt]]
committed = "views/3.4/txdfe_slow_1p08V_125C.lib"
built = "build/rel34/flow/views/txdfe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/3.4/txdfe_typ_1p20V_25C.lib"
built = "build/rel34/flow/views/txdfe_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/3.4/txdfe_fast_1p32V_m40C.lib"
built = "build/rel34/flow/views/txdfe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/3.4/txdfe_scan.txt"
built = "build/rel34/flow/views/txdfe_scan.txt"

[[rebuilt]]
committed = "views/3.4/txdfe_cells.txt"
built = "build/rel34/flow/views/txdfe_cells.txt"

# FAULTS
# Each SRAM's read capture enabled one cycle early, at the first edge after the
# macro's read. The wrapper's capture assertion stops the bench at the first
# such read, and the read check's bound assertion catches it on its own.
[[fault]]
name = "capture_early_bench"
patch = "tests/faults/rel3_capture_early.patch"
build = "make rel34-source"
fails = "bench"

[[fault]]
name = "capture_early_assertion"
patch = "tests/faults/rel3_capture_early.patch"
build = "make rel34-source"
command = "make rel34-read-check-rtl"
says = "capture enable is 1, the read two edges before was 0"

# The engine skips a word's write-back when the correction of its first sample
# alone is zero, so words clipped only in lanes 1 to 3 keep their samples as
# read. The assertions on the write decision stop the bench; in the second copy
# they are vacuous, and the testbench's output data must catch the fault.
[[fault]]
name = "skip_lane0_assertion"
patch = "tests/faults/rel31_skip_lane0.patch"
build = "make rel34-source"
fails = "bench"

[[fault]]
name = "skip_lane0_data"
patch = "tests/faults/rel33_skip_lane0_data.patch"
build = "make rel34-source"
fails = "bench"

# The engine never skips a write-back, as in 3.0. Every output sample stays
# right, so only the assertion that a word is written exactly when one of its
# corrections is not zero can stop the bench.
[[fault]]
name = "skip_never"
patch = "tests/faults/rel31_skip_never.patch"
build = "make rel34-source"
fails = "bench"

# CONFIG is left at release 3.3's word, 0x0000500D, as if the revision change
# were lost. The testbench's CONFIG reads must stop it.
[[fault]]
name = "config_3_3"
patch = "tests/faults/rel34_config_3_3.patch"
build = "make rel34-source"
fails = "bench"

# After hresetn the hclk side takes a request that stood through the reset as
# a new one, as up to 3.2. The testbench's reads after a long hresetn with
# stray beats on either side must see the copy from before the reset.
[[fault]]
name = "status_settled_at_reset"
patch = "tests/faults/rel33_status_settled_at_reset.patch"
build = "make rel34-source"
fails = "bench:run/test=resets,seed=3"

# The engine's settings assertion stays enabled in test mode, as up to 3.2.
# The testbench's shift in the middle of a clip job must stop at it.
[[fault]]
name = "engine_assertion_in_shift"
patch = "tests/faults/rel33_engine_assertion_in_shift.patch"
build = "make rel34-source"
fails = "bench:run/test=tones,seed=8"

# PENDING and STATUS.DONE follow the pending flag and status_done, as in 3.3,
# so they show the decision a cycle late. The testbench's dsp_rst_n sweep
# across the end of a commit must see PENDING read 1 after the reset and the
# symbol then carry the reset settings.
[[fault]]
name = "decision_hidden_at_ports"
patch = "tests/faults/rel34_decision_hidden_at_ports.patch"
build = "make rel34-source"
fails = "bench:run/test=commit_reset,seed=5"

# POWER
# Feed points where the chip's TopMetal2 straps are taken to cross the block's
# TopMetal1 straps of the same net: one strap of each net every 200 um of height,
# VDD from y = 50 um and VSS from y = 150 um. Written by flow/grid_budget.py --toml
# from the floorplan; they follow the outline.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 70.480, 50.000], ["TopMetal1", 70.480, 250.000], ["TopMetal1", 70.480, 450.000], ["TopMetal1", 70.480, 650.000], ["TopMetal1", 70.480, 850.000], ["TopMetal1", 70.480, 1050.000], ["TopMetal1", 70.480, 1250.000], ["TopMetal1", 170.480, 50.000], ["TopMetal1", 170.480, 250.000], ["TopMetal1", 170.480, 450.000], ["TopMetal1", 170.480, 650.000], ["TopMetal1", 170.480, 850.000], ["TopMetal1", 170.480, 1050.000], ["TopMetal1", 170.480, 1250.000], ["TopMetal1", 270.480, 50.000], ["TopMetal1", 270.480, 250.000], ["TopMetal1", 270.480, 450.000], ["TopMetal1", 270.480, 650.000], ["TopMetal1", 270.480, 850.000], ["TopMetal1", 270.480, 1050.000], ["TopMetal1", 270.480, 1250.000], ["TopMetal1", 370.480, 50.000], ["TopMetal1", 370.480, 250.000], ["TopMetal1", 370.480, 450.000], ["TopMetal1", 370.480, 650.000], ["TopMetal1", 370.480, 850.000], ["TopMetal1", 370.480, 1050.000], ["TopMetal1", 370.480, 1250.000], ["TopMetal1", 470.480, 50.000], ["TopMetal1", 470.480, 250.000], ["TopMetal1", 470.480, 450.000], ["TopMetal1", 470.480, 650.000], ["TopMetal1", 470.480, 850.000], ["TopMetal1", 470.480, 1050.000], ["TopMetal1", 470.480, 1250.000], ["TopMetal1", 570.480, 50.000], ["TopMetal1", 570.480, 250.000], ["TopMetal1", 570.480, 450.000], ["TopMetal1", 570.480, 650.000], ["TopMetal1", 570.480, 850.000], ["TopMetal1", 570.480, 1050.000], ["TopMetal1", 570.480, 1250.000], ["TopMetal1", 670.480, 50.000], ["TopMetal1", 670.480, 250.000], ["TopMetal1", 670.480, 450.000], ["TopMetal1", 670.480, 650.000], ["TopMetal1", 670.480, 850.000], ["TopMetal1", 670.480, 1050.000], ["TopMetal1", 670.480, 1250.000], ["TopMetal1", 770.480, 50.000], ["TopMetal1", 770.480, 250.000], ["TopMetal1", 770.480, 450.000], ["TopMetal1", 770.480, 650.000], ["TopMetal1", 770.480, 850.000], ["TopMetal1", 770.480, 1050.000], ["TopMetal1", 770.480, 1250.000], ["TopMetal1", 870.480, 50.000], ["TopMetal1", 870.480, 250.000], ["TopMetal1", 870.480, 450.000], ["TopMetal1", 870.480, 650.000], ["TopMetal1", 870.480, 850.000], ["TopMetal1", 870.480, 1050.000], ["TopMetal1", 870.480, 1250.000], ["TopMetal1", 970.480, 50.000], ["TopMetal1", 970.480, 250.000], ["TopMetal1", 970.480, 450.000], ["TopMetal1", 970.480, 650.000], ["TopMetal1", 970.480, 850.000], ["TopMetal1", 970.480, 1050.000], ["TopMetal1", 970.480, 1250.000], ["TopMetal1", 1070.480, 50.000], ["TopMetal1", 1070.480, 250.000], ["TopMetal1", 1070.480, 450.000], ["TopMetal1", 1070.480, 650.000], ["TopMetal1", 1070.480, 850.000], ["TopMetal1", 1070.480, 1050.000], ["TopMetal1", 1070.480, 1250.000], ["TopMetal1", 1170.480, 50.000], ["TopMetal1", 1170.480, 250.000], ["TopMetal1", 1170.480, 450.000], ["TopMetal1", 1170.480, 650.000], ["TopMetal1", 1170.480, 850.000], ["TopMetal1", 1170.480, 1050.000], ["TopMetal1", 1170.480, 1250.000], ["TopMetal1", 1270.480, 50.000], ["TopMetal1", 1270.480, 250.000], ["TopMetal1", 1270.480, 450.000], ["TopMetal1", 1270.480, 650.000], ["TopMetal1", 1270.480, 850.000], ["TopMetal1", 1270.480, 1050.000], ["TopMetal1", 1270.480, 1250.000], ["TopMetal1", 1370.480, 50.000], ["TopMetal1", 1370.480, 250.000], ["TopMetal1", 1370.480, 450.000], ["TopMetal1", 1370.480, 650.000], ["TopMetal1", 1470.480, 50.000], ["TopMetal1", 1470.480, 250.000], ["TopMetal1", 1470.480, 450.000], ["TopMetal1", 1470.480, 650.000], ["TopMetal1", 1570.480, 50.000], ["TopMetal1", 1570.480, 250.000], ["TopMetal1", 1570.480, 450.000], ["TopMetal1", 1570.480, 650.000], ["TopMetal1", 1670.480, 50.000], ["TopMetal1", 1670.480, 250.000], ["TopMetal1", 1670.480, 450.000], ["TopMetal1", 1670.480, 650.000], ["TopMetal1", 1770.480, 50.000], ["TopMetal1", 1770.480, 250.000], ["TopMetal1", 1770.480, 450.000], ["TopMetal1", 1770.480, 650.000], ["TopMetal1", 1870.480, 50.000], ["TopMetal1", 1870.480, 250.000], ["TopMetal1", 1870.480, 450.000], ["TopMetal1", 1870.480, 650.000], ["TopMetal1", 1970.480, 50.000], ["TopMetal1", 1970.480, 250.000], ["TopMetal1", 1970.480, 450.000], ["TopMetal1", 1970.480, 650.000], ["TopMetal1", 2070.480, 50.000], ["TopMetal1", 2070.480, 250.000], ["TopMetal1", 2070.480, 450.000], ["TopMetal1", 2070.480, 650.000]]
sources.VSS = [["TopMetal1", 20.480, 150.000], ["TopMetal1", 20.480, 350.000], ["TopMetal1", 20.480, 550.000], ["TopMetal1", 20.480, 750.000], ["TopMetal1", 20.480, 950.000], ["TopMetal1", 20.480, 1150.000], ["TopMetal1", 20.480, 1350.000], ["TopMetal1", 120.480, 150.000], ["TopMetal1", 120.480, 350.000], ["TopMetal1", 120.480, 550.000], ["TopMetal1", 120.480, 750.000], ["TopMetal1", 120.480, 950.000], ["TopMetal1", 120.480, 1150.000], ["TopMetal1", 120.480, 1350.000], ["TopMetal1", 220.480, 150.000], ["TopMetal1", 220.480, 350.000], ["TopMetal1", 220.480, 550.000], ["TopMetal1", 220.480, 750.000], ["TopMetal1", 220.480, 950.000], ["TopMetal1", 220.480, 1150.000], ["TopMetal1", 220.480, 1350.000], ["TopMetal1", 320.480, 150.000], ["TopMetal1", 320.480, 350.000], ["TopMetal1", 320.480, 550.000], ["TopMetal1", 320.480, 750.000], ["TopMetal1", 320.480, 950.000], ["TopMetal1", 320.480, 1150.000], ["TopMetal1", 320.480, 1350.000], ["TopMetal1", 420.480, 150.000], ["TopMetal1", 420.480, 350.000], ["TopMetal1", 420.480, 550.000], ["TopMetal1", 420.480, 750.000], ["TopMetal1", 420.480, 950.000], ["TopMetal1", 420.480, 1150.000], ["TopMetal1", 420.480, 1350.000], ["TopMetal1", 520.480, 150.000], ["TopMetal1", 520.480, 350.000], ["TopMetal1", 520.480, 550.000], ["TopMetal1", 520.480, 750.000], ["TopMetal1", 520.480, 950.000], ["TopMetal1", 520.480, 1150.000], ["TopMetal1", 520.480, 1350.000], ["TopMetal1", 620.480, 150.000], ["TopMetal1", 620.480, 350.000], ["TopMetal1", 620.480, 550.000], ["TopMetal1", 620.480, 750.000], ["TopMetal1", 620.480, 950.000], ["TopMetal1", 620.480, 1150.000], ["TopMetal1", 620.480, 1350.000], ["TopMetal1", 720.480, 150.000], ["TopMetal1", 720.480, 350.000], ["TopMetal1", 720.480, 550.000], ["TopMetal1", 720.480, 750.000], ["TopMetal1", 720.480, 950.000], ["TopMetal1", 720.480, 1150.000], ["TopMetal1", 720.480, 1350.000], ["TopMetal1", 820.480, 150.000], ["TopMetal1", 820.480, 350.000], ["TopMetal1", 820.480, 550.000], ["TopMetal1", 820.480, 750.000], ["TopMetal1", 820.480, 950.000], ["TopMetal1", 820.480, 1150.000], ["TopMetal1", 820.480, 1350.000], ["TopMetal1", 920.480, 150.000], ["TopMetal1", 920.480, 350.000], ["TopMetal1", 920.480, 550.000], ["TopMetal1", 920.480, 750.000], ["TopMetal1", 920.480, 950.000], ["TopMetal1", 920.480, 1150.000], ["TopMetal1", 920.480, 1350.000], ["TopMetal1", 1020.480, 150.000], ["TopMetal1", 1020.480, 350.000], ["TopMetal1", 1020.480, 550.000], ["TopMetal1", 1020.480, 750.000], ["TopMetal1", 1020.480, 950.000], ["TopMetal1", 1020.480, 1150.000], ["TopMetal1", 1020.480, 1350.000], ["TopMetal1", 1120.480, 150.000], ["TopMetal1", 1120.480, 350.000], ["TopMetal1", 1120.480, 550.000], ["TopMetal1", 1120.480, 750.000], ["TopMetal1", 1120.480, 950.000], ["TopMetal1", 1120.480, 1150.000], ["TopMetal1", 1120.480, 1350.000], ["TopMetal1", 1220.480, 150.000], ["TopMetal1", 1220.480, 350.000], ["TopMetal1", 1220.480, 550.000], ["TopMetal1", 1220.480, 750.000], ["TopMetal1", 1220.480, 950.000], ["TopMetal1", 1220.480, 1150.000], ["TopMetal1", 1220.480, 1350.000], ["TopMetal1", 1320.480, 150.000], ["TopMetal1", 1320.480, 350.000], ["TopMetal1", 1320.480, 550.000], ["TopMetal1", 1320.480, 750.000], ["TopMetal1", 1420.480, 150.000], ["TopMetal1", 1420.480, 350.000], ["TopMetal1", 1420.480, 550.000], ["TopMetal1", 1420.480, 750.000], ["TopMetal1", 1520.480, 150.000], ["TopMetal1", 1520.480, 350.000], ["TopMetal1", 1520.480, 550.000], ["TopMetal1", 1520.480, 750.000], ["TopMetal1", 1620.480, 150.000], ["TopMetal1", 1620.480, 350.000], ["TopMetal1", 1620.480, 550.000], ["TopMetal1", 1620.480, 750.000], ["TopMetal1", 1720.480, 150.000], ["TopMetal1", 1720.480, 350.000], ["TopMetal1", 1720.480, 550.000], ["TopMetal1", 1720.480, 750.000], ["TopMetal1", 1820.480, 150.000], ["TopMetal1", 1820.480, 350.000], ["TopMetal1", 1820.480, 550.000], ["TopMetal1", 1820.480, 750.000], ["TopMetal1", 1920.480, 150.000], ["TopMetal1", 1920.480, 350.000], ["TopMetal1", 1920.480, 550.000], ["TopMetal1", 1920.480, 750.000], ["TopMetal1", 2020.480, 150.000], ["TopMetal1", 2020.480, 350.000], ["TopMetal1", 2020.480, 550.000], ["TopMetal1", 2020.480, 750.000], ["TopMetal1", 2120.480, 150.000], ["TopMetal1", 2120.480, 350.000], ["TopMetal1", 2120.480, 550.000], ["TopMetal1", 2120.480, 750.000]]
