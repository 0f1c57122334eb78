# Low-power build

# The metal-only change's copy of the sources with the patches of
# eco/low_power on top, synthesized again for 106 MHz against the 1.0
# constraints and laid out by the same stages as a drop-in for release 1.3,
# with the settings of flow/settings_low_power.tcl
LOW_POWER_DIR = build/low_power
LOW_POWER_SRC = $(LOW_POWER_DIR)/src
LOW_POWER_PATCHES = $(MECO_PATCHES) $(sort $(wildcard eco/low_power/*.patch))
LOW_POWER_SETTINGS = flow/settings_low_power.tcl
LOW_POWER_CONFIG = signoff/piave_sync_low_power.toml
LOW_POWER_SYNTH = $(LOW_POWER_DIR)/synth
LOW_POWER_NETLIST = $(LOW_POWER_SYNTH)/piave_sync.v
LOW_POWER_LAYOUT ?= $(LOW_POWER_DIR)/layout
# The constraint files are named outright, as for the fast grade, so that a
# calling make's exports never decide them
LOW_POWER_TIMING = SYNTH_SDC=constraints/func.sdc CONSTRAINTS_DIR=constraints \
  SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc
# Registers without a Q_N output, whose scan twin flow/settings_low_power.tcl
# names
LOW_POWER_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(LOW_POWER_SRC)/design.json $(LOW_POWER_TIMING) \
  SYNTH_REGISTER=sg13g2_dfrbpq_1 \
  SYNTH_DIR=$(LOW_POWER_SYNTH) LAYOUT_DIR=$(LOW_POWER_LAYOUT) SYNTH_NETLIST=$(LOW_POWER_NETLIST) \
  LAYOUT_SETTINGS=$(LOW_POWER_SETTINGS) VIEWS_DIR=$(LOW_POWER_DIR)/views

# The release 1.3 sources on the same settings and register cell, for the
# power table's baseline and the spread between two builds
LOW_POWER_BASELINE ?= $(LOW_POWER_DIR)/baseline
LOW_POWER_BASELINE_MAKE = $(MECO_MAKE) $(LOW_POWER_TIMING) SYNTH_REGISTER=sg13g2_dfrbpq_1 \
  SYNTH_DIR=$(LOW_POWER_BASELINE)/synth LAYOUT_DIR=$(LOW_POWER_BASELINE)/layout \
  SYNTH_NETLIST=$(LOW_POWER_BASELINE)/synth/piave_sync.v LAYOUT_SETTINGS=$(LOW_POWER_SETTINGS) \
  VIEWS_DIR=$(LOW_POWER_BASELINE)/views

.PHONY: low_power_source low_power_synth low_power_synth_area low_power_baseline low_power_layout low_power_placed \
  low_power_ci_layout low_power_early low_power_equiv low_power_equiv_synth low_power_reset_crossings \
  low_power_views low_power_picture low_power_inventory low_power_inventory_cases low_power_power \
  low_power-signoff-ci low_power_signoff low_power low_power_gate_case low_power_bench_long low_power_power_table \
  low_power_check_cases

$(LOW_POWER_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LOW_POWER_PATCHES) | cmp -s - $@ || echo $(LOW_POWER_PATCHES) > $@

$(LOW_POWER_SRC)/design.json: $(ECO_SOURCES) $(LOW_POWER_PATCHES) $(LOW_POWER_DIR)/patches.txt
	$(call patch_copy,$(LOW_POWER_SRC),$(LOW_POWER_PATCHES))

low_power_source: $(LOW_POWER_SRC)/design.json

low_power_synth: low_power_source
	@$(LOW_POWER_MAKE) synth

# Standard-cell area that the fixed core admits at 54% starting utilization,
# as for the fast grade; the floorplan stage holds the floor of 52%
low_power_synth_area: low_power_synth
	@python3 scripts/synth_area.py $(LOW_POWER_SYNTH)/cells.txt $(FAST_CELL_AREA)

low_power_baseline: meco_source
	@$(LOW_POWER_BASELINE_MAKE) synth
	@$(LOW_POWER_BASELINE_MAKE) layout

low_power_placed: low_power_synth
	@$(LOW_POWER_MAKE) layout_placed

low_power_ci_layout: low_power_synth
	@$(LOW_POWER_MAKE) layout_ci

low_power_layout: low_power_synth
	@$(LOW_POWER_MAKE) layout

low_power_early: low_power_synth
	@$(LOW_POWER_MAKE) early CONFIG=$(LOW_POWER_CONFIG) EARLY_OUT=build/signoff_low_power_early

low_power_equiv: low_power_synth
	@$(LOW_POWER_MAKE) equiv EQ_DIR=$(LOW_POWER_DIR)/equiv/check

low_power_equiv_synth: low_power_synth
	@$(LOW_POWER_MAKE) equiv_synth EQ_SYNTH_DIR=$(LOW_POWER_DIR)/equiv/synth

# The build's read gate adds one crossing to the allowed list of 1.3
low_power_reset_crossings: low_power_synth
	@RESET_ALLOWED=scripts/reset_crossings_allowed_low_power.tcl $(LOW_POWER_MAKE) reset_crossings

low_power_views: low_power_synth
	@$(LOW_POWER_MAKE) views

# Picture of the build's final layout, which runs/layout.png copies
low_power_picture: low_power_synth
	@$(LOW_POWER_MAKE) layout_final_picture

low_power_inventory: low_power_synth
	@$(LOW_POWER_MAKE) layout_spare_inventory

low_power_inventory_cases: low_power_synth
	@$(LOW_POWER_MAKE) layout_spare_cases

# Power of a layout by instance, then the tables by group, unit, clock gate
# and tree; POWER_LAYOUT names the layout folder, the build's own by default
POWER_LAYOUT ?= $(LOW_POWER_LAYOUT)

low_power_power: low_power_source
	@echo "power: sign-off's power run on $(POWER_LAYOUT)"
	@signoff run $(LOW_POWER_CONFIG) --only power -D layout=$(POWER_LAYOUT) --out $(POWER_LAYOUT)/power_run \
	  > $(POWER_LAYOUT)/power_run.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|figures|SIGNOFF)' $(POWER_LAYOUT)/power_run.log; \
	  [ $$status -eq 0 ] || exit 1
	@python3 scripts/power_table.py $(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/power_run/power/instances.tsv \
	  $(POWER_LAYOUT)/power_run/activity/activity.tcl $(POWER_LAYOUT)/power_

# The build's layout, views and spare inventory
low_power: low_power_layout low_power_views low_power_inventory

# Sign-off checks of the build that CI runs on every landing
low_power-signoff-ci: low_power_source
	signoff run $(LOW_POWER_CONFIG) --only $(CI_CHECKS) --out build/signoff_low_power_ci

# The step gate's assertion must fail the bench when the gate skips a load
low_power_gate_case: low_power_source
	@bash tests/cases/low_power_gate_skipped_load.sh $(LOW_POWER_SRC) $(LOW_POWER_DIR)/cases/gate_skipped_load

# The long runs of the 1.1 register on the changed RTL
low_power_bench_long: low_power_source
	@$(MAKE) --no-print-directory DESIGN_JSON=$(LOW_POWER_SRC)/design.json bench-long \
	  BENCH_DIR=$(LOW_POWER_DIR)/bench LONG_RUNS="$(ECO_RUNS)"

# Power tables from the sign-off run of the build
LOW_POWER_SIGNOFF_POWER = build/signoff/piave_sync_low_power

low_power_power_table:
	@test -f $(LOW_POWER_SIGNOFF_POWER)/power/instances.tsv || \
	  { echo "power: $(LOW_POWER_SIGNOFF_POWER)/power/instances.tsv not found; run sign-off of $(LOW_POWER_CONFIG)"; exit 1; }
	@python3 scripts/power_table.py $(LOW_POWER_LAYOUT)/final.v $(LOW_POWER_SIGNOFF_POWER)/power/instances.tsv \
	  $(LOW_POWER_SIGNOFF_POWER)/activity/activity.tcl $(LOW_POWER_LAYOUT)/power_

# The build's own checks on bad inputs: a pin moved off the 1.3 list, a router
# script that stops on an error, a downsizing pass that breaks the stage
# balance, and a register whose Q_N output the scan flop lacks
LOW_POWER_CASES = floorplan_moved_pin router_script_error downsize_balance scan_swap_missing_pin

low_power_check_cases: low_power_synth meco_synth | layout_tool
	@passed=0; failed=0; for case in $(LOW_POWER_CASES); do \
	  echo "layout: case $$case"; \
	  if LAYOUT_DIR=$(LOW_POWER_LAYOUT) LAYOUT_SETTINGS=$(LOW_POWER_SETTINGS) SDC_FUNC=constraints/func.sdc \
	      SDC_SHIFT=constraints/shift.sdc PNR="$(PNR)" bash tests/cases/$$case.sh; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Full sign-off of the build
# The RTL is its own, so its proof, bench runs and crossings run here with the
# layout's checks, the gate's case and the command. The abstract is compared
# with 1.3's once the 1.3 views exist, at the end of make signoff.
low_power_signoff: meco_source
	@status=0; \
	$(MAKE) --no-print-directory low_power_synth_area || status=1; \
	$(MAKE) --no-print-directory low_power_layout || status=1; \
	$(LOW_POWER_MAKE) layout_check CHECK_DEF=$(LOW_POWER_LAYOUT)/7_scan_chains.def || status=1; \
	$(MAKE) --no-print-directory low_power_check_cases || status=1; \
	$(MAKE) --no-print-directory low_power_reset_crossings || status=1; \
	$(MAKE) --no-print-directory low_power_equiv_synth || status=1; \
	$(MAKE) --no-print-directory low_power_bench_long || status=1; \
	$(MAKE) --no-print-directory low_power_gate_case || status=1; \
	$(MAKE) --no-print-directory low_power_bench_carry || status=1; \
	$(MAKE) --no-print-directory low_power_bench_carry_case || status=1; \
	$(MAKE) --no-print-directory low_power_views || status=1; \
	scripts/scan_shift.sh $(LOW_POWER_LAYOUT)/final.v $(LOW_POWER_LAYOUT)/scan_chains.tsv $(LOW_POWER_DIR)/netsim/scan || status=1; \
	scripts/four_state.sh $(LOW_POWER_LAYOUT)/final.v $(LOW_POWER_DIR)/netsim/four_state || status=1; \
	$(MAKE) --no-print-directory low_power_inventory || status=1; \
	$(MAKE) --no-print-directory low_power_inventory_cases || status=1; \
	signoff run $(LOW_POWER_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory low_power_power_table || status=1; \
	exit $$status

# Bench run of the sample counter's carries
# The locked bench never reads SAMPLES with its low byte near 0xFF, so a carry
# gate that opens a sample early passes it. eco/low_power_bench/tb.patch adds
# the run test=sample_carry to a copy of the 1.3 bench, beside the build's own
# patches, and the case shows that the run catches such a gate.
LOW_POWER_CARRY_DIR = $(LOW_POWER_DIR)/carry_bench
LOW_POWER_CARRY_PATCHES = $(LOW_POWER_PATCHES) eco/low_power_bench/tb.patch
LOW_POWER_CARRY_RUNS = test=sample_carry test=sample_carry,seed=2

$(LOW_POWER_CARRY_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LOW_POWER_CARRY_PATCHES) | cmp -s - $@ || echo $(LOW_POWER_CARRY_PATCHES) > $@

$(LOW_POWER_CARRY_DIR)/src/design.json: $(ECO_SOURCES) $(LOW_POWER_CARRY_PATCHES) $(LOW_POWER_CARRY_DIR)/patches.txt
	$(call patch_copy,$(LOW_POWER_CARRY_DIR)/src,$(LOW_POWER_CARRY_PATCHES))

.PHONY: low_power_bench_carry low_power_bench_carry_case

low_power_bench_carry: $(LOW_POWER_CARRY_DIR)/src/design.json
	@$(MAKE) --no-print-directory DESIGN_JSON=$(LOW_POWER_CARRY_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(LOW_POWER_CARRY_DIR)/bench LONG_RUNS="$(LOW_POWER_CARRY_RUNS)"

low_power_bench_carry_case: $(LOW_POWER_CARRY_DIR)/src/design.json
	@bash tests/cases/sample_carry_early.sh $(LOW_POWER_CARRY_DIR)/src $(LOW_POWER_CARRY_DIR)/case
