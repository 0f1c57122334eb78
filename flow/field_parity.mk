# Field parity at its threshold

# Copies of the 1.0 and 5.1 sources with eco/field_parity_bench/tb.patch on
# top, which adds the run test=field_parity to a copy of the locked bench. The
# run sends 126 field syncs, so it is given a longer watchdog.
FIELD_PARITY_PATCH = eco/field_parity_bench/tb.patch
FIELD_PARITY_RUN = test=field_parity,watchdog_ms=30
FIELD_PARITY_DIR = build/field_parity
FIELD_PARITY_PATCHES = $(FIELD_PARITY_PATCH)
CORRECTIONS_PARITY_DIR = $(CORRECTIONS_DIR)/field_parity
CORRECTIONS_PARITY_PATCHES = $(CORRECTIONS_PATCHES) $(FIELD_PARITY_PATCH)

.PHONY: field_parity_source bench_field_parity field_parity_case \
  corrections_field_parity_source corrections_bench_field_parity corrections_field_parity_case

$(FIELD_PARITY_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FIELD_PARITY_PATCHES) | cmp -s - $@ || echo $(FIELD_PARITY_PATCHES) > $@

$(FIELD_PARITY_DIR)/src/design.json: $(ECO_SOURCES) $(FIELD_PARITY_PATCHES) $(FIELD_PARITY_DIR)/patches.txt
	$(call patch_copy,$(FIELD_PARITY_DIR)/src,$(FIELD_PARITY_PATCHES))

$(CORRECTIONS_PARITY_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_PARITY_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_PARITY_PATCHES) > $@

$(CORRECTIONS_PARITY_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_PARITY_PATCHES) $(CORRECTIONS_PARITY_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_PARITY_DIR)/src,$(CORRECTIONS_PARITY_PATCHES))

field_parity_source: $(FIELD_PARITY_DIR)/src/design.json

corrections_field_parity_source: $(CORRECTIONS_PARITY_DIR)/src/design.json

# The run on the 1.0 and on the 5.1 sources
bench_field_parity: field_parity_source
	@$(MAKE) --no-print-directory DESIGN_JSON=$(FIELD_PARITY_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(FIELD_PARITY_DIR)/bench LONG_RUNS="$(FIELD_PARITY_RUN)"

corrections_bench_field_parity: corrections_field_parity_source
	@$(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_PARITY_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(CORRECTIONS_PARITY_DIR)/bench LONG_RUNS="$(FIELD_PARITY_RUN)"

# A PN63 built with OR in place of XOR must fail the run on each
field_parity_case: field_parity_source
	@bash tests/cases/field_sync_pn63_or.sh $(FIELD_PARITY_DIR)/src $(FIELD_PARITY_DIR)/cases/pn63_or

corrections_field_parity_case: corrections_field_parity_source
	@bash tests/cases/field_sync_pn63_or.sh $(CORRECTIONS_PARITY_DIR)/src $(CORRECTIONS_PARITY_DIR)/cases/pn63_or
