# Read data under a configuration reset, release 5.1

# The release's copy of the sources with eco/corrections_read_bench/tb.patch
# on top, which adds the run test=cfg_reset_read to a copy of the locked bench
CORRECTIONS_READ_PATCH = eco/corrections_read_bench/tb.patch
CORRECTIONS_READ_DIR = $(CORRECTIONS_DIR)/read
CORRECTIONS_READ_PATCHES = $(CORRECTIONS_PATCHES) $(CORRECTIONS_READ_PATCH)
CORRECTIONS_READ_RUNS = test=cfg_reset_read test=cfg_reset_read,seed=2

.PHONY: corrections_bench_read corrections_bench_read_before

$(CORRECTIONS_READ_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_READ_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_READ_PATCHES) > $@

$(CORRECTIONS_READ_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_READ_PATCHES) $(CORRECTIONS_READ_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_READ_DIR)/src,$(CORRECTIONS_READ_PATCHES))

# Reads finishing on the first two cfg_clk edges of the reset, two seeds
corrections_bench_read: $(CORRECTIONS_READ_DIR)/src/design.json
	@$(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_READ_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(CORRECTIONS_READ_DIR)/bench LONG_RUNS="$(CORRECTIONS_READ_RUNS)"

# The same run on the 5.0 RTL
# The run must fail there on its own read-data check, not only on the
# comparison with the model. The mismatch limit is raised so that the run
# reaches its summary of the cases.
CORRECTIONS_READ_BEFORE_DIR = $(CORRECTIONS_DIR)/read_before
CORRECTIONS_READ_BEFORE_PATCHES = $(CORRECTIONS_BEFORE_PATCHES) $(CORRECTIONS_READ_PATCH)
CORRECTIONS_READ_BEFORE_RUN = test=cfg_reset_read,mismatch_limit=1000
CORRECTIONS_READ_BEFORE_LOG = $(CORRECTIONS_READ_BEFORE_DIR)/bench/$(notdir $(POPPY_DIR))/$(CORRECTIONS_READ_BEFORE_RUN).log

$(CORRECTIONS_READ_BEFORE_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_READ_BEFORE_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_READ_BEFORE_PATCHES) > $@

$(CORRECTIONS_READ_BEFORE_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_READ_BEFORE_PATCHES) $(CORRECTIONS_READ_BEFORE_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_READ_BEFORE_DIR)/src,$(CORRECTIONS_READ_BEFORE_PATCHES))

corrections_bench_read_before: $(CORRECTIONS_READ_BEFORE_DIR)/src/design.json
	@echo "bench: the read run on the 5.0 RTL, which must fail on its read-data check"
	@rm -f $(CORRECTIONS_READ_BEFORE_LOG)
	@if $(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_READ_BEFORE_DIR)/src/design.json bench-long \
	    BENCH_DIR=$(CORRECTIONS_READ_BEFORE_DIR)/bench LONG_RUNS="$(CORRECTIONS_READ_BEFORE_RUN)"; then \
	  echo "bench: FAIL, the read run passes on the 5.0 RTL"; exit 1; \
	fi
	@log='$(CORRECTIONS_READ_BEFORE_LOG)'; \
	if [ ! -f "$$log" ]; then echo "bench: FAIL, no log of the read run on the 5.0 RTL"; exit 1; fi; \
	wrong=$$(grep -c '^ERROR cfg_reset_read: reg_rdata [0-9a-f]* with reg_ack' "$$log"); \
	if [ "$${wrong:-0}" -eq 0 ]; then \
	  echo "bench: FAIL, the run failed on the 5.0 RTL without its read-data check firing, see $$log"; exit 1; \
	fi; \
	grep -m 3 '^ERROR cfg_reset_read: reg_rdata' "$$log" | sed 's/^/    /'; \
	grep -E '^\[[0-9]+\] (FIELD_TIMEOUT|CARRIER_CORR low half): [0-9]+ reads|reads across configuration resets,' "$$log" | sed 's/^/    /'; \
	echo "bench: PASS, the read-data check fired $$wrong times on the 5.0 RTL"
