FORMAL_BUILD := build/formal
FORMAL_SBY := tests/formal/deskew_read_port_b.sby

.PHONY: formal formal-fails

# PORT B RULE OF THE DESKEW READ SIDE
formal:
	@mkdir -p $(FORMAL_BUILD)
	sby -f --prefix $(FORMAL_BUILD)/port_b $(FORMAL_SBY)

# The bounded task must catch a check read requested outside aligned.
formal-fails:
	@rm -rf $(FORMAL_BUILD)/fault
	@mkdir -p $(FORMAL_BUILD)/fault/tests
	cp -r rtl $(FORMAL_BUILD)/fault/rtl
	cp -r tests/formal $(FORMAL_BUILD)/fault/tests/formal
	patch -s -p1 -d $(FORMAL_BUILD)/fault < tests/formal/check_request_any_state.patch
	@if (cd $(FORMAL_BUILD)/fault && sby -f -d port_b_deep $(FORMAL_SBY) deep) \
	    > $(FORMAL_BUILD)/fault/check.log 2>&1; then \
	  cat $(FORMAL_BUILD)/fault/check.log; echo "formal passed a check read requested in running"; exit 1; fi
	@grep 'failed assertion deskew_read_port_b.running_register_empty' $(FORMAL_BUILD)/fault/check.log
	@echo "formal caught the check read outside aligned"
