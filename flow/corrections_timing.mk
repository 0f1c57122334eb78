# Timing loop runs of release 5.1

# The release's copy of the sources with eco/corrections_timing_bench/tb.patch
# on top, which adds the runs test=timing_quarter and test=timing_rate to a
# copy of the locked bench
CORRECTIONS_TIMING_PATCH = eco/corrections_timing_bench/tb.patch
CORRECTIONS_TIMING_DIR = $(CORRECTIONS_DIR)/timing
CORRECTIONS_TIMING_PATCHES = $(CORRECTIONS_PATCHES) $(CORRECTIONS_TIMING_PATCH)
CORRECTIONS_TIMING_RUNS = test=timing_quarter test=timing_rate

# The same runs on the 5.0 RTL, in a copy of their own
CORRECTIONS_TIMING_BEFORE_DIR = $(CORRECTIONS_DIR)/timing_before
CORRECTIONS_TIMING_BEFORE_PATCHES = $(CORRECTIONS_BEFORE_PATCHES) $(CORRECTIONS_TIMING_PATCH)

.PHONY: corrections_timing_source corrections_timing_before_source corrections_bench_timing \
  corrections_bench_timing_before corrections_timing_figures

$(CORRECTIONS_TIMING_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_TIMING_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_TIMING_PATCHES) > $@

$(CORRECTIONS_TIMING_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_TIMING_PATCHES) $(CORRECTIONS_TIMING_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_TIMING_DIR)/src,$(CORRECTIONS_TIMING_PATCHES))

$(CORRECTIONS_TIMING_BEFORE_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORRECTIONS_TIMING_BEFORE_PATCHES) | cmp -s - $@ || echo $(CORRECTIONS_TIMING_BEFORE_PATCHES) > $@

$(CORRECTIONS_TIMING_BEFORE_DIR)/src/design.json: $(ECO_SOURCES) $(CORRECTIONS_TIMING_BEFORE_PATCHES) \
    $(CORRECTIONS_TIMING_BEFORE_DIR)/patches.txt
	$(call patch_copy,$(CORRECTIONS_TIMING_BEFORE_DIR)/src,$(CORRECTIONS_TIMING_BEFORE_PATCHES))

corrections_timing_source: $(CORRECTIONS_TIMING_DIR)/src/design.json

corrections_timing_before_source: $(CORRECTIONS_TIMING_BEFORE_DIR)/src/design.json

# Both runs at the reset gains, which must pass
corrections_bench_timing: $(CORRECTIONS_TIMING_DIR)/src/design.json
	@$(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_TIMING_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(CORRECTIONS_TIMING_DIR)/bench LONG_RUNS="$(CORRECTIONS_TIMING_RUNS)"

# Both runs on the 5.0 RTL, which must fail on the phase check
# The model carries the corrected gains, so its comparison would end each run
# at the twentieth mismatch before the phase is judged. These runs go without
# it, and each log must hold the check's own failure line.
CORRECTIONS_TIMING_BEFORE_RUNS = test=timing_quarter,model_compare=0 test=timing_rate,model_compare=0

corrections_bench_timing_before: $(CORRECTIONS_TIMING_BEFORE_DIR)/src/design.json
	@echo "timing: the runs on the 5.0 RTL, which must fail"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_TIMING_BEFORE_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(CORRECTIONS_TIMING_BEFORE_DIR)/bench LONG_RUNS="$(CORRECTIONS_TIMING_BEFORE_RUNS)" \
	  > $(CORRECTIONS_TIMING_BEFORE_DIR)/bench.log 2>&1; \
	cat $(CORRECTIONS_TIMING_BEFORE_DIR)/bench.log; \
	status=0; \
	for run in $(CORRECTIONS_TIMING_BEFORE_RUNS); do \
	  log=$$(ls $(CORRECTIONS_TIMING_BEFORE_DIR)/bench/*/$$run.log 2>/dev/null | head -n 1); \
	  if [ "$$(tail -n 1 "$$log" 2>/dev/null)" = "BENCH PASS" ]; then \
	    echo "timing: FAIL, $$run passes on the 5.0 RTL"; status=1; \
	  elif ! grep -q '^TIMING FAIL' "$$log" 2>/dev/null; then \
	    echo "timing: FAIL, $$run failed without the phase check's own failure line"; status=1; \
	  else \
	    echo "timing: PASS, $$run fails on the 5.0 RTL:"; grep '^TIMING FAIL' "$$log" | tail -n 1 | sed 's/^/    /'; \
	  fi; \
	done; \
	exit $$status

# Figures of the timing loop on the 5.1 RTL
# Runs of test=timing_figures, which reports and does not judge: gains from a
# quarter-symbol start at the nominal rate, start offsets and symbol-rate
# offsets at the reset gains, and the 5.0 gains at 50 ppm. Every run must still
# match the model. The table at the end is read from the runs' FIGURE lines.
CORRECTIONS_TIMING_FIGURES_DIR = $(CORRECTIONS_TIMING_DIR)/figures
CORRECTIONS_TIMING_SEGMENTS = 300
CORRECTIONS_TIMING_GAINS = 0041 0051 0061 0071 0081 0052 0062 0072 0082 0092 \
  0063 0073 0083 0093 00A3 0074 0084 0094 00A4 00B4
CORRECTIONS_TIMING_STARTS = 0.25 0.45 -0.45
CORRECTIONS_TIMING_SEEDS = 2 3 4
CORRECTIONS_TIMING_RATES = 3 -3 10 -10 25 -25 30 -30 35 -35 40 -40 45 -45 50 -50 100 -100
corrections_timing_comma := ,
corrections_timing_run = test=timing_figures$(corrections_timing_comma)segments=$(CORRECTIONS_TIMING_SEGMENTS)$(corrections_timing_comma)$(1)
CORRECTIONS_TIMING_FIGURE_RUNS = \
  $(foreach gain,$(CORRECTIONS_TIMING_GAINS),$(call corrections_timing_run,timing_gain=$(gain))) \
  $(foreach start,$(CORRECTIONS_TIMING_STARTS),$(call corrections_timing_run,start_offset=$(start))) \
  $(foreach seed,$(CORRECTIONS_TIMING_SEEDS),$(call corrections_timing_run,seed=$(seed))) \
  $(foreach rate,$(CORRECTIONS_TIMING_RATES),$(call corrections_timing_run,start_offset=0$(corrections_timing_comma)rate_ppm=$(rate))) \
  $(foreach rate,50 -50,$(call corrections_timing_run,start_offset=0$(corrections_timing_comma)rate_ppm=$(rate)$(corrections_timing_comma)timing_gain=0063))

corrections_timing_figures: $(CORRECTIONS_TIMING_DIR)/src/design.json
	@echo "timing: $(words $(CORRECTIONS_TIMING_FIGURE_RUNS)) figure runs of $(CORRECTIONS_TIMING_SEGMENTS) segments"
	@status=0; \
	$(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_TIMING_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(CORRECTIONS_TIMING_FIGURES_DIR) LONG_RUNS="$(CORRECTIONS_TIMING_FIGURE_RUNS)" || status=1; \
	printf '%-6s %7s %7s %8s %9s %11s %6s %5s %12s\n' gain start ppm pull_in end_mean late_worst peak slip lock_losses; \
	for run in $(CORRECTIONS_TIMING_FIGURE_RUNS); do \
	  log=$$(ls $(CORRECTIONS_TIMING_FIGURES_DIR)/*/$$run.log 2>/dev/null | head -n 1); \
	  grep -q '^FIGURE timing_slip' "$$log" 2>/dev/null || { echo "timing: no figures for $$run"; status=1; continue; }; \
	  awk '/^FIGURE timing_/ { value[$$2] = $$3 } \
	    END { printf "%-6s %7s %7s %8s %9s %11s %6s %5s %12s\n", value["timing_gain"], \
	      value["timing_start_offset"], value["timing_rate_ppm"], value["timing_pull_in"], value["timing_end_mean"], \
	      value["timing_late_worst"], value["timing_peak"], value["timing_slip"], value["timing_lock_losses"] }' "$$log"; \
	done; \
	exit $$status

# The timing loop's figures over data seeds and stream starts
# Runs of test=timing_figures at the reset gains, each with its own data seed
# and its own symbol of a segment at which the stream begins, for the cases
# whose figures the specification gives: starts 0.25 and 0.45 symbol off the
# centres, 25 ppm with a start on or near the centres, and 420 segments from
# the centres. scripts/timing_spread.py lists the runs and writes the table,
# and fails on a missing, failed or unparsed run. The runs go in
# CORRECTIONS_TIMING_SPREAD_PARTS parts side by side, one simulator each.
CORRECTIONS_TIMING_SPREAD_DIR = $(CORRECTIONS_TIMING_DIR)/spread
CORRECTIONS_TIMING_SPREAD_PARTS = 4

.PHONY: corrections_timing_spread
corrections_timing_spread: $(CORRECTIONS_TIMING_DIR)/src/design.json
	@rm -rf $(CORRECTIONS_TIMING_SPREAD_DIR); mkdir -p $(CORRECTIONS_TIMING_SPREAD_DIR)
	@python3 scripts/timing_spread.py runs > $(CORRECTIONS_TIMING_SPREAD_DIR)/runs.txt || exit 1; \
	echo "timing spread: $$(wc -l < $(CORRECTIONS_TIMING_SPREAD_DIR)/runs.txt) runs in $(CORRECTIONS_TIMING_SPREAD_PARTS) parts"; \
	status=0; pids=""; \
	for part in $$(seq 1 $(CORRECTIONS_TIMING_SPREAD_PARTS)); do \
	  runs=$$(awk -v part=$$part -v parts=$(CORRECTIONS_TIMING_SPREAD_PARTS) '(NR - 1) % parts == part - 1' \
	    $(CORRECTIONS_TIMING_SPREAD_DIR)/runs.txt | tr '\n' ' '); \
	  $(MAKE) --no-print-directory DESIGN_JSON=$(CORRECTIONS_TIMING_DIR)/src/design.json bench-long \
	    BENCH_DIR=$(CORRECTIONS_TIMING_SPREAD_DIR)/part$$part LONG_RUNS="$$runs" \
	    > $(CORRECTIONS_TIMING_SPREAD_DIR)/part$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^bench:' $(CORRECTIONS_TIMING_SPREAD_DIR)/part*.log; \
	python3 scripts/timing_spread.py table $(CORRECTIONS_TIMING_SPREAD_DIR) \
	  $(CORRECTIONS_TIMING_SPREAD_DIR)/spread.tsv || status=1; \
	exit $$status
