# Abstract comparison of the fast grade

# The fast grade is a drop-in for release 1.3, so its LEF abstract must match
# the 1.3 abstract in outline, pins and supply straps. Both views must exist:
# make fast_views and make meco build them, and make signoff compares them
# after both.
FAST_ABSTRACT_REFERENCE ?= build/eco/timeout_status/views/piave_sync.lef
FAST_ABSTRACT ?= build/fast/views/piave_sync.lef
FAST_ABSTRACT_LOG ?= build/fast/abstract_compare.log
FAST_ABSTRACT_CASE_DIR ?= build/fast/abstract_case

.PHONY: fast_abstract_compare

# Compare the abstracts, then check that the comparison fails on a moved pin
fast_abstract_compare:
	@mkdir -p $(dir $(FAST_ABSTRACT_LOG))
	@echo "abstract: $(FAST_ABSTRACT) against $(FAST_ABSTRACT_REFERENCE)"
	@python3 scripts/compare_abstract.py $(FAST_ABSTRACT_REFERENCE) $(FAST_ABSTRACT) > $(FAST_ABSTRACT_LOG) 2>&1; status=$$?; \
	  grep -E '^(abstract:|ignored:|PASS|FAIL|ERROR|[0-9]+ passed)' $(FAST_ABSTRACT_LOG); \
	  grep -qE '^[0-9]+ passed' $(FAST_ABSTRACT_LOG) || { echo "abstract: stopped early, see $(FAST_ABSTRACT_LOG)"; status=1; }; \
	  echo "abstract: case abstract_moved_pin"; \
	  ABSTRACT_REFERENCE=$(FAST_ABSTRACT_REFERENCE) ABSTRACT_CASE_DIR=$(FAST_ABSTRACT_CASE_DIR) FLOW_HOME=$(FLOW_HOME) \
	    bash tests/cases/abstract_moved_pin.sh || status=1; \
	  exit $$status

# The low-power build is a drop-in for release 1.3 in the same way, and its
# abstract is compared with the same script
LOW_POWER_ABSTRACT ?= build/low_power/views/piave_sync.lef
LOW_POWER_ABSTRACT_LOG ?= build/low_power/abstract_compare.log

.PHONY: low_power_abstract_compare

low_power_abstract_compare:
	@mkdir -p $(dir $(LOW_POWER_ABSTRACT_LOG))
	@echo "abstract: $(LOW_POWER_ABSTRACT) against $(FAST_ABSTRACT_REFERENCE)"
	@python3 scripts/compare_abstract.py $(FAST_ABSTRACT_REFERENCE) $(LOW_POWER_ABSTRACT) > $(LOW_POWER_ABSTRACT_LOG) 2>&1; status=$$?; \
	  grep -E '^(abstract:|ignored:|PASS|FAIL|ERROR|[0-9]+ passed)' $(LOW_POWER_ABSTRACT_LOG); \
	  grep -qE '^[0-9]+ passed' $(LOW_POWER_ABSTRACT_LOG) || { echo "abstract: stopped early, see $(LOW_POWER_ABSTRACT_LOG)"; status=1; }; \
	  exit $$status

# Abstract comparison of release 5.1
# Release 5.1 takes the place of 5.0, so its abstract must match the 5.0
# abstract. make two_sram_views and make corrections_views build both.
CORRECTIONS_ABSTRACT ?= build/corrections/views/piave_sync.lef
CORRECTIONS_ABSTRACT_REFERENCE ?= build/two_sram/views/piave_sync.lef
CORRECTIONS_ABSTRACT_LOG ?= build/corrections/abstract_compare.log

.PHONY: corrections_abstract_compare

corrections_abstract_compare:
	@mkdir -p $(dir $(CORRECTIONS_ABSTRACT_LOG))
	@echo "abstract: $(CORRECTIONS_ABSTRACT) against $(CORRECTIONS_ABSTRACT_REFERENCE)"
	@python3 scripts/compare_abstract.py $(CORRECTIONS_ABSTRACT_REFERENCE) $(CORRECTIONS_ABSTRACT) > $(CORRECTIONS_ABSTRACT_LOG) 2>&1; status=$$?; \
	  grep -E '^(abstract:|ignored:|PASS|FAIL|ERROR|[0-9]+ passed)' $(CORRECTIONS_ABSTRACT_LOG); \
	  grep -qE '^[0-9]+ passed' $(CORRECTIONS_ABSTRACT_LOG) || { echo "abstract: stopped early, see $(CORRECTIONS_ABSTRACT_LOG)"; status=1; }; \
	  exit $$status
