# HAND-OFF
HANDOFF ?= $(BUILD)/../handoff
HANDOFF_RELEASE ?= 1.1
HANDOFF_NEW = $(HANDOFF).new
SIGNOFF_MODES = func shift
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: lef lib netlist spef sdc handoff handoff-collect

# SINGLE VIEWS
lef: $(BUILD)/loddon_ase.lef
lib: views
netlist: $(BUILD)/10_final.v
spef: $(BUILD)/10_final.spef $(BUILD)/10_final_slow.spef $(BUILD)/10_final_fast.spef
sdc: $(BUILD)/10_final.sdc

# INPUTS
VIEW_FILES = loddon_ase.gds loddon_ase.lef $(foreach corner,$(VIEW_CORNERS),loddon_ase_$(corner).lib) \
	10_final.v 10_final.spef 10_final_slow.spef 10_final_fast.spef
TIMING_REPORTS = setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt max_fanout.rpt
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
# Recursive, because CHECKS and SIGNOFF_OUT are set by scripts/checks.mk,
# which is read after this file.
HANDOFF_INPUTS = $(addprefix $(BUILD)/,$(VIEW_FILES) 10_final.odb) \
	flow/constraints/func.sdc flow/constraints/shift.sdc doc/em_derating.rst $(TECH_LEF) \
	$(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/power/instances.tsv $(SLOW_SPEF) \
	$(foreach rail,VDD VSS,$(addprefix $(SIGNOFF_OUT)/ir/$(rail).,log voltage.csv current.csv)) \
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),\
	  $(addprefix $(SIGNOFF_OUT)/timing/$(mode)/$(corner)/,$(TIMING_REPORTS) effective.sdc))) \
	$(CHECKS)/scan/run.log $(CHECKS)/ir_rows/ir_fft_rows.log \
	$(CHECKS)/em_supply/supply_shapes.txt $(CHECKS)/em_clock/em_clock.log \
	$(CHECKS)/em_supply.log $(CHECKS)/em_clock.log $(CHECKS)/bist_fault_final.log

# Mode, corner, sign-off corner and parasitics of each port-slack session
PORT_SESSIONS = $(foreach mode,$(SIGNOFF_MODES),$(mode):slow:slow_1p08V_125C:10_final_slow.spef \
	$(mode):typ:typ_1p20V_25C:10_final.spef $(mode):fast:fast_1p32V_m40C:10_final_fast.spef)

# INDEX
define HANDOFF_INDEX
Loddon-ASE hand-off, release $(HANDOFF_RELEASE)

Views
  loddon_ase.gds                     layout, Metal1 to TopMetal1
  loddon_ase.lef                     abstract: signal pins, five VDD and five VSS pins on TopMetal1, obstructions
  loddon_ase_slow.lib                timing model at slow_1p08V_125C, max RC
  loddon_ase_typ.lib                 timing model at typ_1p20V_25C, nominal RC
  loddon_ase_fast.lib                timing model at fast_1p32V_m40C (SRAMs at m55C), min RC
                                     The three models are nominal, without sign-off's 5% derates: allow the
                                     integration notes' figures for each port group and corner (up to 0.401 ns,
                                     setup at slow on the clk_core inputs), or time the block flat from netlist and SPEF
  10_final.v                         final netlist without fill cells, for simulation and LVS at the next level
  10_final.spef                      parasitics, nominal RC
  10_final_slow.spef                 parasitics, max RC
  10_final_fast.spef                 parasitics, min RC

Constraints (MODE func or shift; CORNER slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C)
  sdc/func.sdc, sdc/shift.sdc        the constraints of each mode as sign-off read them; they source /opt/signoff/sdc.tcl
  sdc/MODE_CORNER.sdc                the same as the timer held them at sign-off, each budget tied to a port
                                     register at that corner's mean clock arrival; readable without sign-off's procedures

Timing
  timing/MODE/CORNER/setup.rpt       sign-off's five worst setup paths of each path group
  timing/MODE/CORNER/hold.rpt        sign-off's five worst hold paths of each path group
  timing/MODE/CORNER/max_*.rpt       sign-off's slew, capacitance and fanout checks
  timing/MODE/CORNER/ports.rpt       worst setup and hold slack at every port, on the SPEF above
  signoff/report.json                sign-off verdict, checks and figures
  signoff/figures.txt                the figures of report.json, one a line (power, slacks, clock arrival, IR drop)

Power and IR drop
  power/instances.tsv                power of every instance, workload activity, typical corner
  ir/VDD.log, ir/VSS.log             static IR drop of each rail at the workload
  ir/VDD.voltage.csv, VSS.voltage.csv  voltage at every supply pin
  ir/VDD.current.csv, VSS.current.csv  current in every supply segment and via
  ir/ir_fft_rows.log                 IR drop with one grid's FFT, both grids

Electromigration
  em/em_supply.txt                   supply segments and vias at 1.25 times peak against 70% of the derated limit
  em/em_clock.txt                    clock-trunk nets on average current against the derated limit
  em/supply_shapes.txt               supply shapes that the supply check read
  em/em_clock.log                    trunk capacitance and segments that the clock check read
  em/em_derating.rst                 derating inputs: mission profile, kit rating, Black's equation, limits by layer
  em/lef_current_density.txt         DCCURRENTDENSITY of every layer of the kit's technology LEF

Simulation on the final netlist
  simulation/scan_shift.log          scan shift through the eight chains
  simulation/gatesim/run.test=TEST.SEED.log  sign-off's testbench runs, the BIST runs among them
  simulation/bist_fault.log          BIST with one faulty macro in each grid, STATUS naming that macro alone

  logs/                              sessions of this collection

endef
export HANDOFF_INDEX

# COLLECTION
# handoff-collect only reads the build, the sign-off run and the checks. It
# runs no flow rule, so it never restamps or rebuilds a finished build folder.
handoff: layout
	$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file" >&2; missing=1; }; \
	done; \
	ls $(SIGNOFF_OUT)/gatesim/final/run.test=bist.*.log > /dev/null 2>&1 || \
	  { echo "handoff: missing $(SIGNOFF_OUT)/gatesim/final/run.test=bist.*.log" >&2; missing=1; }; \
	test $$missing -eq 0

	@for file in $(BUILD)/10_final.odb $(BUILD)/loddon_ase.gds flow/constraints/func.sdc flow/constraints/shift.sdc; do \
	  digest=$$(sha256sum $$file | cut -c1-64); \
	  grep -qF "$$(basename $$file)\": \"$$digest\"" $(SIGNOFF_OUT)/report.json || \
	    { echo "handoff: $$file is not the one that the sign-off run in $(SIGNOFF_OUT) judged" >&2; exit 1; }; \
	done

# An existing folder is replaced only if it holds an index, so that a
# mistyped HANDOFF cannot remove anything else.
	@test ! -e $(HANDOFF) || test -f $(HANDOFF)/index.txt || \
	  { echo "handoff: $(HANDOFF) exists and holds no index.txt" >&2; exit 1; }
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(addprefix $(HANDOFF_NEW)/,sdc signoff power ir em simulation/gatesim logs)

# VIEWS AND CONSTRAINTS
	cp $(addprefix $(BUILD)/,$(VIEW_FILES)) $(HANDOFF_NEW)/
	cp flow/constraints/func.sdc flow/constraints/shift.sdc $(HANDOFF_NEW)/sdc/

# SIGN-OFF TIMING
	for mode in $(SIGNOFF_MODES); do for corner in $(SIGNOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_NEW)/timing/$$mode/$$corner && \
	  cp $(addprefix $(SIGNOFF_OUT)/timing/$$mode/$$corner/,$(TIMING_REPORTS)) $(HANDOFF_NEW)/timing/$$mode/$$corner/ && \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc $(HANDOFF_NEW)/sdc/$${mode}_$$corner.sdc || exit 1; \
	done; done
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF_NEW)/signoff/
	$(PYTHON) -c 'import json, sys; [print(name, value) for name, value in json.load(open(sys.argv[1]))["figures"].items()]' \
	  $(SIGNOFF_OUT)/report.json > $(HANDOFF_NEW)/signoff/figures.txt

# PORT SLACKS
	@for session in $(PORT_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  log=$(HANDOFF_NEW)/logs/ports_$$1_$$2.log; \
	  report=$(HANDOFF_NEW)/timing/$$1/$$3/ports.rpt; \
	  echo "port slacks: $$1 $$3"; \
	  PORT_MODE=$$1 PORT_CORNER=$$2 PORT_ODB=$(BUILD)/10_final.odb PORT_SPEF=$(BUILD)/$$4 PORT_REPORT=$$report \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/port_slack.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -qE '^\[ERROR|^Error' $$log || [ ! -s $$report ]; then \
	    tail -5 $$log; echo "handoff: port slacks of $$1 at $$3 failed, see $$log" >&2; exit 1; \
	  fi; \
	done

# POWER, IR DROP AND ELECTROMIGRATION
	cp $(SIGNOFF_OUT)/power/instances.tsv $(HANDOFF_NEW)/power/
	cp $(foreach rail,VDD VSS,$(addprefix $(SIGNOFF_OUT)/ir/$(rail).,log voltage.csv current.csv)) $(HANDOFF_NEW)/ir/
	cp $(CHECKS)/ir_rows/ir_fft_rows.log $(HANDOFF_NEW)/ir/
	cp $(CHECKS)/em_supply/supply_shapes.txt $(CHECKS)/em_clock/em_clock.log doc/em_derating.rst $(HANDOFF_NEW)/em/
	awk '$$1 == "LAYER" && NF == 2 { layer = $$2 } $$1 == "TYPE" { type = $$2 } \
	  $$1 == "DCCURRENTDENSITY" { print layer, $$3, (type == "CUT" ? "mA/cut" : "mA/um") }' \
	  $(TECH_LEF) > $(HANDOFF_NEW)/em/lef_current_density.txt
	cp $(CHECKS)/em_supply.log $(HANDOFF_NEW)/em/em_supply.txt
	cp $(CHECKS)/em_clock.log $(HANDOFF_NEW)/em/em_clock.txt

# SIMULATION
	cp $(CHECKS)/scan/run.log $(HANDOFF_NEW)/simulation/scan_shift.log
	cp $(CHECKS)/bist_fault_final.log $(HANDOFF_NEW)/simulation/bist_fault.log
	cp $(SIGNOFF_OUT)/gatesim/final/run.test=*.log $(HANDOFF_NEW)/simulation/gatesim/

# INDEX AND SWAP
	printf '%s\n\n' "$$HANDOFF_INDEX" > $(HANDOFF_NEW)/index.txt
	{ echo "Collected at commit $$(git rev-parse --short HEAD) from:"; \
	  echo "  build      $(abspath $(BUILD)), 10_final.odb sha256 $$(sha256sum $(BUILD)/10_final.odb | cut -c1-64)"; \
	  echo "  sign-off   $(abspath $(SIGNOFF_OUT)), verdict $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json)"; \
	  echo "  checks     $(abspath $(CHECKS))"; \
	  echo; echo "Files (bytes)"; \
	  cd $(HANDOFF_NEW) && find . -type f ! -name index.txt -printf '  %-56P %10s\n' | sort; } >> $(HANDOFF_NEW)/index.txt
	rm -rf $(HANDOFF)
	mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "handoff: $(HANDOFF)"

# VIEW READ-BACK
# The views are read under a top that holds the block alone and timed against
# the port budgets at every corner. An ECO sets HANDOFF to the folder of its
# views and SIGNOFF_OUT to its own sign-off run.
VIEW_LIMITS ?= signoff/$(notdir $(SIGNOFF_OUT)).limits.toml
VIEW_FLAT ?= $(HANDOFF)/timing
VIEW_READBACK ?= $(CHECKS)/view_readback_$(notdir $(SIGNOFF_OUT))

.PHONY: view-readback
view-readback:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback.py --views $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  --limits $(VIEW_LIMITS) --work $(VIEW_READBACK) $(if $(VIEW_FLAT),--flat $(VIEW_FLAT)) \
	  $(if $(VIEW_PREVIOUS),--previous $(VIEW_PREVIOUS))
