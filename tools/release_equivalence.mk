# proofs from reset of the working tree's RTL against release 1.5, outside CI
# the golden is rtl/ of the release commit, with the commit's eco/rtl.patch applied where it has one, as release 1.2's
# commit 4c7505a does
RELEASE_DIR ?= $(BUILD)/release_equivalence
RELEASE_GOLDEN_COMMIT ?= c94b89b
RELEASE_CANDIDATE ?= rtl
RELEASE_BROKEN_PATCH ?= tests/broken/14_no_clear_of_bit4.patch
RELEASE_BLOCK_WALL_S ?= 900
RELEASE_UNIT_WALL_S ?= 900
RELEASE_JOBS ?= 4
RELEASE_THREADS ?= 2
RELEASE_EXTRA_UNITS ?= slicer:slicer_symbols
RELEASE_ALONE_MAY_DIFFER ?= slicer
export RELEASE_CLOCK_GATES ?= as_cells
export RELEASE_CHOSEN_AFTER_RESET ?=

# $(call release_equivalence,FOLDER,CANDIDATE_RTL)
# the block is proved first, then each module whose file differs from the golden's, alone
# RELEASE_UNITS, where given, replaces the list of changed modules, to which RELEASE_EXTRA_UNITS adds the wrappers of
# the project's that take a changed module in the rule of its neighbour (scripts/open_equivalence); an entry
# MODULE:UNIT joins only where MODULE changed, a bare UNIT always
# the units run side by side and share one wall budget, so that a slow unit takes only its own slot
define release_equivalence
rm -rf $(1)
mkdir -p $(1)/golden $(1)/candidate/rtl $(1)/units
git archive $(RELEASE_GOLDEN_COMMIT) rtl $$(git ls-tree --name-only $(RELEASE_GOLDEN_COMMIT) eco/rtl.patch) | tar -x -C $(1)/golden
cd $(1)/golden && { test ! -f eco/rtl.patch || patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < eco/rtl.patch > patch.log; }
cp $(2)/*.sv $(1)/candidate/rtl/
$(call synthesize,$(1)/candidate,$(1)/candidate/rtl/*.sv)
NUM_CORES=$(NUM_CORES) RELEASE_WALL_S=$(RELEASE_BLOCK_WALL_S) \
  tools/release_equivalence.sh $(DESIGN) $(1)/golden/rtl $(1)/candidate/rtl $(1)/block \
  $(1)/candidate/$(DESIGN).v $(1)/candidate/stages > $(1)/block.log 2>&1 || true
for file in $(1)/candidate/rtl/*.sv; do \
  golden=$(1)/golden/rtl/$$(basename $$file); \
  test -f $$golden && ! cmp -s $$file $$golden && sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $$file || true; \
done > $(1)/changed.txt
$(if $(filter undefined,$(origin RELEASE_UNITS)),{ cat $(1)/changed.txt; for entry in $(RELEASE_EXTRA_UNITS); do \
  module=$${entry%:*}; test $$module = $$entry || grep -qx $$module $(1)/changed.txt && echo $${entry#*:}; done; true; } \
  | sed '/^$$/d' > $(1)/units.txt,echo $(RELEASE_UNITS) | tr ' ' '\n' | sed '/^$$/d' > $(1)/units.txt)
{ grep -vx $(DESIGN) $(1)/units.txt || true; } | \
  NUM_CORES=$(RELEASE_THREADS) RELEASE_WALL_S=$(RELEASE_UNIT_WALL_S) RELEASE_DEADLINE=$$(( $$(date +%s) + $(RELEASE_UNIT_WALL_S) )) \
  xargs -r -P $(RELEASE_JOBS) -I UNIT sh -c 'tools/release_equivalence.sh UNIT $(1)/golden/rtl $(1)/candidate/rtl $(1)/units/UNIT \
    > $(1)/units/UNIT.log 2>&1; true'
for unit in $$(grep -vx $(DESIGN) $(1)/units.txt); do \
  test -s $(1)/units/$$unit/verdict.txt && continue; \
  mkdir -p $(1)/units/$$unit; echo "$$unit failed 0 the proof script stopped early" > $(1)/units/$$unit/verdict.txt; \
done
{ printf '%-16s %-10s %6s  %s\n' unit verdict seconds detail; \
  cat $(1)/block/verdict.txt 2>/dev/null || echo "$(DESIGN) failed 0 the proof script stopped early"; \
  cat $(1)/units/*/verdict.txt 2>/dev/null; true; } > $(1)/results.txt
cat $(1)/results.txt
endef

# the table is data for release-proofs, which weighs it with the open proofs' table, so an undecided row passes here
# a failed run fails the target, as does a difference, which no other proof can clear; a module of
# RELEASE_ALONE_MAY_DIFFER is the exception, since it differs alone with its inputs free while the block drives them
# by a rule that the open proofs check
# a module of RELEASE_CHANGES, its units and the block around it may differ too, since their difference and its waves
# are the evidence of the declared change; release-proofs fails any of them that is proved equal
define release_table
awk 'NR == 1 && $$1 != "unit" || NR > 1 && (NF < 4 || $$2 !~ /^(proved|undecided|DIFFERENT|failed)$$/ || $$3 !~ /^[0-9]+$$/) \
  { print "a row that does not parse: " $$0; bad = 1 } END { exit bad }' $(1)/results.txt
for unit in $(DESIGN) $$(grep -vx $(DESIGN) $(1)/units.txt); do \
  test $$(awk -v unit=$$unit 'NR > 1 && $$1 == unit' $(1)/results.txt | wc -l) = 1 || { echo "no single row for $$unit"; exit 1; }; \
done
python3 scripts/proof_summary.py --may-differ $(RELEASE_CHANGES) $(1)/candidate/rtl > $(1)/may_differ.txt
! awk -v alone=' $(RELEASE_ALONE_MAY_DIFFER) ' -v declared=" $$(xargs < $(1)/may_differ.txt) " \
  'NR > 1 && ($$2 == "failed" || $$2 == "DIFFERENT" && !index(alone, " " $$1 " ") && !index(declared, " " $$1 " "))' \
  $(1)/results.txt | grep . || { echo "a proof above failed or found a difference that is not declared"; exit 1; }
echo "the table is written, $$(grep -c . $(1)/changed.txt) modules changed, $$(grep -c . $(1)/may_differ.txt) rows may differ" \
  "by $(RELEASE_CHANGES); make release-proofs weighs it"
endef

# the former rule, kept out of make signoff: the block's proof decides alone, and otherwise every changed module must
# be proved by the equivalence tool with the top itself unchanged
# any difference or failed run fails the target, also where the block is proved
define release_judge
! awk 'NR > 1 && $$2 != "proved" && $$2 != "undecided"' $(1)/results.txt | grep .
grep -q '^$(DESIGN) *proved ' $(1)/results.txt && echo "the block is proved" || { \
  grep -qx $(DESIGN) $(1)/changed.txt && { echo "the block is not proved and its own top differs"; exit 1; }; \
  test -s $(1)/units.txt || { echo "the block is not proved and no module differs"; exit 1; }; \
  ! awk 'NR > 2 && $$2 != "proved"' $(1)/results.txt | grep . || { echo "the block is not proved and not every unit is"; exit 1; }; \
  echo "the block is not proved, every changed module is"; }
endef

.PHONY: release-equivalence release-equivalence-alone bad-release-equivalence
release-equivalence:
	@$(call release_equivalence,$(RELEASE_DIR)/candidate,$(RELEASE_CANDIDATE))
	@$(call release_table,$(RELEASE_DIR)/candidate)

release-equivalence-alone: release-equivalence
	@$(call release_judge,$(RELEASE_DIR)/candidate)

# a copy of the candidate with one enable broken must show a difference, in the block or in the module
bad-release-equivalence:
	@rm -rf $(RELEASE_DIR)/broken_rtl
	@mkdir -p $(RELEASE_DIR)/broken_rtl/rtl
	@cp $(RELEASE_CANDIDATE)/*.sv $(RELEASE_DIR)/broken_rtl/rtl/
	@cd $(RELEASE_DIR)/broken_rtl && patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < $(abspath $(RELEASE_BROKEN_PATCH))
	@$(call release_equivalence,$(RELEASE_DIR)/broken,$(RELEASE_DIR)/broken_rtl/rtl)
	@awk 'NR > 1 && $$2 == "proved"' $(RELEASE_DIR)/broken/results.txt | grep . && { echo "a broken copy was proved equal"; exit 1; } || true
	@grep -q ' DIFFERENT ' $(RELEASE_DIR)/broken/results.txt || { echo "no difference found in the broken copy"; exit 1; }
	@test -s $$(grep -m1 ' DIFFERENT ' $(RELEASE_DIR)/broken/results.txt | awk '{print "$(RELEASE_DIR)/broken/" ($$1 == "$(DESIGN)" ? "block" : "units/" $$1) "/proof/difference.vcd"}') \
	  || { echo "a difference without its waves"; exit 1; }
	@echo "the broken copy differs from the golden"
