# Bench runs of the two-SRAM derivative

# The derivative's copy of the sources with eco/two_sram_bench/tb.patch on
# top, which adds the run test=pair_reset to a copy of the locked bench
TWO_SRAM_PAIR_DIR = $(TWO_SRAM_DIR)/pair_bench
TWO_SRAM_PAIR_SRC = $(TWO_SRAM_PAIR_DIR)/src
TWO_SRAM_PAIR_PATCHES = $(TWO_SRAM_PATCHES) eco/two_sram_bench/tb.patch
TWO_SRAM_PAIR_RUNS = test=pair_reset test=pair_reset,seed=2
TWO_SRAM_CASES_DIR = $(TWO_SRAM_DIR)/cases

.PHONY: two_sram_bench_pair two_sram_bench_pair_case two_sram_pair_cases

$(TWO_SRAM_PAIR_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TWO_SRAM_PAIR_PATCHES) | cmp -s - $@ || echo $(TWO_SRAM_PAIR_PATCHES) > $@

$(TWO_SRAM_PAIR_SRC)/design.json: $(ECO_SOURCES) $(TWO_SRAM_PAIR_PATCHES) $(TWO_SRAM_PAIR_DIR)/patches.txt
	$(call patch_copy,$(TWO_SRAM_PAIR_SRC),$(TWO_SRAM_PAIR_PATCHES))

# Core resets inside pairs, with two seeds
two_sram_bench_pair: $(TWO_SRAM_PAIR_SRC)/design.json
	@$(MAKE) --no-print-directory DESIGN_JSON=$(TWO_SRAM_PAIR_SRC)/design.json bench-long \
	  BENCH_DIR=$(TWO_SRAM_PAIR_DIR)/bench LONG_RUNS="$(TWO_SRAM_PAIR_RUNS)"

# A segment sync that skips its first pass must fail the run
two_sram_bench_pair_case: $(TWO_SRAM_PAIR_SRC)/design.json
	@bash tests/cases/two_sram_first_pass_skipped.sh $(TWO_SRAM_PAIR_SRC) $(TWO_SRAM_CASES_DIR)/first_pass_skipped

# The pair run's cases: the first pass skipped, the schedule broken so that
# each of the three assertions of the segment sync fires, and macro words or
# accesses that no port shows
two_sram_pair_cases: $(TWO_SRAM_PAIR_SRC)/design.json
	@status=0; \
	bash tests/cases/two_sram_first_pass_skipped.sh $(TWO_SRAM_PAIR_SRC) $(TWO_SRAM_CASES_DIR)/first_pass_skipped || status=1; \
	bash tests/cases/two_sram_pair_schedule.sh $(TWO_SRAM_PAIR_SRC) $(TWO_SRAM_CASES_DIR)/pair_schedule || status=1; \
	bash tests/cases/two_sram_macro_words.sh $(TWO_SRAM_PAIR_SRC) $(TWO_SRAM_CASES_DIR)/macro_words || status=1; \
	exit $$status
