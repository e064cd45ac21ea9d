# Yosys proofs that surviving mutants change no output or register. Each
# mutant is a patch on a copy of the committed RTL, and a patch that does not
# apply exactly stops the target.

MUTANT_PROOF_DIR ?= build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-fails

# $(call prove_mutant,NAME,MODULE,PATCH)
define prove_mutant
	rm -rf $(MUTANT_PROOF_DIR)/$(1)
	mkdir -p $(MUTANT_PROOF_DIR)/$(1)/rtl
	cp rtl/$(2).sv $(MUTANT_PROOF_DIR)/$(1)/rtl/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -s -d $(MUTANT_PROOF_DIR)/$(1) -i $(CURDIR)/$(3)
	yosys -q -l $(MUTANT_PROOF_DIR)/$(1)/proof.log \
	  -p "tcl scripts/mutant_proof.tcl $(2) rtl/$(2).sv $(MUTANT_PROOF_DIR)/$(1)/rtl/$(2).sv"
endef

mutant-proofs:
	$(call prove_mutant,mutant_15,response_arbiter,tests/cases/mutant_15.patch)

# The arbiter that always picks source 0 must leave unproven cells
mutant-proofs-fails:
	$(call prove_mutant,pick_fault,response_arbiter,tests/cases/mutant_proof_fault.patch) \
	  > /dev/null 2>&1; test $$? -eq 1
	grep "^ERROR: Found [0-9]* unproven \$$equiv cells" $(MUTANT_PROOF_DIR)/pick_fault/proof.log
