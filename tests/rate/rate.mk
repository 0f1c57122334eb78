# Fast grade bench runs at 60 Msps

FAST_RATE_PERIOD ?= 8.333
FAST_RATE_RUNS ?= test=rate_workload,sample_msps=60 test=rate_workload,sample_msps=60,seed=2 \
  test=rate_core_reset,sample_msps=60 test=rate_core_reset,sample_msps=60,seed=2 \
  test=rate_core_reset,sample_msps=60,seed=3
FAST_RATE_NETLIST ?= $(FAST_DIR)/layout/final.v
FAST_RATE_NETLIST_RUNS ?= $(FAST_RATE_RUNS)
FAST_RATE_NETLIST_DIR = $(FAST_DIR)/bench_netlist
FAST_RATE_CASE_DIR = $(FAST_DIR)/rate_case

# Bench files of the fast copy, read once the copy exists
FAST_RATE_TB = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(FAST_SRC)/design.json)

.PHONY: fast_bench_rate fast_bench_rate_netlist fast_bench_rate_case fast_rate_netlist_run

# Runs on the RTL of the copy
fast_bench_rate: fast_source
	@echo "rate: $(words $(FAST_RATE_RUNS)) runs on the RTL of $(FAST_SRC) at $(FAST_RATE_PERIOD) ns"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(FAST_SRC)/design.json bench-long \
	  BENCH_DIR=$(FAST_DIR)/bench BENCH_PERIOD=$(FAST_RATE_PERIOD) LONG_RUNS="$(FAST_RATE_RUNS)"

# Runs on a netlist with the kit's cell models
# Each run is a make call of its own, because the netlist simulation takes
# its plusargs from a variable, so a small shell passes the loop's arguments.
fast_bench_rate_netlist: BENCH_PERIOD = $(FAST_RATE_PERIOD)
fast_bench_rate_netlist: fast_source
	@test -f $(FAST_RATE_NETLIST) || { echo "rate: netlist $(FAST_RATE_NETLIST) not found"; exit 1; }
	@echo "rate: $(words $(FAST_RATE_NETLIST_RUNS)) runs on $(FAST_RATE_NETLIST) at $(FAST_RATE_PERIOD) ns"
	$(call bench_loop,sh -c '$(MAKE) --no-print-directory fast_rate_netlist_run NETSIM_ARGS="$$*"' run,$(FAST_RATE_NETLIST_DIR),$(FAST_RATE_NETLIST_RUNS))

fast_rate_netlist_run: NETSIM_NETLIST = $(FAST_RATE_NETLIST)
fast_rate_netlist_run: NETSIM_RUN_DIR = $(FAST_RATE_NETLIST_DIR)
fast_rate_netlist_run:
	$(call netsim_run,$(BENCH_TOP),$(FAST_RATE_TB))

# The mid-traffic reset run without the nominal writes must lose lock
fast_bench_rate_case: fast_source
	@RATE_CASE_DIR=$(FAST_RATE_CASE_DIR) RATE_PERIOD=$(FAST_RATE_PERIOD) RATE_DESIGN=$(FAST_SRC)/design.json \
	  bash tests/cases/rate60_no_nominal_write.sh
