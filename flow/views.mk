VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_THREADS := 4
OPENROAD_VIEW = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

.PHONY: views views-fails pin-list pin-list-fails

# Each view is written in a session of its own and then read back once with the
# tool an integrator would use. The target fails on any failed read.
define write_view
	@echo "== views $(1)"
	/usr/bin/time -f '$(1): %e s' -a -o $(VIEWS_LOGS)/times.txt $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

views: $(FINAL_ODB) $(FINAL_GDS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_LOGS)
	cp $(FINAL_GDS) $(VIEWS_DIR)/konya_dfe.gds
	$(foreach corner,slow typ fast,cp $(FLOW_BUILD)/final_$(corner).spef $(VIEWS_DIR)/konya_dfe_$(corner).spef;)
	$(call write_view,abstract,env VIEW_DB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR) $(OPENROAD_VIEW) flow/views/abstract.tcl)
	$(call write_view,model_slow,env VIEW_CORNER=slow VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(FLOW_BUILD)/final_slow.spef \
	  VIEW_LIB=$(VIEWS_DIR)/konya_dfe_func_slow.lib $(OPENROAD_VIEW) flow/views/timing_model.tcl)
	$(call write_view,model_typ,env VIEW_CORNER=typ VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(FLOW_BUILD)/final_typ.spef \
	  VIEW_LIB=$(VIEWS_DIR)/konya_dfe_func_typ.lib $(OPENROAD_VIEW) flow/views/timing_model.tcl)
	$(call write_view,model_fast,env VIEW_CORNER=fast VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(FLOW_BUILD)/final_fast.spef \
	  VIEW_LIB=$(VIEWS_DIR)/konya_dfe_func_fast.lib $(OPENROAD_VIEW) flow/views/timing_model.tcl)
	$(call write_view,sdc_func,env VIEW_MODE=func VIEW_DB=$(FINAL_ODB) VIEW_SDC=$(VIEWS_DIR)/konya_dfe_func.sdc \
	  $(OPENROAD_VIEW) flow/views/sdc.tcl)
	$(call write_view,sdc_shift,env VIEW_MODE=shift VIEW_DB=$(FINAL_ODB) VIEW_SDC=$(VIEWS_DIR)/konya_dfe_shift.sdc \
	  $(OPENROAD_VIEW) flow/views/sdc.tcl)
	$(call write_view,sdc_mbist,env VIEW_MODE=mbist VIEW_DB=$(FINAL_ODB) VIEW_SDC=$(VIEWS_DIR)/konya_dfe_mbist.sdc \
	  $(OPENROAD_VIEW) flow/views/sdc.tcl)
	/usr/bin/time -f 'readback: %e s' -a -o $(VIEWS_LOGS)/times.txt tclsh flow/views/readback.tcl $(VIEWS_DIR) $(DIE_SIDE)
	@cat $(VIEWS_LOGS)/times.txt

# FAILING READ-BACK
# A copy of the views with one fault in each kind: the GDS before fill, a LEF
# without the tdo pin, the slow model under the fast one's name, a misspelt
# port in the shift SDC, a cell pin that its LEF does not have, and a net of
# the slow parasitics that the netlist does not hold.
VIEWS_FAULT_DIR := build/views_fault

views-fails: views
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	cp $(VIEWS_DIR)/*.v $(VIEWS_DIR)/*.sdc $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.spef $(VIEWS_FAULT_DIR)
	cp $(FLOW_BUILD)/final_sealed.gds $(VIEWS_FAULT_DIR)/konya_dfe.gds
	sed '/^  PIN tdo$$/,/^  END tdo$$/d' $(VIEWS_DIR)/konya_dfe.lef > $(VIEWS_FAULT_DIR)/konya_dfe.lef
	sed 's/konya_dfe_func_slow/konya_dfe_func_fast/' $(VIEWS_DIR)/konya_dfe_func_slow.lib > $(VIEWS_FAULT_DIR)/konya_dfe_func_fast.lib
	sed -i 's/get_ports {tdi}/get_ports {tdi_pad}/' $(VIEWS_FAULT_DIR)/konya_dfe_shift.sdc
	sed -i '0,/^ sg13g2_a21oi_1 .*(.VSS(VSS),$$/s//&\n    .VSUB(VSS),/' $(VIEWS_FAULT_DIR)/konya_dfe_physical.v
	sed -i '/^\*NAME_MAP/{n;s/$$/_removed/}' $(VIEWS_FAULT_DIR)/konya_dfe_slow.spef
	@if tclsh flow/views/readback.tcl $(VIEWS_FAULT_DIR) $(DIE_SIDE) > $(VIEWS_FAULT_DIR)/readback.log 2>&1; then \
	  cat $(VIEWS_FAULT_DIR)/readback.log; echo "the read-back passed views with faults"; exit 1; fi
	@grep 'FAIL gds fill' $(VIEWS_FAULT_DIR)/readback.log
	@grep 'FAIL lef signal pins' $(VIEWS_FAULT_DIR)/readback.log
	@grep 'FAIL liberty corner order' $(VIEWS_FAULT_DIR)/readback.log
	@grep 'FAIL sdc_shift warnings' $(VIEWS_FAULT_DIR)/readback.log
	@grep 'FAIL yosys_physical' $(VIEWS_FAULT_DIR)/readback.log
	@grep 'FAIL sta_slow warnings' $(VIEWS_FAULT_DIR)/readback.log
	@echo "the read-back caught every fault"

# PIN LIST
# The committed list must equal the one written from the final database and
# the constraints, and must agree with the port and pad tables of the interface.
PIN_LIST_DIR := build/pin_list

pin-list: $(FINAL_ODB)
	rm -rf $(PIN_LIST_DIR)
	mkdir -p $(PIN_LIST_DIR)
	for mode in func shift mbist; do \
	  VIEW_MODE=$$mode VIEW_DB=$(FINAL_ODB) VIEW_SDC=$(PIN_LIST_DIR)/konya_dfe_$$mode.sdc \
	    $(OPENROAD_VIEW) flow/views/sdc.tcl > $(PIN_LIST_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	PIN_DB=$(FINAL_ODB) PIN_SDC_DIR=$(PIN_LIST_DIR) PIN_LIST=$(PIN_LIST_DIR)/pin_list.rst \
	  $(OPENROAD_VIEW) scripts/pin_list.tcl > $(PIN_LIST_DIR)/pin_list.log 2>&1 || { tail -n 20 $(PIN_LIST_DIR)/pin_list.log; exit 1; }
	tclsh scripts/pin_list_check.tcl -list doc/pin_list.rst -generated $(PIN_LIST_DIR)/pin_list.rst -interface doc/interface.rst

# The check must catch a list with in_data[0] and tdo swapped, one without
# tdo, and one with scan_in[0] renamed.
pin-list-fails: pin-list
	sed -e 's/^   \* - ``in_data\[0\]``$$/@/' -e 's/^   \* - ``tdo``$$/   * - ``in_data[0]``/' \
	  -e 's/^@$$/   * - ``tdo``/' doc/pin_list.rst > $(PIN_LIST_DIR)/swapped.rst
	awk '/^   \* - ``tdo``$$/ {skip = 1; next} /^   \* - / {skip = 0} !skip' doc/pin_list.rst > $(PIN_LIST_DIR)/dropped.rst
	sed 's/^   \* - ``scan_in\[0\]``$$/   * - ``scan_in[4]``/' doc/pin_list.rst > $(PIN_LIST_DIR)/renamed.rst
	@for fault in swapped dropped renamed; do \
	  if tclsh scripts/pin_list_check.tcl -list $(PIN_LIST_DIR)/$$fault.rst -generated $(PIN_LIST_DIR)/pin_list.rst \
	      -interface doc/interface.rst > $(PIN_LIST_DIR)/$$fault.log 2>&1; then \
	    cat $(PIN_LIST_DIR)/$$fault.log; echo "pin_list_check passed the $$fault list"; exit 1; fi; \
	done
	@grep 'FAIL regenerated' $(PIN_LIST_DIR)/swapped.log
	@grep 'FAIL direction' $(PIN_LIST_DIR)/swapped.log
	@grep 'FAIL order west' $(PIN_LIST_DIR)/swapped.log
	@grep 'FAIL order south' $(PIN_LIST_DIR)/swapped.log
	@grep 'FAIL missing' $(PIN_LIST_DIR)/dropped.log
	@grep 'FAIL pads' $(PIN_LIST_DIR)/dropped.log
	@grep 'FAIL total' $(PIN_LIST_DIR)/dropped.log
	@grep 'FAIL extra' $(PIN_LIST_DIR)/renamed.log
	@echo "pin_list_check caught the swapped, the missing and the renamed pad"
