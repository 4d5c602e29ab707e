CHECKS_BUILD := build/checks
SYNTH_NETLIST ?= build/flow/1_synth.v
FINAL_DB ?= build/flow/final.odb
FINAL_NETLIST ?= build/flow/final.v
STITCHED_DB ?= build/flow/5_1_scan_chains.odb
SCAN_CHAIN_FILE ?= build/flow/reports/scan_chains.txt

# The scan shift runs on the final database, or on the stitched placed one
# while there is none. The drop needs the routed database and the virus
# activity of its own netlist.
SCAN_CHECK_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(STITCHED_DB))
IR_CHECK_DB ?= $(FINAL_DB)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= build/flow/final_typ.spef
VIRUS_SAIF := $(CHECKS_BUILD)/power/virus.saif
POWER_TABLE := $(CHECKS_BUILD)/power/core_power.txt
MBIST_CORNERS ?= slow fast

.PHONY: own-checks own-checks-fails xcheck xcheck-fails scan-flush scan-flush-fails \
  power-runs power-runs-fails ir-margin ir-margin-fails mbist-netlist mbist-netlist-fails

own-checks: xcheck scan-flush power-runs ir-margin mbist-netlist

own-checks-fails: xcheck-fails scan-flush-fails power-runs-fails ir-margin-fails mbist-netlist-fails

# FOUR-STATE CHECK
xcheck: $(SYNTH_NETLIST)
	tclsh scripts/xcheck.tcl -out $(CHECKS_BUILD)/xcheck -netlist $(SYNTH_NETLIST)

# The check must catch an output register without its reset.
xcheck-fails:
	@rm -rf $(CHECKS_BUILD)/xcheck_fault
	@mkdir -p $(CHECKS_BUILD)/xcheck_fault
	cp -r rtl $(CHECKS_BUILD)/xcheck_fault/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/xcheck_fault < tests/xcheck/out_valid_no_reset.patch
	@if tclsh scripts/xcheck.tcl -out $(CHECKS_BUILD)/xcheck_fault -rtl_dir $(CHECKS_BUILD)/xcheck_fault/rtl \
	    > $(CHECKS_BUILD)/xcheck_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/xcheck_fault/check.log; echo "xcheck passed an RTL whose out_valid has no reset"; exit 1; fi
	@grep 'FAIL out_valid' $(CHECKS_BUILD)/xcheck_fault/check.log
	@echo "xcheck caught the output register without reset"

# SCAN SHIFT THROUGH EVERY CHAIN
scan-flush:
	tclsh scripts/scan_flush.tcl -db $(SCAN_CHECK_DB) -chains $(SCAN_CHAIN_FILE) -out $(CHECKS_BUILD)/scan

# The check must catch two flops of chain 1 that changed places.
scan-flush-fails:
	@mkdir -p $(CHECKS_BUILD)/scan_fault
	FAULT_INPUT=$(SCAN_CHECK_DB) FAULT_CHAINS=$(SCAN_CHAIN_FILE) FAULT_OUTPUT=$(CHECKS_BUILD)/scan_fault/swapped.odb \
	  openroad -no_init -no_splash -exit tests/scan/swapped_flops.tcl
	@if tclsh scripts/scan_flush.tcl -db $(CHECKS_BUILD)/scan_fault/swapped.odb -chains $(SCAN_CHAIN_FILE) \
	    -out $(CHECKS_BUILD)/scan_fault > $(CHECKS_BUILD)/scan_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/scan_fault/check.log; echo "scan_flush passed a chain with two flops swapped"; exit 1; fi
	@grep 'FAIL chain 1 order' $(CHECKS_BUILD)/scan_fault/check.log
	@echo "scan_flush caught the swapped flops"

# POWER OF EVERY BENCH RUN
# Each run is simulated on the final netlist and its power taken at typical
# with the extracted wires. POWER_SPEF= leaves the wires out, as for the
# synthesized netlist.
power-runs: $(POWER_NETLIST) $(POWER_SPEF)
	tclsh scripts/power_runs.tcl -netlist $(POWER_NETLIST) -spef "$(POWER_SPEF)" -out $(CHECKS_BUILD)/power

# The comparison must fail when the virus and MBIST results change places.
# The simulations of power-runs are reused while their inputs are unchanged.
power-runs-fails: $(POWER_NETLIST) $(POWER_SPEF)
	@mkdir -p $(CHECKS_BUILD)/power
	@if tclsh scripts/power_runs.tcl -netlist $(POWER_NETLIST) -spef "$(POWER_SPEF)" -out $(CHECKS_BUILD)/power -swap virus,mbist \
	    > $(CHECKS_BUILD)/power/swapped.log 2>&1; then \
	  cat $(CHECKS_BUILD)/power/swapped.log; echo "power_runs passed with the MBIST result above the virus"; exit 1; fi
	@grep 'FAIL mbist' $(CHECKS_BUILD)/power/swapped.log
	@echo "power_runs caught the run above the virus"

# STATIC DROP AT 1.25 TIMES THE VIRUS POWER
# The virus activity comes from power-runs, which writes it even when a run
# fails. Its power per instance is taken in a timing session, which checks
# that the activity annotates the database's netlist and that its core power
# is the one in the power table; the grid is solved in a second session.
$(VIRUS_SAIF): $(POWER_NETLIST) $(POWER_SPEF)
	-$(MAKE) power-runs

IR_POWER_FILE := $(CHECKS_BUILD)/ir/instance_power.txt
IR_POWER_ENV = IR_REPORT_DB=$(IR_CHECK_DB) IR_REPORT_SAIF=$(VIRUS_SAIF) IR_REPORT_SPEF=$(POWER_SPEF) \
  IR_REPORT_DIR=$(CHECKS_BUILD)/ir IR_REPORT_POWER_TABLE=$(POWER_TABLE)

ir-margin: $(VIRUS_SAIF)
	@mkdir -p $(CHECKS_BUILD)/ir
	@rm -f $(IR_POWER_FILE)
	$(IR_POWER_ENV) openroad -no_init -no_splash -exit scripts/virus_power.tcl
	IR_DB=$(IR_CHECK_DB) IR_POWER_FILE=$(IR_POWER_FILE) IR_OUT=$(CHECKS_BUILD)/ir \
	  openroad -no_init -no_splash -exit scripts/ir_margin.tcl

# The check must catch a supply pin that no pad provides.
ir-margin-fails: $(VIRUS_SAIF)
	@mkdir -p $(CHECKS_BUILD)/ir $(CHECKS_BUILD)/ir_fault
	@if [ ! -f $(IR_POWER_FILE) ]; then $(IR_POWER_ENV) openroad -no_init -no_splash -exit scripts/virus_power.tcl; fi
	FAULT_INPUT=$(IR_CHECK_DB) FAULT_OUTPUT=$(CHECKS_BUILD)/ir_fault/stray_source.odb \
	  openroad -no_init -no_splash -exit tests/power/ir_stray_source.tcl
	@if IR_DB=$(CHECKS_BUILD)/ir_fault/stray_source.odb IR_POWER_FILE=$(IR_POWER_FILE) IR_OUT=$(CHECKS_BUILD)/ir_fault \
	    openroad -no_init -no_splash -exit scripts/ir_margin.tcl > $(CHECKS_BUILD)/ir_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/ir_fault/check.log; echo "ir_margin passed a grid fed from the core centre"; exit 1; fi
	@grep 'FAIL VDD sources' $(CHECKS_BUILD)/ir_fault/check.log
	@echo "ir_margin caught the stray supply pin"

# MARCH TEST ON THE FINAL NETLIST WITH ROUTED DELAYS
mbist-netlist: $(FINAL_NETLIST)
	tclsh scripts/mbist_netlist.tcl -db $(FINAL_DB) -netlist $(FINAL_NETLIST) -corners "$(MBIST_CORNERS)" \
	  -out $(CHECKS_BUILD)/mbist

# The check must name the one SRAM whose read data has a stuck bit, and no
# other. It reuses the slow-corner SDF of mbist-netlist.
mbist-netlist-fails: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/mbist_fault
	@if tclsh scripts/mbist_netlist.tcl -db $(FINAL_DB) -netlist $(FINAL_NETLIST) -corners slow \
	    -fault tests/mbist/stuck_read_bit.v -out $(CHECKS_BUILD)/mbist_fault -sdf_out $(CHECKS_BUILD)/mbist \
	    > $(CHECKS_BUILD)/mbist_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/mbist_fault/check.log; echo "mbist_netlist passed with a stuck read data bit"; exit 1; fi
	@grep 'ok slow annotation' $(CHECKS_BUILD)/mbist_fault/check.log
	@grep 'FAIL slow march: .* failed: u_deskew_2.u_sram_1, exit status' $(CHECKS_BUILD)/mbist_fault/check.log
	@echo "mbist_netlist named the SRAM with the stuck bit and no other"
