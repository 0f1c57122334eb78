# Testbench runs in Poppy

BENCH_DIR     ?= build/bench
BENCH_TOP     ?= piave_sync_tb
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 9.434
BENCH_THREADS ?= 2

# Sources and runs as the design file lists them
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS   = tb/cells/sg13g2_slgcp_1.v \
                $(SRAM_VERILOG)/$(SRAM_MACRO).v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL  = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"]))')
BENCH_TB   = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(a.replace("+", "").replace(" ", ",") for a in d["bench"]["plusargs"]))')
BENCH_FILES  = $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)

POPPY_DIR := $(BENCH_DIR)/poppy
# BENCH_START=zero starts every register and SRAM word at zero instead of
# unknown, for a case that must see a fault past the power-up contents
BENCH_START ?= unknown
POPPY_START = $(if $(filter zero,$(BENCH_START)),--x-initial 0)
POPPY_SIM  = poppy sim --seed $(BENCH_SEED) --threads 1 --build-threads $(BENCH_THREADS) $(POPPY_START)

# Run every entry of BENCH_RUNS, or of the third argument, with the command in
# the first argument, log into the folder in the second, and print each result
# and a closing count.
# A run passes when it exits cleanly and its own last line is BENCH PASS.
define bench_loop
	@mkdir -p $(2); passed=0; failed=0; \
	for run in $(if $(3),$(3),$(BENCH_RUNS)); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); printf '%-28s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-28s FAIL %6.1f s  %s\n' $$run $$seconds "$$log"; \
	    grep -m 5 -E 'MISMATCH|Error|BENCH FAIL' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-files

bench-files: $(POPPY_DIR)/files.f

$(POPPY_DIR)/files.f: $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(BENCH_FILES) > $@

bench: $(POPPY_DIR)/files.f
	$(call bench_loop,$(POPPY_SIM) -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --cache $(POPPY_DIR)/cache,$(POPPY_DIR))

# Runs too long for the sign-off bench, which make signoff calls
LONG_RUNS ?= test=field_timeout

.PHONY: bench-long
bench-long: $(POPPY_DIR)/files.f
	$(call bench_loop,$(POPPY_SIM) -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --cache $(POPPY_DIR)/cache,$(POPPY_DIR),$(LONG_RUNS))

# Unit benches, the SRAM wrapper's assertion seen to fire on a conflict, and
# the bench's spacing check seen to fire on a segment delay whose samples are
# one cycle apart
UNIT_DIR := $(BENCH_DIR)/unit
UNIT_RTL_REGS := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cfg_port.sv rtl/core_regs.sv
UNIT_SRAM := $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Compile and run one unit bench: name, top, files, then plusargs
define unit_run
	mkdir -p $(UNIT_DIR)/$(1); \
	$(POPPY_SIM) +define+FUNCTIONAL --timescale 1ns/1ps --top $(2) --cache $(UNIT_DIR)/$(1)/cache \
	  $(3) $(4) > $(UNIT_DIR)/$(1)/run.log 2>&1
endef

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)/spacing_case
	@sed -f tests/cases/seg_delay_consecutive.sed rtl/seg_delay.sv > $(UNIT_DIR)/spacing_case/seg_delay.sv
	@! cmp -s rtl/seg_delay.sv $(UNIT_DIR)/spacing_case/seg_delay.sv || { echo "unit: the spacing case left rtl/seg_delay.sv unchanged"; exit 1; }
	@passed=0; failed=0; \
	echo "unit: register_port"; \
	if $(call unit_run,register_port,register_port_tb,tb/cells/sg13g2_slgcp_1.v $(UNIT_RTL_REGS) tests/unit/register_port_tb.sv); then \
	  passed=$$((passed + 1)); echo "unit: register_port PASS ($$(grep -E 'passed, [0-9]+ failed' $(UNIT_DIR)/register_port/run.log | tail -n 1))"; \
	else \
	  failed=$$((failed + 1)); echo "unit: register_port FAIL, see $(UNIT_DIR)/register_port/run.log"; \
	fi; \
	echo "unit: timing_nco"; \
	if $(call unit_run,timing_nco,timing_nco_model_tb,model/piave_sync_model.sv tests/model/timing_nco_tb.sv); then \
	  passed=$$((passed + 1)); echo "unit: timing_nco PASS ($$(grep -E 'passed, [0-9]+ failed' $(UNIT_DIR)/timing_nco/run.log | tail -n 1))"; \
	else \
	  failed=$$((failed + 1)); echo "unit: timing_nco FAIL, see $(UNIT_DIR)/timing_nco/run.log"; \
	fi; \
	echo "unit: sram_conflict"; \
	if $(call unit_run,sram_conflict,sram_port_conflict_tb,$(UNIT_SRAM) rtl/sram_1024x32.sv tests/cases/sram_port_conflict_tb.sv) \
	    || ! grep -q 'assertion failed' $(UNIT_DIR)/sram_conflict/run.log; then \
	  failed=$$((failed + 1)); echo "unit: sram_conflict FAIL, the assertion did not fire"; \
	else \
	  passed=$$((passed + 1)); echo "unit: sram_conflict PASS (assertion fired on a read and a write in one cycle)"; \
	fi; \
	echo "unit: spacing_case"; \
	$(call unit_run,spacing_case,$(BENCH_TOP),$(filter-out rtl/seg_delay.sv,$(BENCH_FILES)) $(UNIT_DIR)/spacing_case/seg_delay.sv,+test=workload +period_ns=$(BENCH_PERIOD)); \
	if ! grep -q 'eq_valid pulses 1 cycles apart' $(UNIT_DIR)/spacing_case/run.log; then \
	  failed=$$((failed + 1)); echo "unit: spacing_case FAIL, the bench's spacing check did not fire"; \
	else \
	  passed=$$((passed + 1)); echo "unit: spacing_case PASS (spacing check fired on samples one cycle apart)"; \
	fi; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
