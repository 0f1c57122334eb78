# Testbench runs in Verilator and Poppy

BENCH_DIR     ?= build/bench
BENCH_TOP     ?= piave_sync_tb
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 9.434
BENCH_THREADS ?= 2

# Sources: the RTL list comes from design.json when it exists
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS  := tb/cells/sg13g2_slgcp_1.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

ifneq ($(wildcard design.json),)
BENCH_RTL  := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
BENCH_TB   := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(a.replace("+", "").replace(" ", ",") for a in d["bench"]["plusargs"]))')
else
BENCH_RTL  := $(wildcard rtl/*.sv)
BENCH_TB   := model/piave_sync_model.sv tb/piave_sync_source_pkg.sv tb/piave_sync_reg_driver.sv tb/piave_sync_tb.sv
BENCH_RUNS := test=workload test=workload,seed=2 test=core_reset test=cfg_reset \
              test=reset_access test=overrun test=comb_switch test=relock \
              test=relock,seed=7 test=collisions test=registers
endif
BENCH_FILES  = $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)

VERILATOR_DIR := $(BENCH_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(BENCH_TOP)
POPPY_DIR     := $(BENCH_DIR)/poppy

# Run every entry of BENCH_RUNS with the command in the first argument, log
# into the folder in the second, and print each result and a closing count.
# A run passes when it exits cleanly and its own last line is BENCH PASS.
# The lines that Verilator adds after the finish start with a dash.
define bench_loop
	@mkdir -p $(2); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^%Warning' | tail -n 1); \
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

.PHONY: bench bench-verilator bench-poppy bench-build

bench: bench-verilator

bench-build: $(VERILATOR_BIN)

$(VERILATOR_BIN): $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) \
	  -Mdir $(VERILATOR_DIR) -o V$(BENCH_TOP) \
	  $(BENCH_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(VERILATOR_DIR)/build.log; exit 1)

bench-verilator: $(VERILATOR_BIN)
	$(call bench_loop,$(VERILATOR_BIN),$(VERILATOR_DIR))

$(POPPY_DIR)/files.f: $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(BENCH_FILES) > $@

bench-poppy: $(POPPY_DIR)/files.f
	$(call bench_loop,poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --threads 1 --build-threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache,$(POPPY_DIR))

# Unit benches, the SRAM wrapper's assertion seen to fire on a conflict, and
# the bench's spacing check seen to fire on a segment delay whose samples are
# one cycle apart
UNIT_DIR := $(BENCH_DIR)/unit
UNIT_RTL_REGS := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cfg_port.sv rtl/core_regs.sv
UNIT_SRAM := $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

define unit_build
	@mkdir -p $(UNIT_DIR)/$(1)
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module $(2) -j $(BENCH_THREADS) \
	  -Mdir $(UNIT_DIR)/$(1) -o sim $(3) > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || (tail -n 40 $(UNIT_DIR)/$(1)/build.log; exit 1)
endef

.PHONY: unit
unit:
	$(call unit_build,register_port,register_port_tb,tb/cells/sg13g2_slgcp_1.v $(UNIT_RTL_REGS) tests/unit/register_port_tb.sv)
	$(call unit_build,timing_nco,timing_nco_model_tb,model/piave_sync_model.sv tests/model/timing_nco_tb.sv)
	$(call unit_build,sram_conflict,sram_port_conflict_tb,$(UNIT_SRAM) rtl/sram_1024x32.sv tests/cases/sram_port_conflict_tb.sv)
	@mkdir -p $(UNIT_DIR)/spacing_case
	@sed -f tests/cases/seg_delay_consecutive.sed rtl/seg_delay.sv > $(UNIT_DIR)/spacing_case/seg_delay.sv
	@! cmp -s rtl/seg_delay.sv $(UNIT_DIR)/spacing_case/seg_delay.sv || { echo "unit: the spacing case left rtl/seg_delay.sv unchanged"; exit 1; }
	$(call unit_build,spacing_case,$(BENCH_TOP),$(filter-out rtl/seg_delay.sv,$(BENCH_FILES)) $(UNIT_DIR)/spacing_case/seg_delay.sv)
	@passed=0; failed=0; \
	for bench in register_port timing_nco; do \
	  if $(UNIT_DIR)/$$bench/sim > $(UNIT_DIR)/$$bench/run.log 2>&1; then \
	    passed=$$((passed + 1)); echo "unit: $$bench PASS ($$(grep -E 'passed, [0-9]+ failed' $(UNIT_DIR)/$$bench/run.log | tail -n 1))"; \
	  else \
	    failed=$$((failed + 1)); echo "unit: $$bench FAIL, see $(UNIT_DIR)/$$bench/run.log"; \
	  fi; \
	done; \
	if $(UNIT_DIR)/sram_conflict/sim > $(UNIT_DIR)/sram_conflict/run.log 2>&1 || ! grep -q 'Assertion failed' $(UNIT_DIR)/sram_conflict/run.log; then \
	  failed=$$((failed + 1)); echo "unit: sram_conflict FAIL, the assertion did not fire"; \
	else \
	  passed=$$((passed + 1)); echo "unit: sram_conflict PASS (assertion fired on a read and a write in one cycle)"; \
	fi; \
	$(UNIT_DIR)/spacing_case/sim +test=workload > $(UNIT_DIR)/spacing_case/run.log 2>&1; \
	if ! grep -q 'eq_valid pulses 1 cycles apart' $(UNIT_DIR)/spacing_case/run.log; then \
	  failed=$$((failed + 1)); echo "unit: spacing_case FAIL, the bench's spacing check did not fire"; \
	else \
	  passed=$$((passed + 1)); echo "unit: spacing_case PASS (spacing check fired on samples one cycle apart)"; \
	fi; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
