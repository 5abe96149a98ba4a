BUILD ?= build/flow
PYTHON ?= python3
CHECKS = build/checks
SIGNOFF_OUT ?= build/signoff/loddon_ase
FINAL_ODB ?= $(BUILD)/10_final.odb
SYNTH_NETLIST ?= $(BUILD)/1_2_yosys.v
DESIGN_JSON ?= design.json
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
TYPICAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef

.PHONY: checks checks-ci check-scan check-xprop check-xprop-synth check-em-supply check-em-clock \
	check-ir-rows check-loop check-bist-fault check-bist-fault-final check-faults

# Each check keeps its console report in $(CHECKS)/NAME.log, which the
# hand-off collects.
logged = mkdir -p $(CHECKS); $(1) > $(CHECKS)/$(2).log 2>&1; status=$$?; cat $(CHECKS)/$(2).log; exit $$status

# SIGNOFF RUN
# The electromigration and IR scripts read what a full signoff run leaves in
# SIGNOFF_OUT, so they follow it in make signoff.
checks: check-scan check-xprop check-em-supply check-em-clock check-ir-rows check-loop check-bist-fault \
	check-bist-fault-final

# CI
checks-ci: check-loop check-xprop-synth check-bist-fault

# SCAN AND RESET
check-scan:
	$(call logged,$(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan,scan)

check-xprop:
	$(call logged,$(PYTHON) scripts/xprop_reset.py --odb $(FINAL_ODB) --work $(CHECKS)/xprop,xprop)

check-xprop-synth:
	$(call logged,$(PYTHON) scripts/xprop_reset.py --netlist $(SYNTH_NETLIST) --work $(CHECKS)/xprop_synth,xprop_synth)

# POWER INTEGRITY
check-em-supply:
	$(call logged,$(PYTHON) scripts/em_supply.py --odb $(FINAL_ODB) --ir $(SIGNOFF_OUT)/ir --work $(CHECKS)/em_supply,em_supply)

check-em-clock:
	$(call logged,$(PYTHON) scripts/em_clock.py --odb $(FINAL_ODB) --spef $(SLOW_SPEF) --work $(CHECKS)/em_clock,em_clock)

check-ir-rows:
	$(call logged,$(PYTHON) scripts/ir_fft_rows.py --odb $(FINAL_ODB) --activity $(SIGNOFF_OUT)/activity/activity.tcl --spef $(TYPICAL_SPEF) --work $(CHECKS)/ir_rows,ir_rows)

# BUTTERFLY LOOP
check-loop:
	$(call logged,$(PYTHON) scripts/loop_latency.py --design $(DESIGN_JSON) --work $(CHECKS)/loop,loop)

# BIST WITH A FAULTY MACRO
# The kit's SRAM models never fail, so sign-off's bench cannot see which
# macro STATUS names. These runs hold one read-data bit of a macro at 1.
check-bist-fault:
	$(call logged,$(PYTHON) scripts/bist_fault.py --design $(DESIGN_JSON) --work $(CHECKS)/bist_fault,bist_fault)

check-bist-fault-final:
	$(call logged,$(PYTHON) scripts/bist_fault.py --design $(DESIGN_JSON) --netlist $(BUILD)/10_final.v --work $(CHECKS)/bist_fault_final,bist_fault_final)

# PLANTED FAULTS
# Each check must fail on its fault with its own verdict, not with a crash.
expect_fail = $(1) > $(CHECKS)/$(2).log 2>&1; status=$$?; cat $(CHECKS)/$(2).log | tail -3; \
	test $$status -ne 0 && grep -q '$(3)' $(CHECKS)/$(2).log

check-faults:
	mkdir -p $(CHECKS)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) \
		--work $(CHECKS)/fault_scan --fault tests/faults/scan_broken_chain.txt,fault_scan,^FAIL scan_shift: chains broken 1)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) \
		--work $(CHECKS)/fault_scan_enable --fault tests/faults/scan_sram_enable.txt,fault_scan_enable,^FAIL scan_shift: SRAM enables)
	$(call expect_fail,$(PYTHON) scripts/xprop_reset.py --netlist $(SYNTH_NETLIST) \
		--work $(CHECKS)/fault_xprop --fault tests/faults/xprop_no_reset.txt,fault_xprop,^FAIL xprop_reset: .* unknown after reset)
	$(call expect_fail,$(PYTHON) scripts/em_supply.py --odb $(FINAL_ODB) --ir $(SIGNOFF_OUT)/ir \
		--work $(CHECKS)/fault_em_supply --fault tests/faults/em_supply_hot_strap.txt,fault_em_supply,^FAIL em_supply: .*TopMetal1)
	$(call expect_fail,$(PYTHON) scripts/em_clock.py --odb $(FINAL_ODB) --spef $(SLOW_SPEF) \
		--work $(CHECKS)/fault_em_clock --fault tests/faults/em_clock_heavy_trunk.txt,fault_em_clock,^FAIL em_clock: .* derated limit)
	$(call expect_fail,$(PYTHON) scripts/loop_latency.py --work $(CHECKS)/fault_loop \
		--patch tests/faults/loop_extra_stage.patch,fault_loop,^FAIL loop_latency: loop_edges 9)
	$(call expect_fail,$(PYTHON) scripts/bist_fault.py --macro grid0_bank1 --mutant tests/faults/bist_fail_bank_dropped.patch \
		--work $(CHECKS)/fault_bist,fault_bist,^FAIL bist_fault: grid0_bank1 not named alone)
