# Piave-SYNC build

FIELD_PHASES ?= 2
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LAYOUT_DIR ?= build/layout
CONFIG := signoff/piave_sync.toml

# Functional ECO on the 1.0 layout
# rtl/, model/ and tb/ stay as released. The change is a set of patches in
# eco/NAME that make applies to a copy under build/eco/NAME/src, and the copy
# gets its own design file with every path pointing into it.
ECO ?= field_timeout
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES = design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.v) $(ECO_PATCHES)
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_SRC)/design.json
ECO_CONFIG = signoff/piave_sync_$(ECO).toml

# Spare cells on the 1.1 layout
SPARE_DIR = build/spare_cells

# Metal-only change on the 1.2 layout
# Its patches in eco/MECO apply on top of the 1.1 patches, to a copy of its own
# under build/eco/MECO/src, so that the 1.0 sources and the 1.1 patches stay as
# released.
MECO ?= timeout_status
MECO_DIR = build/eco/$(MECO)
MECO_SRC = $(MECO_DIR)/src
MECO_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/$(MECO)/*.patch))
MECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(MECO_SRC)/design.json
MECO_CONFIG = signoff/piave_sync_$(MECO).toml

# Compact derivative
# The metal-only change's copy of the sources (the 1.0 sources with the 1.1
# and 1.3 patches) and its synthesized netlist, laid out again by the same
# stages on a smaller outline, with the settings of flow/settings_compact.tcl.
COMPACT_DIR = build/compact
COMPACT_SETTINGS = flow/settings_compact.tcl
COMPACT_CONFIG = signoff/piave_sync_compact.toml
COMPACT_NETLIST = $(MECO_DIR)/synth/piave_sync.v
COMPACT_MAKE = $(MECO_MAKE) SYNTH_DIR=$(MECO_DIR)/synth LAYOUT_DIR=$(COMPACT_DIR)/layout \
  SYNTH_NETLIST=$(COMPACT_NETLIST) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) VIEWS_DIR=$(COMPACT_DIR)/views

# Fast grade
# The metal-only change's copy of the sources synthesized again for 120 MHz
# against the constraints in constraints/fast, and laid out by the same stages
# as a drop-in for release 1.3, with the settings of flow/settings_fast.tcl.
# Its own patches in eco/fast_grade apply on top of the 1.1 and 1.3 patches, to
# a copy under build/fast/src, for the bench runs at its sample rate.
FAST_DIR = build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_PATCHES = $(MECO_PATCHES) $(sort $(wildcard eco/fast_grade/*.patch))
FAST_SETTINGS = flow/settings_fast.tcl
FAST_CONFIG = signoff/piave_sync_fast.toml
FAST_SYNTH = $(FAST_DIR)/synth
FAST_NETLIST = $(FAST_SYNTH)/piave_sync.v
# The constraint files are named outright, because a make call that starts
# this one exports the 1.0 files and they would win over a folder default.
FAST_TIMING = SYNTH_DIR=$(FAST_SYNTH) SYNTH_SDC=constraints/fast/func.sdc CONSTRAINTS_DIR=constraints/fast \
  SDC_FUNC=constraints/fast/func.sdc SDC_SHIFT=constraints/fast/shift.sdc
FAST_MAKE = $(MECO_MAKE) $(FAST_TIMING) LAYOUT_DIR=$(FAST_DIR)/layout SYNTH_NETLIST=$(FAST_NETLIST) \
  LAYOUT_SETTINGS=$(FAST_SETTINGS) VIEWS_DIR=$(FAST_DIR)/views

.DEFAULT_GOAL := all

# Point at the kit and the flow platform before anything else
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2),)
$(error PDK_ROOT must name the folder that holds ihp-sg13g2, for example export PDK_ROOT=/opt/pdk)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2),)
$(error FLOW_HOME must name the flow folder that holds platforms/ihp-sg13g2, for example export FLOW_HOME=/opt/orfs/flow)
endif

include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include flow/stages.mk
include flow/abstract.mk
include tests/rate/rate.mk

.PHONY: all synth synth-sizes layout equiv equiv_synth early reset_crossings signoff signoff-ci ci \
  eco_signoff eco-signoff-ci spare_signoff spare-signoff-ci spare_leakage meco_signoff meco-signoff-ci

all: synth layout views eco spares meco compact fast low_power two_sram corrections

# Synthesis
synth: $(SYNTH_DIR)/piave_sync.v

synth-sizes: $(SYNTH_DIR)/phases1/piave_sync.v $(SYNTH_DIR)/phases2/piave_sync.v

# Layout to the final views, with the placed design's report and picture
layout: layout_placed layout_routed

# Reset-domain crossings of the synthesized netlist, then the check's bad case
reset_crossings: $(SYNTH_DIR)/piave_sync.v | layout_tool
	@echo "reset crossings: $(SYNTH_DIR)/piave_sync.v"
	@RESET_NETLIST=$(SYNTH_DIR)/piave_sync.v $(PNR) scripts/reset_crossings.tcl > $(SYNTH_DIR)/reset_crossings.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|crossing .*NOT ALLOWED|[0-9]+ passed)' $(SYNTH_DIR)/reset_crossings.log; \
	  grep -qE '^[0-9]+ passed' $(SYNTH_DIR)/reset_crossings.log || { echo "reset crossings: stopped early, see $(SYNTH_DIR)/reset_crossings.log"; status=1; }; \
	  PNR="$(PNR)" SYNTH_DIR=$(SYNTH_DIR) bash tests/cases/reset_crossings_bad.sh > $(SYNTH_DIR)/reset_crossings_bad_case.log 2>&1 || status=1; \
	  tail -n 1 $(SYNTH_DIR)/reset_crossings_bad_case.log; \
	  exit $$status

# Equivalence of the netlist after global placement and scan stitching
EQ_NETLIST ?= $(LAYOUT_DIR)/7_scan_chains.v

$(LAYOUT_DIR)/7_scan_chains.v: $(LAYOUT_DIR)/7_scan_chains.odb
	@test -f $@

equiv: $(EQ_NETLIST) $(SYNTH_DIR)/piave_sync.v
	$(call prove_netlist,$(EQ_NETLIST))

# Equivalence of the synthesized netlist, which with sign-off's equiv check of
# the final netlist against it completes the proof from RTL to layout
EQ_SYNTH_DIR ?= build/eqcheck/synth

equiv_synth: $(SYNTH_DIR)/piave_sync.v
	@$(MAKE) --no-print-directory equiv EQ_NETLIST=$(SYNTH_DIR)/piave_sync.v EQ_DIR=$(EQ_SYNTH_DIR)

# Constraints and taps on the placed design
EARLY_DEF ?= $(LAYOUT_DIR)/7_scan_chains.def

EARLY_OUT ?= build/signoff_early

early: $(EARLY_DEF)
	signoff run $(CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT)

# Full sign-off of release 1.0, of the ECO on its layout, of the spare cells
# on the ECO's layout, of the metal-only change on the spares' layout and of
# the compact derivative, the fast grade, the low-power build, the
# two-SRAM derivative and release 5.1
# Each level gets the reset crossing check, the proof of its synthesized
# netlist, the field-lock timeout run, the hand-off views and their checks,
# the measurements, the scan shift and four-state runs of the final netlist,
# and the sign-off command with its own configuration. 1.0 and 5.1 also get
# the field parity run and its case. Every check runs even
# after one fails, and the target fails at the end. SIGNOFF_OPTIONS passes
# options such as -j 5 --record to the command. The two derivatives, the
# fast grade, the low-power build and release 5.1 share no layout with the
# 1.x releases, so they run beside them, with their output kept in
# build/compact_signoff.log, build/fast_signoff.log,
# build/low_power_signoff.log, build/two_sram_signoff.log and
# build/corrections_signoff.log and shown at the end. The 1.3, 4.0, 5.0 and
# 5.1 copies of the sources, which several of them read, are made once before
# them, so that no two write one at the same time.
SIGNOFF_OPTIONS ?=

signoff: layout
	@status=0; mkdir -p build; \
	echo "signoff: the compact derivative, the fast grade, the low-power build, the two-SRAM derivative and release 5.1 run beside the 1.x releases, see build/compact_signoff.log, build/fast_signoff.log, build/low_power_signoff.log, build/two_sram_signoff.log and build/corrections_signoff.log"; \
	$(MAKE) --no-print-directory meco_source low_power_source two_sram_source corrections_source corrections_before_source || status=1; \
	$(MAKE) --no-print-directory compact_signoff > build/compact_signoff.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory fast_signoff > build/fast_signoff.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory low_power_signoff > build/low_power_signoff.log 2>&1 & low_power=$$!; \
	$(MAKE) --no-print-directory two_sram_signoff > build/two_sram_signoff.log 2>&1 & two_sram=$$!; \
	$(MAKE) --no-print-directory corrections_signoff > build/corrections_signoff.log 2>&1 & corrections=$$!; \
	$(MAKE) --no-print-directory reset_crossings || status=1; \
	$(MAKE) --no-print-directory equiv_synth || status=1; \
	$(MAKE) --no-print-directory bench-long || status=1; \
	$(MAKE) --no-print-directory bench_field_parity || status=1; \
	$(MAKE) --no-print-directory field_parity_case || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	scripts/scan_shift.sh $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.tsv || status=1; \
	scripts/four_state.sh $(LAYOUT_DIR)/final.v || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory eco_signoff || status=1; \
	$(MAKE) --no-print-directory spare_signoff || status=1; \
	$(MAKE) --no-print-directory meco_signoff || status=1; \
	wait $$compact || status=1; \
	wait $$fast || status=1; \
	wait $$low_power || status=1; \
	wait $$two_sram || status=1; \
	wait $$corrections || status=1; \
	echo "signoff: the compact derivative"; cat build/compact_signoff.log; \
	echo "signoff: the fast grade"; cat build/fast_signoff.log; \
	echo "signoff: the low-power build"; cat build/low_power_signoff.log; \
	echo "signoff: the two-SRAM derivative"; cat build/two_sram_signoff.log; \
	echo "signoff: release 5.1"; cat build/corrections_signoff.log; \
	$(MAKE) --no-print-directory fast_abstract_compare || status=1; \
	$(MAKE) --no-print-directory low_power_abstract_compare || status=1; \
	$(MAKE) --no-print-directory corrections_abstract_compare || status=1; \
	exit $$status

eco_signoff: eco_source
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco_reset_crossings || status=1; \
	$(MAKE) --no-print-directory eco_equiv_synth || status=1; \
	$(MAKE) --no-print-directory eco_bench_long || status=1; \
	$(MAKE) --no-print-directory eco_paths || status=1; \
	$(MAKE) --no-print-directory eco_cases || status=1; \
	$(MAKE) --no-print-directory eco_views_compare || status=1; \
	$(MAKE) --no-print-directory eco_scan_shift || status=1; \
	$(MAKE) --no-print-directory eco_four_state || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status

# The spare cells keep the function, RTL and bench of the ECO, whose proof,
# bench and crossing checks above stand for them too
spare_signoff: eco_source
	@status=0; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory spare_views_compare || status=1; \
	$(MAKE) --no-print-directory spare_scan_shift || status=1; \
	$(MAKE) --no-print-directory spare_four_state || status=1; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory spare_leakage || status=1; \
	exit $$status

# The metal-only change has RTL, a bench and a netlist of its own, so it gets
# the proof, bench and crossing checks as well as the layout's
meco_signoff: meco_source
	@status=0; \
	$(MAKE) --no-print-directory meco || status=1; \
	$(MAKE) --no-print-directory meco_reset_crossings || status=1; \
	$(MAKE) --no-print-directory meco_equiv_synth || status=1; \
	$(MAKE) --no-print-directory meco_bench_long || status=1; \
	$(MAKE) --no-print-directory meco_paths || status=1; \
	$(MAKE) --no-print-directory meco_views_compare || status=1; \
	$(MAKE) --no-print-directory meco_scan_shift || status=1; \
	$(MAKE) --no-print-directory meco_four_state || status=1; \
	signoff run $(MECO_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status

# Leakage of the spare cells in sign-off's power report
SPARE_POWER = build/signoff/piave_sync_spare_cells/power/instances.tsv

spare_leakage:
	@test -f $(SPARE_POWER) || { echo "spares: $(SPARE_POWER) not found; run sign-off of $(SPARE_CONFIG)"; exit 1; }
	@awk -F '\t' 'NR > 1 { total += $$5; if ($$1 ~ /^spare_/) { spare += $$5; count++ } } \
	  END { if (count == 0) { print "spares: no spare cell in the power report"; exit 1 } \
	  printf "spares: %d cells leak %.3f uW of %.3f uW in all (%.2f%%)\n", count, spare * 1e6, total * 1e6, 100 * spare / total }' $(SPARE_POWER)

# Sign-off checks that CI runs on every landing
CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out build/signoff_ci

# The same checks of the ECO's configuration on the patched copy
eco-signoff-ci: eco_source
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS) --out build/signoff_eco_ci

# The spare cells' configuration names the same sources, so its coverage and
# mutants are the ECO's
spare-signoff-ci: eco_source
	signoff run $(SPARE_CONFIG) --only lock,design,bench --out build/signoff_spare_ci

# The metal-only change's copy, with its own bench, coverage and mutants
meco-signoff-ci: meco_source
	signoff run $(MECO_CONFIG) --only $(CI_CHECKS) --out build/signoff_meco_ci

# CI runs seven lanes side by side, two for the 1.x releases (the sign-off
# command's quick checks, and the layout with its checks) and one for each
# later build. Within a lane each step runs once, in order, and a step whose
# input step failed is counted as failed without running, so one fault does
# not start the layout twice. The copies of the sources and the 1.3 netlist
# that several lanes read are made first, so that no two lanes write them.
CI_SHARED := eco_source meco_source meco_synth fast_source low_power_source two_sram_source corrections_source corrections_before_source
CI_LANE_RELEASES := signoff-ci: eco-signoff-ci: spare-signoff-ci: meco-signoff-ci: bench_field_parity: field_parity_case:
CI_LANE_RELEASE_LAYOUT := unit: synth: reset_crossings:synth layout_scan_chains:synth equiv:layout_scan_chains \
  early:layout_scan_chains layout_check:layout_scan_chains layout_check_test:layout_scan_chains
CI_LANE_COMPACT := compact-signoff-ci: compact_ci_layout: compact_check_cases:compact_ci_layout \
  compact_early:compact_ci_layout compact_equiv:compact_ci_layout
CI_LANE_FAST := fast-signoff-ci: fast_bench_rate: fast_synth: fast_synth_area:fast_synth fast_ci_layout:fast_synth \
  fast_early:fast_ci_layout fast_equiv:fast_ci_layout
CI_LANE_LOW_POWER := low_power-signoff-ci: low_power_gate_case: low_power_bench_carry: low_power_synth: low_power_synth_area:low_power_synth \
  low_power_ci_layout:low_power_synth low_power_early:low_power_ci_layout low_power_equiv:low_power_ci_layout
CI_LANE_TWO_SRAM := two_sram-signoff-ci: two_sram_bench_pair: two_sram_delay_proof: two_sram_synth: two_sram_ci_layout:two_sram_synth \
  two_sram_check_cases:two_sram_ci_layout two_sram_early:two_sram_ci_layout two_sram_equiv:two_sram_ci_layout
CI_LANE_CORRECTIONS := corrections-signoff-ci: corrections_bench_before: corrections_bench_timing: corrections_bench_timing_before: \
  corrections_bench_read: corrections_bench_read_before: corrections_bench_pair: corrections_bench_field_parity: \
  corrections_field_parity_case: corrections_synth: \
  corrections_ci_layout:corrections_synth corrections_check_cases:corrections_ci_layout \
  corrections_early:corrections_ci_layout corrections_equiv:corrections_ci_layout
CI_LANES := releases release_layout compact fast low_power two_sram corrections
CI_DIR := build/ci

.PHONY: ci ci_lane

# Run the steps of one lane, CI_LANE, and end with its count
ci_lane:
	@passed=0; failed=0; failed_steps=" "; start=$$(date +%s); \
	for entry in $(CI_LANE_$(shell echo $(CI_LANE) | tr a-z A-Z)); do \
	  step=$${entry%%:*}; needs=$${entry#*:}; \
	  if [ -n "$$needs" ] && [ "$${failed_steps#* $$needs }" != "$$failed_steps" ]; then \
	    echo "ci: $$step FAIL, not run because $$needs failed"; \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps$$step "; continue; \
	  fi; \
	  echo "ci: $$step"; step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step PASS in $$(( $$(date +%s) - step_start )) s"; \
	  else \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps$$step "; \
	    echo "ci: $$step FAIL in $$(( $$(date +%s) - step_start )) s"; \
	  fi; \
	done; \
	echo "ci: lane $(CI_LANE), $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

ci:
	@start=$$(date +%s); status=0; mkdir -p $(CI_DIR); \
	echo "ci: shared sources and the 1.3 netlist"; \
	$(MAKE) --no-print-directory $(CI_SHARED) || status=1; \
	pids=""; for lane in $(CI_LANES); do \
	  echo "ci: lane $$lane, log in $(CI_DIR)/$$lane.log"; \
	  $(MAKE) --no-print-directory ci_lane CI_LANE=$$lane > $(CI_DIR)/$$lane.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for lane in $(CI_LANES); do echo "ci: ---- lane $$lane"; cat $(CI_DIR)/$$lane.log; done; \
	passed=0; failed=0; for lane in $(CI_LANES); do \
	  passed=$$((passed + $$(grep -c '^ci: .* PASS in' $(CI_DIR)/$$lane.log))); \
	  failed=$$((failed + $$(grep -c '^ci: .* FAIL' $(CI_DIR)/$$lane.log))); \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# Patched copy of the sources, its synthesis, bench and proof
# These rules belong to the top make alone: the make calls that they start
# read the copy's design file and build into the ECO's folders.
ifeq ($(DESIGN_JSON),design.json)
.PHONY: eco_source eco_synth eco_bench eco_bench_long eco_reset_crossings eco_equiv_synth \
  meco_source meco_synth meco_bench meco_bench_long meco_reset_crossings meco_equiv_synth

# Copy the sources into $(1) and apply the patches $(2) in order, then point
# the copy's design file into it
define patch_copy
	@echo "eco: patches into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl model tb design.json $(1)/
	@for patch in $(2); do \
	  echo "eco: apply $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(1) < $$patch || { echo "eco: $$patch does not apply"; rm -f $(1)/design.json; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(1)/design.json $(1)
endef

# Rebuild a copy when its list of patches changes
$(ECO_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_PATCHES) | cmp -s - $@ || echo $(ECO_PATCHES) > $@

$(ECO_SRC)/design.json: $(ECO_SOURCES) $(ECO_DIR)/patches.txt
	$(call patch_copy,$(ECO_SRC),$(ECO_PATCHES))

$(MECO_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(MECO_PATCHES) | cmp -s - $@ || echo $(MECO_PATCHES) > $@

$(MECO_SRC)/design.json: $(ECO_SOURCES) $(MECO_PATCHES) $(MECO_DIR)/patches.txt
	$(call patch_copy,$(MECO_SRC),$(MECO_PATCHES))

eco_source: $(ECO_SRC)/design.json

eco_synth: $(ECO_SRC)/design.json
	@$(ECO_MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth

$(ECO_DIR)/synth/piave_sync.v: $(ECO_SRC)/design.json tools/synth.tcl constraints/func.sdc
	@$(ECO_MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth

eco_bench: $(ECO_SRC)/design.json
	@$(ECO_MAKE) bench BENCH_DIR=$(ECO_DIR)/bench

# Long runs of the patched bench
# FIELD_TIMEOUT at 0 past 520 wraps and then 511, and at its reset value of
# 314 wraps, would take the twelve sign-off runs past their time budget, so
# they run here. The run test=timeout holds the register's other cases.
ECO_RUNS = test=timeout_off test=field_timeout

eco_bench_long: $(ECO_SRC)/design.json
	@$(ECO_MAKE) bench-long BENCH_DIR=$(ECO_DIR)/bench LONG_RUNS="$(ECO_RUNS)"

eco_reset_crossings: eco_synth
	@$(ECO_MAKE) reset_crossings SYNTH_DIR=$(ECO_DIR)/synth

eco_equiv_synth: eco_synth
	@$(ECO_MAKE) equiv_synth SYNTH_DIR=$(ECO_DIR)/synth EQ_SYNTH_DIR=$(ECO_DIR)/eqcheck/synth

# The same for the metal-only change's copy
$(FAST_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FAST_PATCHES) | cmp -s - $@ || echo $(FAST_PATCHES) > $@

$(FAST_SRC)/design.json: $(ECO_SOURCES) $(FAST_PATCHES) $(FAST_DIR)/patches.txt
	$(call patch_copy,$(FAST_SRC),$(FAST_PATCHES))

meco_source: $(MECO_SRC)/design.json

meco_synth: $(MECO_SRC)/design.json
	@$(MECO_MAKE) synth SYNTH_DIR=$(MECO_DIR)/synth

$(MECO_DIR)/synth/piave_sync.v: $(MECO_SRC)/design.json tools/synth.tcl constraints/func.sdc
	@$(MECO_MAKE) synth SYNTH_DIR=$(MECO_DIR)/synth

meco_bench: $(MECO_SRC)/design.json
	@$(MECO_MAKE) bench BENCH_DIR=$(MECO_DIR)/bench

meco_bench_long: $(MECO_SRC)/design.json
	@$(MECO_MAKE) bench-long BENCH_DIR=$(MECO_DIR)/bench LONG_RUNS="$(ECO_RUNS)"

meco_reset_crossings: meco_synth
	@$(MECO_MAKE) reset_crossings SYNTH_DIR=$(MECO_DIR)/synth

meco_equiv_synth: meco_synth
	@$(MECO_MAKE) equiv_synth SYNTH_DIR=$(MECO_DIR)/synth EQ_SYNTH_DIR=$(MECO_DIR)/eqcheck/synth

# Compact derivative: unit areas of its netlist and region shares, layout
# through placement, and the whole layout
.PHONY: compact compact_units compact_placed compact_ci_layout compact_layout compact_early compact_equiv compact_check_cases compact_picture compact_views \
  compact-signoff-ci compact_signoff

compact_units: meco_synth | layout_tool
	@mkdir -p $(COMPACT_DIR)
	@UNIT_NETLIST=$(COMPACT_NETLIST) UNIT_REGIONS=1 LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	  $(PNR) scripts/unit_areas.tcl > $(COMPACT_DIR)/unit_areas.log 2>&1; status=$$?; \
	  grep -E '^(unit|region|ERROR)' $(COMPACT_DIR)/unit_areas.log; exit $$status

compact_placed: meco_synth
	@$(COMPACT_MAKE) layout_placed

compact_ci_layout: meco_synth
	@$(COMPACT_MAKE) layout_ci

compact_layout: meco_synth
	@$(COMPACT_MAKE) layout

# The derivative's layout, views and spare inventory
compact: compact_layout compact_views compact_inventory

# Early sign-off of the placed derivative and the proof of its placed netlist
compact_early: meco_synth
	@$(COMPACT_MAKE) early CONFIG=$(COMPACT_CONFIG) EARLY_OUT=build/signoff_compact_early

compact_equiv: meco_synth
	@$(COMPACT_MAKE) equiv EQ_DIR=$(COMPACT_DIR)/eqcheck/check

# Hand-off views of the derivative and their checks
compact_views: meco_synth
	@$(COMPACT_MAKE) views

# Picture of the derivative's final layout
compact_picture: meco_synth
	@$(COMPACT_MAKE) layout_final_picture

# The derivative's floorplan checks on bad inputs
compact_check_cases: | layout_tool
	@LAYOUT_DIR=$(COMPACT_DIR)/layout LAYOUT_SETTINGS=$(COMPACT_SETTINGS) bash tests/cases/floorplan_compact.sh

# Sign-off checks of the derivative that CI runs on every landing
compact-signoff-ci: meco_source
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff_compact_ci

# Full sign-off of the derivative
# The RTL, bench and synthesized netlist are those of 1.3, whose bench runs
# and proof meco_signoff gives; the crossing check and the proof of the
# synthesized netlist run again here, on the same netlist, beside every
# check of the new layout.
compact_signoff: meco_source
	@status=0; \
	$(MAKE) --no-print-directory compact_layout || status=1; \
	$(COMPACT_MAKE) layout_check CHECK_DEF=$(COMPACT_DIR)/layout/7_scan_chains.def || status=1; \
	$(MAKE) --no-print-directory compact_check_cases || status=1; \
	$(MAKE) --no-print-directory meco_reset_crossings || status=1; \
	$(MAKE) --no-print-directory meco_equiv_synth || status=1; \
	$(MAKE) --no-print-directory compact_views || status=1; \
	scripts/scan_shift.sh $(COMPACT_DIR)/layout/final.v $(COMPACT_DIR)/layout/scan_chains.tsv $(COMPACT_DIR)/netsim/scan || status=1; \
	scripts/four_state.sh $(COMPACT_DIR)/layout/final.v $(COMPACT_DIR)/netsim/four_state || status=1; \
	$(MAKE) --no-print-directory compact_inventory || status=1; \
	$(MAKE) --no-print-directory compact_inventory_cases || status=1; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status
# Fast grade: its copy of the sources and its synthesis for 120 MHz
.PHONY: fast_source fast_synth fast_synth_area

fast_source: $(FAST_SRC)/design.json

$(FAST_NETLIST): $(MECO_SRC)/design.json tools/synth.tcl constraints/fast/func.sdc
	@$(MECO_MAKE) synth $(FAST_TIMING)

fast_synth: $(FAST_NETLIST)

# Standard-cell area that the fixed core admits at 54% starting utilization
# beside the SRAMs (1,807,273 x 0.54 - 560,731 um2), checked on the netlist
# and on a limit under its area
FAST_CELL_AREA = 415196

fast_synth_area: fast_synth
	@python3 scripts/synth_area.py $(FAST_SYNTH)/cells.txt $(FAST_CELL_AREA)
	@echo "synthesis area: case with a limit of 1,000 um2"
	@! python3 scripts/synth_area.py $(FAST_SYNTH)/cells.txt 1000 > /dev/null || \
	  { echo "FAIL: the area check passed a netlist over its limit"; exit 1; }
	@echo "PASS: the area check rejects a netlist over its limit"

# Pin list of release 1.3, which the grade's pin stage reads
# The committed list is regenerated from the 1.3 final DEF with this target.
fast_pin_list: $(MECO_DIR)/layout/final.def
	python3 scripts/pin_list.py $< flow/pins_release_1_3.tsv

# Pin list of release 5.0, which the pin stage of release 5.1 reads
# The committed list is regenerated from the 5.0 final DEF with this target.
.PHONY: corrections_pin_list

corrections_pin_list: build/two_sram/layout/final.def
	python3 scripts/pin_list.py $< flow/pins_release_5_0.tsv

# Fast grade: layout through placement, the whole layout, early sign-off and
# proofs
.PHONY: fast fast_check_cases fast_pin_list fast_placed fast_ci_layout fast_layout fast_early fast_equiv fast_equiv_synth \
  fast_reset_crossings fast_views fast_picture fast_inventory fast_inventory_cases fast-signoff-ci fast_signoff

fast_placed: fast_synth
	@$(FAST_MAKE) layout_placed

fast_ci_layout: fast_synth
	@$(FAST_MAKE) layout_ci

fast_layout: fast_synth
	@$(FAST_MAKE) layout

fast_early: fast_synth
	@$(FAST_MAKE) early CONFIG=$(FAST_CONFIG) EARLY_OUT=build/signoff_fast_early

fast_equiv: fast_synth
	@$(FAST_MAKE) equiv EQ_DIR=$(FAST_DIR)/eqcheck/check

fast_equiv_synth: fast_synth
	@$(FAST_MAKE) equiv_synth EQ_SYNTH_DIR=$(FAST_DIR)/eqcheck/synth

fast_reset_crossings: fast_synth
	@$(FAST_MAKE) reset_crossings

fast_views: fast_synth
	@$(FAST_MAKE) views

# Picture of the grade's final layout
fast_picture: fast_synth
	@$(FAST_MAKE) layout_final_picture

fast_inventory: fast_synth
	@$(FAST_MAKE) layout_spare_inventory

fast_inventory_cases: fast_synth
	@$(FAST_MAKE) layout_spare_cases

# The grade's layout, views and spare inventory
fast: fast_layout fast_views fast_inventory

# The grade's own checks on bad inputs: a pin moved off the 1.3 list, an
# SRAM clock without its advance, and a router script that stops on an error
FAST_CASES = floorplan_moved_pin clock_arrivals_sram_late router_script_error

fast_check_cases: fast_synth | layout_tool
	@passed=0; failed=0; for case in $(FAST_CASES); do \
	  echo "layout: case $$case"; \
	  if LAYOUT_DIR=$(FAST_DIR)/layout LAYOUT_SETTINGS=$(FAST_SETTINGS) SDC_FUNC=constraints/fast/func.sdc \
	      SDC_SHIFT=constraints/fast/shift.sdc PNR="$(PNR)" bash tests/cases/$$case.sh; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Sign-off checks of the grade that CI runs on every landing
fast-signoff-ci: meco_source
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff_fast_ci

# Full sign-off of the grade
# The RTL and bench are those of 1.3, whose proof of the RTL meco_signoff
# gives. The netlist is the grade's own, so its crossings and its proof run
# here, with the layout's checks, the bench runs at 60 Msps on the RTL and on
# the final netlist, and the command. The abstract is compared with 1.3's
# once the 1.3 views exist, at the end of make signoff.
fast_signoff: meco_source
	@status=0; \
	$(MAKE) --no-print-directory fast_synth_area || status=1; \
	$(MAKE) --no-print-directory fast_layout || status=1; \
	$(FAST_MAKE) layout_check CHECK_DEF=$(FAST_DIR)/layout/7_scan_chains.def || status=1; \
	$(MAKE) --no-print-directory fast_check_cases || status=1; \
	$(MAKE) --no-print-directory fast_reset_crossings || status=1; \
	$(MAKE) --no-print-directory fast_equiv_synth || status=1; \
	$(MAKE) --no-print-directory fast_views || status=1; \
	scripts/scan_shift.sh $(FAST_DIR)/layout/final.v $(FAST_DIR)/layout/scan_chains.tsv $(FAST_DIR)/netsim/scan || status=1; \
	scripts/four_state.sh $(FAST_DIR)/layout/final.v $(FAST_DIR)/netsim/four_state || status=1; \
	$(MAKE) --no-print-directory fast_inventory || status=1; \
	$(MAKE) --no-print-directory fast_inventory_cases || status=1; \
	$(MAKE) --no-print-directory fast_bench_rate || status=1; \
	$(MAKE) --no-print-directory fast_bench_rate_case || status=1; \
	$(MAKE) --no-print-directory fast_bench_rate_netlist || status=1; \
	signoff run $(FAST_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status

include flow/low_power.mk
include flow/two_sram.mk
include flow/two_sram_bench.mk
include flow/two_sram_proof.mk
include flow/corrections.mk
include flow/field_parity.mk
endif
