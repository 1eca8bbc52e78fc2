include = "signoff/txdfe.limits.toml"
design = "build/rel34/released_bench/design.json"

# The released testbench on release 3.4's RTL and netlists, for make
# rel34-released-bench, which expects it to miss at the CONFIG reads alone.
# It is no release.
[files]
synth = "build/rel34/synth/txdfe.v"
def = "build/rel34/flow/6_final.def"
gds = "build/rel34/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the first placement"
