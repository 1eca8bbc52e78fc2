TOP    := txdfe
BUILD  := build
PYTHON ?= python3
CONFIG := signoff/txdfe.toml

# The views are the flow platform's copies of the kit's, which sign-off reads too.
# Its technology LEF names other via rules than the kit's, so a DEF written
# with one can't be read with the other.
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM        := RM_IHPSG13_1P_1024x64_c2_bm_bist
CELL_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEF    := $(PLATFORM)/lef/sg13g2_stdcell.lef
TECH_LEF    := $(PLATFORM)/lef/sg13g2_tech.lef
SRAM_LIB    := $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF    := $(PLATFORM)/lef/$(SRAM).lef

DESIGN  ?= design.json
RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
RTL_INC := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))' 2>/dev/null)
RESETS  := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))' 2>/dev/null)
SDC     := constraints/txdfe.sdc

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest clock-skew crossing-report path-report mouths fill-margin
.PHONY: picture model-check bench-only check-floorplan-selftest
.PHONY: eco handoff update-views scan-description-selftest stuck-at stuck-at-selftest feed-variants
.PHONY: all ci signoff rtl-lint cells synth floorplan place groute cts route finish gds views equiv \
        check-floorplan check-place check-place-selftest cell-report check-cells-selftest bench early FORCE

all: synth

# STAMPS
# A stage's inputs.sha256 holds the content hash of each of its inputs, and is
# rewritten only when one of them changes, so stages follow content and not dates.
# STAMP_ARGS adds settings that are not files. Each stamp sets it as private:
# a plain target-specific value also reaches every stamp below it, so a stage
# would rerun whenever a goal reaches it by another path.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_ARGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(BUILD)/tools.version: FORCE
	@mkdir -p $(@D)
	@echo '$(TOOL_VERSIONS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# APPROVED CELLS
cells: $(BUILD)/cells/approved.txt

$(BUILD)/cells/inputs.sha256: scripts/approved_cells.py $(CELL_LIB) $(CELL_LEF) FORCE
	$(stamp)

$(BUILD)/cells/approved.txt $(BUILD)/cells/dont_use.txt $(BUILD)/cells/cells.tsv $(BUILD)/cells/stubs.v &: \
        $(BUILD)/cells/inputs.sha256
	$(PYTHON) scripts/approved_cells.py --liberty $(CELL_LIB) --lef $(CELL_LEF) --out $(BUILD)/cells \
	    --stubs $(BUILD)/cells/stubs.v

check-cells-selftest: $(BUILD)/cells/approved.txt
	@$(PYTHON) scripts/cell_report.py --approved $(BUILD)/cells/approved.txt \
	    netlist=tests/cases/cells_bad.v def=tests/cases/cells_bad.def > $(BUILD)/cells/selftest.txt; \
	    status=$$?; cat $(BUILD)/cells/selftest.txt; \
	    test $$status -eq 1 || { echo "cell check: expected exit 1 on the bad cases, got $$status"; exit 1; }
	@for cell in sg13g2_mux4_1 sg13g2_dlhq_1 sg13g2_buf_16 sg13g2_dlygate4sd1_1; do \
	    grep -q "1 x $$cell$$" $(BUILD)/cells/selftest.txt || { echo "cell check: $$cell not reported"; exit 1; }; \
	done
	@echo "cell check: fails on the bad cases as expected"

# RTL
# Cells are read as port-only modules and the SRAM as the kit's model.
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl-lint: $(RTL) $(BUILD)/cells/stubs.v
	$(call SYNTH_LINT,$(TOP),$(BUILD)/cells/stubs.v $(SRAM_MODEL)/$(SRAM).v \
	    $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(RTL_INC),$(RTL))

# The reference model against its own independent checks and the halfband
# figures of the specification; each also fails on a perturbed coefficient.
model-check:
	@mkdir -p $(BUILD)
	cd model && $(PYTHON) check_model.py > $(abspath $(BUILD))/model_check.txt 2>&1 \
	    || { tail -20 $(abspath $(BUILD))/model_check.txt; exit 1; }
	cd model && $(PYTHON) design_halfbands.py
	@cd model && $(PYTHON) check_model.py --perturb notch > /dev/null 2>&1; \
	    test $$? -eq 1 || { echo "model check: expected exit 1 with a perturbed notch"; exit 1; }
	@echo "model check: passes, and fails on a perturbed coefficient as expected"

# Write-backs of the clip engine whose word has a nonzero correction, counted
# on the symbols and clip sets of the cases, with the SRAM accesses of a symbol
# by role and their power on the kit's access energies. The self-test clips at
# a threshold above full scale, where nothing is measured.
.PHONY: writeback-count writeback-count-selftest
writeback-count:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/writeback_count.py > $(BUILD)/checks/writeback_count.txt \
	    || { rm -f $(BUILD)/checks/writeback_count.txt; exit 1; }
	@tail -2 $(BUILD)/checks/writeback_count.txt

writeback-count-selftest:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/writeback_count.py --threshold 40000 > $(BUILD)/checks/writeback_count_nothing.txt 2>&1; \
	    status=$$?; tail -1 $(BUILD)/checks/writeback_count_nothing.txt; \
	    test $$status -eq 1 || { echo "writeback count: expected exit 1 with nothing clipped, got $$status"; exit 1; }
	@grep -q 'nothing measured$$' $(BUILD)/checks/writeback_count_nothing.txt \
	    || { echo "writeback count: the empty measurement was not reported"; exit 1; }
	@echo "writeback count: fails with nothing clipped as expected"

# The bench with coverage and mutants, as CI runs it; bench-only skips the two.
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

bench-only:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: $(DESIGN) $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIB) $(SRAM_LIB) $(TECH_LEF) \
                              $(BUILD)/cells/dont_use.txt $(BUILD)/tools.version FORCE
	$(stamp)

ifeq ($(SYNTH_FROM),)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/synth SYNTH_FILES="$(RTL)" SYNTH_INCLUDE="$(RTL_INC)" SYNTH_RESETS="$(RESETS)" \
	SYNTH_SDC=$(SDC) SYNTH_DONT_USE=$(BUILD)/cells/dont_use.txt \
	SYNTH_LIBERTY="$(CELL_LIB) $(SRAM_LIB)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log
else
# SYNTH_FROM names an earlier release's synthesized netlist, which a base-layer
# revision that changes only CONFIG's revision field takes with the revision
# readers moved. A new synthesis would draw the cells anew from the changed
# text, so the netlist would differ everywhere. The earlier synthesis's
# stages serve the equivalence check as they are.
$(BUILD)/synth/inputs.sha256: scripts/revision_edit.py $(SYNTH_FROM)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(PYTHON) scripts/revision_edit.py --netlist $(SYNTH_FROM) --rtl $(filter %/ahb_regs.sv,$(RTL)) --out $@ \
	    > $(BUILD)/synth/synth.log || { cat $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/synth.log
	cp -r $(dir $(SYNTH_FROM))stages $(BUILD)/synth/stages
endif
	$(PYTHON) scripts/cell_report.py --approved $(BUILD)/cells/approved.txt --kinds $(BUILD)/cells/cells.tsv \
	    --macro $(SRAM) --report $(BUILD)/synth/cells_report.txt synth=$@

# LAYOUT
# Stage scripts in flow/ read their inputs from FLOW_* variables and save an
# .odb and a DEF after each stage in FLOW_DIR.
FLOW      ?= $(BUILD)/flow
FLOW_ENV  := FLOW_DIR=$(FLOW) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_SDC=$(SDC) FLOW_SRAM=$(SRAM) \
             FLOW_DONT_USE=$(BUILD)/cells/dont_use.txt FLOW_GEOMETRY=$(FLOW)/floorplan_geometry.tcl \
             FLOW_HOOKS=tools/layout_hooks.tcl FLOW_PLACE_PLAN=$(PLACE_PLAN)
FLOW_COMMON := flow/setup.tcl flow/scan.tcl $(SDC) $(BUILD)/cells/dont_use.txt tools/tools.mk tools/layout_hooks.tcl \
               $(BUILD)/tools.version


floorplan: $(FLOW)/1_floorplan.def

# FLOORPLAN_ARGS picks another release's arrangement and final cell area.
FLOORPLAN_ARGS ?=
PLACE_PLAN     ?=
$(FLOW)/floorplan.sha256: flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON) \
                          $(BUILD)/synth/$(TOP).v FORCE
	$(stamp)
$(FLOW)/floorplan.sha256: private STAMP_ARGS = $(FLOORPLAN_ARGS)

$(FLOW)/1_floorplan.def: $(FLOW)/floorplan.sha256
	$(PYTHON) flow/floorplan.py $(FLOORPLAN_ARGS) \
	    --tcl $(FLOW)/floorplan_geometry.tcl --json $(FLOW)/floorplan.json
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 || { tail -40 $(FLOW)/floorplan.log; exit 1; }

place: $(FLOW)/2_place.def

$(FLOW)/place.sha256: flow/place.tcl $(FLOW_COMMON) $(FLOW)/1_floorplan.def $(PLACE_PLAN) FORCE
	$(stamp)

$(FLOW)/2_place.def: $(FLOW)/place.sha256
	$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(FLOW)/place.log 2>&1 || { tail -40 $(FLOW)/place.log; exit 1; }

groute: $(FLOW)/3_groute.def

$(FLOW)/groute.sha256: flow/groute.tcl $(FLOW_COMMON) $(FLOW)/2_place.def FORCE
	$(stamp)

$(FLOW)/3_groute.def: $(FLOW)/groute.sha256
	$(FLOW_ENV) $(LAYOUT) flow/groute.tcl > $(FLOW)/groute.log 2>&1 || { tail -40 $(FLOW)/groute.log; exit 1; }

# Netlist of a saved stage, for the equivalence check
.PRECIOUS: $(FLOW)/%.netlist.sha256 $(FLOW)/%.v
$(FLOW)/%.netlist.sha256: scripts/write_netlist.tcl $(FLOW)/%.def FORCE
	$(stamp)

$(FLOW)/%.v: $(FLOW)/%.netlist.sha256
	NETLIST_DB=$(FLOW)/$*.odb NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(FLOW)/$*.netlist.log 2>&1 \
	    || { tail -20 $(FLOW)/$*.netlist.log; exit 1; }

$(FLOW)/picture.sha256: flow/picture.py $(FLOW)/2_place.def $(FLOW)/2_place.v $(CELL_LEF) $(SRAM_LEF) FORCE
	$(stamp)

$(FLOW)/final.picture.sha256: flow/picture.py $(FLOW)/6_final.def $(FLOW)/6_final.v $(CELL_LEF) $(SRAM_LEF) FORCE
	$(stamp)

# The README's picture of the finished layout
PICTURE      ?= doc/images/txdfe_layout.png
PICTURE_ARGS ?=
$(PICTURE): $(FLOW)/final.picture.sha256
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW)/6_final.def --netlist $(FLOW)/6_final.v \
	    --lef $(CELL_LEF) $(SRAM_LEF) --width 800 $(PICTURE_ARGS) -o $@ > $(FLOW)/final.picture.log 2>&1 \
	    || { tail -20 $(FLOW)/final.picture.log; exit 1; }
	@cat $(FLOW)/final.picture.log

picture: $(PICTURE)

$(FLOW)/place.png: $(FLOW)/picture.sha256
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW)/2_place.def --netlist $(FLOW)/2_place.v \
	    --lef $(CELL_LEF) $(SRAM_LEF) --width 1600 -o $@ > $(FLOW)/picture.log 2>&1 \
	    || { tail -20 $(FLOW)/picture.log; exit 1; }
	@cat $(FLOW)/picture.log

# The SRAM clock pins hang on the first tree net, which clocks them early and
# leaves fewer hold cells at their inputs than clocking them at the leaves.
FLOW_SRAM_EARLY ?= 1

cts: $(FLOW)/4_cts.def

$(FLOW)/cts.sha256: flow/cts.tcl $(FLOW_COMMON) $(FLOW)/2_place.def FORCE
	$(stamp)
$(FLOW)/cts.sha256: private STAMP_ARGS = sram early $(FLOW_SRAM_EARLY)

$(FLOW)/4_cts.def: $(FLOW)/cts.sha256
	$(FLOW_ENV) FLOW_SRAM_EARLY=$(FLOW_SRAM_EARLY) $(LAYOUT) flow/cts.tcl > $(FLOW)/cts.log 2>&1 \
	    || { tail -40 $(FLOW)/cts.log; exit 1; }

route: $(FLOW)/5_route.def

# An ECO build (ECO_START names the folder of the routed start) makes its
# routed stage by its own script on that database.
ifeq ($(ECO_START),)
$(FLOW)/route.sha256: flow/route.tcl $(FLOW_COMMON) $(FLOW)/4_cts.def FORCE
	$(stamp)

$(FLOW)/5_route.def: $(FLOW)/route.sha256
	$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(FLOW)/route.log 2>&1 || { tail -40 $(FLOW)/route.log; exit 1; }
else
# ECO_HELD_ROUTE: the change list holds layers, so its nets are routed in a
# session of their own and spliced back into the edited database.
HELD_ROUTE := $(if $(ECO_HELD_ROUTE),flow/metal_route.tcl flow/metal_splice.tcl)
$(FLOW)/route.sha256: flow/$(ECO_SCRIPT) $(HELD_ROUTE) $(FLOW_COMMON) $(ECO_START)/6_final.def \
                      $(ECO_START)/6_final.slow.spef $(ECO_START)/6_final.fast.spef $(ECO_INPUTS) FORCE
	$(stamp)
$(FLOW)/route.sha256: private STAMP_ARGS = $(strip $(FLOW_FILL_SETUP) $(FLOW_FILL_HOLD))

$(FLOW)/5_route.def: $(FLOW)/route.sha256
	cp $(ECO_START)/floorplan_geometry.tcl $(ECO_START)/floorplan.json $(ECO_START)/scan_chains.tsv $(FLOW)/
	$(FLOW_ENV) FLOW_ECO_START=$(ECO_START) FLOW_ECO_INPUTS="$(ECO_INPUTS)" FLOW_FILL_SETUP=$(FLOW_FILL_SETUP) \
	FLOW_FILL_HOLD=$(FLOW_FILL_HOLD) \
	    $(LAYOUT) flow/$(ECO_SCRIPT) \
	    > $(FLOW)/route.log 2>&1 || { tail -40 $(FLOW)/route.log; exit 1; }
	$(if $(ECO_HELD_ROUTE),$(FLOW_ENV) $(LAYOUT) flow/metal_route.tcl > $(FLOW)/metal_route.log 2>&1 \
	    || { tail -40 $(FLOW)/metal_route.log; exit 1; })
	$(if $(ECO_HELD_ROUTE),$(FLOW_ENV) $(LAYOUT) flow/metal_splice.tcl > $(FLOW)/metal_splice.log 2>&1 \
	    || { tail -40 $(FLOW)/metal_splice.log; exit 1; })
endif

finish: $(FLOW)/6_final.def

$(FLOW)/finish.sha256: flow/finish.tcl $(FLOW_COMMON) $(FLOW)/5_route.def FORCE
	$(stamp)

$(FLOW)/6_final.def: $(FLOW)/finish.sha256
	$(FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(FLOW)/finish.log 2>&1 || { tail -40 $(FLOW)/finish.log; exit 1; }

# Files that the stages write beside their DEF, for the checks that read them
# (an ECO build copies its scan order with its routed stage)
$(FLOW)/6_final.odb: $(FLOW)/6_final.def ;
$(FLOW)/scan_chains.tsv: $(if $(ECO_START),$(FLOW)/5_route.def,$(FLOW)/2_place.def) ;

# The stream-out runs in the Python that carries the layout viewer's module.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PLATFORM)/gds/$(SRAM).gds
gds: $(FLOW)/6_final.gds

$(FLOW)/gds.sha256: flow/gds.py $(FLOW)/6_final.def $(CELL_GDS) $(SRAM_GDS) FORCE
	$(stamp)

$(FLOW)/6_final.gds: $(FLOW)/gds.sha256
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW)/6_final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --map $(PLATFORM)/sg13g2.map --top $(TOP) -o $@

# Hand-off views: the abstract with its constraints, then a timing model a corner,
# each in a session of its own. The integration trial then places the abstract
# at the origin and a placeholder of the AFE block in the notch.
VIEWS := abstract slow typ fast
views: $(foreach view,$(VIEWS),$(FLOW)/views/$(view).done) $(FLOW)/integration/trial.txt

$(FLOW)/views/%.sha256: flow/views.tcl $(FLOW_COMMON) $(FLOW)/6_final.def FORCE
	$(stamp)
$(FLOW)/views/%.sha256: private STAMP_ARGS = $(VIEW_HEADER_ENV)
.PRECIOUS: $(FLOW)/views/%.sha256

$(FLOW)/views/%.done: $(FLOW)/views/%.sha256
	$(FLOW_ENV) FLOW_VIEW=$* $(VIEW_HEADER_ENV) $(LAYOUT) flow/views.tcl > $(FLOW)/views/$*.log 2>&1 || { tail -40 $(FLOW)/views/$*.log; exit 1; }
	touch $@

# Files that the view stages write beside their targets
ABSTRACT   := $(FLOW)/views/$(TOP).lef
SLOW_MODEL := $(FLOW)/views/$(TOP)_slow_1p08V_125C.lib
$(ABSTRACT): $(FLOW)/views/abstract.done ;
$(SLOW_MODEL): $(FLOW)/views/slow.done ;

# INTEGRATION TRIAL
TRIAL     := $(FLOW)/integration
TRIAL_ENV := TRIAL_LEF="$(TECH_LEF) $(CELL_LEF)" TRIAL_LIBERTY=$(SLOW_MODEL) TRIAL_BLOCK=$(TOP) \
             TRIAL_GEOMETRY=$(FLOW)/floorplan_geometry.tcl

# The floorplan geometry is left out of the hash: it comes before the final
# layout, so a change to it reaches the trial through the abstract.
$(TRIAL)/inputs.sha256: scripts/integration_trial.tcl $(ABSTRACT) $(SLOW_MODEL) $(TECH_LEF) $(CELL_LEF) \
                        tools/tools.mk $(BUILD)/tools.version FORCE
	$(stamp)

$(TRIAL)/trial.txt: $(TRIAL)/inputs.sha256
	$(TRIAL_ENV) TRIAL_ABSTRACT=$(ABSTRACT) TRIAL_OUT=$(TRIAL) $(LAYOUT) scripts/integration_trial.tcl > $@.log 2>&1; \
	    status=$$?; grep -E '^(outline|edges|pins|finding|integration trial)' $@.log; test $$status -eq 0
	mv $@.log $@

# The trial on a copy of the abstract without its OVERLAP shapes must report
# the AFE placeholder as an overlap, since the SIZE box then covers the notch.
.PHONY: integration-trial-selftest
integration-trial-selftest: $(ABSTRACT) $(SLOW_MODEL)
	@mkdir -p $(TRIAL)/selftest
	@sed -e '/^ *LAYER OVERLAP ;/,/^ *\(LAYER\|END\)/{/^ *\(LAYER OVERLAP ;\|RECT\|POLYGON\)/d}' $(ABSTRACT) \
	    > $(TRIAL)/selftest/no_overlap.lef
	@! grep -q 'LAYER OVERLAP' $(TRIAL)/selftest/no_overlap.lef \
	    || { echo "integration trial: the copy still holds OVERLAP shapes"; exit 1; }
	@$(TRIAL_ENV) TRIAL_ABSTRACT=$(TRIAL)/selftest/no_overlap.lef TRIAL_OUT=$(TRIAL)/selftest $(LAYOUT) \
	    scripts/integration_trial.tcl > $(TRIAL)/selftest/trial.log 2>&1; status=$$?; \
	    grep -E '^(finding|integration trial)' $(TRIAL)/selftest/trial.log; \
	    test $$status -eq 1 || { echo "integration trial: expected exit 1 without OVERLAP shapes, got $$status"; exit 1; }
	@grep -q '^finding: overlap: ' $(TRIAL)/selftest/trial.log \
	    || { echo "integration trial: overlap not reported"; exit 1; }
	@echo "integration trial: fails on an abstract without OVERLAP shapes as expected"

# ECO
# A repair round on the routed database for what sign-off still finds. It reads
# sign-off's parasitics where a run has left them, and writes the routed stage
# of its own folder, from which the later stages run: make finish gds views FLOW=$(ECO).
ECO      ?= $(BUILD)/eco
ECO_SPEF ?= $(BUILD)/signoff/txdfe/parasitics
eco: $(ECO)/5_route.def

$(ECO)/eco.sha256: flow/eco.tcl $(FLOW_COMMON) $(FLOW)/6_final.def FORCE
	$(stamp)
$(ECO)/eco.sha256: private STAMP_ARGS = $(ECO_SPEF) $(FLOW_ECO_HOLD_MARGIN)

$(ECO)/5_route.def: $(ECO)/eco.sha256
	cp $(FLOW)/floorplan_geometry.tcl $(FLOW)/floorplan.json $(FLOW)/scan_chains.tsv $(ECO)/
	$(FLOW_ENV) FLOW_ECO_DIR=$(ECO) FLOW_ECO_SPEF=$(ECO_SPEF) $(LAYOUT) flow/eco.tcl > $(ECO)/eco.log 2>&1 \
	    || { tail -40 $(ECO)/eco.log; exit 1; }

# ECO 1
# The released sources stay as they are. The patches in eco/ go onto a copy,
# which a build of its own synthesizes, and that build's routed stage is a
# script on the routed 1.0 database; its finish, GDS and views run as usual.
ECO1         := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json ECO_START=$(FLOW) \
                ECO_SCRIPT=eco1.tcl HANDOFF_DIR=views/1.1

$(ECO1)/source.sha256: scripts/eco_source.py $(DESIGN) $(RTL) $(RTL_INC) $(ECO1_PATCHES) FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/source.sha256
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --patches $(ECO1_PATCHES) --out $(ECO1)

.PHONY: eco1-source eco1-synth eco1 eco1-route eco1-update-views eco-source-selftest
eco1-source: $(ECO1)/design.json

# The copy must fail on a patch whose context the released sources lack, and
# on one that reaches a file outside them.
eco-source-selftest:
	@mkdir -p $(BUILD)/checks/eco_source
	@sed 's/^ module sram_1024x64 (/ module sram_1024x32 (/' $(firstword $(ECO1_PATCHES)) \
	    > $(BUILD)/checks/eco_source/stale.patch
	@printf -- '--- a/rtl/extra.sv\n+++ b/rtl/extra.sv\n@@ -0,0 +1 @@\n+module extra; endmodule\n' \
	    > $(BUILD)/checks/eco_source/outside.patch
	@for case in stale outside; do \
	    $(PYTHON) scripts/eco_source.py --design $(DESIGN) --patches $(BUILD)/checks/eco_source/$$case.patch \
	        --out $(BUILD)/checks/eco_source/$$case > $(BUILD)/checks/eco_source/$$case.txt 2>&1; \
	    test $$? -eq 1 || { cat $(BUILD)/checks/eco_source/$$case.txt; echo "eco source: expected exit 1 on the $$case patch"; exit 1; }; \
	done
	@echo "eco source: fails on a stale patch and on one outside the released sources, as expected"

eco1-synth: $(ECO1)/design.json
	$(ECO1_MAKE) synth

eco1-route: $(ECO1)/design.json gds
	$(ECO1_MAKE) synth route

eco1: $(ECO1)/design.json gds
	$(ECO1_MAKE) synth gds handoff

eco1-update-views: eco1
	$(ECO1_MAKE) update-views

# The ECO's final netlist and its equivalence with the patched RTL
ECO1_NETLIST := $(ECO1)/flow/6_final.v
.PHONY: eco1-netlist eco1-equiv
eco1-netlist: $(ECO1)/design.json gds
	$(ECO1_MAKE) synth $(ECO1_NETLIST)

eco1-equiv: eco1-netlist
	$(ECO1_MAKE) equiv EQ_NETLIST=$(ECO1_NETLIST)

# ECO 2
# Spare-cell islands in the free sites of the routed ECO 1 database. The RTL
# is release 1.1's, so the build synthesizes ECO 1's patched copy again.
ECO2          := $(BUILD)/eco2
ECO2_PLAN     := $(ECO2)/flow/spare_plan.tcl
ECO2_NETLIST  := $(ECO2)/flow/6_final.v
ECO2_MAKE      = $(MAKE) --no-print-directory BUILD=$(ECO2) DESIGN=$(ECO1)/design.json ECO_START=$(ECO1)/flow \
                 ECO_SCRIPT=eco2.tcl ECO_INPUTS=$(ECO2_PLAN) HANDOFF_DIR=views/1.2 SCAN_DESCRIPTION_ARGS="$(SPARE_ARGS)" \
                 PICTURE=doc/images/txdfe_layout_1.2.png PICTURE_ARGS="--islands '(spare_i[0-9]+)_'"
SPARE_ARGS    := --spare 'spare_i*'

$(ECO2)/plan.sha256: scripts/spare_plan.py $(ECO1)/flow/6_final.def $(ECO1)/flow/floorplan.json $(CELL_LEF) FORCE
	$(stamp)

$(ECO2_PLAN): $(ECO2)/plan.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --floorplan $(ECO1)/flow/floorplan.json --def $(ECO1)/flow/6_final.def \
	    --lef $(CELL_LEF) --json $(ECO2)/flow/spare_plan.json --tcl $@

.PHONY: eco2-plan eco2-route eco2 eco2-update-views eco2-netlist eco2-equiv eco2-picture
eco2-plan: eco1-netlist
	$(MAKE) $(ECO2_PLAN)

eco2-route: eco2-plan
	$(ECO2_MAKE) synth route

eco2: eco1 eco2-plan
	$(ECO2_MAKE) synth gds handoff

eco2-update-views: eco2
	$(ECO2_MAKE) update-views

eco2-picture: eco2-netlist
	$(ECO2_MAKE) picture

# The stage and its finish alone, on the ECO 1 database as it stands, for
# sign-off's planted fault, whose copy of the project lacks the large files
# of the earlier builds.
.PHONY: eco2-stage
eco2-stage:
	$(MAKE) $(ECO2_PLAN)
	$(ECO2_MAKE) $(ECO2)/flow/6_final.def

eco2-netlist: eco2-plan
	$(ECO2_MAKE) synth $(ECO2_NETLIST)

eco2-equiv: eco2-netlist
	$(ECO2_MAKE) equiv EQ_NETLIST=$(ECO2_NETLIST)

# SPARE CELLS
# The islands of release 1.2 against their plan: cells, tie nets, open
# outputs and the distance from every logic cell to the nearest island. It
# reads the layout that make eco2 or eco2-netlist has built.
# SPARE_BUILD and SPARE_USED give a later layout and the spares that its
# metal-only change took, which then count as logic.
SPARE_BUILD ?= $(ECO2)
SPARE_PLAN  ?= $(ECO2)/flow/spare_plan.json
SPARE_USED  ?=
.PHONY: spare-report spare-report-selftest
spare-report:
	@mkdir -p $(SPARE_BUILD)/checks
	$(PYTHON) scripts/spare_report.py --def $(SPARE_BUILD)/flow/6_final.def --plan $(SPARE_PLAN) \
	    --lef $(CELL_LEF) $(SRAM_LEF) $(if $(SPARE_USED),--used $(SPARE_USED)) --out $(SPARE_BUILD)/checks/spare_report.txt

# Copies without one island, with one spare input off its tie net and with a
# spare output on a logic net must each fail with their own message.
SPARE_SELFTEST := $(ECO2)/checks/spare_selftest
spare-report-selftest: eco2-netlist
	@$(PYTHON) tests/cases/spare_damage.py --def $(ECO2)/flow/6_final.def --out $(SPARE_SELFTEST) > /dev/null
	@for case in missing_island untied_input loaded_output; do \
	    $(PYTHON) scripts/spare_report.py --def $(SPARE_SELFTEST)/$$case.def --plan $(ECO2)/flow/spare_plan.json \
	        --lef $(CELL_LEF) $(SRAM_LEF) --out $(SPARE_SELFTEST)/$$case.txt > $(SPARE_SELFTEST)/$$case.log 2>&1; \
	    status=$$?; \
	    test $$status -eq 1 || { tail -5 $(SPARE_SELFTEST)/$$case.log; echo "spare report: expected exit 1 on the $$case copy, got $$status"; exit 1; }; \
	    grep -qF -f $(SPARE_SELFTEST)/$$case.expect $(SPARE_SELFTEST)/$$case.txt \
	        || { echo "spare report: the $$case copy lacks \"$$(cat $(SPARE_SELFTEST)/$$case.expect)\""; exit 1; }; \
	done
	@rm -f $(SPARE_SELFTEST)/*.def
	@echo "spare report: fails on a missing island, an untied input and a loaded output, as expected"

# The floorplan and scan targets on the routed ECO 2 layout: the utilization
# target is the logic's, and the spares are counted apart and left out of the
# chains. Without that the same layout must fail on the 80 spare flops.
.PHONY: eco2-check-floorplan
eco2-check-floorplan: eco2-netlist
	@mkdir -p $(ECO2)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(ECO2)/flow/6_final.def --geometry $(ECO2)/flow/floorplan.json \
	    --chains $(ECO2)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed $(SPARE_ARGS)
	@$(PYTHON) scripts/check_floorplan.py --def $(ECO2)/flow/6_final.def --geometry $(ECO2)/flow/floorplan.json \
	    --chains $(ECO2)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed \
	    > $(ECO2)/checks/floorplan_no_spares.txt; status=$$?; grep FAIL $(ECO2)/checks/floorplan_no_spares.txt; \
	    test $$status -eq 1 || { echo "floorplan check: expected exit 1 with the spares counted as logic, got $$status"; exit 1; }
	@grep -q 'every scan flop in one chain (80 left out)' $(ECO2)/checks/floorplan_no_spares.txt \
	    || { echo "floorplan check: the spare flops were not reported"; exit 1; }
	@echo "floorplan check: fails with the spares counted as logic, as expected"

# METAL-ONLY CHANGES
# flow/metal_eco.tcl takes a change list, picks free spares by query, adds and
# moves no cell and reroutes the touched nets. The trial runs it on the ECO 2
# database with a change that keeps the function, and is judged by its own
# sign-off configuration, whose frozen check keeps the base layers.
METAL_TRIAL      := $(BUILD)/metal_trial
METAL_TRIAL_MAKE  = $(MAKE) --no-print-directory BUILD=$(METAL_TRIAL) DESIGN=$(ECO1)/design.json ECO_START=$(ECO2)/flow \
                    ECO_SCRIPT=metal_eco.tcl ECO_INPUTS=eco/metal_trial.changes
.PHONY: metal-trial metal-trial-signoff
metal-trial: eco2-netlist
	$(METAL_TRIAL_MAKE) synth gds $(METAL_TRIAL)/flow/6_final.v

metal-trial-signoff: metal-trial
	signoff run signoff/txdfe_metal_trial.toml -j 8 --out $(BUILD)/signoff/txdfe_metal_trial $(SIGNOFF_ARGS)

# ECO 3
# The metal revision field CONFIG[11:8], made from spares on the routed ECO 2
# database with Metal1 to Metal3 and their vias alone. Its copy of the sources
# takes ECO 1's patch and its own, and its testbench and model take theirs.
ECO3          := $(BUILD)/eco3
ECO3_PATCHES  := $(ECO1_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_CHANGES  := eco/eco3_metal_rev.changes
ECO3_NETLIST  := $(ECO3)/flow/6_final.v
ECO3_USED     := $(ECO3)/flow/reports/metal_eco_spares.rpt
ECO3_MAKE      = $(MAKE) --no-print-directory BUILD=$(ECO3) DESIGN=$(ECO3)/design.json ECO_START=$(ECO2)/flow \
                 ECO_SCRIPT=metal_eco.tcl ECO_INPUTS=$(ECO3_CHANGES) ECO_HELD_ROUTE=1 HANDOFF_DIR=views/1.3 \
                 SCAN_DESCRIPTION_ARGS="$(SPARE_ARGS)" PICTURE=doc/images/txdfe_layout_1.3.png \
                 PICTURE_ARGS="--islands '(spare_i[0-9]+)_' --used $(ECO3_USED)"

$(ECO3)/source.sha256: scripts/eco_source.py $(DESIGN) $(RTL) $(RTL_INC) tb/txdfe_tb.sv model/txdfe_model.py \
                       $(ECO3_PATCHES) FORCE
	$(stamp)

$(ECO3)/design.json: $(ECO3)/source.sha256
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --bench --patches $(ECO3_PATCHES) --out $(ECO3)

.PHONY: eco3-source eco3-synth eco3-route eco3 eco3-update-views eco3-netlist eco3-equiv eco3-picture
eco3-source: $(ECO3)/design.json

eco3-synth: eco3-source
	$(ECO3_MAKE) synth

eco3-route: eco3-source eco2-netlist
	$(ECO3_MAKE) synth route

eco3: eco3-source eco2
	$(ECO3_MAKE) synth gds handoff

eco3-update-views: eco3
	$(ECO3_MAKE) update-views

eco3-netlist: eco3-source eco2-netlist
	$(ECO3_MAKE) synth $(ECO3_NETLIST)

eco3-equiv: eco3-netlist
	$(ECO3_MAKE) equiv EQ_NETLIST=$(ECO3_NETLIST)

eco3-picture: eco3-netlist
	$(ECO3_MAKE) picture

# The stage and its finish alone, on the ECO 2 database as it stands, for
# sign-off's planted fault, whose copy of the project lacks the earlier builds.
.PHONY: eco3-stage eco3-gate-read eco3-gate-read-selftest
eco3-stage:
	$(ECO3_MAKE) $(ECO3_NETLIST)

# The register read on the ECO 3 netlist. The self-test moves bit 8's A1 onto
# a tie-low of the same island.
ECO3_BIT8 = $(shell awk '$$1 == "rev_bit8" { print $$2 }' $(ECO3_USED) 2>/dev/null)
ECO3_READ = GATE_READ_NETLIST=$(ECO3_NETLIST) GATE_READ_CONFIG=0x0000010D GATE_READ_OUT=$(ECO3)/checks/gate_read
eco3-gate-read:
	$(MAKE) gate-read $(ECO3_READ)

eco3-gate-read-selftest:
	@test -n "$(ECO3_BIT8)" || { echo "gate read: $(ECO3_USED) names no spare for rev_bit8"; exit 1; }
	$(MAKE) gate-read-selftest $(ECO3_READ) \
	    GATE_READ_REWIRE=$(ECO3_BIT8)/A1=$(patsubst %_mux2_0,%_lo_0,$(ECO3_BIT8))

# The released testbench on the patched RTL must miss at its CONFIG reads and
# nowhere else, with every run going on past its misses; the same check on a
# copy of the logs with one more miss fails.
ECO3_RTL_ONLY  := $(ECO3)/released_bench
ECO3_BENCH_OUT := $(BUILD)/signoff/txdfe_eco3_released_bench
.PHONY: eco3-released-bench
eco3-released-bench: eco3-source
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --patches $(ECO1_PATCHES) eco/eco3_metal_rev.patch \
	    --plusargs +max_errors=1000 --out $(ECO3_RTL_ONLY)
	-signoff run signoff/txdfe_eco3_released_bench.toml --only design,bench -j 4 --out $(ECO3_BENCH_OUT) \
	    > $(ECO3_RTL_ONLY)/signoff.txt 2>&1
	@tail -1 $(ECO3_RTL_ONLY)/signoff.txt
	$(PYTHON) scripts/bench_misses.py --logs $(ECO3_BENCH_OUT)/bench --only CONFIG --out $(ECO3)/checks/released_bench.txt
	@rm -rf $(ECO3_RTL_ONLY)/stray && cp -r $(ECO3_BENCH_OUT)/bench $(ECO3_RTL_ONLY)/stray
	@log=$$(ls $(ECO3_RTL_ONLY)/stray/run.*.log | head -1); \
	    echo "ERROR 0 cycle 0: STATUS (008) reads 00000001, expected 00000000" >> $$log
	@$(PYTHON) scripts/bench_misses.py --logs $(ECO3_RTL_ONLY)/stray --only CONFIG --out $(ECO3_RTL_ONLY)/stray.txt \
	    > /dev/null; test $$? -eq 1 || { echo "bench misses: expected exit 1 with a STATUS miss added"; exit 1; }
	@echo "bench misses: fails with a miss outside the CONFIG reads, as expected"

# The floorplan check on the ECO 3 layout, with every spare counted apart
.PHONY: eco3-check-floorplan
eco3-check-floorplan: eco3-netlist
	@mkdir -p $(ECO3)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(ECO3)/flow/6_final.def --geometry $(ECO3)/flow/floorplan.json \
	    --chains $(ECO3)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed $(SPARE_ARGS)

# POWER BREAKDOWN
# Sign-off's instance power of a release summed by unit and by group, and the
# load shares of its register groups over the workload from a probe bound
# into the RTL. The self-tests drop a row of a copy of the instance table,
# whose sum then misses the report's figure, and build the probe without the
# hclk group's line.
POWER_SIGNOFF ?= $(BUILD)/signoff/txdfe_eco3
POWER_NETLIST ?= $(ECO3_NETLIST)
POWER_OUT     ?= $(BUILD)/checks/power_breakdown
POWER_ARGS     = --netlist $(POWER_NETLIST) --report $(POWER_SIGNOFF)/report.json
.PHONY: power-breakdown power-breakdown-selftest register-activity register-activity-selftest
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_ARGS) --instances $(POWER_SIGNOFF)/power/instances.tsv --out $(POWER_OUT)

power-breakdown-selftest:
	@mkdir -p $(POWER_OUT)/dropped
	@awk 'NR != 1000' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/dropped/instances.tsv
	@$(PYTHON) scripts/power_breakdown.py $(POWER_ARGS) --instances $(POWER_OUT)/dropped/instances.tsv \
	    --out $(POWER_OUT)/dropped > $(POWER_OUT)/dropped.txt 2>&1; status=$$?; tail -1 $(POWER_OUT)/dropped.txt; \
	    test $$status -eq 1 || { echo "power breakdown: expected exit 1 on a table with a row dropped, got $$status"; exit 1; }
	@echo "power breakdown: fails on a table with a row dropped as expected"

REGISTER_ACTIVITY_OUT ?= $(BUILD)/checks/register_activity
REGISTER_ACTIVITY_ARGS = --sim '$(SIM_RTL)' --models $(SIM_MODELS) --design $(DESIGN)
register-activity:
	$(PYTHON) scripts/register_activity.py $(REGISTER_ACTIVITY_ARGS) --out $(REGISTER_ACTIVITY_OUT)/workload

register-activity-selftest:
	@mkdir -p $(REGISTER_ACTIVITY_OUT)
	@$(PYTHON) scripts/register_activity.py $(REGISTER_ACTIVITY_ARGS) --define POWER_PROBE_DROP_LINE \
	    --out $(REGISTER_ACTIVITY_OUT)/dropped > $(REGISTER_ACTIVITY_OUT)/dropped.txt; \
	    status=$$?; tail -2 $(REGISTER_ACTIVITY_OUT)/dropped.txt; \
	    test $$status -eq 1 || { echo "register activity: expected exit 1 without the register_write line, got $$status"; exit 1; }
	@grep -q '^no probe line for register_write u_regs$$' $(REGISTER_ACTIVITY_OUT)/dropped.txt \
	    || { echo "register activity: the missing register_write line was not reported"; exit 1; }
	@echo "register activity: fails on a missing probe line as expected"

# POWER ESTIMATE
# Typical-corner power of one saved stage with the workload's activity, which
# is simulated on that stage's own netlist (25 to 30 minutes), for judging a
# change at placement or after the clock tree. Only sign-off's figure counts.
FLOW_POWER_STAGE     ?= 4_cts
POWER_ESTIMATE_FLOW  ?= $(FLOW)
POWER_ESTIMATE_BENCH ?= tb/txdfe_tb.sv
POWER_ESTIMATE_OUT    = $(BUILD)/checks/power/$(FLOW_POWER_STAGE)
POWER_ESTIMATE_DB     = $(POWER_ESTIMATE_FLOW)/$(FLOW_POWER_STAGE)
.PHONY: power-estimate rel2-power-estimate
power-estimate: $(POWER_ESTIMATE_DB).def
	@mkdir -p $(POWER_ESTIMATE_OUT)
	NETLIST_DB=$(POWER_ESTIMATE_DB).odb NETLIST_OUT=$(POWER_ESTIMATE_OUT)/$(FLOW_POWER_STAGE).v $(LAYOUT) \
	    scripts/write_netlist.tcl > $(POWER_ESTIMATE_OUT)/netlist.log 2>&1 || { tail -20 $(POWER_ESTIMATE_OUT)/netlist.log; exit 1; }
	$(PYTHON) scripts/workload_activity.py --sim '$(SIM_GATE_ACTIVITY)' --netlist $(POWER_ESTIMATE_OUT)/$(FLOW_POWER_STAGE).v \
	    --bench $(POWER_ESTIMATE_BENCH) --models $(SIM_MODELS) --plusargs '+test=workload +seed=1' \
	    --out $(POWER_ESTIMATE_OUT)/activity
	FLOW_SDC=$(SDC) FLOW_POWER_DB=$(POWER_ESTIMATE_DB).$(POWER_INPUT) FLOW_POWER_SAIF=$(POWER_ESTIMATE_OUT)/activity/workload.saif \
	    FLOW_POWER_OUT=$(POWER_ESTIMATE_OUT) $(POWER_TOOL) flow/power.tcl > $(POWER_ESTIMATE_OUT)/power.log 2>&1 \
	    || { tail -20 $(POWER_ESTIMATE_OUT)/power.log; exit 1; }
	@grep '^power:' $(POWER_ESTIMATE_OUT)/power.log
	@sed -n '/^Group/,/^Total/p' $(POWER_ESTIMATE_OUT)/power.rpt

# RELEASE 2.0
# A new build on every mask. The released sources take ECO 1's patch and the
# series in rel2/ (clock gates for power, the revision fields, and the
# testbench's and model's CONFIG), and run through the whole flow in a base
# build. The release's own build then places the spare-cell islands on that
# routed database with ECO 2's plan and stage, and routes the revision nets
# again on Metal1 and Metal2 in a session that holds every other net.
# The settings are 2.0's unless a caller gives another release's (see
# RELEASE 2.1).
REL2_NAME      ?= rel2
REL2_RELEASE   ?= 2.0
REL2_SERIES    ?=
REL2_CONFIG_WORD ?= 0x0000100D
REL2_CELL_BASE ?=
REL2_FILL_ECO  ?=
REL2_FILL_HOLD ?=
REL2_FILE      := txdfe_$(subst .,_,$(REL2_RELEASE))
REL2           := $(BUILD)/$(REL2_NAME)
REL2_BASE      := $(REL2)/base
REL20_PATCHES  := $(ECO1_PATCHES) $(sort $(wildcard rel2/*.patch))
REL2_PATCHES   := $(REL20_PATCHES) $(foreach series,$(REL2_SERIES),$(sort $(wildcard $(series)/*.patch)))
REL2_CONFIG    := signoff/$(REL2_FILE).toml
REL2_PLAN      := $(REL2)/flow/spare_plan.tcl
REL2_NETLIST   := $(REL2)/flow/6_final.v
REL2_BASE_MAKE  = $(MAKE) --no-print-directory BUILD=$(REL2_BASE) DESIGN=$(REL2)/design.json
REL2_FILL      := $(REL2)/fill_eco
REL2_START     := $(if $(REL2_FILL_ECO),$(REL2_FILL)/flow,$(REL2_BASE)/flow)
REL2_MAKE       = $(MAKE) --no-print-directory BUILD=$(REL2) DESIGN=$(REL2)/design.json ECO_START=$(REL2_START) \
                  ECO_SCRIPT=rel2_route.tcl ECO_INPUTS="$(REL2_PLAN) flow/eco2.tcl" ECO_HELD_ROUTE=1 \
                  HANDOFF_DIR=views/$(REL2_RELEASE) SCAN_DESCRIPTION_ARGS="$(SPARE_ARGS)" \
                  PICTURE=doc/images/txdfe_layout_$(REL2_RELEASE).png PICTURE_ARGS="--islands '(spare_i[0-9]+)_'" \
                  CELL_REPORT_BASE=$(if $(REL2_CELL_BASE),$(REL2_BASE)/flow) \
                  CELL_REPORT_FILL=$(if $(REL2_CELL_BASE),$(if $(REL2_FILL_ECO),$(REL2_FILL)/flow)) \
                  $(if $(REL2_SERIES),VIEW_HEADER_ENV="FLOW_VIEW_DB=$(REL2)/flow/6_final.odb FLOW_VIEW_SDC=$(SDC)")

$(REL2)/source.sha256: scripts/eco_source.py $(DESIGN) $(RTL) $(RTL_INC) tb/txdfe_tb.sv model/txdfe_model.py \
                       $(REL2_PATCHES) FORCE
	$(stamp)

$(REL2)/design.json: $(REL2)/source.sha256
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --bench --new-sources rtl --patches $(REL2_PATCHES) --out $(REL2)

$(REL2)/plan.sha256: scripts/spare_plan.py $(REL2_START)/6_final.def $(REL2_START)/floorplan.json $(CELL_LEF) FORCE
	$(stamp)

$(REL2_PLAN): $(REL2)/plan.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --floorplan $(REL2_START)/floorplan.json --def $(REL2_START)/6_final.def \
	    --lef $(CELL_LEF) --json $(REL2)/flow/spare_plan.json --tcl $@

# HOLD ECO
# Where REL2_FILL_ECO gives a setup margin in ns, the fill-margin ECO of
# release 3.0's flow (flow/fill_eco.tcl) runs on the base build's routed
# database before the islands, with hold repaired to REL2_FILL_HOLD in every
# mode on the base's extraction with every wire's capacitance raised by a
# fifth. Without it the release starts from the base.
REL2_FILL_INPUTS := $(REL2_FILL)/spef/slow.spef $(REL2_FILL)/spef/fast.spef
REL2_FILL_MAKE  = $(MAKE) --no-print-directory BUILD=$(REL2_FILL) DESIGN=$(REL2)/design.json ECO_START=$(REL2_BASE)/flow \
                  ECO_SCRIPT=fill_eco.tcl ECO_INPUTS="$(REL2_FILL_INPUTS)" FLOW_FILL_SETUP=$(REL2_FILL_ECO) \
                  FLOW_FILL_HOLD=$(REL2_FILL_HOLD)

$(REL2_FILL)/spef.sha256: scripts/scale_spef.py $(REL2_BASE)/flow/6_final.slow.spef $(REL2_BASE)/flow/6_final.fast.spef FORCE
	$(stamp)

$(REL2_FILL)/spef/slow.spef: $(REL2_FILL)/spef.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_spef.py $(REL2_BASE)/flow/6_final.slow.spef --factor 1.2 -o $@ > /dev/null
	$(PYTHON) scripts/scale_spef.py $(REL2_BASE)/flow/6_final.fast.spef --factor 1.2 -o $(@D)/fast.spef > /dev/null

.PHONY: rel2-fill
rel2-fill: rel2-base
	$(if $(REL2_FILL_ECO),$(MAKE) --no-print-directory $(REL2_FILL)/spef/slow.spef)
	$(if $(REL2_FILL_ECO),$(REL2_FILL_MAKE) synth finish)

.PHONY: rel2-source rel2-synth rel2-place rel2-cts rel2-base rel2-plan rel2 rel2-update-views rel2-netlist \
        rel2-equiv rel2-picture
rel2-source: $(REL2)/design.json

rel2-synth: rel2-source
	$(REL2_BASE_MAKE) synth

rel2-place: rel2-source
	$(REL2_BASE_MAKE) synth place

rel2-cts: rel2-source
	$(REL2_BASE_MAKE) synth cts

# The scan shift through the placed netlist's chains, for sign-off's planted
# fault in a new clock gate
.PHONY: rel2-scan-shift-place
rel2-scan-shift-place: rel2-place
	$(REL2_BASE_MAKE) scan-shift

# For CI: the testbench on 2.0's RTL, and the placed netlist of the base
# build proved equal to that RTL
.PHONY: rel2-lint rel2-bench rel2-place-equiv
rel2-lint: rel2-source
	$(REL2_BASE_MAKE) rtl-lint

rel2-bench: rel2-source
	signoff run $(REL2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(REL2_NAME)_bench

rel2-place-equiv: rel2-place
	$(REL2_BASE_MAKE) $(REL2_BASE)/flow/2_place.v
	$(REL2_BASE_MAKE) equiv EQ_NETLIST=$(REL2_BASE)/flow/2_place.v

# The power estimate of the base build's clock-tree stage, with 2.0's testbench copy
rel2-power-estimate: rel2-source
	$(REL2_BASE_MAKE) power-estimate POWER_ESTIMATE_BENCH=$(REL2)/source/tb/txdfe_tb.sv

rel2-base: rel2-source
	$(REL2_BASE_MAKE) synth gds

rel2-plan: rel2-fill
	$(MAKE) --no-print-directory $(REL2_PLAN)

rel2: rel2-plan
	$(REL2_MAKE) synth gds handoff

rel2-update-views: rel2
	$(REL2_MAKE) update-views

rel2-netlist: rel2-plan
	$(REL2_MAKE) synth $(REL2_NETLIST)

rel2-equiv: rel2-netlist
	$(REL2_MAKE) equiv EQ_NETLIST=$(REL2_NETLIST)

rel2-picture: rel2-netlist
	$(REL2_MAKE) picture

# The register read on 2.0's final netlist. The self-test moves the read
# logic's input of BASE_REV bit 0 (CONFIG[12]) from its tie-high onto the
# tie-low of the same revision cell, as a wrong revision cell would read.
REL2_READ = GATE_READ_NETLIST=$(REL2_NETLIST) GATE_READ_CONFIG=$(REL2_CONFIG_WORD) GATE_READ_OUT=$(REL2)/checks/gate_read
.PHONY: rel2-gate-read rel2-gate-read-selftest
rel2-gate-read: rel2-netlist
	$(MAKE) gate-read $(REL2_READ)

rel2-gate-read-selftest: rel2-netlist
	@reader=$$(awk '/^ *sg13g2_[a-z0-9_]+ / { cell = $$2 } \
	    index($$0, "(\\u_regs.g_revision[4].u_bit.high )") && !index($$0, ".L_HI(") \
	    { match($$0, /\.[A-Z0-9_]+\(/); print cell "/" substr($$0, RSTART + 1, RLENGTH - 2) }' $(REL2_NETLIST)); \
	    test -n "$$reader" || { echo "gate read: no reader of CONFIG[12]'s tie-high in $(REL2_NETLIST)"; exit 1; }; \
	    $(MAKE) gate-read-selftest $(REL2_READ) GATE_READ_REWIRE="$$reader=u_regs.g_revision[4].u_bit.low"

# The released testbench, unchanged, on 2.0's RTL and on its synthesized and
# final netlists must miss at its CONFIG reads and nowhere else, with every
# run going on past its misses. The copy takes the RTL patches alone.
REL2_RTL_ONLY  := $(REL2)/released_bench
REL2_BENCH_OUT := $(BUILD)/signoff/$(REL2_FILE)_released_bench
.PHONY: rel2-released-bench
rel2-released-bench: rel2-netlist
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --new-sources rtl \
	    --patches $(filter-out %_bench.patch %_model.patch,$(REL2_PATCHES)) --plusargs +max_errors=1000 --out $(REL2_RTL_ONLY)
	-signoff run signoff/$(REL2_FILE)_released_bench.toml --only design,bench,gatesim -j 8 --out $(REL2_BENCH_OUT) \
	    > $(REL2_RTL_ONLY)/signoff.txt 2>&1
	@tail -1 $(REL2_RTL_ONLY)/signoff.txt
	$(PYTHON) scripts/bench_misses.py --logs $(REL2_BENCH_OUT)/bench --only CONFIG --out $(REL2)/checks/released_bench.txt
	@for netlist in $(REL2_BENCH_OUT)/gatesim/*/; do \
	    $(PYTHON) scripts/bench_misses.py --logs $$netlist --only CONFIG \
	        --out $(REL2)/checks/released_bench_$$(basename $$netlist).txt || exit 1; \
	done

# RELEASE 3.0
# A derivative with one 2048x64 SRAM for each symbol buffer, built through the
# whole flow on an outline of its own, from 2.0's sources with the patches in
# rel3/.
# The settings are 3.0's unless a caller gives another release's (see
# RELEASE 3.1). The build folder is named rather than given as a path, so
# that the rules for its sources are never defined inside the builds that
# read them.
REL3_NAME      ?= rel3
REL3_RELEASE   ?= 3.0
REL3_SERIES    ?= rel3
REL3_CONFIG_WORD ?= 0x0000200D
REL3_PLACE_PLAN ?=
REL3_CELL_BASE ?=
REL3_PLAN_OPEN ?=
REL3_SYNTH_FROM ?=
REL3_FILE      := txdfe_$(subst .,_,$(REL3_RELEASE))
REL3           := $(BUILD)/$(REL3_NAME)
REL3_PATCHES   := $(REL20_PATCHES) $(foreach series,$(REL3_SERIES),$(sort $(wildcard $(series)/*.patch)))
REL3_CONFIG    := signoff/$(REL3_FILE).toml
REL3_SRAM      := RM_IHPSG13_1P_2048x64_c2_bm_bist
REL3_SDC       := constraints/txdfe_3_0.sdc
REL3_VIEWS     := views/$(REL3_RELEASE)
REL3_PICTURE   := doc/images/txdfe_layout_$(REL3_RELEASE).png
REL3_MAKE       = $(MAKE) --no-print-directory BUILD=$(REL3) DESIGN=$(REL3)/design.json SRAM=$(REL3_SRAM) SDC=$(REL3_SDC) \
                  SYNTH_FROM=$(REL3_SYNTH_FROM)

$(REL3)/source.sha256: scripts/eco_source.py $(DESIGN) $(RTL) $(RTL_INC) tb/txdfe_tb.sv model/txdfe_model.py \
                       $(REL3_PATCHES) FORCE
	$(stamp)
$(REL3)/source.sha256: private STAMP_ARGS = $(REL3_SRAM) $(REL3_SDC)

$(REL3)/design.json: $(REL3)/source.sha256
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --bench --new-sources rtl --patches $(REL3_PATCHES) \
	    --macros $(REL3_SRAM) --sdc $(REL3_SDC) --out $(REL3)

.PHONY: rel3-source rel3-synth rel3-place rel3-bench rel3-lint
rel3-source: $(REL3)/design.json

rel3-lint: rel3-source
	$(REL3_MAKE) rtl-lint

rel3-synth: rel3-source
	$(REL3_MAKE) synth

rel3-bench: rel3-source
	signoff run $(REL3_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(REL3_NAME)_bench

# The two-cycle read, asserted at every buffer SRAM's macro pins and capture
# gate while each run of 3.0's testbench goes on, on the RTL and a netlist
# (the synthesized one unless REL3_READ_NETLIST names another). Sign-off's
# bench may not reach inside the design, so the checks are bound in from a
# simulation of their own.
REL3_READ_NETLIST ?= $(REL3)/synth/$(TOP).v
REL3_READ_OUT     := $(REL3)/checks/read
REL3_SIM_MODELS    = $(filter-out %/$(SRAM).v,$(SIM_MODELS)) $(SRAM_MODEL)/$(REL3_SRAM).v
.PHONY: rel3-read-check rel3-read-check-rtl rel3-read-check-netlist
rel3-read-check-rtl: rel3-source
	$(PYTHON) scripts/read_checks.py --sim '$(SIM_RTL)' --design $(REL3)/design.json --models $(REL3_SIM_MODELS) \
	    --out $(REL3_READ_OUT)/rtl

rel3-read-check-netlist: rel3-synth
	$(PYTHON) scripts/read_checks.py --sim '$(SIM_GATE)' --design $(REL3)/design.json --models $(REL3_SIM_MODELS) \
	    --netlist $(REL3_READ_NETLIST) --out $(REL3_READ_OUT)/$(subst /,_,$(REL3_READ_NETLIST:$(REL3)/%.v=%))

rel3-read-check: rel3-read-check-rtl rel3-read-check-netlist

# RELEASE 3.0: LAYOUT
# The base build takes 3.0's sources through the whole flow on an outline of
# its own, sized so that REL3_CELL_AREA fills 54% of the area left by the
# macros, halos and notch. The release's build then places ECO 2's spare
# islands on that routed database and routes the revision nets again, with
# 2.0's stage.
# REL3_CELL_AREA is the final standard-cell area in um2 (fill aside) and is
# fixed at 3.0's RTL freeze. Until then it is the routed cell area of the first
# 3.0 base build, whose outline was sized from 2.0's growth between synthesis
# and the routed layout (1.26 times) and came out 1.5% too large.
REL3_CELL_AREA     := 567300
REL3_BASE          := $(REL3)/base
REL3_SRAM_LEF      := $(PLATFORM)/lef/$(REL3_SRAM).lef
REL3_FLOORPLAN     := --layout 3.0 --cell-area $(REL3_CELL_AREA)
REL3_PLAN          := $(REL3)/flow/spare_plan.tcl
REL3_NETLIST       := $(REL3)/flow/6_final.v
REL3_BASE_MAKE      = $(MAKE) --no-print-directory BUILD=$(REL3_BASE) DESIGN=$(REL3)/design.json SRAM=$(REL3_SRAM) \
                      SDC=$(REL3_SDC) FLOORPLAN_ARGS="$(REL3_FLOORPLAN)" PLACE_PLAN=$(REL3_PLACE_PLAN) \
                      SYNTH_FROM=$(REL3_SYNTH_FROM)

# FILL-MARGIN ECO
# Where REL3_FILL_ECO gives a setup margin in ns, the endpoints that keep less
# than that at the slow corner with every wire's capacitance raised by a fifth
# are repaired by an ECO on the base build's routed database, on its own
# extraction scaled so (flow/fill_eco.tcl). The release's islands are then
# placed on the ECO's layout. Without it the release starts from the base.
REL3_FILL_ECO  ?=
REL3_FILL_HOLD ?=
REL3_FILL      := $(REL3)/fill_eco
REL3_START     := $(if $(REL3_FILL_ECO),$(REL3_FILL)/flow,$(REL3_BASE)/flow)
REL3_FILL_INPUTS := $(REL3_FILL)/spef/slow.spef $(REL3_FILL)/spef/fast.spef
REL3_FILL_MAKE  = $(MAKE) --no-print-directory BUILD=$(REL3_FILL) DESIGN=$(REL3)/design.json SRAM=$(REL3_SRAM) \
                  SDC=$(REL3_SDC) SYNTH_FROM=$(REL3_SYNTH_FROM) ECO_START=$(REL3_BASE)/flow ECO_SCRIPT=fill_eco.tcl \
                  ECO_INPUTS="$(REL3_FILL_INPUTS)" FLOW_FILL_SETUP=$(REL3_FILL_ECO) FLOW_FILL_HOLD=$(REL3_FILL_HOLD)

REL3_RELEASE_MAKE   = $(REL3_MAKE) ECO_START=$(REL3_START) ECO_SCRIPT=rel2_route.tcl \
                      VIEW_HEADER_ENV="FLOW_VIEW_DB=$(REL3)/flow/6_final.odb FLOW_VIEW_SDC=$(REL3_SDC)" \
                      ECO_INPUTS="$(REL3_PLAN) flow/eco2.tcl" ECO_HELD_ROUTE=1 HANDOFF_DIR=$(REL3_VIEWS) \
                      SCAN_DESCRIPTION_ARGS="$(SPARE_ARGS)" PICTURE=$(REL3_PICTURE) \
                      PICTURE_ARGS="--islands '(spare_i[0-9]+)_' --srams-per-buffer 1" \
                      CELL_REPORT_BASE=$(if $(REL3_CELL_BASE),$(REL3_BASE)/flow) \
                      CELL_REPORT_FILL=$(if $(REL3_CELL_BASE),$(if $(REL3_FILL_ECO),$(REL3_FILL)/flow))
REL3_CHECK_ARGS     = --lef $(TECH_LEF) $(CELL_LEF) $(REL3_SRAM_LEF)

.PHONY: rel3-place rel3-groute rel3-base rel3-plan rel3 rel3-netlist rel3-check-floorplan \
        rel3-check-floorplan-place rel3-check-floorplan-selftest rel3-mouths rel3-place-picture rel3-feeds
rel3-place: rel3-source
	$(REL3_BASE_MAKE) synth place

rel3-groute: rel3-source
	$(REL3_BASE_MAKE) synth groute

rel3-base: rel3-source
	$(REL3_BASE_MAKE) synth gds

$(REL3)/plan.sha256: scripts/spare_plan.py $(REL3_START)/6_final.def $(REL3_START)/floorplan.json $(CELL_LEF) FORCE
	$(stamp)

$(REL3_PLAN): $(REL3)/plan.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --floorplan $(REL3_START)/floorplan.json --def $(REL3_START)/6_final.def \
	    --lef $(CELL_LEF) --json $(REL3)/flow/spare_plan.json --tcl $@

# FILL-MARGIN ECO RULES
$(REL3_FILL)/spef.sha256: scripts/scale_spef.py $(REL3_BASE)/flow/6_final.slow.spef $(REL3_BASE)/flow/6_final.fast.spef FORCE
	$(stamp)

$(REL3_FILL)/spef/slow.spef: $(REL3_FILL)/spef.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_spef.py $(REL3_BASE)/flow/6_final.slow.spef --factor 1.2 -o $@ > /dev/null
	$(PYTHON) scripts/scale_spef.py $(REL3_BASE)/flow/6_final.fast.spef --factor 1.2 -o $(@D)/fast.spef > /dev/null

.PHONY: rel3-fill
rel3-fill: rel3-base
	$(if $(REL3_FILL_ECO),$(MAKE) --no-print-directory $(REL3_FILL)/spef/slow.spef)
	$(if $(REL3_FILL_ECO),$(REL3_FILL_MAKE) synth finish)

rel3-plan: rel3-fill
	$(MAKE) --no-print-directory $(REL3_PLAN)

rel3: rel3-plan
	$(REL3_RELEASE_MAKE) synth gds handoff

rel3-netlist: rel3-plan
	$(REL3_RELEASE_MAKE) synth $(REL3_NETLIST)

# The placed base layout's picture, one SRAM a buffer
rel3-place-picture: rel3-place
	$(REL3_BASE_MAKE) $(REL3_BASE)/flow/2_place.v
	$(KLAYOUT_PYTHON) flow/picture.py --def $(REL3_BASE)/flow/2_place.def --netlist $(REL3_BASE)/flow/2_place.v \
	    --lef $(CELL_LEF) $(REL3_SRAM_LEF) --width 1600 --srams-per-buffer 1 -o $(REL3_BASE)/flow/place.png

# Floorplan and scan targets on the placed base layout and on the release's
# routed layout, whose spares are counted apart.
rel3-check-floorplan-place: rel3-place
	$(PYTHON) scripts/check_floorplan.py --def $(REL3_BASE)/flow/2_place.def --geometry $(REL3_BASE)/flow/floorplan.json \
	    --chains $(REL3_BASE)/flow/scan_chains.tsv $(REL3_CHECK_ARGS) --stage placed

rel3-check-floorplan: rel3-netlist
	$(PYTHON) scripts/check_floorplan.py --def $(REL3)/flow/6_final.def --geometry $(REL3)/flow/floorplan.json \
	    --chains $(REL3)/flow/scan_chains.tsv $(REL3_CHECK_ARGS) --stage routed $(SPARE_ARGS)

# Copies of the placed base layout with sram2 mirrored, so that its pins face
# the notch, and with sram0 moved 100 um down into channel 1 must each fail on
# what they break.
REL3_CHECK_SELFTEST := $(REL3_BASE)/checks/floorplan_selftest
rel3-check-floorplan-selftest: rel3-place
	@mkdir -p $(REL3_CHECK_SELFTEST)
	@sed -E 's/^( *- u_buffer\.u_sram_2\.u_macro \S+ \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \) )N ;/\1FS ;/' \
	    $(REL3_BASE)/flow/2_place.def > $(REL3_CHECK_SELFTEST)/mirrored.def
	@awk '/^ *- u_buffer\.u_sram_0\.u_macro / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) -= 100000; break } } \
	    { print }' $(REL3_BASE)/flow/2_place.def > $(REL3_CHECK_SELFTEST)/moved.def
	@for copy in mirrored moved; do \
	    ! cmp -s $(REL3_BASE)/flow/2_place.def $(REL3_CHECK_SELFTEST)/$$copy.def \
	        || { echo "floorplan check: the $$copy copy was not changed"; exit 1; }; \
	    $(PYTHON) scripts/check_floorplan.py --def $(REL3_CHECK_SELFTEST)/$$copy.def \
	        --geometry $(REL3_BASE)/flow/floorplan.json --chains $(REL3_BASE)/flow/scan_chains.tsv $(REL3_CHECK_ARGS) \
	        --stage placed > $(REL3_CHECK_SELFTEST)/$$copy.txt; status=$$?; grep '^FAIL' $(REL3_CHECK_SELFTEST)/$$copy.txt; \
	    test $$status -eq 1 || { echo "floorplan check: expected exit 1 on the $$copy copy, got $$status"; exit 1; }; \
	done
	@grep -q '^FAIL  sram2 orientation MX' $(REL3_CHECK_SELFTEST)/mirrored.txt \
	    && grep -q '^FAIL  sram2 pins face north (target south)' $(REL3_CHECK_SELFTEST)/mirrored.txt \
	    || { echo "floorplan check: sram2's orientation and pin side not failed on the mirrored copy"; exit 1; }
	@grep -q '^FAIL  sram0 at ' $(REL3_CHECK_SELFTEST)/moved.txt \
	    && grep -q '^FAIL  channel 1 ' $(REL3_CHECK_SELFTEST)/moved.txt \
	    || { echo "floorplan check: sram0's place and channel 1 not failed on the moved copy"; exit 1; }
	@echo "floorplan check: fails on a mirrored sram2 and on sram0 moved into channel 1, as expected"

# The channel mouths after the base build's route-stage global route
rel3-mouths: rel3-base
	$(REL3_BASE_MAKE) mouths

# The chip's feed points on 3.0's TopMetal1 straps, as the [power] table of
# sign-off's configuration
rel3-feeds: rel3-source
	$(REL3_BASE_MAKE) floorplan
	$(PYTHON) flow/grid_budget.py --def $(REL3_BASE)/flow/1_floorplan.def \
	    --free-area-mm2 $$($(PYTHON) -c 'import json; print(round(json.load(open("$(REL3_BASE)/flow/floorplan.json"))["free_area"] / 1e6, 4))') \
	    --toml $(REL3_BASE)/flow/power_sources.toml
	@echo "feed points: $(REL3_BASE)/flow/power_sources.toml"

# RELEASED BUILDS
# Each release's GDS and netlist against the SHA-256 listed when it was
# released, and its committed views against the ones just built. The netlist
# is written from the final database by the netlist rule's script, as the
# releases were. The self-test changes one listed checksum.
RELEASED       := views/released.tsv
RELEASE_FLOWS  := 1.0:$(FLOW) 1.1:$(ECO1)/flow 1.2:$(ECO2)/flow 1.3:$(ECO3)/flow 2.0:$(BUILD)/rel2/flow 3.0:$(BUILD)/rel3/flow \
                  3.1:$(BUILD)/rel31/flow 3.2:$(BUILD)/rel32/flow 3.3:$(BUILD)/rel33/flow 3.4:$(BUILD)/rel34/flow \
                  2.1:$(BUILD)/rel21/flow
RELEASED_OUT   := $(BUILD)/checks/released
.PHONY: released-builds released-builds-selftest
released-builds: handoff eco3 rel2 rel3 rel31 rel32 rel33 rel34 rel21
	@mkdir -p $(RELEASED_OUT)
	@for item in $(RELEASE_FLOWS); do \
	    release=$${item%%:*}; flow=$${item#*:}; \
	    NETLIST_DB=$$flow/6_final.odb NETLIST_OUT=$(RELEASED_OUT)/$$release.v $(LAYOUT) scripts/write_netlist.tcl \
	        > $(RELEASED_OUT)/$$release.log 2>&1 || { tail -5 $(RELEASED_OUT)/$$release.log; exit 1; }; \
	done
	$(PYTHON) scripts/released_builds.py --list $(RELEASED) \
	    $(foreach item,$(RELEASE_FLOWS),$(firstword $(subst :, ,$(item))):gds=$(lastword $(subst :, ,$(item)))/6_final.gds \
	    $(firstword $(subst :, ,$(item))):netlist=$(RELEASED_OUT)/$(firstword $(subst :, ,$(item))).v)
	@for item in $(RELEASE_FLOWS); do \
	    release=$${item%%:*}; flow=$${item#*:}; \
	    for view in $(HANDOFF); do \
	        cmp -s $$flow/views/$$view views/$$release/$$view || { echo "released builds: views/$$release/$$view differs"; exit 1; }; \
	    done; \
	done
	@echo "released builds: the committed views of $(foreach item,$(RELEASE_FLOWS),$(firstword $(subst :, ,$(item)))) equal the rebuilt ones"

# The committed cell-list reports of 2.0 to 3.2 count the netlists of their
# ECO stage alone. Their base builds' stages, from the floorplan to the final
# layout with the clock tree and hold repair, are counted here.
RELEASED_BASES := 2.0:$(BUILD)/rel2/base 3.0:$(BUILD)/rel3/base 3.1:$(BUILD)/rel31/base 3.2:$(BUILD)/rel32/base
.PHONY: released-base-cells
released-base-cells: released-builds
	@for item in $(RELEASED_BASES); do \
	    release=$${item%%:*}; base=$${item#*:}; \
	    stages=""; for stage in $(CELL_BASE_STAGES); do stages="$$stages $$stage=$$base/flow/$$stage.def"; done; \
	    $(PYTHON) scripts/cell_report.py --approved $(BUILD)/cells/approved.txt --kinds $(BUILD)/cells/cells.tsv \
	        --macro RM_IHPSG13_1P_1024x64_c2_bm_bist --macro $(REL3_SRAM) \
	        --report $(RELEASED_OUT)/base_cells_$$release.txt synth=$$base/synth/$(TOP).v $$stages \
	        > /dev/null || { cat $(RELEASED_OUT)/base_cells_$$release.txt; exit 1; }; \
	    echo "release $$release base build: $$(tail -1 $(RELEASED_OUT)/base_cells_$$release.txt)"; \
	done

released-builds-selftest: released-builds
	@awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' \
	    $(RELEASED) > $(RELEASED_OUT)/changed.tsv
	@! cmp -s $(RELEASED) $(RELEASED_OUT)/changed.tsv || { echo "released builds: the copy was not changed"; exit 1; }
	@$(PYTHON) scripts/released_builds.py --list $(RELEASED_OUT)/changed.tsv \
	    $(foreach item,$(RELEASE_FLOWS),$(firstword $(subst :, ,$(item))):gds=$(lastword $(subst :, ,$(item)))/6_final.gds \
	    $(firstword $(subst :, ,$(item))):netlist=$(RELEASED_OUT)/$(firstword $(subst :, ,$(item))).v) \
	    > $(RELEASED_OUT)/changed.txt; status=$$?; grep -E 'released|FAIL' $(RELEASED_OUT)/changed.txt | tail -2; \
	    test $$status -eq 1 || { echo "released builds: expected exit 1 on a changed checksum, got $$status"; exit 1; }
	@echo "released builds: fails on a changed checksum as expected"

# LAYOUT CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supply pins fail the placed design. dsp_rst_n is the only input bounded
# by a maximum delay instead of an input delay.
check-place: $(FLOW)/check_place.txt

$(FLOW)/check_place.sha256: scripts/check_layout.tcl scripts/check_layout.py $(SDC) $(FLOW)/2_place.def FORCE
	$(stamp)

$(FLOW)/check_place.txt: $(FLOW)/check_place.sha256
	CHECK_DEF=$(FLOW)/2_place.def CHECK_SDC=$(SDC) CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	CHECK_LIBERTY="$(CELL_LIB) $(SRAM_LIB)" $(LAYOUT) scripts/check_layout.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	$(PYTHON) scripts/check_layout.py $@.log --macros 6 --asynchronous dsp_rst_n
	mv $@.log $@

# The same check on a copy with two macros on top of each other and a
# constraint on a port that does not exist must fail on both.
check-place-selftest: $(FLOW)/2_place.def
	$(PYTHON) tests/cases/bad_layout.py --def $(FLOW)/2_place.def --sdc $(SDC) --macro $(SRAM) --out $(FLOW)/selftest
	CHECK_DEF=$(FLOW)/selftest/bad.def CHECK_SDC=$(FLOW)/selftest/bad.sdc CHECK_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	CHECK_LIBERTY="$(CELL_LIB) $(SRAM_LIB)" $(LAYOUT) scripts/check_layout.tcl > $(FLOW)/selftest/check.log 2>&1 \
	    || { tail -20 $(FLOW)/selftest/check.log; exit 1; }
	@$(PYTHON) scripts/check_layout.py $(FLOW)/selftest/check.log --macros 6 --asynchronous dsp_rst_n \
	    > $(FLOW)/selftest/result.txt; status=$$?; cat $(FLOW)/selftest/result.txt; \
	    test $$status -eq 1 || { echo "layout check: expected exit 1 on the bad copy, got $$status"; exit 1; }
	@grep -q "illegal: overlaps" $(FLOW)/selftest/result.txt || { echo "layout check: overlap not reported"; exit 1; }
	@grep -q "no_such_port' not found" $(FLOW)/selftest/result.txt || { echo "layout check: bad constraint not reported"; exit 1; }
	@echo "layout check: fails on the bad copy as expected"

check-floorplan: $(FLOW)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/2_place.def --geometry $(FLOW)/floorplan.json \
	    --chains $(FLOW)/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage placed

# The same check on a copy with a wrong outline must fail.
check-floorplan-selftest: $(FLOW)/2_place.def
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2600000 1606080 ) ;/' $(FLOW)/2_place.def > $(FLOW)/bad_outline.def
	@$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/bad_outline.def --geometry $(FLOW)/floorplan.json \
	    --chains $(FLOW)/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage placed \
	    > $(FLOW)/bad_outline.txt; status=$$?; grep FAIL $(FLOW)/bad_outline.txt; \
	    test $$status -eq 1 || { echo "floorplan check: expected exit 1 on a wrong outline, got $$status"; exit 1; }
	@echo "floorplan check: fails on a wrong outline as expected"

early: $(FLOW)/2_place.def
	signoff run $(CONFIG) --early $<

# Every stage's database that exists is counted, and the CI stages must exist
# (in an ECO build, its routed stage). CELL_REPORT_BASE names the flow folder
# of the base build that an ECO build starts from: its stages, from the
# floorplan to the final layout, are counted as base/STAGE and must exist.
# CELL_REPORT_FILL names a fill-margin ECO's folder between the two, counted
# as fill/STAGE.
CELL_REPORT_BASE   ?=
CELL_REPORT_FILL   ?=
CELL_REPORT_STAGES := $(if $(ECO_START),$(FLOW)/5_route.def,$(FLOW)/1_floorplan.def $(FLOW)/2_place.def $(FLOW)/3_groute.def)
CELL_BASE_STAGES   := 1_floorplan 2_place 4_cts 5_route 6_final
cell_stages         = $(foreach stage,$(basename $(notdir $(sort $(wildcard $(2)/[0-9]_*.def)))),$(1)$(stage)=$(2)/$(stage).def)
cell-report: $(BUILD)/synth/$(TOP).v $(CELL_REPORT_STAGES) $(foreach stage,$(CELL_BASE_STAGES),$(CELL_REPORT_BASE:%=%/$(stage).def)) \
             $(foreach stage,5_route 6_final,$(CELL_REPORT_FILL:%=%/$(stage).def))
	$(PYTHON) scripts/cell_report.py --approved $(BUILD)/cells/approved.txt --kinds $(BUILD)/cells/cells.tsv \
	    --macro $(SRAM) --report $(BUILD)/cells/report.txt synth=$(BUILD)/synth/$(TOP).v \
	    $(if $(CELL_REPORT_BASE),$(call cell_stages,base/,$(CELL_REPORT_BASE))) \
	    $(if $(CELL_REPORT_FILL),$(call cell_stages,fill/,$(CELL_REPORT_FILL))) \
	    $(call cell_stages,,$(FLOW))

# SCAN DESCRIPTION
views: $(FLOW)/views/txdfe_scan.txt

$(FLOW)/views/txdfe_scan.txt: scripts/scan_description.py $(FLOW)/scan_chains.tsv $(FLOW)/6_final.v $(CELL_LIB)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --chains $(FLOW)/scan_chains.tsv --netlist $(FLOW)/6_final.v \
	    --liberty $(CELL_LIB) --top $(TOP) $(SCAN_DESCRIPTION_ARGS) -o $@

# The same on copies of the scan order with a gap and with a flop listed twice must fail.
# With spares (SCAN_DESCRIPTION_ARGS names them) it must also fail without them
# named, on a copy of the netlist with one more scan flop in no chain, on a copy
# with a spare flop clocked from dsp_clk, and on spare patterns that take in
# chain flops or match nothing.
SCAN_CHECKS := $(BUILD)/checks/scan_description

# $(call scan_description_fails,case,netlist,options,message)
scan_description_fails = $(PYTHON) scripts/scan_description.py --chains $(FLOW)/scan_chains.tsv --netlist $(2) \
    --liberty $(CELL_LIB) --top $(TOP) $(3) -o $(SCAN_CHECKS)/$(1).txt 2> $(SCAN_CHECKS)/$(1).log; \
    test $$? -eq 1 && grep -q "$(4)" $(SCAN_CHECKS)/$(1).log \
    || { cat $(SCAN_CHECKS)/$(1).log; echo "scan description: expected exit 1 on the $(1) case"; exit 1; }

scan-description-selftest: $(FLOW)/scan_chains.tsv $(FLOW)/6_final.v
	@mkdir -p $(SCAN_CHECKS)
	@awk -F'\t' '!($$1 == 3 && $$2 == 100)' $(FLOW)/scan_chains.tsv > $(SCAN_CHECKS)/gap.tsv
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == 2 && $$2 == 5 { kept = $$4 } $$1 == 2 && $$2 == 6 { $$4 = kept } { print }' \
	    $(FLOW)/scan_chains.tsv > $(SCAN_CHECKS)/twice.tsv
	@for case in gap twice; do \
	    $(PYTHON) scripts/scan_description.py --chains $(SCAN_CHECKS)/$$case.tsv --netlist $(FLOW)/6_final.v \
	        --liberty $(CELL_LIB) --top $(TOP) $(SCAN_DESCRIPTION_ARGS) -o $(SCAN_CHECKS)/$$case.txt; \
	    test $$? -eq 1 || { echo "scan description: expected exit 1 on the $$case copy"; exit 1; }; \
	done
ifneq ($(SCAN_DESCRIPTION_ARGS),)
	@awk '/^endmodule/ { print " sg13g2_sdfrbpq_1 stray_flop (.CLK(dsp_clk), .RESET_B(dsp_rst_n), .SCD(scan_en), .D(scan_en), .SCE(scan_en));" } { print }' \
	    $(FLOW)/6_final.v > $(SCAN_CHECKS)/stray.v
	@sed '0,/\.CLK(spare_[^)]*)/s//.CLK(dsp_clk)/' $(FLOW)/6_final.v > $(SCAN_CHECKS)/clocked.v
	@$(call scan_description_fails,plain,$(FLOW)/6_final.v,,are in no chain)
	@$(call scan_description_fails,stray,$(SCAN_CHECKS)/stray.v,$(SCAN_DESCRIPTION_ARGS),such as stray_flop)
	@$(call scan_description_fails,clocked,$(SCAN_CHECKS)/clocked.v,$(SCAN_DESCRIPTION_ARGS),CLK is not tied)
	@$(call scan_description_fails,chained,$(FLOW)/6_final.v,--spare '*',is in chain)
	@$(call scan_description_fails,unmatched,$(FLOW)/6_final.v,--spare 'no_such_flop*',matches no scan flop)
	@echo "scan description: fails on both damaged copies and on the five spare cases as expected"
else
	@echo "scan description: fails on both damaged copies as expected"
endif

# COMMITTED VIEWS
# The integrator's interface of each release stands in views/RELEASE, and
# sign-off's rebuilt check holds each copy equal to the one just built. After a
# change that moves them, make update-views copies the new ones in for the commit.
HANDOFF_DIR ?= views/1.0
HANDOFF := txdfe.lef txdfe.sdc txdfe_slow_1p08V_125C.lib txdfe_typ_1p20V_25C.lib txdfe_fast_1p32V_m40C.lib \
           txdfe_scan.txt txdfe_cells.txt
handoff: views cell-report $(FLOW)/views/txdfe_scan.txt
	@{ echo "# Written by make handoff from the netlist of every stage (make cell-report); do not edit."; \
	   cat $(BUILD)/cells/report.txt; } > $(FLOW)/views/txdfe_cells.txt
	@for view in $(HANDOFF); do test -s $(FLOW)/views/$$view || { echo "handoff: $$view not written"; exit 1; }; done
	@for view in $(HANDOFF); do cmp -s $(FLOW)/views/$$view $(HANDOFF_DIR)/$$view || echo "handoff: $$view differs from the committed copy"; done

update-views: handoff
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF); do cp $(FLOW)/views/$$view $(HANDOFF_DIR)/$$view; done

# CONTINUOUS INTEGRATION
# The flow runs through global placement and global routing, and the
# equivalence check proves its last netlist. ECO 1 is patched, synthesized and
# built on the routed 1.0 database, ECO 2 on ECO 1's and ECO 3 on ECO 2's.
# Their final netlists are proved against the patched RTL, the spare islands
# are checked, the shifts of ECO 2 must leave the SRAMs alone, ECO 3's netlist
# must read its CONFIG, and the released testbench must miss at the CONFIG
# reads of ECO 3's RTL alone. The testbenches of releases 2.0, 3.0, 3.4 and
# 2.1 run on their RTL. The base builds of 2.0, 3.0, 3.4 and 2.1 are placed
# and proved equal to their RTL, and those of 3.0 and 3.4 are held to their
# floorplan and put through the early sign-off, 3.4's under 3.2's placement
# plan. The one-decision check passes on the synthesized netlists of 3.4 and
# 2.1 and fails on those of 3.2 and 2.0. The engine testbench runs at every
# tap count. Releases 3.1 to 3.3 are rebuilt in make signoff alone.
ci:
	$(MAKE) model-check
	$(MAKE) writeback-count
	$(MAKE) writeback-count-selftest
	$(MAKE) check-cells-selftest
	$(MAKE) bench
	$(MAKE) rtl-lint
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) groute
	$(MAKE) check-place
	$(MAKE) check-place-selftest
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) cell-report
	$(MAKE) four-state
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW)/2_place.v
	$(MAKE) early
	$(MAKE) equiv EQ_NETLIST=$(FLOW)/3_groute.v
	$(MAKE) eco-source-selftest
	$(MAKE) eco1-equiv
	$(MAKE) eco2-equiv
	$(MAKE) spare-report
	$(MAKE) spare-report-selftest
	$(MAKE) shift-access
	$(MAKE) eco3-equiv
	$(MAKE) eco3-gate-read
	$(MAKE) eco3-gate-read-selftest
	$(MAKE) eco3-released-bench
	$(MAKE) rel2-bench
	$(MAKE) rel2-place-equiv
	$(MAKE) rel3-bench
	$(MAKE) rel3-place
	$(MAKE) rel3-check-floorplan-place
	$(MAKE) rel3-check-floorplan-selftest
	$(MAKE) rel3-place-equiv
	$(MAKE) rel3-early
	$(MAKE) engine-bench
	$(MAKE) engine-bench-selftest
	$(MAKE) rel34-bench
	$(MAKE) rel34-reset-data-synth
	$(MAKE) rel33-reset-data-selftest
	$(MAKE) rel34-place
	$(MAKE) rel34-check-floorplan-place
	$(MAKE) rel34-check-floorplan-selftest
	$(MAKE) rel34-place-equiv
	$(MAKE) rel34-early
	$(MAKE) rel21-bench
	$(MAKE) rel21-reset-data-synth
	$(MAKE) rel21-reset-data-selftest
	$(MAKE) rel21-place-equiv
	@echo "ci: every step passed"

# OWN CHECKS
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_TYP  := $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_MODEL    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS    := $(CELL_MODEL)/sg13g2_stdcell.v $(CELL_MODEL)/sg13g2_udp.v \
                 $(SRAM_MODEL)/$(SRAM).v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_NETLIST ?= $(FLOW)/2_place.v
SCAN_CHAINS  ?= $(FLOW)/scan_chains.tsv
SHIFT_ARGS    = --models $(SIM_MODELS) --expect dsp_clk=7 --expect hclk=1
SCAN_ARGS     = --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(SHIFT_ARGS)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift.py --sim '$(SIM_GATE)' $(SCAN_ARGS) --out $(BUILD)/checks/scan

scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(PYTHON) scripts/scan_shift.py --sim '$(SIM_GATE)' $(SCAN_ARGS) --break swap --out $(BUILD)/checks/scan_swap; \
	    test $$? -eq 1 || { echo "scan shift: expected exit 1 on a swapped chain"; exit 1; }
	@echo "scan shift: fails on a swapped chain as expected"

# SRAM ACCESSES IN SHIFT
# The shift check with every SRAM's A_MEN watched while scan_en is high. The
# final netlist of an ECO build (TEST_ECO: eco2 for release 1.2, eco1 for 1.1)
# must make no access, and release 1.0's, in which shift writes the SRAMs, must
# fail on the same patterns.
TEST_ECO     ?= eco2
TEST_BUILD   := $(BUILD)/$(TEST_ECO)
TEST_NETLIST := $(TEST_BUILD)/flow/6_final.v
ACCESS_ARGS = --sram $(SRAM)=6 --no-sram-access
.PHONY: shift-access
shift-access: $(TEST_ECO)-netlist $(FLOW)/6_final.v
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/scan_shift.py --sim '$(SIM_GATE)' $(SHIFT_ARGS) $(ACCESS_ARGS) --netlist $(TEST_NETLIST) \
	    --chains $(TEST_BUILD)/flow/scan_chains.tsv --out $(TEST_BUILD)/checks/shift_access
	@$(PYTHON) scripts/scan_shift.py --sim '$(SIM_GATE)' $(SHIFT_ARGS) $(ACCESS_ARGS) --netlist $(FLOW)/6_final.v \
	    --chains $(FLOW)/scan_chains.tsv --out $(BUILD)/checks/shift_access_1.0 > $(BUILD)/checks/shift_access_1.0.txt; \
	    status=$$?; grep -E '^(sram|SCAN)' $(BUILD)/checks/shift_access_1.0.txt; \
	    test $$status -eq 1 || { echo "shift access: expected exit 1 on release 1.0's netlist, got $$status"; exit 1; }
	@echo "shift access: release 1.0's netlist fails as expected"

# REGISTER READ ON THE NETLIST
# Single AHB-Lite reads of ID and CONFIG on a routed netlist, which is read as
# it stands (make eco2-netlist builds release 1.2's). The self-test moves one
# pin of the netlist onto another net (CELL/PIN=NET) and must then read a
# wrong CONFIG. The default moves an input of release 1.2's CONFIG read select
# onto a spare tie.
GATE_READ_NETLIST ?= $(TEST_NETLIST)
GATE_READ_CONFIG  ?= 0x0000000D
GATE_READ_REWIRE  ?= _28186_/A_N=spare_i07_lo_2
GATE_READ_OUT     ?= $(BUILD)/checks/gate_read
GATE_READ_ARGS     = --sim '$(SIM_GATE)' --models $(SIM_MODELS) --netlist $(GATE_READ_NETLIST) \
                     --expect-config $(GATE_READ_CONFIG)
.PHONY: gate-read gate-read-selftest
gate-read:
	$(PYTHON) scripts/gate_read.py $(GATE_READ_ARGS) --out $(GATE_READ_OUT)/read

gate-read-selftest:
	@mkdir -p $(GATE_READ_OUT)
	@$(PYTHON) scripts/gate_read.py $(GATE_READ_ARGS) $(foreach item,$(GATE_READ_REWIRE),--rewire '$(item)') \
	    --out $(GATE_READ_OUT)/rewired > $(GATE_READ_OUT)/rewired.txt; \
	    status=$$?; grep -E '^(rewired|gate read: CONFIG|  miss|GATE READ)' $(GATE_READ_OUT)/rewired.txt; \
	    test $$status -eq 1 || { tail -5 $(GATE_READ_OUT)/rewired.txt; echo "gate read: expected exit 1 on the rewired copy, got $$status"; exit 1; }
	@grep -q '^  miss: CONFIG ' $(GATE_READ_OUT)/rewired.txt \
	    || { echo "gate read: the rewired copy gave no CONFIG miss"; exit 1; }
	@echo "gate read: the rewired copy misses CONFIG as expected"

# MEMORY TEST
# The March C- set of the specification through the chains of the ECO build's
# final netlist, every read compared, in the compiled simulator; the four-state
# simulator runs the same set in about 16 minutes. The self-test plants a stuck
# cell and an address fault in two SRAMs of the simulation, pulses dsp_rst_n
# within the load of a write to the last word, and asks for a seventh SRAM.
MEMORY_OUT  := $(TEST_BUILD)/checks/memory_test
MEMORY_ARGS  = --netlist $(TEST_NETLIST) --chains $(TEST_BUILD)/flow/scan_chains.tsv --models $(SIM_MODELS) \
               --macro $(SRAM) $(addprefix --reset ,$(RESETS))
.PHONY: memory-test memory-test-selftest memory-test-four-state
memory-test: $(TEST_ECO)-netlist
	@mkdir -p $(MEMORY_OUT)
	$(PYTHON) scripts/memory_test.py --sim '$(SIM_GATE_COMPILED)' $(MEMORY_ARGS) --srams 6 --out $(MEMORY_OUT)/set

memory-test-four-state: $(TEST_ECO)-netlist
	@mkdir -p $(MEMORY_OUT)
	$(PYTHON) scripts/memory_test.py --sim '$(SIM_GATE)' $(MEMORY_ARGS) --srams 6 --out $(MEMORY_OUT)/four_state

memory-test-selftest: $(TEST_ECO)-netlist
	@mkdir -p $(MEMORY_OUT)
	@$(PYTHON) scripts/memory_test.py --sim '$(SIM_GATE_COMPILED)' $(MEMORY_ARGS) --srams 6 --plant \
	    --out $(MEMORY_OUT)/planted > $(MEMORY_OUT)/planted.txt; status=$$?; grep -E '^(u_|planted|stopped|MEMORY)' \
	    $(MEMORY_OUT)/planted.txt | grep -v ': chains '; test $$status -eq 1 \
	    || { echo "memory test: expected exit 1 with planted faults, got $$status"; exit 1; }
	@grep -q '^planted faults found in ' $(MEMORY_OUT)/planted.txt \
	    || { echo "memory test: a planted fault was not found"; exit 1; }
	@$(PYTHON) scripts/memory_test.py --sim '$(SIM_GATE_COMPILED)' $(MEMORY_ARGS) --srams 6 --reset-pulse 3071:274 \
	    --out $(MEMORY_OUT)/reset > $(MEMORY_OUT)/reset.txt; status=$$?; grep -E '^(reset pulse|MEMORY)' \
	    $(MEMORY_OUT)/reset.txt; test $$status -eq 1 \
	    || { echo "memory test: expected exit 1 with a reset within a load, got $$status"; exit 1; }
	@$(PYTHON) scripts/memory_test.py --sim '$(SIM_GATE_COMPILED)' $(MEMORY_ARGS) --srams 7 \
	    --out $(MEMORY_OUT)/seven > $(MEMORY_OUT)/seven.txt; status=$$?; tail -1 $(MEMORY_OUT)/seven.txt; \
	    test $$status -eq 2 || { echo "memory test: expected exit 2 with seven SRAMs asked for, got $$status"; exit 1; }
	@echo "memory test: fails on planted faults and on a reset within a load, and stops on a missing SRAM, as expected"

four-state: $(BUILD)/synth/$(TOP).v
	$(PYTHON) scripts/four_state.py --sim '$(SIM_RTL)' --models $(SIM_MODELS) --design $(DESIGN) \
	    --out $(BUILD)/checks/four_state_rtl
	$(PYTHON) scripts/four_state.py --sim '$(SIM_GATE)' --models $(SIM_MODELS) --netlist $(BUILD)/synth/$(TOP).v \
	    --out $(BUILD)/checks/four_state_synth

four-state-selftest: $(BUILD)/synth/$(TOP).v
	@$(PYTHON) scripts/four_state.py --sim '$(SIM_RTL)' --models $(SIM_MODELS) --define WITHHOLD_RESET \
	    --out $(BUILD)/checks/four_state_withhold; \
	    test $$? -eq 1 || { echo "four-state: expected exit 1 with a reset withheld"; exit 1; }
	@$(PYTHON) scripts/four_state.py --sim '$(SIM_GATE)' --models $(SIM_MODELS) --netlist $(BUILD)/synth/$(TOP).v \
	    --define CONTROL_X --out $(BUILD)/checks/four_state_control_x; \
	    test $$? -eq 1 || { echo "four-state: expected exit 1 with ifft_tvalid unknown"; exit 1; }
	@echo "four-state: fails on both faults as expected"

SKEW_DB     ?= $(FLOW)/6_final.odb
SKEW_SPEF   ?= $(FLOW)/6_final
clock-skew: $(SKEW_DB)
	@mkdir -p $(BUILD)/checks
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF).slow.spef SKEW_CORNER=slow SKEW_LIBERTY="$(CELL_LIB) $(SRAM_LIB)" \
	SKEW_SDC=$(SDC) $(LAYOUT) scripts/clock_skew.tcl > $(BUILD)/checks/clock_skew_slow.log 2>&1; \
	    status=$$?; grep -E '^(corner|slow|clock skew)' $(BUILD)/checks/clock_skew_slow.log; test $$status -eq 0
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF).typ.spef SKEW_CORNER=typ SKEW_LIBERTY="$(CELL_LIB_TYP) $(SRAM_LIB_TYP)" \
	SKEW_SDC=$(SDC) $(LAYOUT) scripts/clock_skew.tcl > $(BUILD)/checks/clock_skew_typ.log 2>&1; \
	    status=$$?; grep -E '^(typ|clock skew)' $(BUILD)/checks/clock_skew_typ.log; test $$status -eq 0
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF).fast.spef SKEW_CORNER=fast SKEW_LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" \
	SKEW_SDC=$(SDC) $(LAYOUT) scripts/clock_skew.tcl > $(BUILD)/checks/clock_skew_fast.log 2>&1; \
	    status=$$?; grep -E '^(corner|fast|clock skew)' $(BUILD)/checks/clock_skew_fast.log; test $$status -eq 0

# The channel mouths after the route stage's global route: the nets by kind,
# the routed wire against the tracks, and the congestion map.
mouths: $(FLOW)/5_route.def $(FLOW)/6_final.def
	@mkdir -p $(BUILD)/checks
	cat $(FLOW)/reports/route_mouths.rpt
	$(PYTHON) scripts/mouth_nets.py --def $(FLOW)/5_route.def --guide $(FLOW)/5_route.guide \
	    --floorplan $(FLOW)/floorplan.json | tee $(BUILD)/checks/mouth_nets.txt
	$(PYTHON) scripts/mouth_nets.py --def $(FLOW)/6_final.def --floorplan $(FLOW)/floorplan.json \
	    --lef $(CELL_LEF) | tee -a $(BUILD)/checks/mouth_nets.txt
	$(KLAYOUT_PYTHON) scripts/congestion_map.py --map $(FLOW)/reports/route_congestion.tsv \
	    --floorplan $(FLOW)/floorplan.json --title "route stage, global route" -o $(BUILD)/checks/mouths.png

# The worst hold paths between the clocks in shift or capture at the fast corner,
# where the tester pulses both clocks from one edge, for the run record.
CROSS_MODE ?= capture
crossing-report: $(SKEW_DB)
	@mkdir -p $(BUILD)/checks
	CROSS_DB=$(SKEW_DB) CROSS_SPEF=$(SKEW_SPEF).fast.spef CROSS_LIBERTY="$(CELL_LIB_FAST) $(SRAM_LIB_FAST)" \
	CROSS_SDC=$(SDC) CROSS_MODE=$(CROSS_MODE) CROSS_PATHS=5 $(LAYOUT) scripts/crossing_hold.tcl \
	    > $(BUILD)/checks/crossing_$(CROSS_MODE).log 2>&1; status=$$?; \
	    grep '^crossing hold' $(BUILD)/checks/crossing_$(CROSS_MODE).log; test $$status -eq 0

# The worst path of each interface and path group, in every mode: setup at the
# slow corner and hold at the fast one, on sign-off's extracted parasitics.
PATHS_SPEF ?= $(BUILD)/signoff/txdfe/parasitics
PATHS_SRAMS ?= 6
path-report: $(SKEW_DB)
	@mkdir -p $(BUILD)/checks
	@for mode in func shift capture; do \
	    for corner in slow fast; do \
	        side=$$([ $$corner = slow ] && echo max || echo min); \
	        libs=$$([ $$corner = slow ] && echo "$(CELL_LIB) $(SRAM_LIB)" || echo "$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"); \
	        spef=$$(ls $(PATHS_SPEF)/$${corner}_*.spef 2>/dev/null | head -1); \
	        test -n "$$spef" || { echo "path report: no $$corner parasitics in $(PATHS_SPEF)"; exit 1; }; \
	        PATHS_DB=$(SKEW_DB) PATHS_LIBERTY="$$libs" PATHS_MODE=$$mode PATHS_SIDE=$$side PATHS_CORNER=$$corner \
	        PATHS_SDC=$(SDC) PATHS_SPEF=$$spef PATHS_SRAMS=$(PATHS_SRAMS) $(LAYOUT) scripts/path_report.tcl \
	            > $(BUILD)/checks/paths_$${mode}_$$corner.txt 2>&1 \
	            || { tail -5 $(BUILD)/checks/paths_$${mode}_$$corner.txt; exit 1; }; \
	        sed -n '/^path report:/,/^$$/p' $(BUILD)/checks/paths_$${mode}_$$corner.txt; \
	    done; \
	done

# The margin that the chip's metal fill over the block takes from timing:
# sign-off's parasitics with every capacitance scaled by each factor, in every
# mode, setup and hold at the slow and the fast corner.
FILL_FACTORS ?= 1.00 1.10 1.20
FILL_SPEF    ?= $(BUILD)/signoff/txdfe/parasitics
FILL_OUT     := $(BUILD)/checks/fill_margin
fill-margin: $(SKEW_DB)
	@mkdir -p $(FILL_OUT)
	@for factor in $(FILL_FACTORS); do \
	    for corner in slow fast; do \
	        libs=$$([ $$corner = slow ] && echo "$(CELL_LIB) $(SRAM_LIB)" || echo "$(CELL_LIB_FAST) $(SRAM_LIB_FAST)"); \
	        spef=$$(ls $(FILL_SPEF)/$${corner}_*.spef 2>/dev/null | head -1); \
	        test -n "$$spef" || { echo "fill margin: no $$corner parasitics in $(FILL_SPEF)"; exit 1; }; \
	        $(PYTHON) scripts/scale_spef.py $$spef --factor $$factor -o $(FILL_OUT)/$${corner}_$$factor.spef > /dev/null || exit 1; \
	        for mode in func shift capture; do \
	            FILL_DB=$(SKEW_DB) FILL_LIBERTY="$$libs" FILL_SDC=$(SDC) FILL_SPEF=$(FILL_OUT)/$${corner}_$$factor.spef \
	            FILL_MODE=$$mode FILL_CORNER=$$corner FILL_FACTOR=$$factor $(LAYOUT) scripts/fill_margin.tcl \
	                > $(FILL_OUT)/$${mode}_$${corner}_$$factor.txt 2>&1 \
	                || { tail -5 $(FILL_OUT)/$${mode}_$${corner}_$$factor.txt; exit 1; }; \
	            grep '^fill margin:' $(FILL_OUT)/$${mode}_$${corner}_$$factor.txt; \
	        done; \
	        rm -f $(FILL_OUT)/$${corner}_$$factor.spef; \
	    done; \
	done

# SUPPLY FEED VARIANTS
# Sign-off's static drop on copies of the configuration that differ only in
# the chip's TopMetal2 feed points (scripts/feed_variants.py); each case runs
# on two threads, all cases side by side.
FEED_OUT   := $(BUILD)/feed
FEED_CASES := pitch200 pitch400 pitch800 pitch1200 one_bottom one_east one_top
feed-variants: $(FLOW)/6_final.def
	@rm -rf $(FEED_OUT)
	$(PYTHON) scripts/feed_variants.py write --config $(CONFIG) --def $(FLOW)/6_final.def --out $(FEED_OUT)
	@for case in $(FEED_CASES); do \
	    signoff run $(FEED_OUT)/txdfe_$$case.toml --only power,ir -j 2 --out $(FEED_OUT)/$$case \
	        > $(FEED_OUT)/$$case.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/feed_variants.py table --out $(FEED_OUT)

# STUCK-AT COVERAGE
# Random patterns on the full-scan capture model, then a SAT search for each
# fault they leave, which imports python-sat.
STUCK_AT      := $(BUILD)/checks/stuck_at
STUCK_NETLIST ?= $(FLOW)/6_final.v
STUCK_ARGS     = --liberty $(CELL_LIB_TYP) --macro-liberty $(SRAM_LIB_TYP) --sim $(STUCK_AT)/fault_sim --threads 4

$(STUCK_AT)/fault_sim: scripts/stuck_at/fault_sim.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

stuck-at: $(STUCK_AT)/fault_sim $(STUCK_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/stuck_at/stuck_at.py $(STUCK_ARGS) --netlist $(STUCK_NETLIST) --chains $(SCAN_CHAINS) \
	    --test-mode test_mode --scan-enable scan_en $(addprefix --reset ,$(RESETS)) \
	    --patterns 65536 --stale 65536 --seed 1 --sat $(STUCK_EXTRA) --out $(STUCK_AT)/final

stuck-at-selftest: $(STUCK_AT)/fault_sim
	$(PYTHON) scripts/stuck_at/selftest.py $(STUCK_ARGS) --cases tests/cases --out $(STUCK_AT)/selftest

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQ_DIR     := $(shell realpath -m $(BUILD))/equiv
EQ_NETLIST ?= $(BUILD)/synth/$(TOP).v

equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv/inputs.sha256: $(DESIGN) $(RTL) $(EQ_NETLIST) $(EQUIV_JOB) $(EQUIV_STRIP) $(CELL_LIB) $(SRAM_LIB) \
                                $(BUILD)/synth/$(TOP).v $(BUILD)/tools.version FORCE
	$(stamp)
$(BUILD)/equiv/inputs.sha256: private STAMP_ARGS = $(EQ_NETLIST) $(EQUIV_WALL_S)

$(BUILD)/equiv/pass: $(BUILD)/equiv/inputs.sha256
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/pass
	mkdir -p $(EQ_DIR)/in
	$(call SYNTH_REF,$(TOP),$(CELL_LIB) $(SRAM_LIB),scan_out,$(EQ_DIR)/in/findings.txt,$(RTL_INC),\
	    $(EQ_DIR)/in/ref.v,$(RTL))
	$(PYTHON) $(EQUIV_STRIP) $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(TOP) --port scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|'$(CELL_LIB)', '$(SRAM_LIB)'|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    $(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    test $$status -eq 0 || { echo "equivalence: exit $$status on $(EQ_NETLIST)"; exit 1; }
	echo $(EQ_NETLIST) > $@

# SIGN-OFF
# The released builds are rebuilt and held to their listed checksums and
# committed views, and releases 3.4 and 2.1 get the whole run with the
# project's own checks. SIGNOFF_ARGS=--record renews runs/signoff.csv from
# their runs.
signoff: released-builds released-builds-selftest released-base-cells
	$(MAKE) rel34-signoff
	$(MAKE) rel21-signoff

# Release 1.0's whole run, as it was released; not part of make signoff.
.PHONY: signoff-1.0 signoff-1.1
signoff-1.0: gds handoff picture check-place check-floorplan
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW)/6_final.v
	$(MAKE) four-state
	$(MAKE) clock-skew
	$(MAKE) crossing-report CROSS_MODE=capture
	$(MAKE) mouths
	$(MAKE) stuck-at STUCK_NETLIST=$(FLOW)/6_final.v
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS)
	$(MAKE) path-report
	$(MAKE) fill-margin

# Release 1.1 (ECO 1 on the routed 1.0 database) as it was released; not part
# of make signoff.
ECO1_CONFIG := signoff/txdfe_eco1.toml
ECO1_SIGNOFF := $(BUILD)/signoff/txdfe_eco1
signoff-1.1: eco1 eco1-equiv
	$(MAKE) shift-access TEST_ECO=eco1
	$(MAKE) memory-test TEST_ECO=eco1
	$(MAKE) memory-test-selftest TEST_ECO=eco1
	$(ECO1_MAKE) four-state
	$(ECO1_MAKE) clock-skew
	$(ECO1_MAKE) crossing-report CROSS_MODE=capture
	$(ECO1_MAKE) stuck-at STUCK_NETLIST=$(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) -j 8 --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS)
	$(ECO1_MAKE) path-report PATHS_SPEF=$(ECO1_SIGNOFF)/parasitics
	$(ECO1_MAKE) fill-margin FILL_SPEF=$(ECO1_SIGNOFF)/parasitics

# Release 1.2 (ECO 2 on the routed ECO 1 database) as it was released, with
# the metal-only trial; not part of make signoff. The worst paths of 1.1 come
# from sign-off's extraction of the 1.1 layout alone, for the comparison.
ECO2_CONFIG     := signoff/txdfe_eco2.toml
ECO2_SIGNOFF    := $(BUILD)/signoff/txdfe_eco2
ECO1_PARASITICS := $(BUILD)/signoff/txdfe_eco1_parasitics
.PHONY: signoff-1.2 eco2-signoff
signoff-1.2: eco2-signoff
	$(MAKE) metal-trial-signoff

eco2-signoff: eco2 eco2-equiv
	$(MAKE) eco2-picture
	$(MAKE) eco2-check-floorplan
	$(MAKE) spare-report
	$(MAKE) spare-report-selftest
	$(MAKE) shift-access
	$(MAKE) memory-test
	$(MAKE) memory-test-selftest
	$(ECO2_MAKE) four-state
	$(ECO2_MAKE) clock-skew
	$(ECO2_MAKE) crossing-report CROSS_MODE=capture
	$(ECO2_MAKE) stuck-at STUCK_NETLIST=$(ECO2_NETLIST) STUCK_EXTRA="$(SPARE_ARGS)"
	$(ECO2_MAKE) scan-description-selftest
	signoff run $(ECO2_CONFIG) -j 8 --out $(ECO2_SIGNOFF) $(SIGNOFF_ARGS)
	signoff run $(ECO1_CONFIG) --only parasitics -j 4 --out $(ECO1_PARASITICS)
	$(ECO1_MAKE) path-report PATHS_SPEF=$(ECO1_PARASITICS)/parasitics
	$(ECO2_MAKE) path-report PATHS_SPEF=$(ECO2_SIGNOFF)/parasitics
	$(ECO2_MAKE) fill-margin FILL_SPEF=$(ECO2_SIGNOFF)/parasitics

# Release 1.3: ECO 3 on the routed ECO 2 database. The worst paths of 1.2 come
# from sign-off's extraction of the 1.2 layout alone, for the comparison.
ECO3_CONFIG     := signoff/txdfe_eco3.toml
ECO3_SIGNOFF    := $(BUILD)/signoff/txdfe_eco3
ECO2_PARASITICS := $(BUILD)/signoff/txdfe_eco2_parasitics
ECO3_USED_ARGS   = $(addprefix --used ,$(shell awk '{ print $$2 }' $(ECO3_USED) 2>/dev/null))
.PHONY: signoff-1.3 eco3-signoff eco3-stuck-at
signoff-1.3: eco3-signoff

eco3-stuck-at: eco3-netlist
	$(ECO3_MAKE) stuck-at STUCK_NETLIST=$(ECO3_NETLIST) STUCK_EXTRA="$(SPARE_ARGS) $(ECO3_USED_ARGS)"

eco3-signoff: eco3 eco3-equiv
	$(MAKE) eco3-picture
	$(MAKE) eco3-check-floorplan
	$(MAKE) spare-report SPARE_BUILD=$(ECO3) SPARE_USED=$(ECO3_USED)
	$(MAKE) eco3-gate-read
	$(MAKE) eco3-gate-read-selftest
	$(MAKE) eco3-released-bench
	$(MAKE) shift-access TEST_ECO=eco3
	$(MAKE) memory-test TEST_ECO=eco3
	$(MAKE) memory-test-selftest TEST_ECO=eco3
	$(ECO3_MAKE) clock-skew
	$(ECO3_MAKE) crossing-report CROSS_MODE=capture
	$(ECO3_MAKE) scan-description-selftest
	$(MAKE) eco3-stuck-at
	signoff run $(ECO3_CONFIG) -j 8 --out $(ECO3_SIGNOFF) $(SIGNOFF_ARGS)
	signoff run $(ECO2_CONFIG) --only parasitics -j 4 --out $(ECO2_PARASITICS)
	$(ECO2_MAKE) path-report PATHS_SPEF=$(ECO2_PARASITICS)/parasitics
	$(ECO3_MAKE) path-report PATHS_SPEF=$(ECO3_SIGNOFF)/parasitics
	$(ECO3_MAKE) fill-margin FILL_SPEF=$(ECO3_SIGNOFF)/parasitics

# Release 2.0: the new build on every mask, its own checks and its sign-off,
# then the breakdown of its power and the worst paths on sign-off's extraction.
REL2_SIGNOFF := $(BUILD)/signoff/$(REL2_FILE)
# 2.0's utilization stands open in signoff/pending, which the check reads; a
# copy of the file without that row must make it fail.
.PHONY: rel2-signoff rel2-check-floorplan rel2-check-floorplan-selftest
rel2-check-floorplan: rel2-netlist
	@mkdir -p $(REL2)/checks
	$(PYTHON) scripts/check_floorplan.py --def $(REL2)/flow/6_final.def --geometry $(REL2)/flow/floorplan.json \
	    --chains $(REL2)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed $(SPARE_ARGS) \
	    --open utilization=utilization_2_0

rel2-check-floorplan-selftest: rel2-netlist
	@mkdir -p $(REL2)/checks
	@grep -v '^utilization_2_0 ' signoff/pending > $(REL2)/checks/pending_without_row
	@$(PYTHON) scripts/check_floorplan.py --def $(REL2)/flow/6_final.def --geometry $(REL2)/flow/floorplan.json \
	    --chains $(REL2)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed $(SPARE_ARGS) \
	    --open utilization=utilization_2_0 --pending $(REL2)/checks/pending_without_row > $(REL2)/checks/floorplan_selftest.txt; \
	    status=$$?; tail -1 $(REL2)/checks/floorplan_selftest.txt; \
	    test $$status -eq 2 || { echo "floorplan check: expected exit 2 without the pending row, got $$status"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def $(REL2)/flow/6_final.def --geometry $(REL2)/flow/floorplan.json \
	    --chains $(REL2)/flow/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --stage routed $(SPARE_ARGS) \
	    > $(REL2)/checks/floorplan_not_open.txt; status=$$?; grep '^FAIL' $(REL2)/checks/floorplan_not_open.txt; \
	    test $$status -eq 1 || { echo "floorplan check: expected exit 1 with utilization not open, got $$status"; exit 1; }
	@echo "floorplan check: fails without the pending row and with utilization not open, as expected"

rel2-signoff: rel2 rel2-equiv
	$(MAKE) rel2-picture
	$(MAKE) rel2-check-floorplan
	$(MAKE) rel2-check-floorplan-selftest
	$(MAKE) spare-report SPARE_BUILD=$(REL2) SPARE_PLAN=$(REL2)/flow/spare_plan.json
	$(MAKE) rel2-gate-read
	$(MAKE) rel2-gate-read-selftest
	$(MAKE) rel2-released-bench
	$(MAKE) register-activity DESIGN=$(REL2)/design.json REGISTER_ACTIVITY_OUT=$(REL2)/checks/register_activity
	$(REL2_MAKE) scan-shift SCAN_NETLIST=$(REL2_NETLIST)
	$(MAKE) shift-access TEST_ECO=$(REL2_NAME)
	$(MAKE) memory-test TEST_ECO=$(REL2_NAME)
	$(MAKE) memory-test-selftest TEST_ECO=$(REL2_NAME)
	$(REL2_MAKE) four-state
	$(REL2_MAKE) clock-skew
	$(REL2_MAKE) crossing-report CROSS_MODE=capture
	$(REL2_MAKE) scan-description-selftest
	$(REL2_BASE_MAKE) mouths
	$(REL2_MAKE) stuck-at STUCK_NETLIST=$(REL2_NETLIST) STUCK_EXTRA="$(SPARE_ARGS)"
	signoff run $(REL2_CONFIG) -j 8 --out $(REL2_SIGNOFF) $(SIGNOFF_ARGS)
	$(MAKE) power-breakdown POWER_SIGNOFF=$(REL2_SIGNOFF) POWER_NETLIST=$(REL2_NETLIST) POWER_OUT=$(REL2)/checks/power_breakdown
	$(REL2_MAKE) path-report PATHS_SPEF=$(REL2_SIGNOFF)/parasitics
	$(REL2_MAKE) fill-margin FILL_SPEF=$(REL2_SIGNOFF)/parasitics

# RELEASE 3.0: TEST CHECKS
# 2.0's own checks on 3.0's final netlist, with the 2048x64 model in every
# simulation. The scripts are called here directly rather than through the
# generic rules, whose netlist prerequisites could start a layout stage of a
# build with other settings and overwrite the netlist that rel3-netlist left.
REL3_NETLIST      ?= $(REL3)/flow/6_final.v
REL3_CHAINS       := $(REL3)/flow/scan_chains.tsv
REL3_CHECKS       := $(REL3)/checks
REL3_MODELS       := $(filter-out $(SRAM_MODEL)/$(SRAM).v,$(SIM_MODELS)) $(SRAM_MODEL)/$(REL3_SRAM).v
REL3_SHIFT_ARGS    = --netlist $(REL3_NETLIST) --chains $(REL3_CHAINS) --models $(REL3_MODELS) \
                     --expect dsp_clk=7 --expect hclk=1

.PHONY: rel3-scan-shift rel3-shift-access rel3-memory-test rel3-memory-test-selftest rel3-gate-read \
        rel3-gate-read-selftest rel3-stuck-at rel3-released-bench

rel3-scan-shift: rel3-netlist
	$(PYTHON) scripts/scan_shift.py --sim '$(SIM_GATE)' $(REL3_SHIFT_ARGS) --out $(REL3_CHECKS)/scan

# SRAM ACCESSES IN SHIFT
# A copy whose u_sram_1 takes its memory enable straight from men_q, as in
# release 1.0, must fail on that SRAM alone.
REL3_ACCESS_ARGS = --sim '$(SIM_GATE)' $(REL3_SHIFT_ARGS) --sram $(REL3_SRAM)=3 --no-sram-access
rel3-shift-access: rel3-netlist
	$(PYTHON) scripts/scan_shift.py $(REL3_ACCESS_ARGS) --out $(REL3_CHECKS)/shift_access
	@$(PYTHON) scripts/scan_shift.py $(REL3_ACCESS_ARGS) --rewire 'u_buffer.u_sram_1.u_macro/A_MEN=u_buffer.u_sram_1.men_q' \
	    --out $(REL3_CHECKS)/shift_access_ungated > $(REL3_CHECKS)/shift_access_ungated.txt; status=$$?; \
	    grep -E '^(rewired|sram|SCAN)' $(REL3_CHECKS)/shift_access_ungated.txt; \
	    test $$status -eq 1 || { echo "shift access: expected exit 1 with u_sram_1 ungated, got $$status"; exit 1; }
	@test "$$(grep -c ' accesses in shift$$' $(REL3_CHECKS)/shift_access_ungated.txt)" -eq 1 \
	    && grep -q '^  u_buffer.u_sram_1.u_macro: [0-9]* accesses in shift$$' $(REL3_CHECKS)/shift_access_ungated.txt \
	    || { echo "shift access: the ungated copy did not fail on u_sram_1 alone"; exit 1; }
	@echo "shift access: the copy with u_sram_1 ungated fails as expected"

# MEMORY TEST
# The March C- set over the 2,048 words of each SRAM. The self-test plants a
# stuck cell in u_sram_1 and an address fault in u_sram_2, pulses dsp_rst_n
# within the load of the second element's write to the last word, and asks
# for a fourth SRAM.
REL3_MEMORY_OUT   := $(REL3_CHECKS)/memory_test
REL3_MEMORY_ARGS   = --sim '$(SIM_GATE_COMPILED)' --netlist $(REL3_NETLIST) --chains $(REL3_CHAINS) \
                     --models $(REL3_MODELS) --macro $(REL3_SRAM) $(addprefix --reset ,$(RESETS))
REL3_RESET_PULSE  := 6143:247
rel3-memory-test: rel3-netlist
	$(PYTHON) scripts/memory_test.py $(REL3_MEMORY_ARGS) --srams 3 --out $(REL3_MEMORY_OUT)/set

rel3-memory-test-selftest: rel3-netlist
	@mkdir -p $(REL3_MEMORY_OUT)
	@$(PYTHON) scripts/memory_test.py $(REL3_MEMORY_ARGS) --srams 3 --plant --address-fault 2:3 \
	    --out $(REL3_MEMORY_OUT)/planted > $(REL3_MEMORY_OUT)/planted.txt; status=$$?; grep -E '^(u_|planted|stopped|MEMORY)' \
	    $(REL3_MEMORY_OUT)/planted.txt | grep -v ': chains '; test $$status -eq 1 \
	    || { echo "memory test: expected exit 1 with planted faults, got $$status"; exit 1; }
	@grep -q '^planted faults found in ' $(REL3_MEMORY_OUT)/planted.txt \
	    || { echo "memory test: a planted fault was not found"; exit 1; }
	@$(PYTHON) scripts/memory_test.py $(REL3_MEMORY_ARGS) --srams 3 --reset-pulse $(REL3_RESET_PULSE) \
	    --out $(REL3_MEMORY_OUT)/reset > $(REL3_MEMORY_OUT)/reset.txt; status=$$?; grep -E '^(reset pulse|MEMORY)' \
	    $(REL3_MEMORY_OUT)/reset.txt; test $$status -eq 1 \
	    || { echo "memory test: expected exit 1 with a reset within a load, got $$status"; exit 1; }
	@$(PYTHON) scripts/memory_test.py $(REL3_MEMORY_ARGS) --srams 4 --out $(REL3_MEMORY_OUT)/four \
	    > $(REL3_MEMORY_OUT)/four.txt; status=$$?; tail -1 $(REL3_MEMORY_OUT)/four.txt; \
	    test $$status -eq 2 || { echo "memory test: expected exit 2 with four SRAMs asked for, got $$status"; exit 1; }
	@echo "memory test: fails on planted faults and on a reset within a load, and stops on a missing SRAM, as expected"

# REGISTER READ ON THE NETLIST
# The self-test moves the read logic's input of one revision bit that reads
# its tie-high from that tie onto the tie-low of the same revision cell:
# BASE_REV bit 1 (CONFIG[13], revision cell 5) for 3.0 and 3.1, whose BASE_REV
# is 2 and 3; a release sets REL3_READ_BIT to a cell whose bit is 1 in its word.
REL3_READ_BIT ?= 5
REL3_READ = GATE_READ_NETLIST=$(REL3_NETLIST) GATE_READ_CONFIG=$(REL3_CONFIG_WORD) GATE_READ_OUT=$(REL3_CHECKS)/gate_read
rel3-gate-read: rel3-netlist
	$(REL3_MAKE) gate-read $(REL3_READ)

rel3-gate-read-selftest: rel3-netlist
	@test $$(( ($(REL3_CONFIG_WORD) >> ($(REL3_READ_BIT) + 8)) & 1 )) -eq 1 \
	    || { echo "gate read: CONFIG[$$(( $(REL3_READ_BIT) + 8 ))] is 0 in $(REL3_CONFIG_WORD); set REL3_READ_BIT to a revision bit that is 1"; exit 1; }
	@reader=$$(awk '/^ *sg13g2_[a-z0-9_]+ / { cell = $$2 } \
	    index($$0, "(\\u_regs.g_revision[$(REL3_READ_BIT)].u_bit.high )") && !index($$0, ".L_HI(") \
	    { match($$0, /\.[A-Z0-9_]+\(/); print cell "/" substr($$0, RSTART + 1, RLENGTH - 2) }' $(REL3_NETLIST)); \
	    test -n "$$reader" || { echo "gate read: no reader of CONFIG[$$(( $(REL3_READ_BIT) + 8 ))]'s tie-high in $(REL3_NETLIST)"; exit 1; }; \
	    $(REL3_MAKE) gate-read-selftest $(REL3_READ) GATE_READ_REWIRE="$$reader=u_regs.g_revision[$(REL3_READ_BIT)].u_bit.low"

# STUCK-AT COVERAGE
# The spare islands are counted apart, as in 2.0.
REL3_STUCK_ARGS = --liberty $(CELL_LIB_TYP) --macro-liberty $(PLATFORM)/lib/$(REL3_SRAM)_typ_1p20V_25C.lib \
                  --sim $(STUCK_AT)/fault_sim --threads 4
rel3-stuck-at: rel3-netlist $(STUCK_AT)/fault_sim
	$(PYTHON) scripts/stuck_at/stuck_at.py $(REL3_STUCK_ARGS) --netlist $(REL3_NETLIST) --chains $(REL3_CHAINS) \
	    --test-mode test_mode --scan-enable scan_en $(addprefix --reset ,$(RESETS)) \
	    --patterns 65536 --stale 65536 --seed 1 --sat $(SPARE_ARGS) --out $(REL3_CHECKS)/stuck_at/final

# The released testbench, unchanged, on 3.0's RTL and on its synthesized and
# final netlists must miss at its CONFIG reads and nowhere else, with every
# run going on past its misses. The copy takes the RTL patches alone.
REL3_RTL_ONLY  := $(REL3)/released_bench
REL3_BENCH_OUT := $(BUILD)/signoff/$(REL3_FILE)_released_bench
rel3-released-bench: rel3-netlist
	$(PYTHON) scripts/eco_source.py --design $(DESIGN) --new-sources rtl \
	    --patches $(filter-out %_bench.patch %_model.patch,$(REL3_PATCHES)) --macros $(REL3_SRAM) --sdc $(REL3_SDC) \
	    --plusargs +max_errors=1000 --out $(REL3_RTL_ONLY)
	-signoff run signoff/$(REL3_FILE)_released_bench.toml --only design,bench,gatesim -j 4 --out $(REL3_BENCH_OUT) \
	    > $(REL3_RTL_ONLY)/signoff.txt 2>&1
	@tail -1 $(REL3_RTL_ONLY)/signoff.txt
	$(PYTHON) scripts/bench_misses.py --logs $(REL3_BENCH_OUT)/bench --only CONFIG --out $(REL3_CHECKS)/released_bench.txt
	@test "$$(ls -d $(REL3_BENCH_OUT)/gatesim/*/ 2>/dev/null | wc -l)" -eq 2 \
	    || { echo "bench misses: expected the gate-level runs of two netlists in $(REL3_BENCH_OUT)/gatesim"; exit 1; }
	@for netlist in $(REL3_BENCH_OUT)/gatesim/*/; do \
	    $(PYTHON) scripts/bench_misses.py --logs $$netlist --only CONFIG \
	        --out $(REL3_CHECKS)/released_bench_$$(basename $$netlist).txt || exit 1; \
	done

# SRAM ACCESS POWER
# Reads and writes of every macro in the workload run on a final netlist,
# priced at the kit's typical energy for each access. The generic rules build
# nothing, so that another release's build can call them with its own netlist,
# design, macro and bound. The self-test ties one macro's A_MEN low in a copy
# of the netlist, drops the read's condition from a copy of the Liberty, and
# sets the bound under the figure.
ACCESS_POWER_NETLIST ?= $(REL3_NETLIST)
ACCESS_POWER_DESIGN  ?= $(REL3)/design.json
ACCESS_POWER_MACRO   ?= $(REL3_SRAM)
ACCESS_POWER_SRAMS   ?= 3
ACCESS_POWER_MAX_MW  ?= 6.70
ACCESS_POWER_LIB     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(ACCESS_POWER_MACRO)_typ_1p20V_25C.lib
ACCESS_POWER_TIE     ?= u_buffer.u_sram_1.u_macro
ACCESS_POWER_OUT     ?= $(REL3_CHECKS)/access_power
ACCESS_POWER_MODELS   = $(filter-out $(SRAM_MODEL)/$(SRAM).v,$(SIM_MODELS)) $(SRAM_MODEL)/$(ACCESS_POWER_MACRO).v
ACCESS_POWER_ARGS     = --sim '$(SIM_GATE)' --design $(ACCESS_POWER_DESIGN) --models $(ACCESS_POWER_MODELS) \
                        --macro $(ACCESS_POWER_MACRO) --srams $(ACCESS_POWER_SRAMS) $(ACCESS_POWER_EXPECT)
ACCESS_POWER_SELFTEST = $(ACCESS_POWER_OUT)/selftest

.PHONY: access-power access-power-selftest rel3-access-power rel3-access-power-selftest
access-power:
	$(PYTHON) scripts/sram_access_power.py $(ACCESS_POWER_ARGS) --netlist $(ACCESS_POWER_NETLIST) \
	    --liberty $(ACCESS_POWER_LIB) --max-mw $(ACCESS_POWER_MAX_MW) --out $(ACCESS_POWER_OUT)/run

access-power-selftest:
	@mkdir -p $(ACCESS_POWER_SELFTEST)
	@awk -v macro='\\$(ACCESS_POWER_TIE) ' 'index($$0, macro) && $$1 == "$(ACCESS_POWER_MACRO)" { inside = 1 } \
	    inside && /\.A_MEN\(/ { sub(/\.A_MEN\([^)]*\)/, ".A_MEN(1'\''b0)"); inside = 0 } { print }' \
	    $(ACCESS_POWER_NETLIST) > $(ACCESS_POWER_SELFTEST)/men_tied.v
	@test "$$(diff $(ACCESS_POWER_NETLIST) $(ACCESS_POWER_SELFTEST)/men_tied.v | grep -c '^> *\.A_MEN(1'\''b0)')" -eq 1 \
	    || { echo "access power: $(ACCESS_POWER_TIE)'s A_MEN was not tied in the copy"; exit 1; }
	@$(PYTHON) scripts/sram_access_power.py $(ACCESS_POWER_ARGS) --netlist $(ACCESS_POWER_SELFTEST)/men_tied.v \
	    --liberty $(ACCESS_POWER_LIB) --max-mw $(ACCESS_POWER_MAX_MW) --out $(ACCESS_POWER_SELFTEST)/men_tied \
	    > $(ACCESS_POWER_SELFTEST)/men_tied.txt; status=$$?; grep -E '^(  |ACCESS)' $(ACCESS_POWER_SELFTEST)/men_tied.txt; \
	    test $$status -eq 2 || { echo "access power: expected exit 2 with A_MEN tied low, got $$status"; exit 1; }
	@grep -qx '  $(ACCESS_POWER_TIE): no access counted' $(ACCESS_POWER_SELFTEST)/men_tied.txt \
	    || { echo "access power: the macro with A_MEN tied low was not reported"; exit 1; }
	@grep -v '^\s*when : "A_MEN *& *!A_WEN *& *A_REN"' $(ACCESS_POWER_LIB) > $(ACCESS_POWER_SELFTEST)/no_read.lib
	@$(PYTHON) scripts/sram_access_power.py $(ACCESS_POWER_ARGS) --netlist $(ACCESS_POWER_NETLIST) \
	    --liberty $(ACCESS_POWER_SELFTEST)/no_read.lib --max-mw $(ACCESS_POWER_MAX_MW) \
	    --out $(ACCESS_POWER_SELFTEST)/no_read > $(ACCESS_POWER_SELFTEST)/no_read.txt; status=$$?; \
	    tail -1 $(ACCESS_POWER_SELFTEST)/no_read.txt; \
	    test $$status -eq 2 || { echo "access power: expected exit 2 without the read energy, got $$status"; exit 1; }
	@grep -q 'hold for a read' $(ACCESS_POWER_SELFTEST)/no_read.txt \
	    || { echo "access power: the missing read energy was not reported"; exit 1; }
	@$(PYTHON) scripts/sram_access_power.py $(ACCESS_POWER_ARGS) --netlist $(ACCESS_POWER_NETLIST) \
	    --liberty $(ACCESS_POWER_LIB) --max-mw 1.0 --out $(ACCESS_POWER_SELFTEST)/low_bound \
	    > $(ACCESS_POWER_SELFTEST)/low_bound.txt; status=$$?; tail -1 $(ACCESS_POWER_SELFTEST)/low_bound.txt; \
	    test $$status -eq 1 && grep -q '^ACCESS POWER FAIL: ' $(ACCESS_POWER_SELFTEST)/low_bound.txt \
	    || { echo "access power: expected FAIL and exit 1 with a bound of 1 mW, got $$status"; exit 1; }
	@echo "access power: fails on a macro with A_MEN tied low, a Liberty without the read energy and a low bound, as expected"

# The workload run's writes and reads must equal the reference model's count
# of the same run, with every unchanged word skipped; the self-test asks for
# one write more.
ACCESS_POWER_COUNT = $$(sed -n 's/^workload run: \([0-9]*\) writes and \([0-9]*\) reads in all$$/--expect-writes \1 --expect-reads \2/p' \
                     $(BUILD)/checks/writeback_count.txt)
rel3-access-power: rel3-netlist writeback-count
	@grep -q '^workload run: ' $(BUILD)/checks/writeback_count.txt \
	    || { echo "access power: no workload count in $(BUILD)/checks/writeback_count.txt"; exit 1; }
	$(MAKE) access-power ACCESS_POWER_EXPECT="$(ACCESS_POWER_COUNT)"

rel3-access-power-selftest: rel3-netlist writeback-count
	$(MAKE) access-power-selftest
	@expect="$(ACCESS_POWER_COUNT)"; set -- $$expect; \
	    $(PYTHON) scripts/sram_access_power.py $(ACCESS_POWER_ARGS) --netlist $(ACCESS_POWER_NETLIST) \
	    --liberty $(ACCESS_POWER_LIB) --max-mw $(ACCESS_POWER_MAX_MW) --expect-writes $$(($$2 + 1)) --expect-reads $$4 \
	    --out $(ACCESS_POWER_SELFTEST)/one_more > $(ACCESS_POWER_SELFTEST)/one_more.txt; status=$$?; \
	    grep -E '^access power: writes|^ACCESS' $(ACCESS_POWER_SELFTEST)/one_more.txt; \
	    test $$status -eq 1 && grep -q "^access power: writes [0-9]*, the model's count $$(($$2 + 1))$$" \
	        $(ACCESS_POWER_SELFTEST)/one_more.txt \
	    || { echo "access power: expected FAIL and exit 1 with one write more expected, got $$status"; exit 1; }
	@echo "access power: fails on a count one write off the model's, as expected"

# ENGINE AT EVERY TAP COUNT
# The symbol buffer and the clip engine in a testbench of their own, at each
# odd tap count from 13 to 25, against the reference model of the release in
# ENGINE_SOURCE (3.4's unless a caller names another release and its folder).
# The self-test plants three faults in copies of those sources: zero flags
# taken for one extra result stage, which only 19 taps shows; no skipped
# write-back without extra stages, which only the write counts at 15 taps
# show; and a clip_done that never comes.
ENGINE_RELEASE ?= rel34
ENGINE_SOURCE  ?= $(BUILD)/$(ENGINE_RELEASE)/source
ENGINE_OUT     := $(BUILD)/checks/engine_bench
ENGINE_ARGS     = --sim '$(SIM_RTL)' --models $(REL3_SIM_MODELS)

# $(call engine_fault,patch name,tap counts): the bench on a patched copy, which must exit 1
define engine_fault
	@rm -rf $(ENGINE_OUT)/$(1) && mkdir -p $(ENGINE_OUT)/$(1) && cp -r $(ENGINE_SOURCE) $(ENGINE_OUT)/$(1)/source
	@patch -d $(ENGINE_OUT)/$(1)/source -p1 --batch --fuzz=0 --silent -i $(abspath tests/faults/$(1).patch) \
	    || { echo "engine bench: tests/faults/$(1).patch does not apply"; exit 1; }
	@$(PYTHON) scripts/engine_bench.py $(ENGINE_ARGS) --source $(ENGINE_OUT)/$(1)/source --taps $(2) \
	    --out $(ENGINE_OUT)/$(1)/run > $(ENGINE_OUT)/$(1).txt; status=$$?; cat $(ENGINE_OUT)/$(1).txt; \
	    test $$status -eq 1 || { echo "engine bench: expected exit 1 with $(1), got $$status"; exit 1; }
endef

.PHONY: engine-bench engine-bench-selftest
engine-bench: $(ENGINE_RELEASE)-source
	$(PYTHON) scripts/engine_bench.py $(ENGINE_ARGS) --source $(ENGINE_SOURCE) --out $(ENGINE_OUT)/run

engine-bench-selftest: $(ENGINE_RELEASE)-source
	$(call engine_fault,engine_flag_two_stages,13 19)
	@grep -q '^engine bench: 13 taps, .*, PASS$$' $(ENGINE_OUT)/engine_flag_two_stages.txt \
	    && grep -q '^engine bench: 19 taps, .*, FAIL$$' $(ENGINE_OUT)/engine_flag_two_stages.txt \
	    && grep -q '^  symbol [0-9] (.*): [1-9][0-9]* of 2048 words differ from the model$$' \
	        $(ENGINE_OUT)/engine_flag_two_stages.txt \
	    || { echo "engine bench: the flag fault did not fail at 19 taps alone on the data"; exit 1; }
	$(call engine_fault,engine_never_skip_no_extra,13 15)
	@grep -q '^engine bench: 13 taps, .*, PASS$$' $(ENGINE_OUT)/engine_never_skip_no_extra.txt \
	    && grep -q '^  symbol [0-9] (.*): writes a pass ' $(ENGINE_OUT)/engine_never_skip_no_extra.txt \
	    && ! grep -q 'words differ' $(ENGINE_OUT)/engine_never_skip_no_extra.txt \
	    || { echo "engine bench: the copy that never skips did not fail at 15 taps on the write counts alone"; exit 1; }
	$(call engine_fault,engine_done_lost,13)
	@grep -q '^  the bench ended with 1 time-out(s)' $(ENGINE_OUT)/engine_done_lost.txt \
	    || { echo "engine bench: the lost clip_done did not end in a time-out"; exit 1; }
	@echo "engine bench: fails on the three planted faults as expected"

# RELEASE 3.0: SIGN-OFF
# Equivalence of the final netlist with 3.0's RTL, the committed views and
# picture, and for CI the placed netlist of the base build proved equal to
# that RTL.
.PHONY: rel3-equiv rel3-picture rel3-fill-margin rel3-update-views rel3-place-equiv rel3-early rel3-signoff signoff-2.0 signoff-3.0
rel3-equiv: rel3-netlist
	$(REL3_RELEASE_MAKE) equiv EQ_NETLIST=$(REL3_NETLIST)

rel3-picture: rel3-netlist
	$(REL3_RELEASE_MAKE) picture

# The fill margin alone, on sign-off's parasitics unless REL3_FILL_SPEF names
# another folder of slow_*.spef and fast_*.spef (the flow's own, for a look
# before sign-off)
REL3_FILL_SPEF ?= $(BUILD)/signoff/$(REL3_FILE)/parasitics
rel3-fill-margin: rel3-netlist
	$(REL3_RELEASE_MAKE) fill-margin FILL_SPEF=$(REL3_FILL_SPEF)

rel3-update-views: rel3
	$(REL3_RELEASE_MAKE) update-views

rel3-place-equiv: rel3-place
	$(REL3_BASE_MAKE) $(REL3_BASE)/flow/2_place.v
	$(REL3_BASE_MAKE) equiv EQ_NETLIST=$(REL3_BASE)/flow/2_place.v

rel3-early: rel3-place
	signoff run $(REL3_CONFIG) --early $(REL3_BASE)/flow/2_place.def --out $(BUILD)/signoff/$(REL3_NAME)_early

# Release 3.0's own checks and its sign-off, then the breakdown of its power
# and the worst paths on sign-off's extraction. The read check runs 3.0's
# testbench with its assertions bound in on the RTL, the synthesized netlist
# and the final netlist.
REL3_SIGNOFF := $(BUILD)/signoff/$(REL3_FILE)
rel3-signoff: rel3 rel3-equiv
	$(MAKE) rel3-picture
	$(MAKE) rel3-check-floorplan
	$(MAKE) rel3-check-floorplan-selftest
	$(MAKE) spare-report SPARE_BUILD=$(REL3) SPARE_PLAN=$(REL3)/flow/spare_plan.json SRAM=$(REL3_SRAM)
	$(MAKE) rel3-gate-read
	$(MAKE) rel3-gate-read-selftest
	$(MAKE) rel3-released-bench
	$(MAKE) rel3-read-check
	$(MAKE) rel3-read-check-netlist REL3_READ_NETLIST=$(REL3_NETLIST)
	$(MAKE) rel3-scan-shift
	$(MAKE) rel3-shift-access
	$(MAKE) rel3-memory-test
	$(MAKE) rel3-memory-test-selftest
	$(REL3_RELEASE_MAKE) four-state
	$(REL3_RELEASE_MAKE) clock-skew
	$(REL3_RELEASE_MAKE) crossing-report CROSS_MODE=capture
	$(REL3_RELEASE_MAKE) scan-description-selftest
	$(MAKE) rel3-mouths
	$(MAKE) rel3-stuck-at
	$(if $(REL3_ACCESS_POWER),$(MAKE) rel3-access-power)
	$(if $(REL3_ACCESS_POWER),$(MAKE) rel3-access-power-selftest)
	signoff run $(REL3_CONFIG) -j 8 --out $(REL3_SIGNOFF) $(SIGNOFF_ARGS)
	$(MAKE) power-breakdown POWER_SIGNOFF=$(REL3_SIGNOFF) POWER_NETLIST=$(REL3_NETLIST) POWER_OUT=$(REL3)/checks/power_breakdown
	$(REL3_RELEASE_MAKE) path-report PATHS_SPEF=$(REL3_SIGNOFF)/parasitics PATHS_SRAMS=3
	$(REL3_RELEASE_MAKE) fill-margin FILL_SPEF=$(REL3_SIGNOFF)/parasitics
	$(if $(REL3_PLACE_PLAN),$(MAKE) rel3-plan-goals)
	$(if $(REL3_PLACE_PLAN),$(MAKE) rel3-plan-goals-selftest)

# PLACEMENT GOALS
# A release placed under a plan keeps every channel mouth under 90% on Metal2
# to Metal5 in the base build's route stage, and at +20% capacitance at least
# +1.2 ns of setup at the slow corner with hold met at both corners. The
# self-test asks for 50% and +5 ns of the same reports and must fail. A goal
# in REL3_PLAN_OPEN (GOAL=ROW) stands open under that row of signoff/pending.
REL3_GOAL_ARGS = --mouths $(REL3_BASE)/flow/reports/route_mouths.rpt --fill $(REL3)/checks/fill_margin --factor 1.20 \
                 $(addprefix --open ,$(REL3_PLAN_OPEN))
.PHONY: rel3-plan-goals rel3-plan-goals-selftest
rel3-plan-goals:
	@$(PYTHON) scripts/plan_goals.py $(REL3_GOAL_ARGS) --mouth-max 90 --setup-min 1.2 > $(REL3)/checks/plan_goals.txt; \
	    status=$$?; cat $(REL3)/checks/plan_goals.txt; exit $$status

rel3-plan-goals-selftest:
	@$(PYTHON) scripts/plan_goals.py $(REL3_GOAL_ARGS) --mouth-max 50 --setup-min 5 > $(REL3)/checks/plan_goals_strict.txt; \
	    status=$$?; tail -1 $(REL3)/checks/plan_goals_strict.txt; \
	    test $$status -eq 1 || { echo "plan goals: expected exit 1 on 50% and +5 ns, got $$status"; exit 1; }
	@echo "plan goals: fails on stricter goals as expected"

# Release 2.0's whole run, as it was released; not part of make signoff.
signoff-2.0: rel2-signoff

# Release 3.0's whole run, as it was released; not part of make signoff.
signoff-3.0: rel3-signoff

# RELEASE 3.1
# Release 3.0 with the clip engine's write-backs of unchanged words skipped
# and CONFIG 0x0000300D. Its sources take the series in rel31/ after 3.0's,
# and the rules above build it in build/rel31 on every mask, with 3.0's
# floorplan arguments, so that its outline, pins, macro places and grid are
# 3.0's and the chip takes it in place of 3.0. Each rel3 target runs for 3.1
# as the rel31 target of the same name (make rel31-place, rel31-bench,
# rel31-signoff and so on).
# 3.1's own goal, SRAM access power on the kit's energies at most 2.0's
# 6.70 mW, is measured on its final netlist in its sign-off run.
REL31_SETTINGS := REL3_NAME=rel31 REL3_RELEASE=3.1 REL3_SERIES="rel3 rel31" REL3_CONFIG_WORD=0x0000300D \
                  REL3_ACCESS_POWER=1

.PHONY: rel31 rel31-signoff
rel31:
	$(MAKE) --no-print-directory $(REL31_SETTINGS) rel3

rel31-%:
	$(MAKE) --no-print-directory $(REL31_SETTINGS) rel3-$*

# Sign-off's frozen check reads 3.0's routed layout as make rebuilds it.
rel31-signoff: rel3
	$(MAKE) --no-print-directory $(REL31_SETTINGS) rel3-signoff

# Release 3.1's whole run, as it was released; not part of make signoff.
signoff-3.1: rel31-signoff

# Release 3.2's whole run, as it was released; not part of make signoff.
.PHONY: signoff-3.2
signoff-3.2: rel32-signoff

# RELEASE 3.2
# Release 3.1 on every mask with a placement plan (flow/place_plan.tcl): the
# clip engine is held in the central column between the channels' open ends,
# buffer 2's SRAM wrapper and port sequencer in channel 2 by their SRAM, and
# channel 2's mouth is kept free of cells. Its sources take the series in
# rel32/ after 3.1's (CONFIG 0x0000400D), and 3.0's floorplan arguments keep
# the outline, pins, macro places and grid, so that the chip takes it in place
# of 3.1. Its netlist is 3.1's synthesized one with the revision readers
# moved (SYNTH_FROM). Each rel3 target runs for 3.2 as the rel32 target of the
# same name.
# BASE_REV 4 reads 0 in revision cell 5, so the gate-level read's self-test
# moves cell 6's reader (CONFIG[14]) instead.
# The fill-margin ECO (REL32_FILL_ECO=1.25) is not part of the release: its
# repair closed the margin only for more power than the goal allows
# (runs/017-release-3.2-plan.rst).
REL32_FILL_ECO ?=
REL32_SETTINGS := REL3_NAME=rel32 REL3_RELEASE=3.2 REL3_SERIES="rel3 rel31 rel32" REL3_CONFIG_WORD=0x0000400D \
                  REL3_ACCESS_POWER=1 REL3_PLACE_PLAN=flow/place_plan.tcl REL3_SYNTH_FROM=$(BUILD)/rel31/synth/txdfe.v \
                  REL3_FILL_ECO=$(REL32_FILL_ECO) REL3_PLAN_OPEN=fill_setup=fill_margin_3_2 REL3_READ_BIT=6

.PHONY: rel32 rel32-signoff
rel32:
	$(MAKE) --no-print-directory rel31-synth
	$(MAKE) --no-print-directory $(REL32_SETTINGS) rel3

rel32-%:
	$(MAKE) --no-print-directory rel31-synth
	$(MAKE) --no-print-directory $(REL32_SETTINGS) rel3-$*

# Targets that read the sources alone need no 3.1 netlist
REL32_SOURCE_ONLY := rel32-source rel32-bench rel32-lint rel32-read-check-rtl
.PHONY: $(REL32_SOURCE_ONLY)
$(REL32_SOURCE_ONLY):
	$(MAKE) --no-print-directory $(REL32_SETTINGS) $(patsubst rel32-%,rel3-%,$@)

# Sign-off's frozen check reads 3.1's routed layout as make rebuilds it.
rel32-signoff: rel31
	$(MAKE) --no-print-directory $(REL32_SETTINGS) rel3-signoff

# RELEASE 3.3
# Release 3.2 with the status handshake's hclk side settling after hresetn, the
# commit decided in one hclk flop, and the assertions left out in test mode.
# Its sources take the series in rel33/ after 3.2's (CONFIG 0x0000500D), and it
# is built on every mask under 3.2's plan and 3.0's floorplan arguments, so that
# the chip takes it in place of 3.2. Each rel3 target runs for 3.3 as the rel33
# target of the same name.
# Its netlist is 3.2's synthesized one with the revision readers moved and the
# logic of the changed registers redrawn: a synthesis of 3.3's sources
# (REL33_FRESH) is the target of the netlist edit (flow/netlist_edit.tcl), which
# keeps every cell whose logic still serves. The earlier synthesis's stages
# serve the equivalence check.
# BASE_REV 5 reads 0 in revision cell 5, so the gate-level read's self-test
# moves cell 4's reader (CONFIG[12]), which this revision set.
# The base build meets the fill margin's setup goal, but crossings of the test
# modes missed hold by 0.010 ns at the slow corner at +20% capacitance on
# sign-off's extraction, and the flow's extraction reads them 0.022 ns
# better. So the fill-margin ECO repairs hold alone, to 0.05 ns in every mode
# on the flow's parasitics scaled so, and leaves setup as it is.
REL33          := $(BUILD)/rel33
REL33_FRESH    := $(REL33)/fresh
REL33_EDIT     := $(REL33)/edit
REL33_SETTINGS := REL3_NAME=rel33 REL3_RELEASE=3.3 REL3_SERIES="rel3 rel31 rel32 rel33" REL3_CONFIG_WORD=0x0000500D \
                  REL3_ACCESS_POWER=1 REL3_PLACE_PLAN=flow/place_plan.tcl REL3_SYNTH_FROM=$(REL33_EDIT)/$(TOP).v \
                  REL3_FILL_ECO=0 REL3_FILL_HOLD=0.05 REL3_CELL_BASE=1 REL3_READ_BIT=4

$(REL33_EDIT)/inputs.sha256: scripts/revision_edit.py flow/netlist_edit.tcl flow/setup.tcl tools/layout_hooks.tcl \
                             tools/tools.mk $(BUILD)/rel32/synth/$(TOP).v $(REL33_FRESH)/synth/$(TOP).v \
                             $(REL33)/source/rtl/ahb_regs.sv $(REL33_FRESH)/cells/dont_use.txt FORCE
	$(stamp)

$(REL33_EDIT)/$(TOP).v: $(REL33_EDIT)/inputs.sha256
	$(PYTHON) scripts/revision_edit.py --netlist $(BUILD)/rel32/synth/$(TOP).v \
	    --rtl $(REL33)/source/rtl/ahb_regs.sv --out $(REL33_EDIT)/revision.v > $(REL33_EDIT)/edit.log
	FLOW_SRAM=$(REL3_SRAM) FLOW_DONT_USE=$(REL33_FRESH)/cells/dont_use.txt FLOW_HOOKS=tools/layout_hooks.tcl \
	FLOW_EDIT_BASE=$(REL33_EDIT)/revision.v FLOW_EDIT_TARGET=$(REL33_FRESH)/synth/$(TOP).v FLOW_EDIT_OUT=$@ \
	    $(LAYOUT) flow/netlist_edit.tcl >> $(REL33_EDIT)/edit.log 2>&1 || { tail -40 $(REL33_EDIT)/edit.log; exit 1; }
	@grep '^revision edit: revision field\|^netlist edit:' $(REL33_EDIT)/edit.log
	rm -rf $(REL33_EDIT)/stages
	cp -r $(BUILD)/rel32/synth/stages $(REL33_EDIT)/stages

.PHONY: rel33-edit
rel33-edit:
	$(MAKE) --no-print-directory rel32-synth
	$(MAKE) --no-print-directory $(REL33_SETTINGS) rel3-source
	$(MAKE) --no-print-directory BUILD=$(REL33_FRESH) DESIGN=$(REL33)/design.json SRAM=$(REL3_SRAM) SDC=$(REL3_SDC) synth
	$(MAKE) --no-print-directory $(REL33_EDIT)/$(TOP).v

.PHONY: rel33 rel33-signoff
rel33: rel33-edit
	$(MAKE) --no-print-directory $(REL33_SETTINGS) rel3

rel33-%: rel33-edit
	$(MAKE) --no-print-directory $(REL33_SETTINGS) rel3-$*

# Targets that read the sources alone
REL33_SOURCE_ONLY := rel33-source rel33-bench rel33-lint rel33-read-check-rtl
.PHONY: $(REL33_SOURCE_ONLY)
$(REL33_SOURCE_ONLY):
	$(MAKE) --no-print-directory $(REL33_SETTINGS) $(patsubst rel33-%,rel3-%,$@)

# ONE COMMIT DECISION
# No register of hclk but the commit's decision flop takes the hclk view of
# dsp_rst_n as data, in the synthesized and in the final netlist. 3.2's
# synthesized netlist, whose commit loads three registers from it, must fail.
REL33_RESET_DATA = $(PYTHON) scripts/reset_data_check.py --liberty $(CELL_LIB) $(PLATFORM)/lib/$(REL3_SRAM)_slow_1p08V_125C.lib \
                   --allow 'u_commit.commit_decided*'
.PHONY: rel33-reset-data rel33-reset-data-synth rel33-reset-data-selftest
rel33-reset-data-synth: rel33-synth
	@mkdir -p $(REL33)/checks
	$(REL33_RESET_DATA) --netlist $(REL33)/synth/$(TOP).v > $(REL33)/checks/reset_data_synth.txt; \
	    status=$$?; cat $(REL33)/checks/reset_data_synth.txt; exit $$status

rel33-reset-data: rel33-reset-data-synth rel33-netlist
	$(REL33_RESET_DATA) --netlist $(REL33)/flow/6_final.v > $(REL33)/checks/reset_data_final.txt; \
	    status=$$?; cat $(REL33)/checks/reset_data_final.txt; exit $$status

rel33-reset-data-selftest: rel32-synth
	@mkdir -p $(REL33)/checks
	@$(REL33_RESET_DATA) --netlist $(BUILD)/rel32/synth/$(TOP).v > $(REL33)/checks/reset_data_3_2.txt; \
	    status=$$?; grep '^FAIL' $(REL33)/checks/reset_data_3_2.txt; \
	    test $$status -eq 1 || { echo "reset data check: expected exit 1 on 3.2's netlist, got $$status"; exit 1; }
	@grep -q '^FAIL  u_commit.commit_pending' $(REL33)/checks/reset_data_3_2.txt \
	    && grep -q '^FAIL  u_commit.request' $(REL33)/checks/reset_data_3_2.txt \
	    && grep -q '^FAIL  u_regs.status_done' $(REL33)/checks/reset_data_3_2.txt \
	    || { echo "reset data check: the three registers of 3.2 not all named"; exit 1; }
	@echo "reset data check: fails on 3.2's netlist as expected"

# Sign-off's frozen check reads 3.2's routed layout as make rebuilds it.
rel33-signoff: rel32 rel33-edit
	$(MAKE) --no-print-directory rel33-reset-data
	$(MAKE) --no-print-directory rel33-reset-data-selftest
	$(MAKE) --no-print-directory $(REL33_SETTINGS) rel3-signoff

# RELEASE 3.4
# Release 3.3 with the commit's decision shown at the ports from its own edge:
# PENDING in STATUS and COMMIT, the refusal of staging writes and STATUS.DONE
# follow the decision flop, while the pending flag, the request and
# status_done still load from it a cycle later. Its sources take the series in
# rel34/ after 3.3's (CONFIG 0x0000600D), and it is built on every mask under
# 3.2's plan and 3.0's floorplan arguments, so that the chip takes it in place
# of 3.3. Each rel3 target runs for 3.4 as the rel34 target of the same name.
# Its netlist is 3.3's with the revision readers moved and the changed logic
# redrawn toward a synthesis of 3.4's sources (REL34_FRESH), as 3.3's was made
# from 3.2's.
# The first build met 3.2's fill-margin goal nominally but read +0.817 ns of
# setup at +20% capacitance on sign-off's extraction, on 38 paths from the
# drain's valid flag through X1 gates with long wires into the notches. The
# flow's extraction reads setup about 0.1 ns worse there, so the fill-margin
# ECO repairs setup to 1.15 ns by sizing alone (15 cells), and hold to 0.05
# ns, as 3.3's did.
# BASE_REV 6 sets revision cell 5, which the gate-level read's self-test moves.
REL34          := $(BUILD)/rel34
REL34_FRESH    := $(REL34)/fresh
REL34_EDIT     := $(REL34)/edit
REL34_FILL_ECO ?= 1.15
REL34_SETTINGS := REL3_NAME=rel34 REL3_RELEASE=3.4 REL3_SERIES="rel3 rel31 rel32 rel33 rel34" \
                  REL3_CONFIG_WORD=0x0000600D REL3_ACCESS_POWER=1 REL3_PLACE_PLAN=flow/place_plan.tcl \
                  REL3_SYNTH_FROM=$(REL34_EDIT)/$(TOP).v REL3_FILL_ECO=$(REL34_FILL_ECO) REL3_FILL_HOLD=0.05 \
                  REL3_CELL_BASE=1

$(REL34_EDIT)/inputs.sha256: scripts/revision_edit.py flow/netlist_edit.tcl flow/setup.tcl tools/layout_hooks.tcl \
                             tools/tools.mk $(REL33_EDIT)/$(TOP).v $(REL34_FRESH)/synth/$(TOP).v \
                             $(REL34)/source/rtl/ahb_regs.sv $(REL34_FRESH)/cells/dont_use.txt FORCE
	$(stamp)

$(REL34_EDIT)/$(TOP).v: $(REL34_EDIT)/inputs.sha256
	$(PYTHON) scripts/revision_edit.py --netlist $(REL33_EDIT)/$(TOP).v \
	    --rtl $(REL34)/source/rtl/ahb_regs.sv --out $(REL34_EDIT)/revision.v > $(REL34_EDIT)/edit.log
	FLOW_SRAM=$(REL3_SRAM) FLOW_DONT_USE=$(REL34_FRESH)/cells/dont_use.txt FLOW_HOOKS=tools/layout_hooks.tcl \
	FLOW_EDIT_BASE=$(REL34_EDIT)/revision.v FLOW_EDIT_TARGET=$(REL34_FRESH)/synth/$(TOP).v FLOW_EDIT_OUT=$@ \
	    $(LAYOUT) flow/netlist_edit.tcl >> $(REL34_EDIT)/edit.log 2>&1 || { tail -40 $(REL34_EDIT)/edit.log; exit 1; }
	@grep '^revision edit: revision field\|^netlist edit:' $(REL34_EDIT)/edit.log
	rm -rf $(REL34_EDIT)/stages
	cp -r $(REL33_EDIT)/stages $(REL34_EDIT)/stages

.PHONY: rel34-edit
rel34-edit: rel33-edit
	$(MAKE) --no-print-directory $(REL34_SETTINGS) rel3-source
	$(MAKE) --no-print-directory BUILD=$(REL34_FRESH) DESIGN=$(REL34)/design.json SRAM=$(REL3_SRAM) SDC=$(REL3_SDC) synth
	$(MAKE) --no-print-directory $(REL34_EDIT)/$(TOP).v

.PHONY: rel34 rel34-signoff
rel34: rel34-edit
	$(MAKE) --no-print-directory $(REL34_SETTINGS) rel3

rel34-%: rel34-edit
	$(MAKE) --no-print-directory $(REL34_SETTINGS) rel3-$*

# Targets that read the sources alone
REL34_SOURCE_ONLY := rel34-source rel34-bench rel34-lint rel34-read-check-rtl
.PHONY: $(REL34_SOURCE_ONLY)
$(REL34_SOURCE_ONLY):
	$(MAKE) --no-print-directory $(REL34_SETTINGS) $(patsubst rel34-%,rel3-%,$@)

# One commit decision, as for 3.3
.PHONY: rel34-reset-data rel34-reset-data-synth
rel34-reset-data-synth: rel34-synth
	@mkdir -p $(REL34)/checks
	$(REL33_RESET_DATA) --netlist $(REL34)/synth/$(TOP).v > $(REL34)/checks/reset_data_synth.txt; \
	    status=$$?; cat $(REL34)/checks/reset_data_synth.txt; exit $$status

rel34-reset-data: rel34-reset-data-synth rel34-netlist
	$(REL33_RESET_DATA) --netlist $(REL34)/flow/6_final.v > $(REL34)/checks/reset_data_final.txt; \
	    status=$$?; cat $(REL34)/checks/reset_data_final.txt; exit $$status

# Sign-off's frozen check reads 3.3's routed layout as make rebuilds it.
rel34-signoff: rel33 rel34-edit
	$(MAKE) --no-print-directory rel34-reset-data
	$(MAKE) --no-print-directory rel33-reset-data-selftest
	$(MAKE) --no-print-directory $(REL34_SETTINGS) rel3-signoff

# Release 3.3's whole run, as it was released; not part of make signoff.
.PHONY: signoff-3.3
signoff-3.3: rel33-signoff

# RELEASE 2.1
# Release 2.0 with 3.3's three mends and 3.4's: the status handshake's hclk
# side settles after hresetn, the commit is decided in one hclk flop that the
# ports follow from its own edge, and the assertions are left out in test
# mode. Its sources take the series in rel21/ after 2.0's (CONFIG
# 0x0000700D), and it is built on every mask through 2.0's flow, base build
# and spare islands, from a synthesis of its own sources, so that its outline,
# pins, macro places and grid are 2.0's and the chip takes it in place of
# 2.0. Each rel2 target runs for 2.1 as the rel21 target of the same name.
# Its cell report counts the base build's stages as well as the ECO stages',
# and its views name its own database (2.0's keep the header they were
# released with).
# The base build missed hold by 0.007 ns in shift and capture at the fast
# corner on sign-off's extraction, at the commit acknowledge's crossing into
# hclk, where the tester's one edge meets both trees. So the hold ECO repairs
# hold alone, to 0.05 ns in every mode on the base's extraction with a fifth
# more wire capacitance, as 3.3's does.
REL21          := $(BUILD)/rel21
REL21_SETTINGS := REL2_NAME=rel21 REL2_RELEASE=2.1 REL2_SERIES=rel21 REL2_CONFIG_WORD=0x0000700D REL2_CELL_BASE=1 \
                  REL2_FILL_ECO=0 REL2_FILL_HOLD=0.08

.PHONY: rel21 rel21-signoff
rel21:
	$(MAKE) --no-print-directory $(REL21_SETTINGS) rel2

rel21-%:
	$(MAKE) --no-print-directory $(REL21_SETTINGS) rel2-$*

# One commit decision. 2.0's synthesized netlist, whose commit loads three
# registers from the hclk view of dsp_rst_n, must fail.
REL21_RESET_DATA = $(PYTHON) scripts/reset_data_check.py --liberty $(CELL_LIB) $(SRAM_LIB) --allow 'u_commit.commit_decided*'
.PHONY: rel21-reset-data rel21-reset-data-synth rel21-reset-data-selftest
rel21-reset-data-synth: rel21-synth
	@mkdir -p $(REL21)/checks
	$(REL21_RESET_DATA) --netlist $(REL21)/base/synth/$(TOP).v > $(REL21)/checks/reset_data_synth.txt; \
	    status=$$?; cat $(REL21)/checks/reset_data_synth.txt; exit $$status

rel21-reset-data: rel21-reset-data-synth rel21-netlist
	$(REL21_RESET_DATA) --netlist $(REL21)/flow/6_final.v > $(REL21)/checks/reset_data_final.txt; \
	    status=$$?; cat $(REL21)/checks/reset_data_final.txt; exit $$status

rel21-reset-data-selftest: rel2-synth
	@mkdir -p $(REL21)/checks
	@$(REL21_RESET_DATA) --netlist $(BUILD)/rel2/base/synth/$(TOP).v > $(REL21)/checks/reset_data_2_0.txt; \
	    status=$$?; grep '^FAIL' $(REL21)/checks/reset_data_2_0.txt; \
	    test $$status -eq 1 || { echo "reset data check: expected exit 1 on 2.0's netlist, got $$status"; exit 1; }
	@grep -q '^FAIL  u_commit.commit_pending' $(REL21)/checks/reset_data_2_0.txt \
	    && grep -q '^FAIL  u_commit.request' $(REL21)/checks/reset_data_2_0.txt \
	    && grep -q '^FAIL  u_regs.status_done' $(REL21)/checks/reset_data_2_0.txt \
	    || { echo "reset data check: the three registers of 2.0 not all named"; exit 1; }
	@echo "reset data check: fails on 2.0's netlist as expected"

# Sign-off's frozen check reads 2.0's routed layout as make rebuilds it.
rel21-signoff: rel2
	$(MAKE) --no-print-directory rel21-reset-data
	$(MAKE) --no-print-directory rel21-reset-data-selftest
	$(MAKE) --no-print-directory $(REL21_SETTINGS) rel2-signoff
