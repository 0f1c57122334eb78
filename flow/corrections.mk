# Release 5.1: the two-SRAM derivative with the corrections
# The 5.0 build (the two-SRAM derivative's sources, settings, outline and
# checks) with the patches of eco/corrections on top: ATSC A/53's PN511 and
# PN63, the timing loop's reset gains 0x0082, and held read data that the
# configuration reset leaves alone. Every step of the 5.0 build runs here on
# the release's own copy of the sources, in build/corrections, by calling the
# two-SRAM target with the release's folders and configuration.
CORRECTIONS_DIR = build/corrections
CORRECTIONS_PATCHES = $(TWO_SRAM_PATCHES) $(sort $(wildcard eco/corrections/*.patch))
CORRECTIONS_CONFIG = signoff/piave_sync_corrections.toml
CORRECTIONS_VARS = TWO_SRAM_DIR=$(CORRECTIONS_DIR) TWO_SRAM_PATCHES="$(CORRECTIONS_PATCHES)" \
  TWO_SRAM_CONFIG=$(CORRECTIONS_CONFIG) TWO_SRAM_SETTINGS=flow/settings_corrections.tcl \
  TWO_SRAM_SIGNOFF_POWER=build/signoff/piave_sync_corrections \
  TWO_SRAM_EARLY_OUT=build/signoff_corrections_early TWO_SRAM_CI_OUT=build/signoff_corrections_ci
CORRECTIONS_STEPS = source synth bench placed ci_layout layout early equiv equiv_synth power_sources reset_crossings \
  views picture inventory inventory_cases scan_shift four_state bench_long check_cases bench_carry power power_table \
  bench_pair pair_cases delay_proof delay_proof_case

.PHONY: corrections corrections-signoff-ci corrections_signoff $(addprefix corrections_,$(CORRECTIONS_STEPS))

$(addprefix corrections_,$(CORRECTIONS_STEPS)):
	@$(MAKE) --no-print-directory $(patsubst corrections_%,two_sram_%,$@) $(CORRECTIONS_VARS)

corrections:
	@$(MAKE) --no-print-directory two_sram $(CORRECTIONS_VARS)

corrections-signoff-ci:
	@$(MAKE) --no-print-directory two_sram-signoff-ci $(CORRECTIONS_VARS)

# The 5.0 RTL under the corrected model and bench
# The release's patches without its RTL patch, so that each test of a mend can
# be run on the RTL before the mend, where it must fail.
CORRECTIONS_RTL_PATCH = eco/corrections/rtl.patch
CORRECTIONS_BEFORE_DIR = $(CORRECTIONS_DIR)/before
CORRECTIONS_BEFORE_PATCHES = $(filter-out $(CORRECTIONS_RTL_PATCH),$(CORRECTIONS_PATCHES))

$(CORRECTIONS_BEFORE_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_BEFORE_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_BEFORE_PATCHES) > $@

$(CORRECTIONS_BEFORE_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_PATCHES) $(CORRECTIONS_BEFORE_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_BEFORE_DIR)/src,$(CORRECTIONS_BEFORE_PATCHES))

.PHONY: corrections_before_source corrections_bench_before

corrections_before_source: $(CORRECTIONS_BEFORE_DIR)/src/design.json

# The locked bench must fail on the 5.0 RTL
corrections_bench_before: corrections_before_source
	@echo "bench: the locked bench on the 5.0 RTL, which must fail"
	@if $(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_BEFORE_DIR)/src/design.json bench \
	    BENCH_DIR=$(CORRECTIONS_BEFORE_DIR)/bench; then \
	  echo "bench: FAIL, the locked bench passes on the 5.0 RTL"; exit 1; \
	else \
	  echo "bench: PASS, the locked bench fails on the 5.0 RTL"; \
	fi

include flow/corrections_timing.mk
include flow/corrections_read.mk

# Full sign-off of the release
# Every step of the 5.0 sign-off on the release's own build, then the tests
# of the three mends on the release and on the 5.0 RTL, and the field parity
# run with its case
corrections_signoff:
	@status=0; \
	$(MAKE) --no-print-directory two_sram_signoff $(CORRECTIONS_VARS) || status=1; \
	$(MAKE) --no-print-directory corrections_bench_before || status=1; \
	$(MAKE) --no-print-directory corrections_bench_timing || status=1; \
	$(MAKE) --no-print-directory corrections_bench_timing_before || status=1; \
	$(MAKE) --no-print-directory corrections_timing_figures || status=1; \
	$(MAKE) --no-print-directory corrections_timing_spread || status=1; \
	$(MAKE) --no-print-directory corrections_bench_read || status=1; \
	$(MAKE) --no-print-directory corrections_bench_read_before || status=1; \
	$(MAKE) --no-print-directory corrections_bench_field_parity || status=1; \
	$(MAKE) --no-print-directory corrections_field_parity_case || status=1; \
	exit $$status
