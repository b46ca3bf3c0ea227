# cells and area by unit
# the RTL goes through the project's synthesis script once more with every module kept, and the table in the
# specification is rewritten from that run's cell report; the flat netlist of the flow is not touched
UNITS_DIR := $(BUILD)/units

.PHONY: units
units:
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)/rtl
	cp $(RTL) $(UNITS_DIR)/rtl/
	NUM_CORES=$(NUM_CORES) $(SYNTHESIS_EXE) --run-record $(UNITS_DIR)/run.json -e 'set_keep_hierarchy -all' \
	  'set argv [list $(UNITS_DIR) $(addprefix $(UNITS_DIR)/rtl/,$(notdir $(RTL)))]' 'source $(SYNTHESIS_SCRIPT)' \
	  > $(UNITS_DIR)/synth.log 2>&1 || { tail -5 $(UNITS_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(UNITS_DIR)/results.txt
	python3 scripts/unit_table.py $(UNITS_DIR)/cells.txt --into doc/specification.rst
