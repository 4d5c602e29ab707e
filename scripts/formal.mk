FORMAL_BUILD := build/formal
FORMAL_SBY := tests/formal/deskew_read_port_b.sby

.PHONY: formal

# PORT B RULE OF THE DESKEW READ SIDE
formal:
	@mkdir -p $(FORMAL_BUILD)
	sby -f --prefix $(FORMAL_BUILD)/port_b $(FORMAL_SBY)

