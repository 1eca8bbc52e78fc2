# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# RTL lint: $(call SYNTH_LINT,top,library files read as port-only modules,include folders,sources)
SYNTH_LINT    = $(SYNTH) lint --rules chip --top $(1) --empty-blackboxes $(addprefix --ours ,$(2)) \
                $(addprefix -I ,$(3)) $(4)

# Reference netlist of the RTL for the equivalence check, without the output
# ports that the layout adds logic to:
# $(call SYNTH_REF,top,Liberty files,ports left out,findings file,include folders,output,sources)
SYNTH_REF     = $(SYNTH) ref --threads 4 --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
                --findings $(4) $(addprefix -I ,$(5)) -o $(6) $(7)

# Synthesis summary lines of the log: cells, area and unmapped logic
SYNTH_SUMMARY = grep -E 'FLOW-04[0-2]'

# LAYOUT
# The stage scripts hold OpenROAD's commands only.
LAYOUT_TOOL  := laypnr
LAYOUT       := $(LAYOUT_TOOL) -no_init -no_splash -exit -threads 4

# EQUIVALENCE
EQUIV        := eqcheck
EQUIV_JOB    := tools/eqcheck/job.yaml.in
EQUIV_STRIP  := tools/eqcheck/strip_ports.py
EQUIV_WALL_S := 1200

# The tools' versions go into the stage hashes, so an update reruns the stages.
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# SIMULATION
# Four-state simulator for the project's own checks; {files} and {top} are
# filled in by the check scripts.
SIM      := poppy
SIM_RTL  := $(SIM) sim --threads 4 -f {files} --top {top}
SIM_GATE := $(SIM) sim -nospecify --threads 4 -f {files} --top {top}

# Compiled two-state simulation for long netlist runs (the memory test). {work}
# is a build folder that the check script empties. Flops and memories start
# from random values of a fixed seed, and the model runs on one thread.
SIM_GATE_COMPILED := $(SIM) verilate --binary --timing --threads 1 -j 8 -f {files} --top {top} --Mdir {work} \
                     -o simulation && {work}/simulation +verilator+rand+reset+2 +verilator+seed+1

# The same compiled run writing the activity of every net to the SAIF file
# that the testbench names with $dumpfile, for the power estimate. Names that
# start with an underscore are kept, because most of the netlist's are.
SIM_GATE_ACTIVITY := $(SIM) verilate --binary --timing --threads 1 -j 8 --trace-saif --trace-underscore -f {files} \
                     --top {top} --Mdir {work} -o simulation && {work}/simulation +verilator+rand+reset+2 +verilator+seed+1

# POWER ESTIMATE
# The estimate of a layout stage runs in OpenROAD on the stage's DEF. The
# layout tool's report_power gave the flops half the clock pin internal power
# that OpenROAD, which sign-off runs, gives them (26.2 against 32.5 mW on
# release 1.3's routed layout).
POWER_TOOL  := openroad -no_init -no_splash -exit -threads 4
POWER_INPUT := def

