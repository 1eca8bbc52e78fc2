include = "signoff/txdfe.limits.toml"
design = "build/rel21/released_bench/design.json"

# The released testbench on release 2.1's RTL and netlists, for make
# rel21-released-bench, which expects it to miss at the CONFIG reads alone.
# It is no release.
[files]
synth = "build/rel21/synth/txdfe.v"
def = "build/rel21/flow/6_final.def"
gds = "build/rel21/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the first placement"
