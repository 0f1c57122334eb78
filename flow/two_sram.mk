# Two-SRAM derivative

# The low-power build's copy of the sources with the patches of eco/two_sram
# on top (the output delay's I and Q words in one 1024x64 macro, and the
# segment-sync integrals of both phases in one word of the other), synthesized
# for 106 MHz against the 1.0 constraints with the register cell of 4.0 and
# laid out by the same stages on an outline of its own, with the settings of
# flow/settings_two_sram.tcl
TWO_SRAM_DIR = build/two_sram
TWO_SRAM_SRC = $(TWO_SRAM_DIR)/src
TWO_SRAM_PATCHES = $(LOW_POWER_PATCHES) $(sort $(wildcard eco/two_sram/*.patch))
TWO_SRAM_SETTINGS = flow/settings_two_sram.tcl
TWO_SRAM_CONFIG = signoff/piave_sync_two_sram.toml
TWO_SRAM_SYNTH = $(TWO_SRAM_DIR)/synth
TWO_SRAM_NETLIST = $(TWO_SRAM_SYNTH)/piave_sync.v
TWO_SRAM_LAYOUT ?= $(TWO_SRAM_DIR)/layout
TWO_SRAM_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
TWO_SRAM_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(TWO_SRAM_SRC)/design.json $(LOW_POWER_TIMING) \
  SYNTH_REGISTER=sg13g2_dfrbpq_1 \
  SYNTH_DIR=$(TWO_SRAM_SYNTH) LAYOUT_DIR=$(TWO_SRAM_LAYOUT) SYNTH_NETLIST=$(TWO_SRAM_NETLIST) \
  LAYOUT_SETTINGS=$(TWO_SRAM_SETTINGS) VIEWS_DIR=$(TWO_SRAM_DIR)/views

.PHONY: two_sram_source two_sram_synth two_sram_bench

$(TWO_SRAM_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TWO_SRAM_PATCHES) | cmp -s - $@ || echo $(TWO_SRAM_PATCHES) > $@

$(TWO_SRAM_SRC)/design.json: $(ECO_SOURCES) $(TWO_SRAM_PATCHES) $(TWO_SRAM_DIR)/patches.txt
	$(call patch_copy,$(TWO_SRAM_SRC),$(TWO_SRAM_PATCHES))

two_sram_source: $(TWO_SRAM_SRC)/design.json

two_sram_synth: two_sram_source
	@$(TWO_SRAM_MAKE) synth

# The locked bench's twelve runs on the changed RTL
two_sram_bench: two_sram_source
	@$(TWO_SRAM_MAKE) bench BENCH_DIR=$(TWO_SRAM_DIR)/bench
