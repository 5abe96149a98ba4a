FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

BUILD ?= build/flow
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/loddon_ase/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(STAGE_THREADS) $(ORFS_ARGS)

export TMPDIR ?= /tmp
export PROJECT_DIR = $(CURDIR)
export BUILD_DIR = $(CURDIR)/$(BUILD)
export NUM_CORES

# THREADS
# Every stage runs on a fixed number of threads, so that the same sources give
# the same database whatever NUM_CORES is. NUM_CORES sets only the sign-off run
# and the checks.
export STAGE_THREADS = 8

.PHONY: all synth floorplan scan pdn place report picture flow-check floorplan-check early ci-flow clean-flow
all: place

# CONTENT STAMPS
# A stage depends on stamps of its sources, not on the sources themselves. A
# stamp is rewritten only when the content changes, so a fresh checkout with
# new file dates does not rebuild a stage whose inputs are the same.
STAMPS = $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

# SYNTHESIS
synth: $(BUILD)/1_synth.odb
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Synthesis reads only the top and the file list of design.json, so a change
# of the bench settings beside them does not rebuild the block.
$(STAMPS)/rtl_list.sha: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"])' | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/1_synth.odb: $(STAMPS)/rtl_list.sha $(call stamp,$(RTL_FILES) flow/config.mk flow/constraints/func.sdc)
	mkdir -p $(BUILD)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/
	$(PYTHON) scripts/count_cells.py $(ORFS_WORK)/reports/ihp-sg13g2/loddon_ase/base/synth_stat.txt | tee $(BUILD)/1_cells.txt

# OWN STAGES
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(call stamp,flow/scripts/floorplan.tcl) $(call stamp,flow/scripts/common.tcl)
	flow/scripts/run_stage.sh floorplan

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(call stamp,flow/scripts/scan.tcl)
	flow/scripts/run_stage.sh scan

pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(call stamp,flow/scripts/pdn.tcl)
	flow/scripts/run_stage.sh pdn

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb $(call stamp,flow/scripts/place.tcl) $(call stamp,flow/constraints/func.sdc)
	STAGE_THREADS=4 flow/scripts/run_stage.sh place

report: $(BUILD)/5_place.rpt $(BUILD)/5_place_shift.rpt
$(BUILD)/5_place.rpt: $(BUILD)/5_place.odb $(call stamp,flow/scripts/report.tcl)
	flow/scripts/run_stage.sh report
$(BUILD)/5_place_shift.rpt: $(BUILD)/5_place.odb $(call stamp,flow/scripts/report.tcl) $(call stamp,flow/constraints/shift.sdc)
	FLOW_MODE=shift flow/scripts/run_stage.sh report

picture: doc/layout.png
doc/layout.png: $(BUILD)/10_final.def $(call stamp,flow/scripts/picture.py)
	flow/scripts/run_stage.sh picture

include flow/stages.mk
include flow/handoff.mk
include scripts/checks.mk

# CHECKS
flow-check: $(BUILD)/5_place.odb $(call stamp,flow/scripts/check.tcl)
	flow/scripts/run_stage.sh check

floorplan-check: $(BUILD)/5_place.odb $(call stamp,scripts/check_floorplan.py)
	openroad -python -no_splash scripts/check_floorplan.py $(BUILD)

early: $(BUILD)/5_place.odb
	signoff run signoff/loddon_ase.toml --early $(BUILD)/5_place.odb --out $(BUILD)/early -j $(NUM_CORES)

# The loop check, the four-state reset on the synthesized netlist and the
# BIST with a faulty macro on the RTL need no layout, so CI runs them too.
ci-flow: place flow-check floorplan-check early checks-ci

clean-flow:
	rm -rf $(BUILD)

# SIGN-OFF
# The own checks read what the signoff run leaves in build/signoff, so they
# run after it even when it fails; the target fails if any part does.
.PHONY: signoff
signoff: layout
	status=0; \
	signoff run signoff/loddon_ase.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) checks || status=1; \
	exit $$status

# DRC WITH THE KIT'S EXTRA RULES
# Sign-off leaves the extra rules out above 10,000 cells. This run includes
# them, in a configuration written from the sign-off one, and takes about
# 95 minutes on this block.
.PHONY: drc-extra
drc-extra:
	mkdir -p build/signoff_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = "design.json"/&\npatience = 8/' \
	  signoff/loddon_ase.toml > build/signoff_extra/loddon_ase_extra_drc.toml
	grep -q '^extra_rules = true' build/signoff_extra/loddon_ase_extra_drc.toml
	signoff run build/signoff_extra/loddon_ase_extra_drc.toml --only drc -D build=$(BUILD) \
	  --out build/signoff_extra/out -j $(NUM_CORES)


# POWER ON THE WHOLE WORKLOAD RUN
# Sign-off judges power on the workload's sustained window. This run judges
# power and IR on the whole workload run instead, in a configuration written
# from the sign-off one, and runs the supply EM and one-grid IR checks on it,
# so that the two can be compared on one build.
.PHONY: power-whole-run
WHOLE = build/signoff_whole
power-whole-run:
	mkdir -p $(WHOLE)
	sed -e '/^\[power\]$$/,/^to_ns = /d' signoff/loddon_ase.toml > $(WHOLE)/loddon_ase_whole.toml
	! grep -q 'steady_' $(WHOLE)/loddon_ase_whole.toml
	signoff run $(WHOLE)/loddon_ase_whole.toml --only power,ir -D build=$(BUILD) --out $(WHOLE)/out -j $(NUM_CORES)
	$(MAKE) --no-print-directory BUILD=$(BUILD) CHECKS=$(WHOLE)/checks SIGNOFF_OUT=$(WHOLE)/out \
	  TYPICAL_SPEF=build/signoff/loddon_ase/parasitics/typ_1p20V_25C.spef check-em-supply check-ir-rows
