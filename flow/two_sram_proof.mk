# Two-SRAM derivative: proof of the merged delay word

# The derivative's output delay, synthesized alone, is proved equal to the 4.0
# unit inside a wrapper that packs its two 32-bit words into the 64-bit word.
# The 4.0 copy is renamed so that both modules can be read together.
TWO_SRAM_PROOF_DIR = $(TWO_SRAM_DIR)/delay_proof
TWO_SRAM_PROOF_REF = tests/proof/seg_delay_merged_ref.sv
TWO_SRAM_PROOF_OLD = $(TWO_SRAM_PROOF_DIR)/ref/seg_delay_4_0.sv

# Synthesize the unit for the core clock with the derivative's register cell
TWO_SRAM_PROOF_PERIOD = 9.43
TWO_SRAM_PROOF_REGISTER = sg13g2_dfrbpq_1

# Bound the check
TWO_SRAM_PROOF_THREADS = 4
TWO_SRAM_PROOF_WALL_S = 600

# Read each side's own clock gate wrapper
TWO_SRAM_PROOF_REF_FILES = $(TWO_SRAM_PROOF_OLD) $(LOW_POWER_SRC)/rtl/clock_gate.sv
TWO_SRAM_PROOF_UNIT_FILES = $(TWO_SRAM_SRC)/rtl/clock_gate.sv

# Prove the unit in $(1) against the wrapper in $(2), into $(3)
define two_sram_unit_proof
SYNTH_REGISTER=$(TWO_SRAM_PROOF_REGISTER) tools/unit_proof.sh $(3) $(TWO_SRAM_PROOF_PERIOD) seg_delay seg_delay_merged_ref \
  $(TWO_SRAM_PROOF_THREADS) $(TWO_SRAM_PROOF_WALL_S) $(TWO_SRAM_PROOF_UNIT_FILES) $(1) -- $(2) $(TWO_SRAM_PROOF_REF_FILES)
endef

.PHONY: two_sram_delay_proof two_sram_delay_proof_case

# Rename the 4.0 unit
$(TWO_SRAM_PROOF_OLD): $(LOW_POWER_SRC)/design.json
	@mkdir -p $(@D)
	@echo "proof: 4.0 output delay from $(LOW_POWER_SRC) as seg_delay_4_0"
	@sed 's/^module seg_delay (/module seg_delay_4_0 (/' $(LOW_POWER_SRC)/rtl/seg_delay.sv > $@.new
	@grep -q '^module seg_delay_4_0 (' $@.new || { echo "proof: no module seg_delay in $(LOW_POWER_SRC)/rtl/seg_delay.sv"; exit 1; }
	@mv $@.new $@

two_sram_delay_proof: $(TWO_SRAM_SRC)/design.json $(TWO_SRAM_PROOF_OLD)
	@echo "proof: $(TWO_SRAM_SRC)/rtl/seg_delay.sv against the 4.0 unit with its two words merged"
	@if $(call two_sram_unit_proof,$(TWO_SRAM_SRC)/rtl/seg_delay.sv,$(TWO_SRAM_PROOF_REF),$(TWO_SRAM_PROOF_DIR)/check); then \
	  echo "proof: PASS, the merged output delay equals the 4.0 unit"; \
	else \
	  echo "proof: FAIL, the merged output delay is not proved equal to the 4.0 unit"; exit 1; \
	fi

# Bad inputs that the proof must find different: the new unit reading the Q
# word one bit high, and a wrapper with the I and Q words swapped. A case
# passes only on a difference; a check that gives no answer fails it.
TWO_SRAM_PROOF_CASES = $(TWO_SRAM_PROOF_DIR)/cases

two_sram_delay_proof_case: $(TWO_SRAM_SRC)/design.json $(TWO_SRAM_PROOF_OLD)
	@mkdir -p $(TWO_SRAM_PROOF_CASES)
	@sed -f tests/proof/seg_delay_q_shifted.sed $(TWO_SRAM_SRC)/rtl/seg_delay.sv > $(TWO_SRAM_PROOF_CASES)/seg_delay.sv
	@sed -f tests/proof/merged_ref_halves_swapped.sed $(TWO_SRAM_PROOF_REF) > $(TWO_SRAM_PROOF_CASES)/seg_delay_merged_ref.sv
	@passed=0; failed=0; \
	echo "proof case: unit reads the Q word from bits 56:33"; \
	if cmp -s $(TWO_SRAM_SRC)/rtl/seg_delay.sv $(TWO_SRAM_PROOF_CASES)/seg_delay.sv; then \
	  echo "proof case: FAIL, the edit of tests/proof/seg_delay_q_shifted.sed did not apply"; status=2; \
	else \
	  $(call two_sram_unit_proof,$(TWO_SRAM_PROOF_CASES)/seg_delay.sv,$(TWO_SRAM_PROOF_REF),$(TWO_SRAM_PROOF_CASES)/q_shifted); status=$$?; \
	fi; \
	if [ $$status -eq 1 ]; then echo "proof case: PASS, the shifted Q word is found"; passed=$$((passed + 1)); \
	else echo "proof case: FAIL, the shifted Q word is not found"; failed=$$((failed + 1)); fi; \
	echo "proof case: wrapper with the I and Q words swapped"; \
	if cmp -s $(TWO_SRAM_PROOF_REF) $(TWO_SRAM_PROOF_CASES)/seg_delay_merged_ref.sv; then \
	  echo "proof case: FAIL, the edit of tests/proof/merged_ref_halves_swapped.sed did not apply"; status=2; \
	else \
	  $(call two_sram_unit_proof,$(TWO_SRAM_SRC)/rtl/seg_delay.sv,$(TWO_SRAM_PROOF_CASES)/seg_delay_merged_ref.sv,$(TWO_SRAM_PROOF_CASES)/halves_swapped); status=$$?; \
	fi; \
	if [ $$status -eq 1 ]; then echo "proof case: PASS, the swapped words are found"; passed=$$((passed + 1)); \
	else echo "proof case: FAIL, the swapped words are not found"; failed=$$((failed + 1)); fi; \
	echo "proof cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
