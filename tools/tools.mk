# Tool commands

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS := 4
# The functional constraints that synthesis times, which a faster grade names
SYNTH_SDC ?= constraints/func.sdc
export SYNTH_SDC
# The one register cell that synthesis maps to, which a build for power names
SYNTH_REGISTER ?= sg13g2_dfrbp_1
export SYNTH_REGISTER
# The SRAM macro that the design uses, from its design file; synthesis, the
# bench, netlist simulation and the equivalence check read its views. It is
# set, not defaulted, so that a make call for another design file never takes
# the caller's exported name.
SRAM_MACRO := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
export SRAM_MACRO
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)

# Run synthesis into $(1) with FIELD_PHASES $(2), then count the cells
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: FIELD_PHASES=$(2) into $(1)"
	@gatesyn tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(RTL_FILES) > $(1)/synth.log 2>&1 || \
	  { tail -n 30 $(1)/synth.log; echo "synthesis: failed, see $(1)/synth.log"; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-040|PROOF-001' $(1)/synth.log || true
	@awk '/^ +[0-9]+ +[0-9.]+ +(sg13g2_|RM_)/ { total += $$1; if ($$3 ~ /buf_|tie/) spare += $$1; if ($$3 ~ /^RM_/) macros += $$1; if ($$3 ~ /df/) registers += $$1 } \
	  END { printf "synthesis: %d cells and %d macros, %d logic cells without buffers and ties, %d registers\n", total - macros, macros, total - macros - spare, registers }' $(1)/cells.txt
endef

# Rebuild when FIELD_PHASES changes
$(SYNTH_DIR)/field_phases.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FIELD_PHASES) | cmp -s - $@ || echo $(FIELD_PHASES) > $@

$(SYNTH_DIR)/piave_sync.v: $(SYNTH_INPUTS) $(SYNTH_DIR)/field_phases.txt
	$(call synthesize,$(SYNTH_DIR),$(FIELD_PHASES))

$(SYNTH_DIR)/phases%/piave_sync.v: $(SYNTH_INPUTS)
	$(call synthesize,$(SYNTH_DIR)/phases$*,$*)

# Router
# The layout stages run their OpenROAD scripts with this command. Without
# -exit the router returns 0 after a Tcl error in a script, so a stage that
# stops on an error would pass.
PNR := laypnr -exit
export PNR

# Bound the skew of the clock tree
# The tree builder spends skew on timing unless it is bounded; unbounded, the
# early SRAM clocks gave 0.73 ns at the slow corner. A bound of 0.3 ns gave
# 0.30 ns after extraction, against the 0.6 ns limit.
ROUTER_CTS_OPTIONS := -max_skew 0.3
export ROUTER_CTS_OPTIONS

# Hold nets to a range of routing layers
# The layout stages source this file for the router's own command, which they
# use only on the tie nets of designed-in spare cells.
ROUTER_NET_LAYERS := tools/net_layers.tcl
export ROUTER_NET_LAYERS

# Equivalence
EQ_DIR ?= build/eqcheck/check
EQ_THREADS := 4
EQ_WALL_S := 900

# Prove $(1) with the synthesis stages as hints
define prove_netlist
	@tools/eqcheck/run.sh $(1) $(SYNTH_DIR)/stages $(EQ_DIR) $(FIELD_PHASES) $(EQ_THREADS) $(EQ_WALL_S) $(RTL_FILES)
endef

.PHONY: FORCE
FORCE:
