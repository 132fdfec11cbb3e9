PYTHON ?= python3
UNIT_CELLS_NETLIST ?= $(BUILD_DIR)/synth.v
UNIT_CELLS_HIERARCHY ?= $(BUILD_DIR)/reports/synth_stat_hier.txt

.PHONY: unit-cells unit-cells-bad-input

# cells by unit in the synthesised netlist; the netlist is read as it stands and never rebuilt here, so a
# missing one fails instead of starting synthesis
unit-cells:
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/unit_cells.py $(UNIT_CELLS_NETLIST) --hierarchy $(UNIT_CELLS_HIERARCHY) \
	  > $(BUILD_DIR)/reports/unit_cells.txt || (cat $(BUILD_DIR)/reports/unit_cells.txt; exit 1)
	cat $(BUILD_DIR)/reports/unit_cells.txt

# a netlist with a master that no Liberty file holds must fail, and for that reason
unit-cells-bad-input:
	mkdir -p $(BUILD_DIR)/reports
	! $(PYTHON) scripts/unit_cells.py tests/cases/unit_cells_unknown_master.v > $(BUILD_DIR)/reports/unit_cells_bad_input.txt
	grep -q '^UNITS FAIL unknown master NOR9x1_ASAP7_75t_R' $(BUILD_DIR)/reports/unit_cells_bad_input.txt
	cat $(BUILD_DIR)/reports/unit_cells_bad_input.txt
