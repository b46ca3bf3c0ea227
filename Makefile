DESIGN := eigg_eq
BUILD ?= build/$(DESIGN)
# results depend on the thread count, so a call without NUM_CORES takes that of the build folder and leaves it standing
NUM_CORES ?= $(or $(shell cat $(BUILD)/threads 2>/dev/null),4)
RTL ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/base
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equivalence
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# the sign-off command's SDC helper lies beside its program, and the constraints source it outside sign-off
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_SDC := $(SIGNOFF_HOME)/sdc.tcl

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
include tools/tools.mk
include tools/checks.mk
include tools/units.mk
include tools/proofs.mk
include tools/release_equivalence.mk
include scripts/open_equivalence.mk

# the open proofs once on a copy with a broken sequencer, which they must find different, on one whose respreader
# breaks the symbol rule and on one with a broken slicer (about 30 s), and their summary on a table with a unit undecided
bad-inputs: bad-open-equivalence bad-release-proofs

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl \
  flow/footprint.tcl flow/pin_positions.tcl
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/report_place.tcl flow/spares.tcl
CTS_INPUTS := flow/config.mk flow/clock_tree.tcl flow/clock_balance.tcl
ROUTE_INPUTS := flow/config.mk flow/clock_balance.tcl flow/report_route.tcl flow/fill.tcl flow/input_diodes.tcl
CLOCK_TRIM_INPUTS := flow/config.mk flow/clock_balance.tcl flow/clock_trim.tcl
VIEWS_INPUTS := flow/views.tcl constraints/views.sdc Makefile

# the stock flow, run from the project's root so that the constraints find each other
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(NUM_CORES)

.PHONY: all ci function model-check synth floorplan place cts grt route clock-trim final gds views signoff routed-checks record
.PHONY: ci-flow check-layout equivalence early picture routed-picture clean FORCE
all: gds

# content stamps
# a stage is redone when the content of its inputs or the stamp of the stage before changes, never for a date alone
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "threads $(NUM_CORES)"; $(if $(STAGE_VALUES),echo "$(STAGE_VALUES)";) sha256sum $(STAGE_INPUTS); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/synth.sha: STAGE_INPUTS = $(RTL) $(filter-out constraints/views.sdc,$(CONSTRAINTS)) tools/tools.mk tools/synth.tcl
$(STAMPS)/floorplan.sha: STAGE_INPUTS = $(NETLIST) $(filter-out constraints/views.sdc,$(CONSTRAINTS)) $(FLOORPLAN_INPUTS) tools/tools.mk
$(STAMPS)/floorplan.sha: $(NETLIST)
$(STAMPS)/place.sha: STAGE_INPUTS = $(STAMPS)/floorplan.sha $(PLACE_INPUTS)
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb
$(STAMPS)/equivalence.sha: STAGE_INPUTS = $(PLACE_DIR)/placed.v $(RTL) tools/equivalence.yaml tools/tools.mk
$(STAMPS)/equivalence.sha: $(PLACE_DIR)/placed.def
$(STAMPS)/cts.sha: STAGE_INPUTS = $(STAMPS)/place.sha $(CTS_INPUTS)
$(STAMPS)/cts.sha: $(PLACE_DIR)/placed.def
$(STAMPS)/grt.sha: STAGE_INPUTS = $(STAMPS)/cts.sha $(ROUTE_INPUTS)
$(STAMPS)/grt.sha: private STAGE_VALUES = cap margin $(GRT_CAP_MARGIN)
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb
$(STAMPS)/route.sha: STAGE_INPUTS = $(STAMPS)/grt.sha
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb
$(STAMPS)/clock_trim.sha: STAGE_INPUTS = $(STAMPS)/route.sha $(CLOCK_TRIM_INPUTS)
$(STAMPS)/clock_trim.sha: private STAGE_VALUES = spef scale $(SPEF_SCALE_slow)
$(STAMPS)/clock_trim.sha: $(RESULTS)/5_3_fillcell.odb
$(STAMPS)/final.sha: STAGE_INPUTS = $(STAMPS)/clock_trim.sha
$(STAMPS)/final.sha: $(RESULTS)/5_route.odb
$(STAMPS)/views.sha: STAGE_INPUTS = $(STAMPS)/final.sha $(VIEWS_INPUTS) $(filter-out constraints/views.sdc,$(CONSTRAINTS))
$(STAMPS)/views.sha: $(RESULTS)/6_final.gds
$(STAMPS)/picture.sha: STAGE_INPUTS = $(RESULTS)/6_final.def flow/floorplan_picture.tcl
$(STAMPS)/picture.sha: $(RESULTS)/6_final.def
$(STAMPS)/routed_picture.sha: STAGE_INPUTS = $(RESULTS)/6_final.def flow/picture.tcl
$(STAMPS)/routed_picture.sha: $(RESULTS)/6_final.def

# synthesis
# the RTL is copied first, so that the equivalence check reads exactly the text that was synthesized
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	echo $(NUM_CORES) > $(BUILD)/threads
	cp $(RTL) $(SYNTH_DIR)/rtl/
	$(call synthesize,$(SYNTH_DIR),$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL))))

# floorplan, macros, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(LAYOUT_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan

# global placement, scan stitching, pins, repair and detailed placement, then the placed checks
place: $(PLACE_DIR)/placed.def
$(PLACE_DIR)/placed.def: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	rm -rf $(PLACE_DIR) $(RESULTS)/3_* $(LOGS)/3_*
	mkdir -p $(PLACE_DIR)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place \
	  PLACE_REPORTS=$(abspath $(PLACE_DIR)) PLACE_DEF=$(abspath $(PLACE_DIR))/placed.tmp.def \
	  PLACE_NETLIST=$(abspath $(PLACE_DIR))/placed.v
	$(call layout_log_faults,$(LOGS)/3_6_report_place.log)
	mv $(PLACE_DIR)/placed.tmp.def $@

# clock tree, then timing and hold repair at both corners against the constraints read again
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(PLACE_DIR)/placed.def
	rm -f $(RESULTS)/[456]_* $(LOGS)/[456]_*
	$(ORFS) do-cts
	$(call layout_log_faults,$(LOGS)/4_1_cts.log)
	grep -E '^(Clock tree:|worst slack|tns)' $(LOGS)/4_1_cts.log | tail -5

# global routing with repair on its wires and antenna repair; overflow stops the stage
# the slow views scale the extracted capacitance by 1.12, so loads are repaired on the global routes with a margin in
# percent; set for the whole flow, the margin also moved the placement and lengthened the clock tree by 0.2 ns
GRT_CAP_MARGIN := 15
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(LOGS)/5_* $(LOGS)/6_*
	$(ORFS) do-5_1_grt CAP_MARGIN=$(GRT_CAP_MARGIN)
	grep -E '^(worst slack|tns)|Total +[0-9]' $(LOGS)/5_1_grt.log | tail -6

# setup endpoints at the slow corner below a slack (0 for the failing ones) by class, by pair of units and by register
# group, on a database of the run (ENDPOINT_DB) with placement or global-route parasitics
ENDPOINT_DB ?= 5_1_grt.odb
ENDPOINT_SLACK_MAX ?= 0.0
ENDPOINT_PARASITICS ?= -global_routing
ENDPOINT_WIRE_SHARE ?= 0.4
ENDPOINT_REPORT ?= $(BUILD)/endpoint_classes.txt
.PHONY: endpoint-classes
endpoint-classes:
	test -f $(RESULTS)/$(ENDPOINT_DB)
	$(ORFS) run RUN_SCRIPT=scripts/endpoint_classes.tcl RUN_LOG_NAME_STEM=endpoint_classes ENDPOINT_DB=$(ENDPOINT_DB) \
	  ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) ENDPOINT_PARASITICS=$(ENDPOINT_PARASITICS) ENDPOINT_WIRE_SHARE=$(ENDPOINT_WIRE_SHARE) \
	  ENDPOINT_REPORT=$(abspath $(ENDPOINT_REPORT))
	$(call layout_log_faults,$(LOGS)/endpoint_classes.log)
	sed -n '1,/^By launching/p' $(ENDPOINT_REPORT)

# fill cells, then detailed routing
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_[234]_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(LOGS)/5_[234]_* $(LOGS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell
	grep -E 'DRT-9[0-9]+.*violation|Total number of violations|violations' $(LOGS)/5_2_route.log | tail -3

# last stage on the routed database: the core clock tree's drivers sized on the extracted routes, with the slow corner's
# scale of the views, and the cells that this moves routed incrementally
clock-trim: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/clock_trim.sha $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(LOGS)/5_4_* $(LOGS)/6_*
	$(ORFS) run RUN_SCRIPT=flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim CORNERS=slow \
	  CLOCK_TRIM_INPUT=5_3_fillcell.odb SPEF_SCALE=$(SPEF_SCALE_slow)
	$(call layout_log_faults,$(LOGS)/5_4_clock_trim.log)
	grep -E '^Clock trim: (routed|trimmed|taken)' $(LOGS)/5_4_clock_trim.log
	if [ -f $(RESULTS)/5_4_clock_trim.odb ]; then cp $(RESULTS)/5_4_clock_trim.odb $(RESULTS)/5_route.odb; \
	  else cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb; fi
	$(ORFS) do-5_route.sdc

# final database, DEF, netlist and parasitics, then the GDS
final: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# hand-off views, each corner's timing view and parasitics in a session of its own
VIEWS_DIR := $(BUILD)/views
# the corners' parasitics scale the nominal extraction, and must cover the spread of the kit's min and max rule sets
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88
# total capacitance (D_NET) and resistance (RES section) of a SPEF
SPEF_TOTALS = awk '/^\*D_NET/ {c += $$3} /^\*(CAP|CONN|END)/ {r = 0} /^\*RES/ {r = 1; next} r && NF == 4 {s += $$4} END {print c, s}'
MACRO_CELLS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# $(call write_views,RESULTS,VIEWS,FLOW) writes the views of one routed database
define write_views
rm -rf $(2)
mkdir -p $(2)/func $(2)/shift
$(3) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow \
  VIEWS_DIR=$(abspath $(2)) VIEWS_SDC=constraints/views.sdc SPEF_SCALE=$(SPEF_SCALE_slow)
$(3) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast \
  VIEWS_DIR=$(abspath $(2)) VIEWS_SDC=constraints/views.sdc SPEF_SCALE=$(SPEF_SCALE_fast)
$(3) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_func_sdc CORNERS=slow \
  VIEWS_DIR=$(abspath $(2))/func VIEWS_SDC=constraints/func.sdc VIEWS_WRITE_SDC=1
$(3) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift_sdc CORNERS=slow \
  VIEWS_DIR=$(abspath $(2))/shift VIEWS_SDC=constraints/shift.sdc VIEWS_WRITE_SDC=1
for corner in slow fast; do \
  echo $$corner $$($(SPEF_TOTALS) $(2)/spread/nominal_$$corner.spef) $$($(SPEF_TOTALS) $(2)/spread/$${corner}_$$corner.spef) \
    $$($(SPEF_TOTALS) $(2)/$(DESIGN)_$$corner.spef); \
done | awk -v slow=$(SPEF_SCALE_slow) -v fast=$(SPEF_SCALE_fast) '{ \
  c = $$4 / $$2; r = $$5 / $$3; scale = ($$1 == "slow") ? slow : fast; \
  printf "%s: the kit rule set reads C x%.3f and R x%.3f of its nominal set; the SPEF scales both by %s\n", $$1, c, r, scale; \
  printf "%s: the kit nominal set reads %.1f pF and %.0f ohm in all, the calibrated rules %.1f pF and %.0f ohm\n", $$1, $$2, $$3, $$6, $$7; \
  if (!(c > 0 && r > 0 && $$6 > 0) || ($$1 == "slow" && (c > scale || r > scale)) || ($$1 == "fast" && (c < scale || r < scale))) bad = 1 } \
  END { if (bad || NR != 2) { print "the corner scaling does not cover the kit rule sets"; exit 1 } }' | tee $(2)/spread.txt
rm -rf $(2)/spread
cp $(1)/6_final.gds $(2)/$(DESIGN).gds
python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  missing = [n for n in sys.argv[2:] if not layout.has_cell(n) or layout.cell(n).bbox().empty() or not layout.cell(n).child_instances()]; \
  print("GDS without the layout of", *missing) if missing else print("GDS holds the layout of", *sys.argv[2:]); sys.exit(1 if missing else 0)' \
  $(2)/$(DESIGN).gds $(MACRO_CELLS)
cp $(1)/6_final.v $(2)/$(DESIGN).v
mv $(2)/shift/$(DESIGN).tmp.sdc $(2)/$(DESIGN)_shift.sdc
mv $(2)/func/$(DESIGN).tmp.sdc $@
rmdir $(2)/func $(2)/shift
ls $(2)
endef

views: $(VIEWS_DIR)/$(DESIGN)_func.sdc
$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(STAMPS)/views.sha $(RESULTS)/6_final.gds
	$(call write_views,$(RESULTS),$(VIEWS_DIR),$(ORFS))

# checks of the placed design
equivalence: $(EQUIV_DIR)/proved
$(EQUIV_DIR)/proved: $(STAMPS)/equivalence.sha
	$(call equivalence_check,$(EQUIV_DIR),$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL))),$(PLACE_DIR)/placed.v,$(SYNTH_DIR)/stages)
	touch $@

early: $(PLACE_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/placed.def

check-layout: $(PLACE_DIR)/placed.def
	python3 scripts/check_layout.py $(PLACE_DIR)/placed.def $(NETLIST)

# every check that CI runs on a landing
ci: model-check function bench-runs ci-flow
	$(MAKE) --no-print-directory netlist-checks XCHECK_NETLISTS=$(PLACE_DIR)/placed.v LATENCY_NETLISTS=$(PLACE_DIR)/placed.v

model-check:
	python3 model/selftest.py

# bench, coverage and mutants on the RTL, with the lock compared
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the runs of the testbench that the sign-off command does not make, since its bench holds twelve runs at most: the
# stray words on both links, alone, two together and next to a lost item (Eigg-EQ Interface, section Framing
# errors), on the RTL
BENCH_RUNS := stray_pairs stray_places stray_twice stray_losses
BENCH_RUNS_1_5 := stray_pairs stray_places
BENCH_RUNS_1_6_1 := stray_twice stray_losses
BENCH_RUNS_DIR := $(BUILD)/bench_runs
.PHONY: bench-runs bad-bench-runs
bench-runs:
	scripts/bench_runs.sh --simulator '$(BENCH_SIMULATION)' --out $(BENCH_RUNS_DIR)/rtl $(BENCH_RUNS)

# the runs of the single stray words on the RTL of release 1.5 (commit c94b89b) and the runs of two framing errors
# together on the RTL of release 1.6.1 (commit 58dc0dc), each of which must fail, and a run whose case file does not
# exist, which must fail
bad-inputs: bad-bench-runs
bad-bench-runs:
	rm -rf $(BENCH_RUNS_DIR)/release_1_5 $(BENCH_RUNS_DIR)/release_1_6_1
	mkdir -p $(BENCH_RUNS_DIR)/release_1_5 $(BENCH_RUNS_DIR)/release_1_6_1
	git archive c94b89b rtl | tar -x -C $(BENCH_RUNS_DIR)/release_1_5
	git archive 58dc0dc rtl | tar -x -C $(BENCH_RUNS_DIR)/release_1_6_1
	if scripts/bench_runs.sh --simulator '$(BENCH_SIMULATION)' --out $(BENCH_RUNS_DIR)/release_1_5/runs \
	  --rtl $(BENCH_RUNS_DIR)/release_1_5/rtl $(BENCH_RUNS_1_5); then echo "the release 1.5 RTL passes a stray-word run"; exit 1; fi
	test $$(grep -c '^FAIL' $(BENCH_RUNS_DIR)/release_1_5/runs/verdicts.txt) -eq $(words $(BENCH_RUNS_1_5))
	if scripts/bench_runs.sh --simulator '$(BENCH_SIMULATION)' --out $(BENCH_RUNS_DIR)/release_1_6_1/runs \
	  --rtl $(BENCH_RUNS_DIR)/release_1_6_1/rtl $(BENCH_RUNS_1_6_1); then echo "the release 1.6.1 RTL passes a run of two errors"; exit 1; fi
	test $$(grep -c '^FAIL' $(BENCH_RUNS_DIR)/release_1_6_1/runs/verdicts.txt) -eq $(words $(BENCH_RUNS_1_6_1))
	if scripts/bench_runs.sh --simulator '$(BENCH_SIMULATION)' --out $(BENCH_RUNS_DIR)/missing no_such_case; then \
	  echo "a run without its case file passes"; exit 1; fi

# the flow that CI runs, from synthesis through global placement, then its three checks side by side
ci-flow: place
	$(MAKE) --no-print-directory -j3 equivalence early check-layout

# floorplan picture for the documents: the final placement with the units in colour, the macros, the pins and
# the TopMetal1 straps, drawn by OpenROAD's viewer and cut to 32 colours
# its highlight colours exist only with the viewer started, so it runs with -gui on an offscreen display
picture: runs/placed.png
runs/placed.png: $(STAMPS)/picture.sha
	rm -f $(RESULTS)/placed.png
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(RESULTS)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/floorplan_picture.tcl > $(RESULTS)/floorplan_picture.log 2>&1
	grep '^round 7:' $(RESULTS)/floorplan_picture.log
	convert $(RESULTS)/placed.png +dither -colors 32 $@

routed-picture: runs/routed.png
runs/routed.png: $(STAMPS)/routed_picture.sha
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(RESULTS)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1
	convert $(RESULTS)/routed.png +dither -colors 32 $@

# feed points of the static IR drop, on the block's TopMetal1 straps, which move with the outline
signoff/$(DESIGN)_power.toml: $(PLACE_DIR)/placed.def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@.tmp
	mv $@.tmp $@

# full sign-off of the routed design, then the project's own checks of the same layout and of broken copies of it
FINAL_NETLIST := $(RESULTS)/6_final.v
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff: gds views signoff/$(DESIGN)_power.toml
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory netlist-checks CHECKS_DIR=$(BUILD)/checks SCAN_NETLISTS=$(FINAL_NETLIST) \
	  XCHECK_NETLISTS=$(FINAL_NETLIST) LATENCY_NETLISTS=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory routed-checks CHECKS_DIR=$(BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory port-timing CHECKS_DIR=$(BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory abstract-compare CHECKS_DIR=$(BUILD)/checks ABSTRACT_REFERENCE=$(RELEASE_ABSTRACT) || status=1; \
	$(MAKE) --no-print-directory trace-compare || status=1; \
	$(MAKE) --no-print-directory release-equivalence || status=1; \
	$(MAKE) --no-print-directory open-equivalence || status=1; \
	$(MAKE) --no-print-directory release-proofs CHECKS_DIR=$(BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown CHECKS_DIR=$(BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory bad-inputs CHECKS_DIR=$(BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory record CHECKS_DIR=$(BUILD)/checks || status=1; \
	exit $$status

# the abstract of release 1.3, written by flow/views.tcl in run 017 from commit 1a6f3b5 with the generator line taken
# off; release 1.4 keeps every pin
RELEASE_ABSTRACT := reference/release_1_3/$(DESIGN).lef

# power by class, unit, clock gate and SRAM from the sign-off power report and the workload's SRAM accesses
STDCELL_TYPICAL := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
.PHONY: power-breakdown bad-power-breakdown
power-breakdown:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py build/signoff/$(DESIGN) $(STDCELL_TYPICAL) $(SRAM_LIBERTY_DIR) \
	  --accesses $(TRACE_DIR)/sram_access.tsv --title "Power breakdown" > $(CHECKS_DIR)/power_breakdown.rst
	sed -n '/^By class/,/^By unit/p' $(CHECKS_DIR)/power_breakdown.rst

# the breakdown once on a power table cut short, which it must refuse
BAD_POWER_DIR := $(CHECKS_DIR)/bad_inputs/power_breakdown
bad-inputs: bad-power-breakdown
bad-power-breakdown:
	rm -rf $(BAD_POWER_DIR)
	mkdir -p $(BAD_POWER_DIR)/power $(BAD_POWER_DIR)/activity $(BAD_POWER_DIR)/layout
	cp build/signoff/$(DESIGN)/report.json $(BAD_POWER_DIR)/
	cp build/signoff/$(DESIGN)/activity/activity.tcl $(BAD_POWER_DIR)/activity/
	cp build/signoff/$(DESIGN)/layout/final.v $(BAD_POWER_DIR)/layout/
	head -n -1000 build/signoff/$(DESIGN)/power/instances.tsv > $(BAD_POWER_DIR)/power/instances.tsv
	if python3 scripts/power_breakdown.py $(BAD_POWER_DIR) $(STDCELL_TYPICAL) $(SRAM_LIBERTY_DIR) > $(BAD_POWER_DIR)/report.txt 2>&1; then \
	  echo "power_breakdown passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  power breakdown: 1000 netlist cells have no power row' $(BAD_POWER_DIR)/report.txt

# utilization and clock tree of the routed database at each corner, and current density on the sign-off run's supply wires
routed-checks: views
	status=0; \
	$(foreach corner,slow fast,$(ORFS) run RUN_SCRIPT=scripts/routed_clock.tcl RUN_LOG_NAME_STEM=7_routed_clock_$(corner) \
	  CORNERS=$(corner) ROUTED_DB=$(abspath $(RESULTS))/6_final.odb ROUTED_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_$(corner).spef || status=1;) \
	mkdir -p $(CHECKS_DIR); \
	python3 scripts/electromigration.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(RESULTS)/6_final.def \
	  build/signoff/$(DESIGN)/ir > $(CHECKS_DIR)/electromigration.txt || status=1; \
	cat $(CHECKS_DIR)/electromigration.txt; \
	exit $$status

# setup, hold and clock to output of each port group in the timing views, against the port budgets
.PHONY: port-timing
port-timing: views
	mkdir -p $(CHECKS_DIR)
	python3 scripts/port_timing.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
	  --arrivals build/signoff/$(DESIGN)/report.json --rst > $(CHECKS_DIR)/port_timing.rst

# figures of the run record from the sign-off reports, the routed clock reports and the current density
record:
	python3 scripts/run_record.py build/signoff/$(DESIGN) $(LOGS)/7_routed_clock_slow.log $(LOGS)/7_routed_clock_fast.log \
	  $(CHECKS_DIR)/electromigration.txt > $(CHECKS_DIR)/record.rst
	@echo "record figures in $(CHECKS_DIR)/record.rst"

# the clock check once on a copy of the routed database with one leaf buffer weakened, which it must fail
BAD_CLOCK_DIR := $(CHECKS_DIR)/bad_inputs/routed_clock
.PHONY: bad-clock
bad-inputs: bad-clock
bad-clock:
	rm -rf $(BAD_CLOCK_DIR)
	mkdir -p $(BAD_CLOCK_DIR)
	$(ORFS) run RUN_SCRIPT=scripts/weaken_clock.tcl RUN_LOG_NAME_STEM=8_bad_clock_input \
	  ROUTED_DB=$(abspath $(RESULTS))/6_final.odb WEAK_DB=$(abspath $(BAD_CLOCK_DIR))/weak.odb > $(BAD_CLOCK_DIR)/weaken.log 2>&1
	grep -m1 'replaced by' $(BAD_CLOCK_DIR)/weaken.log
	if $(ORFS) run RUN_SCRIPT=scripts/routed_clock.tcl RUN_LOG_NAME_STEM=8_bad_clock CORNERS=slow \
	  ROUTED_DB=$(abspath $(BAD_CLOCK_DIR))/weak.odb ROUTED_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_slow.spef \
	  > $(BAD_CLOCK_DIR)/report.txt 2>&1; then echo "routed_clock passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  clk at slow: skew' $(BAD_CLOCK_DIR)/report.txt
	grep -m1 '^FAIL  clk at slow: .*/A_CLK .* ahead of the registers' $(BAD_CLOCK_DIR)/report.txt

# the testbench on broken copies of the RTL (tests/broken), each of which the run that it names must fail,
# and once on a copy that only adds a comment, which the script must report as not broken; outside CI
BROKEN_PATCHES := $(sort $(wildcard tests/broken/*.patch))
BROKEN_DIR := $(BUILD)/broken
BROKEN_JOBS ?= 3
.PHONY: broken-rtl bad-broken-rtl
broken-rtl:
	mkdir -p $(BROKEN_DIR)
	printf '%s\n' $(BROKEN_PATCHES) | xargs -P $(BROKEN_JOBS) -I{} sh -c \
	  'NUM_CORES=4 scripts/broken_rtl.sh {} $(BROKEN_DIR)/$$(basename {} .patch)' > $(BROKEN_DIR)/verdicts.txt; \
	  status=$$?; sort $(BROKEN_DIR)/verdicts.txt; \
	  test $$status -eq 0 && test $$(grep -c '^PASS' $(BROKEN_DIR)/verdicts.txt) -eq $(words $(BROKEN_PATCHES))
bad-broken-rtl:
	mkdir -p $(BROKEN_DIR)
	if scripts/broken_rtl.sh tests/broken/control/comment_only.patch $(BROKEN_DIR)/control; then \
	  echo "broken_rtl passes a copy that changes no logic"; exit 1; fi

# every output of the top in every cycle of every bench run, against release 1.5 taken from its commit,
# then the SRAM accesses of the traced workload run; outside CI
TRACE_DIR := $(BUILD)/trace
TRACE_RTL ?= rtl
TRACE_REFERENCE ?= c94b89b
TRACE_BAD_PATCH := tests/trace/llr_last_held.patch
# the runs whose outputs differ from the reference release on purpose, each with its reason
TRACE_DIFFERENCES ?= tests/trace/differences.txt
.PHONY: trace-compare bad-trace-compare sram-access
trace-compare:
	mkdir -p $(TRACE_DIR)
	python3 scripts/trace_compare.py --rtl $(TRACE_RTL) --reference $(TRACE_REFERENCE) --differences $(TRACE_DIFFERENCES) \
	  --work $(TRACE_DIR)/compare | tee $(TRACE_DIR)/compare.txt
	python3 scripts/sram_access.py $(TRACE_DIR)/compare/candidate/workload.sram $(TRACE_DIR)/compare/candidate/workload.log \
	  --rtl $(TRACE_DIR)/compare/candidate/rtl --tsv $(TRACE_DIR)/sram_access.tsv

sram-access:
	python3 scripts/sram_access.py $(TRACE_DIR)/compare/candidate/workload.sram $(TRACE_DIR)/compare/candidate/workload.log \
	  --rtl $(TRACE_DIR)/compare/candidate/rtl --tsv $(TRACE_DIR)/sram_access.tsv --rst > $(TRACE_DIR)/sram_access.rst
	@echo "SRAM access tables in $(TRACE_DIR)/sram_access.rst"

bad-trace-compare:
	mkdir -p $(TRACE_DIR)
	: > $(TRACE_DIR)/bad_differences.txt
	if python3 scripts/trace_compare.py --rtl $(TRACE_RTL) --patch $(TRACE_BAD_PATCH) --reference $(TRACE_SELF_REFERENCE) \
	  --differences $(TRACE_DIR)/bad_differences.txt --work $(TRACE_DIR)/bad > $(TRACE_DIR)/bad.txt 2>&1; then \
	  echo "trace_compare passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  workload: first difference at [a-z_]* cycle [0-9]*: llr_last reference 0 candidate 1$$' $(TRACE_DIR)/bad.txt

# declared differences of the trace comparison, each against the working tree's own commit, so that only the patch of
# the bad input differs whatever the release changed
# the held llr_last with workload declared must pass workload and fail every other run on llr_last, since it changes
# them all, and an unpatched copy with registers declared must fail registers alone, which is equal
TRACE_SELF_REFERENCE ?= HEAD
.PHONY: bad-trace-undeclared bad-trace-stale
bad-trace-compare: bad-trace-undeclared bad-trace-stale

bad-trace-undeclared:
	mkdir -p $(TRACE_DIR)/undeclared
	echo "workload  llr_last held after the last beat of each block" > $(TRACE_DIR)/undeclared/differences.txt
	if python3 scripts/trace_compare.py --rtl $(TRACE_RTL) --patch $(TRACE_BAD_PATCH) --reference $(TRACE_SELF_REFERENCE) \
	  --differences $(TRACE_DIR)/undeclared/differences.txt --work $(TRACE_DIR)/undeclared > $(TRACE_DIR)/undeclared.txt 2>&1; then \
	  echo "trace_compare passes with differences that are not declared"; exit 1; fi
	grep -m1 '^PASS  workload: differs as declared, first difference at [a-z_]* cycle [0-9]*: llr_last reference 0 candidate 1$$' \
	  $(TRACE_DIR)/undeclared.txt
	failed=$$(grep -c '^FAIL' $(TRACE_DIR)/undeclared.txt); \
	test $$failed -gt 0 && test $$(grep -c '^      not declared to differ$$' $(TRACE_DIR)/undeclared.txt) = $$failed \
	  && test $$(grep -c '^FAIL  [a-z_0-9]*: first difference at [a-z_]* cycle [0-9]*: llr_last reference 0 candidate 1$$' \
	  $(TRACE_DIR)/undeclared.txt) = $$failed || { echo "the runs that fail do not all fail on an undeclared llr_last"; exit 1; }
	grep -m1 '^trace compare: 0 of [0-9]* runs equal, 1 differ as declared, .*FAIL$$' $(TRACE_DIR)/undeclared.txt

bad-trace-stale:
	mkdir -p $(TRACE_DIR)/stale
	echo "registers  declared though nothing changed" > $(TRACE_DIR)/stale/differences.txt
	if python3 scripts/trace_compare.py --rtl $(TRACE_RTL) --reference $(TRACE_SELF_REFERENCE) \
	  --differences $(TRACE_DIR)/stale/differences.txt --work $(TRACE_DIR)/stale > $(TRACE_DIR)/stale.txt 2>&1; then \
	  echo "trace_compare passes with an equal run declared to differ"; exit 1; fi
	grep -m1 '^FAIL  registers: declared to differ, but [0-9]* clk, [0-9]* ctrl_clk cycles compared, equal$$' $(TRACE_DIR)/stale.txt
	test $$(grep -c '^FAIL' $(TRACE_DIR)/stale.txt) = 1 || { echo "other runs fail besides registers"; exit 1; }

# pins of the abstract against the abstract of another release, from a build of its tag
.PHONY: abstract-compare
abstract-compare: views
	@test -f "$(ABSTRACT_REFERENCE)" || { echo "ABSTRACT_REFERENCE names no abstract: '$(ABSTRACT_REFERENCE)'"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(DESIGN).lef | tee $(CHECKS_DIR)/abstract_compare.txt

# the abstract comparison once against a copy of the abstract with the first pin moved by one site, which it must fail
BAD_ABSTRACT_DIR := $(CHECKS_DIR)/bad_inputs/compare_abstract
.PHONY: bad-abstract
bad-inputs: bad-abstract
bad-abstract: views
	rm -rf $(BAD_ABSTRACT_DIR)
	mkdir -p $(BAD_ABSTRACT_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(RECT\s+)([0-9.]+)(\s+\S+\s+)([0-9.]+)", lambda m: "%s%.2f%s%.2f" % (m.group(1), float(m.group(2)) + 0.48, m.group(3), float(m.group(4)) + 0.48), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' $(VIEWS_DIR)/$(DESIGN).lef $(BAD_ABSTRACT_DIR)/$(DESIGN).lef
	if python3 scripts/compare_abstract.py $(VIEWS_DIR)/$(DESIGN).lef $(BAD_ABSTRACT_DIR)/$(DESIGN).lef > $(BAD_ABSTRACT_DIR)/report.txt 2>&1; then \
	  echo "compare_abstract passes on the bad input"; exit 1; fi
	grep -m1 '^FAIL  pin .*: shapes' $(BAD_ABSTRACT_DIR)/report.txt

# the kit's antenna deck made stricter for a chip's GDS: a gate counts as protected only by a diode of its own
# net, never by a driver that only a higher metal joins; outside CI, about 15 minutes at 4 threads
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_TOP ?= $(DESIGN)
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: strict-antenna
strict-antenna:
	@test -f "$(ANTENNA_GDS)" || { echo "ANTENNA_GDS names no GDS: '$(ANTENNA_GDS)'"; exit 1; }
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 || { echo "the kit's antenna deck no longer takes the four edits"; exit 1; }
	cd $(ANTENNA_DIR) && klayout -b -r strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=4 > run.log 2>&1
	python3 -c 'import sys, collections, xml.etree.ElementTree as tree; root = tree.parse(sys.argv[1]).getroot(); \
	  items = collections.Counter(item.findtext("category") for item in root.iter("item")); \
	  print("strict antenna deck on", sys.argv[2] + ":", sum(items.values()), "items", dict(items)); sys.exit(1 if items else 0)' \
	  $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_GDS) | tee $(ANTENNA_DIR)/summary.txt

# the strict antenna deck on a lone gate under a Metal1 plate and on the same gate with a diode that only Metal2
# joins, both of which it must fail (the kit's own deck passes the second), and on the same gate with a diode on
# its Metal1, which it must pass
BAD_ANTENNA_DIR := $(CHECKS_DIR)/bad_inputs/strict_antenna
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: bad-strict-antenna
bad-inputs: bad-strict-antenna
bad-strict-antenna:
	rm -rf $(BAD_ANTENNA_DIR)
	mkdir -p $(BAD_ANTENNA_DIR)
	python3 scripts/antenna_gate.py $(KIT_LAYERS) $(BAD_ANTENNA_DIR)/unprotected.gds
	python3 scripts/antenna_gate.py --diode Metal2 $(KIT_LAYERS) $(BAD_ANTENNA_DIR)/metal2_diode.gds
	python3 scripts/antenna_gate.py --diode Metal1 $(KIT_LAYERS) $(BAD_ANTENNA_DIR)/metal1_diode.gds
	for input in unprotected metal2_diode; do \
	  if $(MAKE) --no-print-directory strict-antenna ANTENNA_GDS=$(BAD_ANTENNA_DIR)/$$input.gds ANTENNA_TOP=antenna_gate \
	    ANTENNA_DIR=$(BAD_ANTENNA_DIR)/$$input > $(BAD_ANTENNA_DIR)/$$input.log 2>&1; then \
	    echo "strict-antenna passes on the bad input $$input.gds"; exit 1; fi; \
	  grep -E '^strict antenna deck on .*: [1-9][0-9]* items' $(BAD_ANTENNA_DIR)/$$input/summary.txt || exit 1; \
	done
	$(MAKE) --no-print-directory strict-antenna ANTENNA_GDS=$(BAD_ANTENNA_DIR)/metal1_diode.gds ANTENNA_TOP=antenna_gate \
	  ANTENNA_DIR=$(BAD_ANTENNA_DIR)/metal1_diode > $(BAD_ANTENNA_DIR)/metal1_diode.log 2>&1 || { cat $(BAD_ANTENNA_DIR)/metal1_diode.log; exit 1; }
	grep -E '^strict antenna deck on .*: 0 items' $(BAD_ANTENNA_DIR)/metal1_diode/summary.txt

# the kit's density rules on the final GDS, outside CI, about 10 minutes
# the block carries no metal fill, so it stays under the global minimum densities, which the chip's fill is to meet
DENSITY_DIR ?= $(BUILD)/density
.PHONY: density
density:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	status=0; \
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(RESULTS))/6_final.gds --topcell=$(DESIGN) \
	  --density_only --density_thr=2 --run_dir=$(abspath $(DENSITY_DIR))/run > $(DENSITY_DIR)/density.log 2>&1 || status=1; \
	grep -E 'Density %|Violated rules' $(DENSITY_DIR)/density.log | sed 's/.*: //; s/.*| //' | tee $(DENSITY_DIR)/summary.txt; \
	test -s $(DENSITY_DIR)/summary.txt || { echo "no density figures in $(DENSITY_DIR)/density.log"; exit 1; }; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
