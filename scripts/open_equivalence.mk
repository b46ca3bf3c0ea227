# proofs from reset of the working RTL against release 1.5 with Yosys and ABC, for the units that the
# equivalence tool leaves undecided: the LLR formatter, the sequencer, and the slicer with its symbol link driven by
# the respreader's rule, which the rule unit proves of the respreader on both sides
# the units are those of the modules that differ from the golden, unless OPEN_UNITS names them
OPEN_EQUIVALENCE_DIR ?= $(BUILD)/open_equivalence
OPEN_GOLDEN_COMMIT ?= c94b89b
OPEN_CANDIDATE ?= rtl
OPEN_WALL_S ?= 1200
OPEN_JOBS ?= 3
OPEN_ENGINE ?= dprove -v -j -F 8 -T 1000
OPEN_BROKEN_PATCH ?= tests/broken/09_block_drop_slow.patch
OPEN_BROKEN_UNITS ?= sequencer
OPEN_BROKEN_RULE_PATCH ?= scripts/open_equivalence/broken_symbol_rule.patch
OPEN_BROKEN_RULE_UNITS ?= respreader_symbol_rule
OPEN_BROKEN_ABSTRACT_PATCH ?= scripts/open_equivalence/broken_slicer_gate.patch
OPEN_BROKEN_ABSTRACT_UNITS ?= slicer_symbols

# $(call golden_rtl,FOLDER)
# rtl/ of the release commit, with its eco/rtl.patch applied where it has one, as for the equivalence tool's proofs
define golden_rtl
mkdir -p $(1)
git archive $(OPEN_GOLDEN_COMMIT) rtl $$(git ls-tree --name-only $(OPEN_GOLDEN_COMMIT) eco/rtl.patch) | tar -x -C $(1)
cd $(1) && { test ! -f eco/rtl.patch || patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < eco/rtl.patch > patch.log; }
endef

# $(call open_equivalence,FOLDER,CANDIDATE_RTL,UNITS)
define open_equivalence
rm -rf $(1)
$(call golden_rtl,$(1)/golden)
python3 scripts/open_equivalence.py $(1)/golden/rtl $(2) $(1)/units $(3) \
  --wall $(OPEN_WALL_S) --jobs $(OPEN_JOBS) --engine '$(OPEN_ENGINE)'
endef

# modules whose function changes on purpose since the golden release, each with its reason
RELEASE_CHANGES ?= scripts/release_changes.txt

# the table is data for release-proofs, so an undecided unit passes here; a broken rule or a failed run fails, as does
# a difference, unless the unit stands for a module of RELEASE_CHANGES
# the script's own exit is not taken, since it refuses every difference; the table is read instead
.PHONY: open-equivalence bad-open-equivalence
open-equivalence:
	@$(call open_equivalence,$(OPEN_EQUIVALENCE_DIR)/candidate,$(OPEN_CANDIDATE),$(if $(filter undefined,$(origin OPEN_UNITS)),--changed,$(OPEN_UNITS))) || true
	@test -s $(OPEN_EQUIVALENCE_DIR)/candidate/units/results.txt || { echo "no table of the open proofs"; exit 1; }
	@python3 scripts/proof_summary.py --may-differ $(RELEASE_CHANGES) $(OPEN_CANDIDATE) > $(OPEN_EQUIVALENCE_DIR)/candidate/may_differ.txt
	@! awk -v declared=" $$(xargs < $(OPEN_EQUIVALENCE_DIR)/candidate/may_differ.txt) " \
	  'NR > 1 && !($$2 == "proved" || $$2 == "undecided" || $$2 == "DIFFERENT" && index(declared, " " $$1 " "))' \
	  $(OPEN_EQUIVALENCE_DIR)/candidate/units/results.txt | grep . \
	  || { echo "a difference that is not declared, a broken rule or a failed run, which no other proof clears"; exit 1; }
	@echo "the table is written, units that may differ by $(RELEASE_CHANGES): $$(xargs < $(OPEN_EQUIVALENCE_DIR)/candidate/may_differ.txt)"; \
	  echo "make release-proofs weighs it"

# a copy of the candidate with one broken unit must show a difference there and prove nothing, a copy whose
# respreader breaks the symbol rule must show that, and a copy whose slicer keeps its pipeline gate shut after a setup
# change must show a difference in the model with abstracted products
bad-open-equivalence:
	@rm -rf $(OPEN_EQUIVALENCE_DIR)/broken_rtl
	@mkdir -p $(OPEN_EQUIVALENCE_DIR)/broken_rtl/rtl
	@cp $(OPEN_CANDIDATE)/*.sv $(OPEN_EQUIVALENCE_DIR)/broken_rtl/rtl/
	@cd $(OPEN_EQUIVALENCE_DIR)/broken_rtl && patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(abspath $(OPEN_BROKEN_PATCH))
	@$(call open_equivalence,$(OPEN_EQUIVALENCE_DIR)/broken,$(OPEN_EQUIVALENCE_DIR)/broken_rtl/rtl,$(OPEN_BROKEN_UNITS)) || true
	@test -s $(OPEN_EQUIVALENCE_DIR)/broken/units/results.txt || { echo "no results for the broken copy"; exit 1; }
	@awk 'NR > 1 && $$2 == "proved"' $(OPEN_EQUIVALENCE_DIR)/broken/units/results.txt | grep . && { echo "a broken copy was proved equal"; exit 1; } || true
	@grep -q ' DIFFERENT ' $(OPEN_EQUIVALENCE_DIR)/broken/units/results.txt || { echo "no difference found in the broken copy"; exit 1; }
	@echo "the broken copy differs from the golden"
	@rm -rf $(OPEN_EQUIVALENCE_DIR)/broken_rule_rtl
	@mkdir -p $(OPEN_EQUIVALENCE_DIR)/broken_rule_rtl/rtl
	@cp $(OPEN_CANDIDATE)/*.sv $(OPEN_EQUIVALENCE_DIR)/broken_rule_rtl/rtl/
	@cd $(OPEN_EQUIVALENCE_DIR)/broken_rule_rtl && patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(abspath $(OPEN_BROKEN_RULE_PATCH))
	@$(call open_equivalence,$(OPEN_EQUIVALENCE_DIR)/broken_rule,$(OPEN_EQUIVALENCE_DIR)/broken_rule_rtl/rtl,$(OPEN_BROKEN_RULE_UNITS)) || true
	@test -s $(OPEN_EQUIVALENCE_DIR)/broken_rule/units/results.txt || { echo "no results for the broken rule copy"; exit 1; }
	@awk 'NR > 1 && $$2 == "proved"' $(OPEN_EQUIVALENCE_DIR)/broken_rule/units/results.txt | grep . && { echo "a broken rule was proved"; exit 1; } || true
	@grep -q ' BROKEN ' $(OPEN_EQUIVALENCE_DIR)/broken_rule/units/results.txt || { echo "no broken rule found in the broken copy"; exit 1; }
	@echo "the broken copy breaks the symbol rule"
	@rm -rf $(OPEN_EQUIVALENCE_DIR)/broken_abstract_rtl
	@mkdir -p $(OPEN_EQUIVALENCE_DIR)/broken_abstract_rtl/rtl
	@cp $(OPEN_CANDIDATE)/*.sv $(OPEN_EQUIVALENCE_DIR)/broken_abstract_rtl/rtl/
	@cd $(OPEN_EQUIVALENCE_DIR)/broken_abstract_rtl && patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(abspath $(OPEN_BROKEN_ABSTRACT_PATCH))
	@$(call open_equivalence,$(OPEN_EQUIVALENCE_DIR)/broken_abstract,$(OPEN_EQUIVALENCE_DIR)/broken_abstract_rtl/rtl,$(OPEN_BROKEN_ABSTRACT_UNITS)) || true
	@test -s $(OPEN_EQUIVALENCE_DIR)/broken_abstract/units/results.txt || { echo "no results for the broken abstracted copy"; exit 1; }
	@awk 'NR > 1 && $$2 == "proved"' $(OPEN_EQUIVALENCE_DIR)/broken_abstract/units/results.txt | grep . && { echo "a broken abstracted copy was proved equal"; exit 1; } || true
	@grep -q 'a difference of the abstract model' $(OPEN_EQUIVALENCE_DIR)/broken_abstract/units/results.txt || { echo "no difference found in the broken abstracted copy"; exit 1; }
	@echo "the broken abstracted copy differs from the golden"

# every module changed since the golden release proved from reset by one of the two provers, or declared in
# RELEASE_CHANGES and proved by neither, from the tables that release-equivalence and open-equivalence left; the gate
# of make signoff for both
.PHONY: release-proofs bad-release-proofs
release-proofs:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/proof_summary.py $(RELEASE_DIR)/candidate $(OPEN_EQUIVALENCE_DIR)/candidate/units/results.txt \
	  --changes $(RELEASE_CHANGES) | tee $(CHECKS_DIR)/release_proofs.txt

# tables made here, so that the bad input stands whatever the real run changed: a copy of the golden whose sequencer
# differs by a comment, with the rows of both provers undecided, must fail on the sequencer, and a copy with no module
# changed but sync_bit.sv gone from the candidate must fail on that file
# the same sequencer declared as changed on purpose passes where both the block and the sequencer differ, and must fail
# where the equivalence tool or the open prover proves it equal
BAD_SUMMARY_DIR := $(OPEN_EQUIVALENCE_DIR)/bad_summary
bad-release-proofs:
	@rm -rf $(BAD_SUMMARY_DIR)
	@$(call golden_rtl,$(BAD_SUMMARY_DIR)/changed/golden)
	@mkdir -p $(BAD_SUMMARY_DIR)/changed/candidate
	@cp -r $(BAD_SUMMARY_DIR)/changed/golden/rtl $(BAD_SUMMARY_DIR)/changed/candidate/
	@sed -i '1i // a comment that changes no logic' $(BAD_SUMMARY_DIR)/changed/candidate/rtl/sequencer.sv
	@echo sequencer > $(BAD_SUMMARY_DIR)/changed/changed.txt
	@printf '%-16s %-10s %6s  %s\n' unit verdict seconds detail $(DESIGN) undecided 900 "bad table" sequencer undecided 900 "bad table" \
	  > $(BAD_SUMMARY_DIR)/changed/results.txt
	@printf '%-24s %-10s %6s  %s\n' unit verdict seconds detail sequencer undecided 1200 "bad table" > $(BAD_SUMMARY_DIR)/changed/open.txt
	@if python3 scripts/proof_summary.py $(BAD_SUMMARY_DIR)/changed $(BAD_SUMMARY_DIR)/changed/open.txt \
	  > $(BAD_SUMMARY_DIR)/changed/report.txt; then echo "proof_summary passes with the changed sequencer undecided"; exit 1; fi
	@grep -m1 '^FAIL  sequencer: not proved' $(BAD_SUMMARY_DIR)/changed/report.txt
	@$(call golden_rtl,$(BAD_SUMMARY_DIR)/missing/golden)
	@mkdir -p $(BAD_SUMMARY_DIR)/missing/candidate
	@cp -r $(BAD_SUMMARY_DIR)/missing/golden/rtl $(BAD_SUMMARY_DIR)/missing/candidate/
	@rm $(BAD_SUMMARY_DIR)/missing/candidate/rtl/sync_bit.sv
	@: > $(BAD_SUMMARY_DIR)/missing/changed.txt
	@printf '%-16s %-10s %6s  %s\n' unit verdict seconds detail $(DESIGN) undecided 900 "bad table" > $(BAD_SUMMARY_DIR)/missing/results.txt
	@printf '%-24s %-10s %6s  %s\n' unit verdict seconds detail > $(BAD_SUMMARY_DIR)/missing/open.txt
	@if python3 scripts/proof_summary.py $(BAD_SUMMARY_DIR)/missing $(BAD_SUMMARY_DIR)/missing/open.txt \
	  > $(BAD_SUMMARY_DIR)/missing/report.txt; then echo "proof_summary passes with sync_bit.sv missing"; exit 1; fi
	@grep -m1 '^FAIL  sync_bit.sv: ' $(BAD_SUMMARY_DIR)/missing/report.txt
	@$(call golden_rtl,$(BAD_SUMMARY_DIR)/declared/golden)
	@mkdir -p $(BAD_SUMMARY_DIR)/declared/candidate
	@cp -r $(BAD_SUMMARY_DIR)/declared/golden/rtl $(BAD_SUMMARY_DIR)/declared/candidate/
	@sed -i '1i // a comment that changes no logic' $(BAD_SUMMARY_DIR)/declared/candidate/rtl/sequencer.sv
	@echo sequencer > $(BAD_SUMMARY_DIR)/declared/changed.txt
	@echo "sequencer  declared in the bad table" > $(BAD_SUMMARY_DIR)/declared/changes.txt
	@printf '%-16s %-10s %6s  %s\n' unit verdict seconds detail $(DESIGN) DIFFERENT 900 "bad table" sequencer DIFFERENT 900 "bad table" \
	  > $(BAD_SUMMARY_DIR)/declared/results.txt
	@printf '%-24s %-10s %6s  %s\n' unit verdict seconds detail sequencer undecided 1200 "bad table" > $(BAD_SUMMARY_DIR)/declared/open.txt
	@python3 scripts/proof_summary.py $(BAD_SUMMARY_DIR)/declared $(BAD_SUMMARY_DIR)/declared/open.txt \
	  --changes $(BAD_SUMMARY_DIR)/declared/changes.txt > $(BAD_SUMMARY_DIR)/declared/report_different.txt \
	  || { cat $(BAD_SUMMARY_DIR)/declared/report_different.txt; echo "proof_summary fails a declared sequencer that differs"; exit 1; }
	@grep -m1 '^PASS  sequencer: changed on purpose' $(BAD_SUMMARY_DIR)/declared/report_different.txt
	@printf '%-24s %-10s %6s  %s\n' unit verdict seconds detail sequencer proved 1200 "bad table" > $(BAD_SUMMARY_DIR)/declared/open.txt
	@if python3 scripts/proof_summary.py $(BAD_SUMMARY_DIR)/declared $(BAD_SUMMARY_DIR)/declared/open.txt \
	  --changes $(BAD_SUMMARY_DIR)/declared/changes.txt > $(BAD_SUMMARY_DIR)/declared/report_open.txt; then \
	  echo "proof_summary passes a declared sequencer that the open prover proves equal"; exit 1; fi
	@grep -m1 '^FAIL  sequencer: declared to change .* proved equal by the open prover' $(BAD_SUMMARY_DIR)/declared/report_open.txt
	@printf '%-16s %-10s %6s  %s\n' unit verdict seconds detail $(DESIGN) undecided 900 "bad table" sequencer proved 900 "bad table" \
	  > $(BAD_SUMMARY_DIR)/declared/results.txt
	@printf '%-24s %-10s %6s  %s\n' unit verdict seconds detail sequencer undecided 1200 "bad table" > $(BAD_SUMMARY_DIR)/declared/open.txt
	@if python3 scripts/proof_summary.py $(BAD_SUMMARY_DIR)/declared $(BAD_SUMMARY_DIR)/declared/open.txt \
	  --changes $(BAD_SUMMARY_DIR)/declared/changes.txt > $(BAD_SUMMARY_DIR)/declared/report_release.txt; then \
	  echo "proof_summary passes a declared sequencer that the equivalence tool proves equal"; exit 1; fi
	@grep -m1 '^FAIL  sequencer: declared to change .* proved by the equivalence tool' $(BAD_SUMMARY_DIR)/declared/report_release.txt
