# ECO 1: STALL COUNTER
# Included by the Makefile after flow/stages.mk. The release's sources and
# scripts stay as they are; the ECO patches a copy of the sources under
# ECO_BUILD, synthesizes it with the release's settings and changes the
# released database by script.
ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/stall_count_rtl.patch eco/stall_count_tb.patch eco/stall_count_model.patch
ECO_COPIED = design.json $(RTL_FILES) tb/ase_tb.sv model/ase_model.py

.PHONY: eco1-src eco1-synth

# PATCHED COPY
eco1-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(call stamp,$(ECO_PATCHES) $(ECO_COPIED) eco/prepare_copy.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/prepare_copy.py $(ECO_SRC)

# SYNTHESIS
# The release's configuration, with the copy's sources in place of its own.
ECO_ORFS_WORK = $(CURDIR)/$(ECO_BUILD)/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/ihp-sg13g2/loddon_ase/base
eco1-synth: $(ECO_BUILD)/1_2_yosys.v
# Only the RTL patch and the release's RTL decide the copy's RTL, so a change
# of the bench or model patch does not synthesize it again.
$(ECO_BUILD)/1_2_yosys.v: $(call stamp,eco/stall_count_rtl.patch $(RTL_FILES) flow/config.mk flow/constraints/func.sdc) \
	| $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(STAGE_THREADS) \
	  VERILOG_FILES="$$($(PYTHON) -c 'import json; print(" ".join("$(CURDIR)/" + name for name in json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
	  synth
	cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/
	$(PYTHON) scripts/count_cells.py $(ECO_ORFS_WORK)/reports/ihp-sg13g2/loddon_ase/base/synth_stat.txt | tee $(ECO_BUILD)/1_cells.txt

# RELEASED DATABASE
# make eco1 rebuilds the release first where its sources changed. make
# eco1-restart starts from the release's saved database as it stands, so the
# ECO can run in a session of its own.
ECO_RELEASE_FILES = $(addprefix $(BUILD)/,10_final.odb 10_final_slow.spef 10_final_fast.spef scan_chains.txt 1_2_yosys.v)
ECO_RELEASE_DEPS ?= $(ECO_RELEASE_FILES)
ECO_ENV = PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(ECO_BUILD) ECO_RELEASE_DIR=$(CURDIR)/$(BUILD) \
	FLOW_HOME=$(FLOW_HOME) STAGE_THREADS=$(STAGE_THREADS)
# An OpenROAD session of the ECO, failing on an error line as the flow's stages do
eco_session = mkdir -p $(ECO_BUILD)/logs; $(ECO_ENV) $(2) openroad -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	$(1) > $(ECO_BUILD)/logs/$(3).log 2>&1; status=$$?; tail -20 $(ECO_BUILD)/logs/$(3).log; \
	test $$status -eq 0 && ! grep -E '^\[ERROR|^Error' $(ECO_BUILD)/logs/$(3).log

.PHONY: eco1 eco1-restart eco1-layout eco1-signoff eco1-checks eco1-handoff
eco1: eco1-layout
eco1-restart:
	for file in $(ECO_RELEASE_FILES); do test -s $$file || { echo "missing $$file of the release"; exit 1; }; done
	$(MAKE) --no-print-directory eco1-signoff ECO_RELEASE_DEPS=

# CONES
# The generated netlist and cones are followed by content, as the sources are,
# so that a synthesis that gives the same netlist rebuilds nothing after it.
$(call stamp,$(ECO_BUILD)/1_2_yosys.v): $(ECO_BUILD)/1_2_yosys.v
$(call stamp,$(ECO_BUILD)/eco_cones.json): $(ECO_BUILD)/eco_cones.json
$(ECO_BUILD)/eco_cones.json: $(call stamp,$(ECO_BUILD)/1_2_yosys.v eco/cone_diff.py) $(ECO_RELEASE_DEPS)
	mkdir -p $(ECO_BUILD)/logs
	$(PYTHON) eco/cone_diff.py --release $(BUILD)/1_2_yosys.v --eco $(ECO_BUILD)/1_2_yosys.v \
	  --liberty $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $@.new > $(ECO_BUILD)/logs/cones.log \
	  || { cat $(ECO_BUILD)/logs/cones.log; exit 1; }
	grep -v '^cone_diff: \(new\|changed\) ' $(ECO_BUILD)/logs/cones.log
	mv $@.new $@

# IMPORT, CLOCK, SCAN, PLACEMENT AND REPAIR
$(ECO_BUILD)/eco1_placed.odb: $(call stamp,$(ECO_BUILD)/eco_cones.json eco/eco1.tcl eco/filter_spef.py) $(ECO_RELEASE_DEPS)
	$(call eco_session,eco/eco1.tcl,,eco1)

# ROUTE
# Only the listed nets are routed; every other wire of the release stays.
$(ECO_BUILD)/eco1_routed.odb: $(ECO_BUILD)/eco1_placed.odb $(call stamp,eco/route_changed_nets.tcl eco/route.sh)
	$(ECO_ENV) ECO_ROUTE_CELLS=$(CURDIR)/$(ECO_BUILD)/eco1_new_cells.txt \
	  eco/route.sh $(CURDIR)/$< $(CURDIR)/$(ECO_BUILD)/eco1_route_nets.txt $(CURDIR)/$@ \
	  $(CURDIR)/$(ECO_BUILD)/route_work $(CURDIR)/$(ECO_BUILD)/logs

# ANTENNAS AND FILL
$(ECO_BUILD)/eco1_filled.odb: $(ECO_BUILD)/eco1_routed.odb $(call stamp,eco/eco1_fill.tcl)
	$(call eco_session,eco/eco1_fill.tcl,,fill)

# FINAL DATABASE, NETLIST, PARASITICS AND ABSTRACT
# The release's finishing script, on the ECO's folder
ECO_FINAL = $(addprefix $(ECO_BUILD)/,10_final.odb 10_final.def 10_final.v 10_final.sdc 10_final.spef \
	10_final_slow.spef 10_final_fast.spef loddon_ase.lef)
$(ECO_FINAL) &: $(ECO_BUILD)/eco1_filled.odb $(call stamp,flow/scripts/finish.tcl flow/scripts/parasitics.tcl)
	$(call eco_session,flow/scripts/finish.tcl,FINISH_FROM=eco1_filled.odb,finish)

# VIEWS AND LAYOUT
ECO_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/loddon_ase_$(corner).lib)
$(ECO_BUILD)/loddon_ase_%.lib: $(ECO_BUILD)/10_final.odb $(ECO_BUILD)/10_final.spef $(call stamp,flow/scripts/finish.tcl)
	$(call eco_session,flow/scripts/finish.tcl,VIEW_CORNER=$*,view_$*)
	test -s $@

$(ECO_BUILD)/loddon_ase.gds: $(ECO_BUILD)/10_final.def $(call stamp,flow/scripts/stream_gds.py)
	$(PYTHON) flow/scripts/stream_gds.py --def $< --top loddon_ase \
	  --tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_VIEWS),--lef $(KIT_SRAM)/lef/$(macro).lef) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(SRAM_VIEWS),--gds $(KIT_SRAM)/gds/$(macro).gds) \
	  --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || { cat $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }

eco1-layout: $(ECO_FINAL) $(ECO_VIEWS) $(ECO_BUILD)/loddon_ase.gds

# SIGN-OFF AND OWN CHECKS
# The own checks of the release, on the ECO's database, netlist, chains and
# sign-off run, and the copy's sources where a check simulates the RTL.
ECO_SIGNOFF_OUT = build/signoff/loddon_ase_eco1
ECO_CHECKS = build/checks_eco1
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	SYNTH_NETLIST=$(ECO_BUILD)/1_2_yosys.v DESIGN_JSON=$(ECO_SRC)/design.json

eco1-signoff: eco1-layout
	status=0; \
	signoff run signoff/loddon_ase_eco1.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

eco1-checks:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks

# HAND-OFF OF RELEASE 1.1
eco1-handoff: eco1-layout
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) HANDOFF=build/handoff_eco1 HANDOFF_RELEASE=1.1 handoff-collect
