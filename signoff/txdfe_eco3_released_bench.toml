include = "signoff/txdfe.limits.toml"
design = "build/eco3/released_bench/design.json"

# The released testbench on ECO 3's patched RTL, for make eco3-released-bench,
# which expects it to miss at the CONFIG reads alone. It is no release.

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
