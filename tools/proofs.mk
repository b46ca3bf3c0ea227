# proofs of the mutants check's survivors, outside CI
# each patch of tests/mutants goes into its own copy of rtl/ as it stands, and the copy must equal rtl/ from reset
# the patches of tests/mutants/caught are mutants that the testbench catches, and each must show a difference
PROOFS_DIR := $(BUILD)/proofs
MUTANTS ?= $(basename $(notdir $(wildcard tests/mutants/*.patch)))
CAUGHT_MUTANTS ?= $(basename $(notdir $(wildcard tests/mutants/caught/*.patch)))
export PROOF_WALL_S ?= 1800

.PHONY: mutant-proofs bad-mutant-proofs
mutant-proofs: $(addprefix $(PROOFS_DIR)/survivors/,$(addsuffix /verdict.txt,$(MUTANTS)))
	@test -n "$(MUTANTS)" || { echo "no mutant to prove"; exit 1; }
	@cat $^ | tee $(PROOFS_DIR)/survivors.txt
	@! grep -v ': proved equal from reset' $(PROOFS_DIR)/survivors.txt

bad-mutant-proofs: $(addprefix $(PROOFS_DIR)/caught/,$(addsuffix /verdict.txt,$(CAUGHT_MUTANTS)))
	@test -n "$(CAUGHT_MUTANTS)" || { echo "no caught mutant to try"; exit 1; }
	@cat $^ | tee $(PROOFS_DIR)/caught.txt
	@! grep -v ': DIFFERENT from reset' $(PROOFS_DIR)/caught.txt

# a verdict file stands for every outcome, so that one run lists them all
$(PROOFS_DIR)/survivors/%/verdict.txt: tests/mutants/%.patch $(RTL) tools/mutant_proof.sh tools/mutant_proof.yaml FORCE
	@mkdir -p $(@D)
	@NUM_CORES=$(NUM_CORES) tools/mutant_proof.sh $< $(@D) > $(@D).log 2>&1 || true
	@test -s $@ || echo "$*: NOT PROVED, the proof script stopped early (see $(@D).log)" > $@

$(PROOFS_DIR)/caught/%/verdict.txt: tests/mutants/caught/%.patch $(RTL) tools/mutant_proof.sh tools/mutant_proof.yaml FORCE
	@mkdir -p $(@D)
	@NUM_CORES=$(NUM_CORES) tools/mutant_proof.sh $< $(@D) > $(@D).log 2>&1 || true
	@test -s $@ || echo "$*: NOT PROVED, the proof script stopped early (see $(@D).log)" > $@
