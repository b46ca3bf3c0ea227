# netlist simulation from X, with the kit's cell and memory models and no timing
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# the check scripts fill in {files}, a list of the netlist and its harness, and {top}
NETLIST_SIMULATION = $(SIMULATOR_EXE) sim -nospecify --threads $(NUM_CORES) --seed 1 $(NETLIST_MODELS) -f {files} --top {top}

# the project's own runs of the testbench on the RTL, with the same models; scripts/bench_runs.sh adds the sources,
# the top and the plusargs
BENCH_SIMULATION = $(SIMULATOR_EXE) sim -nospecify --threads 4 --seed 1 -DFUNCTIONAL $(NETLIST_MODELS)

# netlists under check, results in one folder per check and netlist
CHECKS_DIR ?= build/checks
SCAN_NETLISTS ?= $(PLACE_DIR)/placed.v
XCHECK_NETLISTS ?= $(NETLIST) $(PLACE_DIR)/placed.v
LATENCY_NETLISTS ?= $(NETLIST) $(PLACE_DIR)/placed.v

# $(call netlist_check,SCRIPT,FOLDER,NETLISTS) runs the script on each netlist and fails if any run fails
define netlist_check
@status=0; for netlist in $(3); do \
  out=$(CHECKS_DIR)/$(2)/$$(basename $$netlist .v); \
  mkdir -p $$out; \
  python3 scripts/$(1) --simulator '$(NETLIST_SIMULATION)' $$netlist $$out | tee $$out/report.txt || status=1; \
done; exit $$status
endef

.PHONY: scan-check xcheck latency-check netlist-checks bad-inputs

scan-check:
	$(call netlist_check,scan_check.py,scan,$(SCAN_NETLISTS))

xcheck:
	$(call netlist_check,xcheck.py,xcheck,$(XCHECK_NETLISTS))

latency-check:
	$(call netlist_check,latency_check.py,latency,$(LATENCY_NETLISTS))

netlist-checks: scan-check xcheck latency-check

# each check once on a broken copy of its input, which it must fail
# nothing is rebuilt: it reads the last layout and the last sign-off run's current files
bad-inputs:
	python3 scripts/bad_inputs.py --simulator '$(NETLIST_SIMULATION)' \
	  --currents $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(RESULTS)/6_final.def build/signoff/$(DESIGN)/ir \
	  $(PLACE_DIR)/placed.v $(PLACE_DIR)/placed.def $(NETLIST) $(CHECKS_DIR)/bad_inputs

# the port timing script on a copy of the slow timing view whose llr_ready has lost its arcs, which it must fail
PORT_ARRIVALS ?= build/signoff/$(DESIGN)/report.json
BAD_PORT_DIR := $(CHECKS_DIR)/bad_inputs/port_timing
.PHONY: bad-port-timing
bad-inputs: bad-port-timing
bad-port-timing:
	rm -rf $(BAD_PORT_DIR)
	mkdir -p $(BAD_PORT_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); pin = text.index("pin(\"llr_ready\")"); \
	  end = text.index("\n    pin(", pin + 1); cut = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[pin:end], flags=re.S); \
	  open(sys.argv[2], "w").write(text[:pin] + cut + text[end:])' $(VIEWS_DIR)/$(DESIGN)_slow.lib $(BAD_PORT_DIR)/$(DESIGN)_slow.lib
	if python3 scripts/port_timing.py $(BAD_PORT_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
	  --arrivals $(PORT_ARRIVALS) > $(BAD_PORT_DIR)/report.txt 2>&1; then \
	  echo "port_timing passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  input llr_ready has no setup_rising arc' $(BAD_PORT_DIR)/report.txt

# the port timing script on a copy of the fast timing view in which desc_ready has lost the capacitance of its wire,
# so that its load falls below its tables, which it must fail
BAD_LOAD_DIR := $(CHECKS_DIR)/bad_inputs/port_load
.PHONY: bad-port-load
bad-inputs: bad-port-load
bad-port-load:
	rm -rf $(BAD_LOAD_DIR)
	mkdir -p $(BAD_LOAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); pin = text.index("pin(\"desc_ready\")"); \
	  cut, count = re.subn(r"\n(\s*)capacitance : [0-9.]+;", r"\n\1capacitance : 0.0;", text[pin:], count=1); \
	  assert count == 1, "desc_ready has no capacitance"; \
	  open(sys.argv[2], "w").write(text[:pin] + cut)' $(VIEWS_DIR)/$(DESIGN)_fast.lib $(BAD_LOAD_DIR)/$(DESIGN)_fast.lib
	if python3 scripts/port_timing.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(BAD_LOAD_DIR)/$(DESIGN)_fast.lib \
	  --arrivals $(PORT_ARRIVALS) > $(BAD_LOAD_DIR)/report.txt 2>&1; then \
	  echo "port_timing passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  the load of desc_ready, .* lies outside its table' $(BAD_LOAD_DIR)/report.txt
