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
TWO_SRAM_EARLY_OUT = build/signoff_two_sram_early
TWO_SRAM_CI_OUT = build/signoff_two_sram_ci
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

.PHONY: two_sram_placed two_sram_ci_layout two_sram_layout two_sram_early two_sram_equiv two_sram_equiv_synth \
  two_sram_floorplan_check

two_sram_placed: two_sram_synth
	@$(TWO_SRAM_MAKE) layout_placed

two_sram_ci_layout: two_sram_synth
	@$(TWO_SRAM_MAKE) layout_ci

two_sram_layout: two_sram_synth
	@$(TWO_SRAM_MAKE) layout

two_sram_early: two_sram_synth
	@$(TWO_SRAM_MAKE) early CONFIG=$(TWO_SRAM_CONFIG) EARLY_OUT=$(TWO_SRAM_EARLY_OUT)

two_sram_equiv: two_sram_synth
	@$(TWO_SRAM_MAKE) equiv EQ_DIR=$(TWO_SRAM_DIR)/equiv/check

two_sram_equiv_synth: two_sram_synth
	@$(TWO_SRAM_MAKE) equiv_synth EQ_SYNTH_DIR=$(TWO_SRAM_DIR)/equiv/synth

# Feed points for the static IR check, from the final layout's straps
TWO_SRAM_POWER_SOURCES = signoff/power_sources_two_sram.toml

.PHONY: two_sram_power_sources two_sram_reset_crossings two_sram_views two_sram_picture two_sram_inventory \
  two_sram_inventory_cases two_sram_power two_sram_power_table two_sram-signoff-ci two_sram_bench_long \
  two_sram_check_cases two_sram_signoff two_sram two_sram_scan_shift two_sram_four_state

two_sram_power_sources: $(TWO_SRAM_LAYOUT)/final.def
	python3 scripts/power_sources.py $< $(TWO_SRAM_POWER_SOURCES)

$(TWO_SRAM_LAYOUT)/final.def:
	@$(MAKE) --no-print-directory two_sram_layout

# The merged memories take the place of the four in the allowed list
two_sram_reset_crossings: two_sram_synth
	@RESET_ALLOWED=scripts/reset_crossings_allowed_two_sram.tcl $(TWO_SRAM_MAKE) reset_crossings

two_sram_views: two_sram_synth
	@$(TWO_SRAM_MAKE) views

two_sram_picture: two_sram_synth
	@$(TWO_SRAM_MAKE) layout_final_picture

two_sram_inventory: two_sram_synth
	@$(TWO_SRAM_MAKE) layout_spare_inventory

two_sram_inventory_cases: two_sram_synth
	@$(TWO_SRAM_MAKE) layout_spare_cases

# Scan shift and four-state runs of the final netlist with the 1024x64 model
two_sram_scan_shift:
	@SRAM_MACRO=$(TWO_SRAM_MACRO) scripts/scan_shift.sh $(TWO_SRAM_LAYOUT)/final.v $(TWO_SRAM_LAYOUT)/scan_chains.tsv \
	  $(TWO_SRAM_DIR)/netsim/scan

two_sram_four_state:
	@SRAM_MACRO=$(TWO_SRAM_MACRO) scripts/four_state.sh $(TWO_SRAM_LAYOUT)/final.v $(TWO_SRAM_DIR)/netsim/four_state

# The derivative's layout, views and spare inventory
two_sram: two_sram_layout two_sram_views two_sram_inventory

# Sign-off checks of the derivative that CI runs on every landing
two_sram-signoff-ci: two_sram_source
	signoff run $(TWO_SRAM_CONFIG) --only $(CI_CHECKS) --out $(TWO_SRAM_CI_OUT)

# The long runs of the 1.1 register on the changed RTL
two_sram_bench_long: two_sram_source
	@$(MAKE) --no-print-directory DESIGN_JSON=$(TWO_SRAM_SRC)/design.json bench-long \
	  BENCH_DIR=$(TWO_SRAM_DIR)/bench LONG_RUNS="$(ECO_RUNS)"

# Power by instance on the derivative's layout, then the tables by group
# against the low-power build
two_sram_power: two_sram_source
	@echo "power: sign-off's power run on $(TWO_SRAM_LAYOUT)"
	@signoff run $(TWO_SRAM_CONFIG) --only power --out $(TWO_SRAM_LAYOUT)/power_run \
	  > $(TWO_SRAM_LAYOUT)/power_run.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|figures|SIGNOFF)' $(TWO_SRAM_LAYOUT)/power_run.log; \
	  [ $$status -eq 0 ] || exit 1
	@python3 scripts/power_table.py $(TWO_SRAM_LAYOUT)/final.v $(TWO_SRAM_LAYOUT)/power_run/power/instances.tsv \
	  $(TWO_SRAM_LAYOUT)/power_run/activity/activity.tcl $(TWO_SRAM_LAYOUT)/power_

TWO_SRAM_SIGNOFF_POWER = build/signoff/piave_sync_two_sram

two_sram_power_table:
	@test -f $(TWO_SRAM_SIGNOFF_POWER)/power/instances.tsv || \
	  { echo "power: $(TWO_SRAM_SIGNOFF_POWER)/power/instances.tsv not found; run sign-off of $(TWO_SRAM_CONFIG)"; exit 1; }
	@python3 scripts/power_table.py $(TWO_SRAM_LAYOUT)/final.v $(TWO_SRAM_SIGNOFF_POWER)/power/instances.tsv \
	  $(TWO_SRAM_SIGNOFF_POWER)/activity/activity.tcl $(TWO_SRAM_LAYOUT)/power_

# The derivative's own checks on bad inputs: an SRAM off the site grid and a
# netlist outside the outline's window, pins out of the released order, and a
# router script that stops on an error
TWO_SRAM_CASES = floorplan_two_sram floorplan_pin_order router_script_error

two_sram_check_cases: two_sram_synth | layout_tool
	@passed=0; failed=0; for case in $(TWO_SRAM_CASES); do \
	  echo "layout: case $$case"; \
	  if LAYOUT_DIR=$(TWO_SRAM_LAYOUT) LAYOUT_SETTINGS=$(TWO_SRAM_SETTINGS) SDC_FUNC=constraints/func.sdc \
	      SDC_SHIFT=constraints/shift.sdc PNR="$(PNR)" bash tests/cases/$$case.sh; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Bench run of the sample counter's carries, as for the low-power build, on
# the derivative's sources
TWO_SRAM_CARRY_DIR = $(TWO_SRAM_DIR)/carry_bench
TWO_SRAM_CARRY_PATCHES = $(TWO_SRAM_PATCHES) eco/low_power_bench/tb.patch

$(TWO_SRAM_CARRY_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TWO_SRAM_CARRY_PATCHES) | cmp -s - $@ || echo $(TWO_SRAM_CARRY_PATCHES) > $@

$(TWO_SRAM_CARRY_DIR)/src/design.json: $(ECO_SOURCES) $(TWO_SRAM_CARRY_PATCHES) $(TWO_SRAM_CARRY_DIR)/patches.txt
	$(call patch_copy,$(TWO_SRAM_CARRY_DIR)/src,$(TWO_SRAM_CARRY_PATCHES))

.PHONY: two_sram_bench_carry

two_sram_bench_carry: $(TWO_SRAM_CARRY_DIR)/src/design.json
	@$(MAKE) --no-print-directory DESIGN_JSON=$(TWO_SRAM_CARRY_DIR)/src/design.json bench-long \
	  BENCH_DIR=$(TWO_SRAM_CARRY_DIR)/bench LONG_RUNS="$(LOW_POWER_CARRY_RUNS)"

# Full sign-off of the derivative
# The RTL, netlist and layout are its own, so its proofs, bench runs,
# crossings, cases and every check of the layout run here with the command.
two_sram_signoff: two_sram_source
	@status=0; \
	$(MAKE) --no-print-directory two_sram_layout || status=1; \
	$(TWO_SRAM_MAKE) layout_check CHECK_DEF=$(TWO_SRAM_LAYOUT)/7_scan_chains.def || status=1; \
	$(MAKE) --no-print-directory two_sram_check_cases || status=1; \
	$(MAKE) --no-print-directory two_sram_reset_crossings || status=1; \
	$(MAKE) --no-print-directory two_sram_equiv_synth || status=1; \
	$(MAKE) --no-print-directory two_sram_delay_proof || status=1; \
	$(MAKE) --no-print-directory two_sram_delay_proof_case || status=1; \
	$(MAKE) --no-print-directory two_sram_bench_long || status=1; \
	$(MAKE) --no-print-directory two_sram_bench_carry || status=1; \
	$(MAKE) --no-print-directory two_sram_bench_pair || status=1; \
	$(MAKE) --no-print-directory two_sram_pair_cases || status=1; \
	$(MAKE) --no-print-directory two_sram_views || status=1; \
	$(MAKE) --no-print-directory two_sram_scan_shift || status=1; \
	$(MAKE) --no-print-directory two_sram_four_state || status=1; \
	$(MAKE) --no-print-directory two_sram_inventory || status=1; \
	$(MAKE) --no-print-directory two_sram_inventory_cases || status=1; \
	signoff run $(TWO_SRAM_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory two_sram_power_table || status=1; \
	exit $$status

# The other order of the two macros, for the record's comparison
# A copy of the settings with the macros' rows swapped is laid out through
# detailed placement in a folder of its own.
TWO_SRAM_ORDER_DIR = $(TWO_SRAM_DIR)/order_trial

.PHONY: two_sram_order_trial

two_sram_order_trial: two_sram_synth
	@mkdir -p $(TWO_SRAM_ORDER_DIR)
	@sed -e 's/^  u_seg_ram   east north$$/  u_seg_ram   east south/' -e 's/^  u_delay_ram east south$$/  u_delay_ram east north/' \
	  $(TWO_SRAM_SETTINGS) > $(TWO_SRAM_ORDER_DIR)/settings.tcl
	@test "$$(diff $(TWO_SRAM_SETTINGS) $(TWO_SRAM_ORDER_DIR)/settings.tcl | grep -c '^>')" = 2 || \
	  { echo "layout: the macro rows of $(TWO_SRAM_SETTINGS) were not found"; exit 1; }
	@$(TWO_SRAM_MAKE) layout_placed LAYOUT_DIR=$(TWO_SRAM_ORDER_DIR)/layout LAYOUT_SETTINGS=$(TWO_SRAM_ORDER_DIR)/settings.tcl
	@for layout in $(TWO_SRAM_LAYOUT) $(TWO_SRAM_ORDER_DIR)/layout; do \
	  echo "layout: $$layout, global placement $$(grep -h 'legalized HPWL' $$layout/6_global_place.log | tail -n 1)"; \
	  echo "layout: $$layout, detailed placement $$(grep -h '^Final HPWL' $$layout/8_detail_place.log | tail -n 1)"; \
	done
