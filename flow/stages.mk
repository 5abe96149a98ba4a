# CLOCK TREE, ROUTING AND HAND-OFF
# Included by the Makefile, which sets BUILD, FLOW_HOME, STAGE_THREADS and
# PYTHON and exports PROJECT_DIR, BUILD_DIR and STAGE_THREADS. Each stage restarts from
# the database of the one before.
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
VIEW_CORNERS = slow typ fast

.PHONY: cts global_route route eco finish views gds layout

cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(call stamp,flow/scripts/cts.tcl flow/scripts/parasitics.tcl) $(call stamp,flow/constraints/func.sdc)
	flow/scripts/run_stage.sh cts

global_route: $(BUILD)/7_grt.odb
$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb $(call stamp,flow/scripts/global_route.tcl flow/scripts/parasitics.tcl)
	flow/scripts/run_stage.sh global_route

route: $(BUILD)/8_route.odb
$(BUILD)/8_route.odb: $(BUILD)/7_grt.odb $(call stamp,flow/scripts/detail_route.tcl)
	flow/scripts/run_stage.sh detail_route

# Seven ECO rounds, each a session of its own: two with a full reroute, two
# with an incremental global route, one that only sizes cells on the
# extraction, one that adds antenna diodes and sizes for margin, and a last
# one that buffers SRAM outputs near their limit and routes only those nets.
eco: $(BUILD)/9_eco_outputs.odb
ECO_SCRIPTS = flow/scripts/eco_procs.tcl flow/scripts/parasitics.tcl
$(BUILD)/9_eco_1.odb: $(BUILD)/8_route.odb $(call stamp,flow/scripts/eco.tcl $(ECO_SCRIPTS))
	ECO_ROUND=1 flow/scripts/run_stage.sh eco
$(BUILD)/9_eco_2.odb: $(BUILD)/9_eco_1.odb $(call stamp,flow/scripts/eco.tcl $(ECO_SCRIPTS))
	ECO_ROUND=2 flow/scripts/run_stage.sh eco
$(BUILD)/9_eco_3.odb: $(BUILD)/9_eco_2.odb $(call stamp,flow/scripts/eco_incremental.tcl $(ECO_SCRIPTS))
	ECO_ROUND=3 flow/scripts/run_stage.sh eco_incremental
$(BUILD)/9_eco.odb: $(BUILD)/9_eco_3.odb $(call stamp,flow/scripts/eco_incremental.tcl $(ECO_SCRIPTS))
	ECO_ROUND=4 flow/scripts/run_stage.sh eco_incremental
$(BUILD)/9_eco_sized.odb: $(BUILD)/9_eco.odb $(call stamp,flow/scripts/eco_sizing.tcl $(ECO_SCRIPTS))
	flow/scripts/run_stage.sh eco_sizing
$(BUILD)/9_eco_antenna.odb: $(BUILD)/9_eco_sized.odb $(call stamp,flow/scripts/eco_antenna.tcl $(ECO_SCRIPTS))
	flow/scripts/run_stage.sh eco_antenna
$(BUILD)/9_eco_outputs.odb: $(BUILD)/9_eco_antenna.odb $(call stamp,flow/scripts/eco_outputs.tcl $(ECO_SCRIPTS))
	flow/scripts/run_stage.sh eco_outputs

FINAL = $(addprefix $(BUILD)/,10_final.odb 10_final.def 10_final.v 10_final.sdc 10_final.spef 10_final_slow.spef 10_final_fast.spef loddon_ase.lef)
finish: $(FINAL)
# make ECO=0 finishes the routed database as it is, without the ECO stage.
ECO ?= 1
FINISH_FROM = $(if $(filter 0,$(ECO)),8_route.odb,9_eco_outputs.odb)
$(FINAL) &: $(BUILD)/$(FINISH_FROM) $(call stamp,flow/scripts/finish.tcl flow/scripts/parasitics.tcl)
	FINISH_FROM=$(FINISH_FROM) flow/scripts/run_stage.sh finish

# One session for each corner's Liberty view
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/loddon_ase_$(corner).lib)
$(BUILD)/loddon_ase_%.lib: $(BUILD)/10_final.odb $(BUILD)/10_final.spef $(call stamp,flow/scripts/finish.tcl)
	VIEW_CORNER=$* FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	  flow/scripts/finish.tcl > $(BUILD)/logs/view_$*.log 2>&1
	! grep -E '^\[ERROR|^Error' $(BUILD)/logs/view_$*.log
	test -s $@

gds: $(BUILD)/loddon_ase.gds
$(BUILD)/loddon_ase.gds: $(BUILD)/10_final.def $(call stamp,flow/scripts/stream_gds.py)
	$(PYTHON) flow/scripts/stream_gds.py --def $< --top loddon_ase \
	  --tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_VIEWS),--lef $(KIT_SRAM)/lef/$(macro).lef) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(SRAM_VIEWS),--gds $(KIT_SRAM)/gds/$(macro).gds) \
	  --out $@ > $(BUILD)/logs/gds.log 2>&1 || { cat $(BUILD)/logs/gds.log; rm -f $@; exit 1; }

# The database, netlist, parasitics, LEF, Liberty and GDS of the block
layout: finish views gds
