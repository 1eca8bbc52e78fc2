include = "signoff/txdfe.limits.toml"
design = "build/rel21/design.json"

# Release 2.1: release 2.0 with the status handshake settling after hresetn,
# the commit decided in one hclk flop that the ports follow, and the
# assertions off in test mode, from 2.0's sources with the patches in rel21/.
# A new build on every mask through 2.0's flow, with the spare-cell islands
# placed on its routed database by the ECO 2 stage.
[vars]
layout = "build/rel21/flow/6_final"

[files]
synth = "build/rel21/synth/txdfe.v"
def = "$layout.def"
gds = "$layout.gds"

# DROP-IN
# The chip takes 2.1 in place of 2.0 without placing it anew, so the ports,
# pin shapes, pin order and outline of 2.0's routed layout, as make rebuilds
# it, must hold. Its clock tree and placement are not kept, because 2.1 is
# placed anew.
[frozen]
start = "build/rel2/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER GOAL
# Release 2.0's: 85% of release 1.3's 32.52 mW on the same workload at the same
# corner. 2.1 adds two flops and a few gates to 2.0's logic.
[[goal]]
figure = "power_mw"
max = 27.6

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txdfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdfe.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txdfe.sdc"]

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
reason = "dsp_rst_n is asserted asynchronously and released through a reset synchronizer in each clock domain. On hclk the synchronizer's output is also data to one flop, the commit's decision, from which the pending flag, the request and STATUS.DONE load a cycle later (make rel21-reset-data)"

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
# Release 2.1's views against the ones that its make handoff has just written.
[[rebuilt]]
committed = "views/2.1/txdfe.lef"
built = "build/rel21/flow/views/txdfe.lef"

[[rebuilt]]
committed = "views/2.1/txdfe.sdc"
built = "build/rel21/flow/views/txdfe.sdc"

[[rebuilt]]
committed = "views/2.1/txdfe_slow_1p08V_125C.lib"
built = "build/rel21/flow/views/txdfe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/2.1/txdfe_typ_1p20V_25C.lib"
built = "build/rel21/flow/views/txdfe_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/2.1/txdfe_fast_1p32V_m40C.lib"
built = "build/rel21/flow/views/txdfe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/2.1/txdfe_scan.txt"
built = "build/rel21/flow/views/txdfe_scan.txt"

[[rebuilt]]
committed = "views/2.1/txdfe_cells.txt"
built = "build/rel21/flow/views/txdfe_cells.txt"

# FAULTS
# A new clock gate whose test enable is left low: the notch result gate, so
# that in shift the state and output registers of the four notches take no
# clock. The scan shift through the placed netlist's chains must fail.
[[fault]]
name = "gate_test_enable_low"
patch = "tests/faults/rel2_gate_test_enable_low.patch"
build = "make rel21-place"
command = "make rel21-scan-shift-place"
says = "SCAN SHIFT FAIL"

# CONFIG is left at release 2.0's word, 0x0000100D, as if the revision change
# were lost. The testbench's CONFIG reads must stop it.
[[fault]]
name = "config_2_0"
patch = "tests/faults/rel21_config_2_0.patch"
build = "make rel21-source"
fails = "bench"

# After hresetn the hclk side takes a request that stood through the reset as
# a new one, as in 2.0. The testbench's reads after a long hresetn with stray
# beats on either side must see the copy from before the reset.
[[fault]]
name = "status_settled_at_reset"
patch = "tests/faults/rel21_status_settled_at_reset.patch"
build = "make rel21-source"
fails = "bench:run/test=resets,seed=3"

# The engine's settings assertion stays enabled in test mode, as in 2.0. The
# testbench's shift in the middle of a clip job must stop at it.
[[fault]]
name = "engine_assertion_in_shift"
patch = "tests/faults/rel21_engine_assertion_in_shift.patch"
build = "make rel21-source"
fails = "bench:run/test=tones,seed=8"

# PENDING and STATUS.DONE follow the pending flag and status_done, so they show
# the decision a cycle late. The testbench's dsp_rst_n sweep across the end of
# a commit must see PENDING read 1 after the reset and the symbol then carry
# the reset settings.
[[fault]]
name = "decision_hidden_at_ports"
patch = "tests/faults/rel21_decision_hidden_at_ports.patch"
build = "make rel21-source"
fails = "bench:run/test=commit_reset,seed=5"

# POWER
# Feed points where the chip's TopMetal2 straps are taken to cross the block's
# TopMetal1 straps of the same net: one strap of each net every 200 um of height,
# VDD from y = 50 um and VSS from y = 150 um. Written by flow/grid_budget.py --toml
# from the floorplan; they follow the outline.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 70.480, 50.000], ["TopMetal1", 70.480, 250.000], ["TopMetal1", 70.480, 450.000], ["TopMetal1", 70.480, 650.000], ["TopMetal1", 70.480, 850.000], ["TopMetal1", 70.480, 1050.000], ["TopMetal1", 70.480, 1250.000], ["TopMetal1", 70.480, 1450.000], ["TopMetal1", 170.480, 50.000], ["TopMetal1", 170.480, 250.000], ["TopMetal1", 170.480, 450.000], ["TopMetal1", 170.480, 650.000], ["TopMetal1", 170.480, 850.000], ["TopMetal1", 170.480, 1050.000], ["TopMetal1", 170.480, 1250.000], ["TopMetal1", 170.480, 1450.000], ["TopMetal1", 270.480, 50.000], ["TopMetal1", 270.480, 250.000], ["TopMetal1", 270.480, 450.000], ["TopMetal1", 270.480, 650.000], ["TopMetal1", 270.480, 850.000], ["TopMetal1", 270.480, 1050.000], ["TopMetal1", 270.480, 1250.000], ["TopMetal1", 270.480, 1450.000], ["TopMetal1", 370.480, 50.000], ["TopMetal1", 370.480, 250.000], ["TopMetal1", 370.480, 450.000], ["TopMetal1", 370.480, 650.000], ["TopMetal1", 370.480, 850.000], ["TopMetal1", 370.480, 1050.000], ["TopMetal1", 370.480, 1250.000], ["TopMetal1", 370.480, 1450.000], ["TopMetal1", 470.480, 50.000], ["TopMetal1", 470.480, 250.000], ["TopMetal1", 470.480, 450.000], ["TopMetal1", 470.480, 650.000], ["TopMetal1", 470.480, 850.000], ["TopMetal1", 470.480, 1050.000], ["TopMetal1", 470.480, 1250.000], ["TopMetal1", 470.480, 1450.000], ["TopMetal1", 570.480, 50.000], ["TopMetal1", 570.480, 250.000], ["TopMetal1", 570.480, 450.000], ["TopMetal1", 570.480, 650.000], ["TopMetal1", 570.480, 850.000], ["TopMetal1", 570.480, 1050.000], ["TopMetal1", 570.480, 1250.000], ["TopMetal1", 570.480, 1450.000], ["TopMetal1", 670.480, 50.000], ["TopMetal1", 670.480, 250.000], ["TopMetal1", 670.480, 450.000], ["TopMetal1", 670.480, 650.000], ["TopMetal1", 670.480, 850.000], ["TopMetal1", 670.480, 1050.000], ["TopMetal1", 670.480, 1250.000], ["TopMetal1", 670.480, 1450.000], ["TopMetal1", 770.480, 50.000], ["TopMetal1", 770.480, 250.000], ["TopMetal1", 770.480, 450.000], ["TopMetal1", 770.480, 650.000], ["TopMetal1", 770.480, 850.000], ["TopMetal1", 770.480, 1050.000], ["TopMetal1", 770.480, 1250.000], ["TopMetal1", 770.480, 1450.000], ["TopMetal1", 870.480, 50.000], ["TopMetal1", 870.480, 250.000], ["TopMetal1", 870.480, 450.000], ["TopMetal1", 870.480, 650.000], ["TopMetal1", 870.480, 850.000], ["TopMetal1", 870.480, 1050.000], ["TopMetal1", 870.480, 1250.000], ["TopMetal1", 870.480, 1450.000], ["TopMetal1", 970.480, 50.000], ["TopMetal1", 970.480, 250.000], ["TopMetal1", 970.480, 450.000], ["TopMetal1", 970.480, 650.000], ["TopMetal1", 970.480, 850.000], ["TopMetal1", 970.480, 1050.000], ["TopMetal1", 970.480, 1250.000], ["TopMetal1", 970.480, 1450.000], ["TopMetal1", 1070.480, 50.000], ["TopMetal1", 1070.480, 250.000], ["TopMetal1", 1070.480, 450.000], ["TopMetal1", 1070.480, 650.000], ["TopMetal1", 1070.480, 850.000], ["TopMetal1", 1070.480, 1050.000], ["TopMetal1", 1070.480, 1250.000], ["TopMetal1", 1070.480, 1450.000], ["TopMetal1", 1170.480, 50.000], ["TopMetal1", 1170.480, 250.000], ["TopMetal1", 1170.480, 450.000], ["TopMetal1", 1170.480, 650.000], ["TopMetal1", 1170.480, 850.000], ["TopMetal1", 1170.480, 1050.000], ["TopMetal1", 1170.480, 1250.000], ["TopMetal1", 1170.480, 1450.000], ["TopMetal1", 1270.480, 50.000], ["TopMetal1", 1270.480, 250.000], ["TopMetal1", 1270.480, 450.000], ["TopMetal1", 1270.480, 650.000], ["TopMetal1", 1270.480, 850.000], ["TopMetal1", 1270.480, 1050.000], ["TopMetal1", 1270.480, 1250.000], ["TopMetal1", 1270.480, 1450.000], ["TopMetal1", 1370.480, 50.000], ["TopMetal1", 1370.480, 250.000], ["TopMetal1", 1370.480, 450.000], ["TopMetal1", 1370.480, 650.000], ["TopMetal1", 1470.480, 50.000], ["TopMetal1", 1470.480, 250.000], ["TopMetal1", 1470.480, 450.000], ["TopMetal1", 1470.480, 650.000], ["TopMetal1", 1570.480, 50.000], ["TopMetal1", 1570.480, 250.000], ["TopMetal1", 1570.480, 450.000], ["TopMetal1", 1570.480, 650.000], ["TopMetal1", 1670.480, 50.000], ["TopMetal1", 1670.480, 250.000], ["TopMetal1", 1670.480, 450.000], ["TopMetal1", 1670.480, 650.000], ["TopMetal1", 1770.480, 50.000], ["TopMetal1", 1770.480, 250.000], ["TopMetal1", 1770.480, 450.000], ["TopMetal1", 1770.480, 650.000], ["TopMetal1", 1870.480, 50.000], ["TopMetal1", 1870.480, 250.000], ["TopMetal1", 1870.480, 450.000], ["TopMetal1", 1870.480, 650.000], ["TopMetal1", 1970.480, 50.000], ["TopMetal1", 1970.480, 250.000], ["TopMetal1", 1970.480, 450.000], ["TopMetal1", 1970.480, 650.000], ["TopMetal1", 2070.480, 50.000], ["TopMetal1", 2070.480, 250.000], ["TopMetal1", 2070.480, 450.000], ["TopMetal1", 2070.480, 650.000], ["TopMetal1", 2170.480, 50.000], ["TopMetal1", 2170.480, 250.000], ["TopMetal1", 2170.480, 450.000], ["TopMetal1", 2170.480, 650.000], ["TopMetal1", 2270.480, 50.000], ["TopMetal1", 2270.480, 250.000], ["TopMetal1", 2270.480, 450.000], ["TopMetal1", 2270.480, 650.000]]
sources.VSS = [["TopMetal1", 20.480, 150.000], ["TopMetal1", 20.480, 350.000], ["TopMetal1", 20.480, 550.000], ["TopMetal1", 20.480, 750.000], ["TopMetal1", 20.480, 950.000], ["TopMetal1", 20.480, 1150.000], ["TopMetal1", 20.480, 1350.000], ["TopMetal1", 120.480, 150.000], ["TopMetal1", 120.480, 350.000], ["TopMetal1", 120.480, 550.000], ["TopMetal1", 120.480, 750.000], ["TopMetal1", 120.480, 950.000], ["TopMetal1", 120.480, 1150.000], ["TopMetal1", 120.480, 1350.000], ["TopMetal1", 220.480, 150.000], ["TopMetal1", 220.480, 350.000], ["TopMetal1", 220.480, 550.000], ["TopMetal1", 220.480, 750.000], ["TopMetal1", 220.480, 950.000], ["TopMetal1", 220.480, 1150.000], ["TopMetal1", 220.480, 1350.000], ["TopMetal1", 320.480, 150.000], ["TopMetal1", 320.480, 350.000], ["TopMetal1", 320.480, 550.000], ["TopMetal1", 320.480, 750.000], ["TopMetal1", 320.480, 950.000], ["TopMetal1", 320.480, 1150.000], ["TopMetal1", 320.480, 1350.000], ["TopMetal1", 420.480, 150.000], ["TopMetal1", 420.480, 350.000], ["TopMetal1", 420.480, 550.000], ["TopMetal1", 420.480, 750.000], ["TopMetal1", 420.480, 950.000], ["TopMetal1", 420.480, 1150.000], ["TopMetal1", 420.480, 1350.000], ["TopMetal1", 520.480, 150.000], ["TopMetal1", 520.480, 350.000], ["TopMetal1", 520.480, 550.000], ["TopMetal1", 520.480, 750.000], ["TopMetal1", 520.480, 950.000], ["TopMetal1", 520.480, 1150.000], ["TopMetal1", 520.480, 1350.000], ["TopMetal1", 620.480, 150.000], ["TopMetal1", 620.480, 350.000], ["TopMetal1", 620.480, 550.000], ["TopMetal1", 620.480, 750.000], ["TopMetal1", 620.480, 950.000], ["TopMetal1", 620.480, 1150.000], ["TopMetal1", 620.480, 1350.000], ["TopMetal1", 720.480, 150.000], ["TopMetal1", 720.480, 350.000], ["TopMetal1", 720.480, 550.000], ["TopMetal1", 720.480, 750.000], ["TopMetal1", 720.480, 950.000], ["TopMetal1", 720.480, 1150.000], ["TopMetal1", 720.480, 1350.000], ["TopMetal1", 820.480, 150.000], ["TopMetal1", 820.480, 350.000], ["TopMetal1", 820.480, 550.000], ["TopMetal1", 820.480, 750.000], ["TopMetal1", 820.480, 950.000], ["TopMetal1", 820.480, 1150.000], ["TopMetal1", 820.480, 1350.000], ["TopMetal1", 920.480, 150.000], ["TopMetal1", 920.480, 350.000], ["TopMetal1", 920.480, 550.000], ["TopMetal1", 920.480, 750.000], ["TopMetal1", 920.480, 950.000], ["TopMetal1", 920.480, 1150.000], ["TopMetal1", 920.480, 1350.000], ["TopMetal1", 1020.480, 150.000], ["TopMetal1", 1020.480, 350.000], ["TopMetal1", 1020.480, 550.000], ["TopMetal1", 1020.480, 750.000], ["TopMetal1", 1020.480, 950.000], ["TopMetal1", 1020.480, 1150.000], ["TopMetal1", 1020.480, 1350.000], ["TopMetal1", 1120.480, 150.000], ["TopMetal1", 1120.480, 350.000], ["TopMetal1", 1120.480, 550.000], ["TopMetal1", 1120.480, 750.000], ["TopMetal1", 1120.480, 950.000], ["TopMetal1", 1120.480, 1150.000], ["TopMetal1", 1120.480, 1350.000], ["TopMetal1", 1220.480, 150.000], ["TopMetal1", 1220.480, 350.000], ["TopMetal1", 1220.480, 550.000], ["TopMetal1", 1220.480, 750.000], ["TopMetal1", 1220.480, 950.000], ["TopMetal1", 1220.480, 1150.000], ["TopMetal1", 1220.480, 1350.000], ["TopMetal1", 1320.480, 150.000], ["TopMetal1", 1320.480, 350.000], ["TopMetal1", 1320.480, 550.000], ["TopMetal1", 1320.480, 750.000], ["TopMetal1", 1320.480, 950.000], ["TopMetal1", 1320.480, 1150.000], ["TopMetal1", 1320.480, 1350.000], ["TopMetal1", 1420.480, 150.000], ["TopMetal1", 1420.480, 350.000], ["TopMetal1", 1420.480, 550.000], ["TopMetal1", 1420.480, 750.000], ["TopMetal1", 1520.480, 150.000], ["TopMetal1", 1520.480, 350.000], ["TopMetal1", 1520.480, 550.000], ["TopMetal1", 1520.480, 750.000], ["TopMetal1", 1620.480, 150.000], ["TopMetal1", 1620.480, 350.000], ["TopMetal1", 1620.480, 550.000], ["TopMetal1", 1620.480, 750.000], ["TopMetal1", 1720.480, 150.000], ["TopMetal1", 1720.480, 350.000], ["TopMetal1", 1720.480, 550.000], ["TopMetal1", 1720.480, 750.000], ["TopMetal1", 1820.480, 150.000], ["TopMetal1", 1820.480, 350.000], ["TopMetal1", 1820.480, 550.000], ["TopMetal1", 1820.480, 750.000], ["TopMetal1", 1920.480, 150.000], ["TopMetal1", 1920.480, 350.000], ["TopMetal1", 1920.480, 550.000], ["TopMetal1", 1920.480, 750.000], ["TopMetal1", 2020.480, 150.000], ["TopMetal1", 2020.480, 350.000], ["TopMetal1", 2020.480, 550.000], ["TopMetal1", 2020.480, 750.000], ["TopMetal1", 2120.480, 150.000], ["TopMetal1", 2120.480, 350.000], ["TopMetal1", 2120.480, 550.000], ["TopMetal1", 2120.480, 750.000], ["TopMetal1", 2220.480, 150.000], ["TopMetal1", 2220.480, 350.000], ["TopMetal1", 2220.480, 550.000], ["TopMetal1", 2220.480, 750.000]]
