# Netlist simulation in Poppy

NETSIM_DIR ?= build/netsim
NETSIM_NETLIST ?= build/layout/8_detail_place.v
NETSIM_RUN_DIR ?= $(NETSIM_DIR)/run
NETSIM_ARGS ?=
NETSIM_SEED ?= 1
NETSIM_BUILD_THREADS ?= 2

# Kit cell and SRAM models
# The SRAM macro is the 1024x32 unless SRAM_MACRO names another
NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACRO ?= RM_IHPSG13_1P_1024x32_c2_bm_bist
NETSIM_MODELS := $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(NETSIM_KIT)/sg13g2_sram/verilog/$(SRAM_MACRO).v \
                 $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Run testbench $(2) with top $(1) on the netlist
# Poppy simulates in four states by default, so every register and SRAM word
# starts unknown. -nospecify drops the kit's specify blocks, which hold only
# zero delays and timing checks.
define netsim_run
	@test -n "$(PDK_ROOT)" || { echo "netsim: PDK_ROOT is not set"; exit 1; }
	@for file in $(NETSIM_MODELS) $(NETSIM_NETLIST) $(2); do \
	  test -f $$file || { echo "netsim: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(NETSIM_RUN_DIR)
	@printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
	  $(NETSIM_MODELS) $(NETSIM_NETLIST) $(2) > $(NETSIM_RUN_DIR)/files.f
	@echo "netsim: $(1) on $(NETSIM_NETLIST)"
	@poppy sim -f $(NETSIM_RUN_DIR)/files.f --top $(1) --seed $(NETSIM_SEED) \
	  --threads 1 --build-threads $(NETSIM_BUILD_THREADS) --cache $(NETSIM_RUN_DIR)/cache \
	  $(NETSIM_ARGS)
endef

.PHONY: netsim_scan netsim_four_state

netsim_scan:
	$(call netsim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv)

netsim_four_state:
	$(call netsim_run,xprop_tb,tests/xprop/xprop_tb.sv)
