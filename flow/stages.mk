# Layout stages

LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/piave_sync.v
# A grade with a clock of its own keeps its constraints in a folder of its own
CONSTRAINTS_DIR ?= constraints
SDC_FUNC ?= $(CONSTRAINTS_DIR)/func.sdc
SDC_SHIFT ?= $(CONSTRAINTS_DIR)/shift.sdc
OPENROAD ?= openroad
export LAYOUT_DIR SYNTH_NETLIST SDC_FUNC SDC_SHIFT

# A derivative names its own settings file, which the stages read last
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
LAYOUT_COMMON = flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(LAYOUT_SETTINGS)
CHECK_DEF ?= $(LAYOUT_DIR)/7_scan_chains.def

# Run one stage script, keep its log and show its checks
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/$(2).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(2).log"; exit 1; }
	@grep -E '^(check:|cells |core |chain |clk pin|saved|worst|tns)' $(LAYOUT_DIR)/$(2).log || true
endef

.PHONY: layout_tool layout_floorplan layout_macros layout_pins layout_scan_swap layout_power_grid \
  layout_global_place layout_scan_chains layout_detail_place layout_ci layout_placed \
  layout_report layout_check layout_check_test layout_picture

layout_tool:
	@test -n "$(PNR)" || { echo "ERROR: PNR is not set; tools/tools.mk names the router"; exit 1; }

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(SYNTH_NETLIST) $(LAYOUT_COMMON) | layout_tool
	$(call layout_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_macros.odb: flow/macros.tcl $(LAYOUT_DIR)/1_floorplan.odb | layout_tool
	$(call layout_stage,macros,2_macros)

$(LAYOUT_DIR)/3_pins.odb: flow/pins.tcl $(LAYOUT_DIR)/2_macros.odb | layout_tool
	$(call layout_stage,pins,3_pins)

$(LAYOUT_DIR)/4_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/3_pins.odb | layout_tool
	$(call layout_stage,scan_swap,4_scan_swap)

$(LAYOUT_DIR)/5_power_grid.odb: flow/power_grid.tcl $(LAYOUT_DIR)/4_scan_swap.odb | layout_tool
	$(call layout_stage,power_grid,5_power_grid)

$(LAYOUT_DIR)/6_global_place.odb: flow/global_place.tcl flow/regions.tcl $(LAYOUT_DIR)/5_power_grid.odb | layout_tool
	$(call layout_stage,global_place,6_global_place)

$(LAYOUT_DIR)/7_scan_chains.odb: flow/scan_chains.tcl $(LAYOUT_DIR)/6_global_place.odb | layout_tool
	$(call layout_stage,scan_chains,7_scan_chains)

$(LAYOUT_DIR)/8_detail_place.odb: flow/detail_place.tcl $(LAYOUT_DIR)/7_scan_chains.odb | layout_tool
	$(call layout_stage,detail_place,8_detail_place)

# Spare cells designed in
# Where the settings set spare_design, the spares are placed on the detailed
# placement and the clone stage opens the result.
SPARE_DESIGN := $(shell awk '$$1 == "set" && $$2 == "spare_design" { value = $$3 } END { print value + 0 }' \
  flow/settings.tcl $(LAYOUT_SETTINGS))
CLONE_START = $(if $(filter 1,$(SPARE_DESIGN)),8_spare_cells,8_detail_place)

$(LAYOUT_DIR)/8_spare_cells.odb: flow/spare_design.tcl flow/spare_set.tcl flow/regions.tcl $(LAYOUT_DIR)/8_detail_place.odb | layout_tool
	$(call layout_stage,spare_design,8_spare_cells)
	@grep -E '^(region|spares|ties|moved|distance)' $(LAYOUT_DIR)/8_spare_cells.log

# Each stage writes its DEF beside its database
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

layout_floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout_macros: $(LAYOUT_DIR)/2_macros.odb
layout_pins: $(LAYOUT_DIR)/3_pins.odb
layout_scan_swap: $(LAYOUT_DIR)/4_scan_swap.odb
layout_power_grid: $(LAYOUT_DIR)/5_power_grid.odb
layout_global_place: $(LAYOUT_DIR)/6_global_place.odb
layout_scan_chains: $(LAYOUT_DIR)/7_scan_chains.odb
layout_detail_place: $(LAYOUT_DIR)/8_detail_place.odb

# What CI runs: global placement, the chains stitched on it, and the floorplan check
layout_ci: layout_scan_chains layout_check

# Everything up to the placed design, its report and its picture
layout_placed: layout_detail_place layout_report layout_check layout_picture

layout_report: $(LAYOUT_DIR)/8_detail_place.odb | layout_tool
	@echo "layout: timing report"
	@$(PNR) flow/report_timing.tcl > $(LAYOUT_DIR)/report_timing.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|S[1-5] |stage |u_.* read|ERROR|[0-9]+ passed)' $(LAYOUT_DIR)/report_timing.log; exit $$status

layout_check: $(CHECK_DEF) | layout_tool
	@echo "layout: floorplan check on $(CHECK_DEF)"
	@LAYOUT_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|[0-9]+ passed)' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# The check must fail on a flipped SRAM and on a moved outline
CHECK_CASES = floorplan_flipped_sram floorplan_moved_outline

layout_check_test: $(LAYOUT_DIR)/7_scan_chains.odb | layout_tool
	@passed=0; failed=0; for case in $(CHECK_CASES); do \
	  echo "layout: case $$case"; \
	  if PNR="$(PNR)" bash tests/cases/$$case.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

layout_picture: $(LAYOUT_DIR)/8_detail_place.odb
	@echo "layout: picture"
	@LAYOUT_DEF=$(LAYOUT_DIR)/8_detail_place.def PICTURE=$(LAYOUT_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/layout_picture.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/layout_picture.log; exit 1; }
	@echo "layout: wrote $(LAYOUT_DIR)/layout.png"

# Stages from the clone to the final views
KLAYOUT ?= klayout
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The same LEF views as flow/settings.tcl gives the layout
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MACRO).gds
BACK_END = flow/back_end.tcl $(LAYOUT_COMMON)
export ROUTER_CTS_OPTIONS

# Run one stage from the clock tree on, and show its figures
define late_stage
	$(call layout_stage,$(1),$(2))
	@grep -E '^(slow|typ|fast) |^(router|antenna) violations|^(root|clk tree|cfg_clk tree|final views|change on)|copies made|^Design area' \
	  $(LAYOUT_DIR)/$(2).log || true
endef

.PHONY: layout_clone layout_clock_tree layout_clock_check layout_global_route layout_detail_route \
  layout_antennas layout_fill layout_final layout_gds layout_routed layout_eco layout_measure \
  layout_measure_test layout_final_picture

$(LAYOUT_DIR)/9_clone.odb: flow/clone.tcl $(LAYOUT_DIR)/$(CLONE_START).odb | layout_tool
	$(call late_stage,clone,9_clone)

$(LAYOUT_DIR)/10_clock_tree.odb: flow/clock_tree.tcl $(BACK_END) $(LAYOUT_DIR)/9_clone.odb | layout_tool
	$(call late_stage,clock_tree,10_clock_tree)

# The tree is measured before routing, and routing waits for it to pass
$(LAYOUT_DIR)/10_clock_tree_arrivals.log: scripts/clock_arrivals.tcl $(LAYOUT_DIR)/10_clock_tree.odb | layout_tool
	@echo "layout: clock arrivals on the placed tree"
	@LAYOUT_DB=$(LAYOUT_DIR)/10_clock_tree.odb $(PNR) scripts/clock_arrivals.tcl > $@.part 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|corner|slow|typ|fast|[0-9]+ passed)' $@.part; \
	  if [ $$status -eq 0 ]; then mv $@.part $@; else echo "layout: see $@.part"; exit 1; fi

$(LAYOUT_DIR)/11_global_route.odb: flow/global_route.tcl $(BACK_END) $(LAYOUT_DIR)/10_clock_tree.odb \
    $(LAYOUT_DIR)/10_clock_tree_arrivals.log | layout_tool
	$(call late_stage,global_route,11_global_route)

$(LAYOUT_DIR)/12_detail_route.odb: flow/detail_route.tcl $(BACK_END) $(LAYOUT_DIR)/11_global_route.odb | layout_tool
	$(call late_stage,detail_route,12_detail_route)

$(LAYOUT_DIR)/13_antennas.odb: flow/antennas.tcl $(BACK_END) $(LAYOUT_DIR)/12_detail_route.odb | layout_tool
	$(call late_stage,antennas,13_antennas)

$(LAYOUT_DIR)/14_fill.odb: flow/fill.tcl $(BACK_END) $(LAYOUT_DIR)/13_antennas.odb | layout_tool
	$(call late_stage,fill,14_fill)

# Downsizing on the routed layout
# Where the settings set downsize, cells on paths with slack are made smaller
# after routing, and the final views come from that stage.
DOWNSIZE := $(shell awk '$$1 == "set" && $$2 == "downsize" { value = $$3 } END { print value + 0 }' \
  flow/settings.tcl $(LAYOUT_SETTINGS))
FINAL_START = $(if $(filter 1,$(DOWNSIZE)),15_downsize,14_fill)
export FINAL_FROM = $(FINAL_START)

$(LAYOUT_DIR)/15_downsize.odb: flow/downsize.tcl $(BACK_END) $(LAYOUT_DIR)/14_fill.odb | layout_tool
	$(call late_stage,downsize,15_downsize)
	@grep -E '^(pass|stage|S[1-5] |downsized|hold buffers)' $(LAYOUT_DIR)/15_downsize.log || true

# In the make calls that the ECO, the spare cells and the metal-only change
# start for their own folders, the final database is theirs alone. A second
# rule there would add the 1.0 stages to its prerequisites and rebuild the 1.0
# flow in that folder.
ifeq ($(filter $(LAYOUT_DIR),$(ECO_DIR)/layout $(SPARE_DIR)/layout $(MECO_DIR)/layout),)
$(LAYOUT_DIR)/final.odb: flow/final.tcl $(BACK_END) $(LAYOUT_DIR)/$(FINAL_START).odb | layout_tool
	$(call late_stage,final,15_final)
endif


$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb
	@test -f $@

$(LAYOUT_DIR)/final.gds: flow/merge_gds.py $(LAYOUT_DIR)/final.def
	@echo "layout: GDS merge"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd top_name=piave_sync \
	  -rd out_file=$@ -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" > $(LAYOUT_DIR)/16_gds.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/16_gds.log; rm -f $@; echo "layout: GDS merge failed, see $(LAYOUT_DIR)/16_gds.log"; exit 1; }
	@grep -E '^(ERROR|[0-9]+ (cells|pin shapes)|wrote)' $(LAYOUT_DIR)/16_gds.log

layout_clone: $(LAYOUT_DIR)/9_clone.odb
layout_clock_tree: $(LAYOUT_DIR)/10_clock_tree.odb
layout_clock_check: $(LAYOUT_DIR)/10_clock_tree_arrivals.log
layout_global_route: $(LAYOUT_DIR)/11_global_route.odb
layout_detail_route: $(LAYOUT_DIR)/12_detail_route.odb
layout_antennas: $(LAYOUT_DIR)/13_antennas.odb
layout_fill: $(LAYOUT_DIR)/14_fill.odb
layout_final: $(LAYOUT_DIR)/final.odb
layout_gds: $(LAYOUT_DIR)/final.gds

# Everything up to the GDS, with the measurements of the final layout
layout_routed: layout_gds layout_measure

# The change is made only when the final layout needs one, and starts from
# the filled layout, since the final stage keeps no views that fail. Its
# result takes the place of the final views and the GDS.
layout_eco: $(LAYOUT_DIR)/14_fill.odb | layout_tool
	$(call late_stage,eco,17_eco)
	@echo "layout: final views from the change"
	@FINAL_FROM=17_eco $(PNR) flow/final.tcl > $(LAYOUT_DIR)/15_final.log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/15_final.log; echo "layout: final failed, see $(LAYOUT_DIR)/15_final.log"; exit 1; }
	@grep -E '^(slow|typ|fast) |^(router|antenna) violations|^final views' $(LAYOUT_DIR)/15_final.log
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout_gds layout_measure

# The project's own measurements of the final layout
MEASURE_SCRIPTS = clock_arrivals stage_balance latency clone_loads

layout_measure: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v | layout_tool
	@passed=0; failed=0; for script in $(MEASURE_SCRIPTS); do \
	  echo "layout: $$script"; \
	  if $(PNR) scripts/$$script.tcl > $(LAYOUT_DIR)/$$script.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep -E '^(PASS|FAIL|ERROR|[0-9]+ passed)' $(LAYOUT_DIR)/$$script.log; \
	done; echo "measurements: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Each measurement must fail on its own bad input
MEASURE_CASES = clock_arrivals_late_register clock_arrivals_late_trunk stage_balance_slow_stage latency_extra_stages clone_loads_overloaded

layout_measure_test: $(LAYOUT_DIR)/10_clock_tree.odb $(LAYOUT_DIR)/final.odb | layout_tool
	@passed=0; failed=0; for case in $(MEASURE_CASES); do \
	  echo "layout: case $$case"; \
	  if PNR="$(PNR)" bash tests/cases/$$case.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

layout_final_picture: $(LAYOUT_DIR)/final.def
	@echo "layout: picture of the final layout"
	@LAYOUT_DEF=$(LAYOUT_DIR)/final.def PICTURE=$(LAYOUT_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/final_picture.log; exit 1; }
	@echo "layout: wrote $(LAYOUT_DIR)/final.png"

# Hand-off views
VIEWS_DIR ?= build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/piave_sync_%.spef)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS_DIR)/piave_sync_%.sdc)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/piave_sync_$(mode)_%.lib))
VIEW_FILES = $(VIEWS_DIR)/piave_sync.gds $(VIEWS_DIR)/piave_sync.v $(VIEWS_DIR)/piave_sync.lef \
  $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)
export VIEWS_DIR

# Run one view script with the variables $(1), keep its log and show its lines
define view_session
	@mkdir -p $(VIEWS_DIR)/work
	@$(1) $(PNR) flow/$(2).tcl > $(VIEWS_DIR)/work/$(3).log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/work/$(3).log; echo "views: $(2) failed, see $(VIEWS_DIR)/work/$(3).log"; exit 1; }
	@grep -E '^(views:|ERROR)' $(VIEWS_DIR)/work/$(3).log
endef

.PHONY: views

$(VIEWS_DIR)/piave_sync.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/piave_sync.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The abstract and the parasitics of every corner
$(VIEWS_DIR)/piave_sync.lef $(VIEW_SPEFS) &: flow/views.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/final.odb | layout_tool
	@echo "views: abstract and parasitics"
	$(call view_session,,views,views)

# Each mode's constraints come from a session of their own
$(VIEWS_DIR)/piave_sync_%.sdc: flow/views_sdc.tcl $(CONSTRAINTS_DIR)/%.sdc $(LAYOUT_COMMON) $(LAYOUT_DIR)/final.odb | layout_tool
	@echo "views: $* constraints"
	$(call view_session,VIEW_MODE=$*,views_sdc,sdc_$*)

# The timing views take each mode's constraints without input drivers
$(VIEWS_DIR)/work/%_undriven.sdc: $(CONSTRAINTS_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each mode and corner's timing view comes from a session of its own
define view_liberty_rule
$(VIEWS_DIR)/piave_sync_$(1)_%.lib: flow/views_liberty.tcl $(VIEWS_DIR)/piave_sync_%.spef \
    $(VIEWS_DIR)/work/$(1)_undriven.sdc flow/settings.tcl flow/common.tcl $(LAYOUT_DIR)/final.odb | layout_tool
	@echo "views: $(1) $$* timing view"
	$$(call view_session,VIEW_MODE=$(1) VIEW_CORNER=$$* VIEWS_SDC=$(VIEWS_DIR)/work/$(1)_undriven.sdc,views_liberty,liberty_$(1)_$$*)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_liberty_rule,$(mode))))

views: $(VIEW_FILES) $(LAYOUT_DIR)/final.def
	@echo "views: checks"
	@status=0; \
	for check in layout $(VIEW_MODES); do \
	  if [ $$check = layout ]; then script=views_check; else script=views_check_timing; fi; \
	  log=$(VIEWS_DIR)/work/check_$$check.log; \
	  VIEW_MODE=$$check $(OPENROAD) -no_init -exit flow/$$script.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR|Error|views:|[0-9]+ passed)' $$log; \
	  grep -qE '^[0-9]+ passed' $$log || { echo "views: the $$check checks stopped early, see $$log"; status=1; }; \
	done; \
	echo "views: case views_moved_pin"; \
	OPENROAD="$(OPENROAD)" bash tests/cases/views_moved_pin.sh || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views_port_timing || status=1; \
	exit $$status

# Port timing of the functional views against the flat layout and its
# parasitics, each in a session of its own, under the hand-off SDC
.PHONY: views_port_timing

$(VIEWS_DIR)/work/handoff_func_undriven.sdc: $(VIEWS_DIR)/piave_sync_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

views_port_timing: $(VIEW_FILES) $(VIEWS_DIR)/work/handoff_func_undriven.sdc | layout_tool
	@echo "views: port timing of the views against the flat layout"
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for source in flat liberty; do \
	    log=$(VIEWS_DIR)/work/port_timing_$${source}_$$corner.log; \
	    VIEW_SOURCE=$$source VIEW_CORNER=$$corner $(PNR) flow/views_port_timing.tcl > $$log 2>&1 || \
	      { echo "views: port timing stopped, see $$log"; status=1; }; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	tclsh flow/views_port_compare.tcl > $(VIEWS_DIR)/work/port_timing.log 2>&1 || status=1; \
	cat $(VIEWS_DIR)/work/port_timing.log; \
	echo "views: case views_port_timing_wrong_corner"; \
	PNR="$(PNR)" bash tests/cases/views_port_timing_wrong_corner.sh || status=1; \
	exit $$status

# Functional ECO on the released layout
# The change starts from the final 1.0 database and keeps its start cells in
# place. Its own stages write into the ECO's folder, and the GDS, the
# measurements and the views then run there as on 1.0.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_START = build/layout/final.odb
ECO_VIEWS = $(ECO_DIR)/views
ECO_PREFIX = eco_ft_
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco eco_layout eco_gds eco_measure eco_views eco_scan_shift eco_four_state eco_except eco_except_check eco_paths eco_cases eco_picture eco_views_compare

$(ECO_LAYOUT)/18_functional_eco.odb: flow/functional_eco.tcl $(BACK_END) eco/$(ECO)/registers.txt \
    $(ECO_DIR)/synth/piave_sync.v $(ECO_START) | layout_tool
	@mkdir -p $(ECO_LAYOUT)
	@echo "layout: functional change $(ECO) on $(ECO_START)"
	@LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_DIR)/synth/piave_sync.v \
	  ECO_REGISTERS=eco/$(ECO)/registers.txt ECO_PREFIX=$(ECO_PREFIX) \
	  $(PNR) flow/functional_eco.tcl > $(ECO_LAYOUT)/18_functional_eco.log 2>&1 || \
	  { tail -n 30 $(ECO_LAYOUT)/18_functional_eco.log; echo "layout: the change failed, see $(ECO_LAYOUT)/18_functional_eco.log"; exit 1; }
	@grep -E '^(netlist|registers|cones|old cones|swept|scan|loads|placed|nets|change|(slow|typ|fast) |(router|antenna) violations|saved)' \
	  $(ECO_LAYOUT)/18_functional_eco.log

$(ECO_LAYOUT)/final.odb: flow/final.tcl $(BACK_END) $(ECO_LAYOUT)/18_functional_eco.odb | layout_tool
	@echo "layout: final views of the change"
	@FINAL_FROM=18_functional_eco LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) flow/final.tcl > $(ECO_LAYOUT)/19_final.log 2>&1 || \
	  { tail -n 30 $(ECO_LAYOUT)/19_final.log; echo "layout: final failed, see $(ECO_LAYOUT)/19_final.log"; exit 1; }
	@grep -E '^(slow|typ|fast) |^(router|antenna) violations|^slew|^final views' $(ECO_LAYOUT)/19_final.log

eco_layout: $(ECO_LAYOUT)/final.odb

eco_gds: eco_layout
	@$(ECO_LAYOUT_MAKE) layout_gds

eco_measure: eco_layout
	@$(ECO_LAYOUT_MAKE) layout_measure

eco_views: eco_gds
	@$(ECO_LAYOUT_MAKE) views

eco_scan_shift: eco_layout
	scripts/scan_shift.sh $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.tsv $(ECO_DIR)/netsim/scan

eco_four_state: eco_layout
	scripts/four_state.sh $(ECO_LAYOUT)/final.v $(ECO_DIR)/netsim/four_state

# Worst paths into the changed registers, on the 1.0 layout and on the change
eco_paths: eco_layout | layout_tool
	@status=0; for entry in before:$(dir $(ECO_START)) after:$(ECO_LAYOUT)/; do \
	  side=$${entry%%:*}; layout=$${entry#*:}; \
	  echo "eco: paths into the changed registers $$side the change, $${layout}final.odb"; \
	  LAYOUT_DIR=$${layout%/} PATHS_REPORT=$(ECO_LAYOUT)/paths_$$side.rpt ECO_REGISTERS=eco/$(ECO)/registers.txt \
	    $(PNR) scripts/eco_paths.tcl > $(ECO_LAYOUT)/paths_$$side.log 2>&1 || status=1; \
	  grep -E '^(slow|fast|ERROR)' $(ECO_LAYOUT)/paths_$$side.log; \
	done; exit $$status

# The frozen check's exceptions are written from the change's record, and the
# committed list must match the layout
ECO_EXCEPT = $(ECO_CONFIG:.toml=.except.toml)

eco_except: eco_layout
	tclsh scripts/eco_except.tcl $(ECO_LAYOUT)/eco_cells.tsv $(ECO_EXCEPT)

eco_except_check: eco_layout
	@tclsh scripts/eco_except.tcl $(ECO_LAYOUT)/eco_cells.tsv $(ECO_LAYOUT)/frozen_except.toml
	@cmp -s $(ECO_LAYOUT)/frozen_except.toml $(ECO_EXCEPT) || \
	  { echo "eco: $(ECO_EXCEPT) does not match the change; diff it with $(ECO_LAYOUT)/frozen_except.toml and run make eco_except"; exit 1; }
	@echo "eco: $(ECO_EXCEPT) matches the change"

# The change must stop on a missing register, and the comparison must reject
# a stale list of exceptions
ECO_CASES = eco_unmatched_register eco_stale_except

eco_cases: eco_layout | layout_tool
	@passed=0; failed=0; for case in $(ECO_CASES); do \
	  echo "eco: case $$case"; \
	  if PNR="$(PNR)" bash tests/cases/$$case.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Compare each hand-off view of a release with the one before, to tell the
# chip which files to take again
define compare_views
	@echo "$(3): views in $(2) against $(1)"
	@status=0; for view in $(notdir $(VIEW_FILES)); do \
	  old=$(1)/$$view; new=$(2)/$$view; \
	  for file in $$old $$new; do \
	    [ -f $$file ] || { echo "$(3): $$file missing; run make $(4)"; status=1; continue 2; }; \
	  done; \
	  if cmp -s $$old $$new; then printf '%-28s same\n' $$view; \
	  elif [ $${view##*.} = gds ]; then printf '%-28s differs\n' $$view; \
	  else printf '%-28s differs, %s of %s lines\n' $$view \
	    "$$(diff -a $$old $$new | grep -c '^>')" "$$(wc -l < $$new)"; fi; \
	done; exit $$status
endef

eco_views_compare: $(VIEW_FILES)
	$(call compare_views,$(VIEWS_DIR),$(ECO_VIEWS),eco,eco_views)

# Picture of the changed layout
eco_picture: eco_layout
	@$(ECO_LAYOUT_MAKE) layout_final_picture

# The change, its measurements and its views
eco: eco_gds eco_except_check eco_measure eco_views

# Spare cells on the 1.1 layout
# The set is added to the final database of the functional change with every
# start cell in place. Its own folder then gets the GDS, the measurements and
# the views as 1.0 and 1.1 do.
SPARE_LAYOUT = $(SPARE_DIR)/layout
SPARE_START = $(ECO_LAYOUT)/final.odb
SPARE_VIEWS = $(SPARE_DIR)/views
SPARE_CONFIG = signoff/piave_sync_spare_cells.toml
SPARE_LAYOUT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARE_LAYOUT) VIEWS_DIR=$(SPARE_VIEWS)

.PHONY: spares spare_layout spare_gds spare_measure spare_views spare_scan_shift spare_four_state \
  spare_inventory spare_cases spare_views_compare spare_picture spare_plan

# Place the clusters, route their tie nets with the start's wiring held in a
# session of its own, then join them to the start's wiring
define spare_stage
	@mkdir -p $(SPARE_LAYOUT)
	@echo "layout: $(1)"
	@LAYOUT_DIR=$(SPARE_LAYOUT) SPARE_START=$(SPARE_START) $(PNR) flow/$(1).tcl > $(SPARE_LAYOUT)/$(2).log 2>&1 || \
	  { tail -n 30 $(SPARE_LAYOUT)/$(2).log; echo "layout: $(1) failed, see $(SPARE_LAYOUT)/$(2).log"; exit 1; }
	@grep -E '^(region|cells|fill|ties|distance|spares|held|round|moved|splice|marked|nets|check:|(router|antenna) violations|saved)' \
	  $(SPARE_LAYOUT)/$(2).log
endef

$(SPARE_LAYOUT)/20_spare_place.odb: flow/spare_cells.tcl flow/spare_set.tcl $(BACK_END) $(SPARE_START) | layout_tool
	$(call spare_stage,spare_cells,20_spare_place)

$(SPARE_LAYOUT)/21_spare_route.def: flow/spare_route.tcl flow/spare_set.tcl $(BACK_END) $(SPARE_LAYOUT)/20_spare_place.odb | layout_tool
	$(call spare_stage,spare_route,21_spare_route)

$(SPARE_LAYOUT)/22_spare_cells.odb: flow/spare_splice.tcl flow/spare_set.tcl $(BACK_END) $(SPARE_LAYOUT)/21_spare_route.def | layout_tool
	$(call spare_stage,spare_splice,22_spare_cells)

$(SPARE_LAYOUT)/final.odb: flow/final.tcl $(BACK_END) $(SPARE_LAYOUT)/22_spare_cells.odb | layout_tool
	@echo "layout: final views with the spare cells"
	@FINAL_FROM=22_spare_cells LAYOUT_DIR=$(SPARE_LAYOUT) $(PNR) flow/final.tcl > $(SPARE_LAYOUT)/23_final.log 2>&1 || \
	  { tail -n 30 $(SPARE_LAYOUT)/23_final.log; echo "layout: final failed, see $(SPARE_LAYOUT)/23_final.log"; exit 1; }
	@grep -E '^check:|^(slow|typ|fast) |^(router|antenna) violations|^slew|^final views' $(SPARE_LAYOUT)/23_final.log

spare_layout: $(SPARE_LAYOUT)/final.odb

spare_gds: spare_layout
	@$(SPARE_LAYOUT_MAKE) layout_gds

spare_measure: spare_layout
	@$(SPARE_LAYOUT_MAKE) layout_measure

spare_views: spare_gds
	@$(SPARE_LAYOUT_MAKE) views

spare_scan_shift: spare_layout
	scripts/scan_shift.sh $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/scan_chains.tsv $(SPARE_DIR)/netsim/scan

spare_four_state: spare_layout
	scripts/four_state.sh $(SPARE_LAYOUT)/final.v $(SPARE_DIR)/netsim/four_state

# Inventory of the set in the final DEF, against the distance bound, with the
# access to each spare pin under the held wiring in final_spare_access.tsv.
# SPARE_PATCH names a patch list whose spares are taken as used.
spare_inventory: spare_layout | layout_tool
	@echo "spares: inventory of $(SPARE_LAYOUT)/final.def"
	@SPARE_DEF=$(SPARE_LAYOUT)/final.def SPARE_PATCH=$(SPARE_PATCH) $(PNR) scripts/spare_inventory.tcl > $(SPARE_LAYOUT)/spare_inventory.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|type|cluster|inventory|used|remain|access|[0-9]+ passed)' $(SPARE_LAYOUT)/spare_inventory.log; \
	  grep -qE '^[0-9]+ passed' $(SPARE_LAYOUT)/spare_inventory.log || { echo "spares: the inventory stopped early, see $(SPARE_LAYOUT)/spare_inventory.log"; status=1; }; \
	  exit $$status

# The inventory must fail without one cluster, with a spare wired into the
# design, with a used spare's pin shut in and with a patch list that omits a
# used spare
SPARE_CASES = spare_inventory_missing_cluster spare_inventory_connected spare_inventory_shut_in \
  spare_inventory_patch_omits

spare_cases: spare_layout | layout_tool
	@passed=0; failed=0; for case in $(SPARE_CASES); do \
	  echo "spares: case $$case"; \
	  if PNR="$(PNR)" bash tests/cases/$$case.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

spare_views_compare:
	$(call compare_views,$(ECO_VIEWS),$(SPARE_VIEWS),spares,spare_views)

# Inventory of a designed-in set in the final DEF: access to every spare pin,
# each cluster's clock source and the layers of every tie net
.PHONY: layout_spare_inventory layout_spare_cases compact_inventory compact_inventory_cases

layout_spare_inventory: $(LAYOUT_DIR)/final.odb | layout_tool
	@echo "spares: inventory of $(LAYOUT_DIR)/final.def"
	@SPARE_DEF=$(LAYOUT_DIR)/final.def $(PNR) scripts/spare_inventory.tcl > $(LAYOUT_DIR)/spare_inventory.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|ERROR|type|cluster|clock|ties|inventory|access|[0-9]+ passed)' $(LAYOUT_DIR)/spare_inventory.log; \
	  grep -qE '^[0-9]+ passed' $(LAYOUT_DIR)/spare_inventory.log || { echo "spares: the inventory stopped early, see $(LAYOUT_DIR)/spare_inventory.log"; status=1; }; \
	  exit $$status

# The inventory must fail with a wire over an open spare output, with the
# spare clock gates taken off the clock and with a tie wire on Metal3
SPARE_DESIGN_CASES = spare_design_shut_in spare_design_unclocked spare_design_tie_layer

layout_spare_cases: $(LAYOUT_DIR)/final.odb | layout_tool
	@passed=0; failed=0; for case in $(SPARE_DESIGN_CASES); do \
	  echo "spares: case $$case"; \
	  if SPARE_LAYOUT=$(LAYOUT_DIR) PNR="$(PNR)" bash tests/cases/$$case.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

compact_inventory: meco_synth
	@$(COMPACT_MAKE) layout_spare_inventory

compact_inventory_cases: meco_synth
	@$(COMPACT_MAKE) layout_spare_cases

spare_picture: spare_layout
	@$(SPARE_LAYOUT_MAKE) layout_final_picture

# Cell use of the 1.1 netlist and the reach of each spare, for the floorplan
spare_plan: $(ECO_DIR)/synth/piave_sync.v
	python3 scripts/spare_plan.py $(ECO_DIR)/synth/piave_sync.v $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib flow/spare_set.tcl $(PLATFORM_DIR)/setRC.tcl

# The spare cells, their measurements, views and inventory
spares: spare_gds spare_measure spare_views spare_inventory spare_cases

# Metal-only change on the 1.2 layout
# The patch in eco/MECO/connections.tsv moves spare pins onto design nets.
# Only its nets are routed, with every other wire of the 1.2 layout held, and
# the result is joined to the 1.2 DEF. Its own folder then gets the GDS, the
# measurements and the views as the releases before it do.
MECO_LAYOUT = $(MECO_DIR)/layout
MECO_START = $(SPARE_LAYOUT)/final.def
MECO_PATCH = eco/$(MECO)/connections.tsv
MECO_VIEWS = $(MECO_DIR)/views
MECO_LAYOUT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(MECO_LAYOUT) VIEWS_DIR=$(MECO_VIEWS)

.PHONY: meco meco_plan meco_layout meco_gds meco_measure meco_views meco_scan_shift meco_four_state \
  meco_inventory meco_views_compare meco_picture meco_masks meco_paths meco_nets

define meco_stage
	@mkdir -p $(MECO_LAYOUT)
	@echo "layout: $(1)"
	@LAYOUT_DIR=$(MECO_LAYOUT) METAL_START=$(MECO_START) METAL_PATCH=$(MECO_PATCH) $(3) \
	  $(PNR) flow/$(1).tcl > $(MECO_LAYOUT)/$(2).log 2>&1 || \
	  { tail -n 30 $(MECO_LAYOUT)/$(2).log; echo "layout: $(1) failed, see $(MECO_LAYOUT)/$(2).log"; exit 1; }
	@grep -E '^(patch|net |distance|plan|held|layers|splice|marked|check:|cells|nets|scan|chain|(router|antenna) violations|saved)' \
	  $(MECO_LAYOUT)/$(2).log
endef

# The design nets that the patch takes, found by query on the 1.2 netlist,
# against the patch, and the query's case
meco_nets: $(SPARE_LAYOUT)/final.v
	@mkdir -p $(MECO_DIR)
	@echo "meco: design nets of the patch in $(SPARE_LAYOUT)/final.v"
	@python3 scripts/meco_nets.py $(SPARE_LAYOUT)/final.v $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(MECO_PATCH) > $(MECO_DIR)/meco_nets.log 2>&1; status=$$?; \
	  cat $(MECO_DIR)/meco_nets.log; \
	  echo "meco: case meco_nets_wrong_select"; \
	  bash tests/cases/meco_nets_wrong_select.sh || status=1; \
	  exit $$status

# The patch's nets, fanouts and spans against the distance bound, before any
# routing
meco_plan: $(MECO_START) | layout_tool
	$(call meco_stage,metal_eco,24_patch_plan,METAL_PLAN_ONLY=1)

$(MECO_LAYOUT)/24_patch_route.def: flow/metal_eco.tcl flow/spare_set.tcl $(BACK_END) $(MECO_PATCH) $(SPARE_LAYOUT)/final.odb | layout_tool
	$(call meco_stage,metal_eco,24_patch_route)

$(MECO_LAYOUT)/25_timeout_status.odb: flow/metal_eco_splice.tcl flow/spare_set.tcl $(BACK_END) $(MECO_LAYOUT)/24_patch_route.def | layout_tool
	$(call meco_stage,metal_eco_splice,25_timeout_status)

$(MECO_LAYOUT)/final.odb: flow/final.tcl $(BACK_END) $(MECO_LAYOUT)/25_timeout_status.odb | layout_tool
	@echo "layout: final views of the metal-only change"
	@FINAL_FROM=25_timeout_status LAYOUT_DIR=$(MECO_LAYOUT) $(PNR) flow/final.tcl > $(MECO_LAYOUT)/26_final.log 2>&1 || \
	  { tail -n 30 $(MECO_LAYOUT)/26_final.log; echo "layout: final failed, see $(MECO_LAYOUT)/26_final.log"; exit 1; }
	@grep -E '^check:|^(slow|typ|fast) |^(router|antenna) violations|^slew|^final views' $(MECO_LAYOUT)/26_final.log

meco_layout: $(MECO_LAYOUT)/final.odb

meco_gds: meco_layout
	@$(MECO_LAYOUT_MAKE) layout_gds

meco_measure: meco_layout
	@$(MECO_LAYOUT_MAKE) layout_measure

meco_views: meco_gds
	@$(MECO_LAYOUT_MAKE) views

meco_scan_shift: meco_layout
	scripts/scan_shift.sh $(MECO_LAYOUT)/final.v $(MECO_LAYOUT)/scan_chains.tsv $(MECO_DIR)/netsim/scan

meco_four_state: meco_layout
	scripts/four_state.sh $(MECO_LAYOUT)/final.v $(MECO_DIR)/netsim/four_state

meco_views_compare:
	$(call compare_views,$(SPARE_VIEWS),$(MECO_VIEWS),meco,meco_views)

meco_picture: meco_layout
	@$(MECO_LAYOUT_MAKE) layout_final_picture

# The change, its measurements, views, inventory and mask list
meco: meco_nets meco_gds meco_measure meco_views meco_inventory meco_masks

# Inventory of the spares that the patch leaves
meco_inventory: meco_layout | layout_tool
	@echo "spares: inventory of $(MECO_LAYOUT)/final.def after the patch"
	@SPARE_DEF=$(MECO_LAYOUT)/final.def SPARE_PATCH=$(MECO_PATCH) $(PNR) scripts/spare_inventory.tcl > $(MECO_LAYOUT)/spare_inventory.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|type|cluster|inventory|used|remain|access|[0-9]+ passed)' $(MECO_LAYOUT)/spare_inventory.log; \
	  grep -qE '^[0-9]+ passed' $(MECO_LAYOUT)/spare_inventory.log || { echo "spares: the inventory stopped early, see $(MECO_LAYOUT)/spare_inventory.log"; status=1; }; \
	  exit $$status

# Mask layers that differ between the 1.2 and 1.3 GDS, which must agree with
# the frozen layers of the configuration
meco_masks: $(MECO_LAYOUT)/final.gds $(SPARE_LAYOUT)/final.gds
	@echo "masks: per-layer comparison of $(MECO_LAYOUT)/final.gds with $(SPARE_LAYOUT)/final.gds"
	@$(KLAYOUT) -zz -r scripts/mask_layers.py -rd old_gds=$(SPARE_LAYOUT)/final.gds -rd new_gds=$(MECO_LAYOUT)/final.gds \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out_file=$(MECO_LAYOUT)/mask_layers.tsv > $(MECO_LAYOUT)/mask_layers.log 2>&1 || \
	  { tail -n 20 $(MECO_LAYOUT)/mask_layers.log; echo "masks: comparison failed, see $(MECO_LAYOUT)/mask_layers.log"; exit 1; }
	@grep -E '^(masks|ERROR)' $(MECO_LAYOUT)/mask_layers.log
	@python3 scripts/mask_check.py $(MECO_LAYOUT)/mask_layers.tsv $(MECO_CONFIG)
	@echo "masks: case mask_list_frozen_metal"
	@bash tests/cases/mask_list_frozen_metal.sh

# Worst paths into the registers that the patch touches, on 1.2 and on 1.3, in
# functional mode and at the scan inputs in shift mode
MECO_REGISTERS = eco/$(MECO)/registers.txt

meco_paths: meco_layout | layout_tool
	@status=0; for entry in before:$(SPARE_LAYOUT) after:$(MECO_LAYOUT); do \
	  side=$${entry%%:*}; layout=$${entry#*:}; \
	  for mode in func:D shift:SCD; do \
	    sdc=$${mode%%:*}; pin=$${mode#*:}; \
	    echo "meco: paths into $$pin of the touched registers $$side the change, $$layout/final.odb, $$sdc mode"; \
	    LAYOUT_DIR=$$layout SDC_FUNC=constraints/$$sdc.sdc PATHS_PIN=$$pin PATHS_REPORT=$(MECO_LAYOUT)/paths_$${side}_$$sdc.rpt \
	      ECO_REGISTERS=$(MECO_REGISTERS) $(PNR) scripts/eco_paths.tcl > $(MECO_LAYOUT)/paths_$${side}_$$sdc.log 2>&1 || status=1; \
	    grep -E '^(pin|slow|fast|ERROR)' $(MECO_LAYOUT)/paths_$${side}_$$sdc.log; \
	  done; \
	done; exit $$status
