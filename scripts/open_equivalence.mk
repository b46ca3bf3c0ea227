# proofs from reset of the working RTL against release 1.2 with Yosys and ABC, for the units that the
# equivalence tool left undecided or could only take with free neighbours
OPEN_EQUIVALENCE_DIR ?= $(BUILD)/open_equivalence
OPEN_GOLDEN_COMMIT ?= 4c7505a
OPEN_CANDIDATE ?= rtl
OPEN_UNITS ?= slicer_respreader llr_formatter sequencer
OPEN_WALL_S ?= 1200
OPEN_JOBS ?= 3
OPEN_ENGINE ?= dprove -v -j -F 8 -T 1000
OPEN_BROKEN_PATCH ?= tests/broken/09_block_drop_slow.patch
OPEN_BROKEN_UNITS ?= sequencer

# $(call open_equivalence,FOLDER,CANDIDATE_RTL,UNITS)
# the golden is release 1.2 with its ECO patch applied, as for the equivalence tool's proofs
define open_equivalence
rm -rf $(1)
mkdir -p $(1)/golden
git archive $(OPEN_GOLDEN_COMMIT) rtl eco/rtl.patch | tar -x -C $(1)/golden
cd $(1)/golden && patch -p1 --fuzz=0 --forward --no-backup-if-mismatch < eco/rtl.patch > patch.log
python3 scripts/open_equivalence.py $(1)/golden/rtl $(2) $(1)/units $(3) \
  --wall $(OPEN_WALL_S) --jobs $(OPEN_JOBS) --engine '$(OPEN_ENGINE)'
endef

.PHONY: open-equivalence bad-open-equivalence
open-equivalence:
	@$(call open_equivalence,$(OPEN_EQUIVALENCE_DIR)/candidate,$(OPEN_CANDIDATE),$(OPEN_UNITS))

# a copy of the candidate with one broken unit must show a difference there and prove nothing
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
