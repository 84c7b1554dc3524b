# Project's own checks

# These cover what the sign-off command does not measure. Each judges the
# newest layout of each level as it stands, builds nothing, and fails where
# a level has no layout yet.

# Newest layout stage of a level that has saved its netlist, else its last
# stage, whose missing files then fail the check
newest_stage = $(or $(lastword $(foreach stage,$(foreach step,$(STAGES_$(1)),$(call stage_product,$(step))),$(if $(wildcard $(PNR_DIR_$(1))/$(stage).v),$(stage)))),$(call stage_product,$(lastword $(STAGES_$(1)))))
newest_netlist = $(PNR_DIR_$(1))/$(call newest_stage,$(1)).v

# The sign-off runs' own folders, whose extracted parasitics the timing
# checks take where they are newer than the layout
SIGNOFF_OUT_part := build/signoff/sfe_part
SIGNOFF_OUT_top := build/signoff/sfe_top

# Settings of the checks that read the layout
check_settings = ROUTER="$(PNR)" \
  LAYOUT_DIR_PART=$(PNR_DIR_part) LAYOUT_DIR_TOP=$(PNR_DIR_top) \
  STAGE_PART=$(call newest_stage,part) STAGE_TOP=$(call newest_stage,top) \
  SIGNOFF_DIR_PART=$(SIGNOFF_OUT_part) SIGNOFF_DIR_TOP=$(SIGNOFF_OUT_top)

.PHONY: check-scan check-xprop check-flat check-targets check-bist own-checks

# Scan shift through every chain of each level's newest netlist
check-scan:
	@status=0; \
	tests/scan/run.sh part $(PNR_DIR_part)/scan_chains.tsv $(call newest_netlist,part) || status=1; \
	tests/scan/run.sh top $(PNR_DIR_top)/scan_chains.tsv $(call newest_netlist,top) $(call newest_netlist,part) || status=1; \
	exit $$status

# Four-state reset of the RTL and of the newest netlists
# Before a level has a layout, its synthesized netlist stands in.
xprop_netlist = $(if $(wildcard $(call newest_netlist,$(1))),$(call newest_netlist,$(1)),$(SYN_DIR)/$(1)/net/synth.v)

check-xprop:
	@status=0; \
	tests/xprop/run.sh rtl || status=1; \
	tests/xprop/run.sh netlist $(call xprop_netlist,top) $(call xprop_netlist,part) || status=1; \
	exit $$status

# Flat timing of both levels in every mode at both corners
check-flat:
	@$(check_settings) FLAT_JOBS=4 checks/flat_timing.sh

# Noise screen of the sign-off runs' extractions at both corners
# NOISE_OUT takes the report, and the sign-off folders can be given to
# screen another release.
NOISE_OUT ?= build/checks/noise
NOISE_LIBS = $(MACRO_LIBS_part) $(MACRO_LIBS_top)
.PHONY: check-noise noise-threshold
check-noise:
	@python3 checks/noise_screen.py --part $(SIGNOFF_OUT_part) --top $(SIGNOFF_OUT_top) \
	  --slow-libs "$(SLOW_LIBS) $(NOISE_LIBS)" --fast-libs "$(FAST_LIBS) $(NOISE_LIBS)" \
	  --threshold checks/noise_threshold/threshold.tsv --margins checks/noise_threshold/margins.tsv \
	  --cures checks/noise_cures.tsv --out $(NOISE_OUT)

# Threshold and keep-out width from circuit simulation and test pairs
# The first line writes the decks again from a screen's receiver list when
# NOISE_RECEIVERS names one.
noise-threshold:
	@python3 checks/noise_threshold/threshold.py --work build/checks/noise/threshold \
	  $(if $(NOISE_RECEIVERS),--write-decks $(NOISE_RECEIVERS))
	@python3 checks/noise_threshold/keepout.py --work build/checks/noise/keepout \
	  --slow-libs "$(SLOW_LIBS)" --fast-libs "$(FAST_LIBS)"

# Crosstalk-aware timing of each level and flat, with the grounded screen
# It times the layouts and coupled parasitics of both sign-off runs, and
# holds the flat control to the flat check's logs, so it runs after both.
CROSSTALK_DIR ?= build/checks/crosstalk
CROSSTALK_FLAT_DIR ?= build/checks/flat
CROSSTALK_TIMER ?= openroad

# The noise screen runs beside it, and the target fails where either fails.
.PHONY: check-crosstalk check-crosstalk-timing
check-crosstalk:
	@status=0; \
	$(MAKE) --no-print-directory check-crosstalk-timing || status=1; \
	$(MAKE) --no-print-directory check-noise || status=1; \
	if [ $$status -ne 0 ]; then echo "crosstalk: FAIL, timing or noise screen above"; fi; \
	exit $$status

check-crosstalk-timing:
	@$(check_settings) TIMER=$(CROSSTALK_TIMER) CROSSTALK_DIR=$(CROSSTALK_DIR) FLAT_DIR=$(CROSSTALK_FLAT_DIR) \
	  MEMORIES_PART="$(MACROS_part)" MEMORIES_TOP="$(MACROS_top)" CROSSTALK_JOBS=4 checks/crosstalk_timing.sh

# Floorplan and scan check of one level's signed layout, as check-targets
# runs it, without the other targets
.PHONY: floorplan-signed-part floorplan-signed-top
floorplan-signed-part floorplan-signed-top: floorplan-signed-%:
	@status=0; \
	CHECK_LEVEL=$(TOP_$*) CHECK_DEF=$(PNR_DIR_$*)/$(SIGNED_STAGE).def RESULTS_DIR=$(PNR_DIR_$*) PART_VIEWS=$(PNR_DIR_part) \
	  $(PNR) -exit -no_splash checks/floorplan.tcl > $(PNR_DIR_$*)/floorplan-signed.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS)' $(PNR_DIR_$*)/floorplan-signed.log || tail -n 5 $(PNR_DIR_$*)/floorplan-signed.log; \
	exit $$status

# Cell counts, hold buffers and spares of one level's signed layout, as
# check-targets counts them, without the other targets
.PHONY: cells-signed-part cells-signed-top
cells-signed-part cells-signed-top: cells-signed-%:
	@status=0; \
	CHECK_LEVEL=$(TOP_$*) CHECK_STAGE=$(SIGNED_STAGE) RESULTS_DIR=$(PNR_DIR_$*) PART_VIEWS=$(PNR_DIR_part) \
	  $(PNR) -exit -no_splash checks/cell_targets.tcl > $(PNR_DIR_$*)/cells-signed.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS)|^      spare' $(PNR_DIR_$*)/cells-signed.log || tail -n 5 $(PNR_DIR_$*)/cells-signed.log; \
	exit $$status

# Deliberate fault of a level's signed database, for sign-off's faults
# check: FAULT names a router script of tests/faults
.PHONY: fault-database
fault-database:
	@test -f tests/faults/$(FAULT).tcl || { echo "fault: no script tests/faults/$(FAULT).tcl"; exit 1; }
	@$(PNR) -exit -no_splash tests/faults/$(FAULT).tcl

# Paths from rst_n in shift and capture, where it is a clocked input, on
# the signed top without coupling
.PHONY: check-reset-paths
check-reset-paths:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	CHECK_STAGE=$(SIGNED_STAGE) RESULTS_DIR=$(PNR_DIR_top) PART_VIEWS=$(PNR_DIR_part) NUM_CORES=$(THREADS) \
	  $(PNR) -exit -no_splash checks/reset_paths.tcl > $(CHECK_DIR)/reset-paths.log 2>&1 || status=$$?; \
	sed -n '/^mode /,$$p' $(CHECK_DIR)/reset-paths.log | grep -v '^\[' | grep . || tail -n 5 $(CHECK_DIR)/reset-paths.log; \
	exit $$status

# Worst arrival of the zone's compare stage in a synthesized top netlist, at
# SS with ideal clock and no wires; COMPARE_NETLIST names another revision's
# netlist from the same synthesis script.
COMPARE_NETLIST ?= $(SYN_DIR)/top/net/synth.v
.PHONY: compare-stage
compare-stage: $(COMPARE_NETLIST) $(PNR_DIR_part)/sfe_part_slow.lib
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	NETLIST=$(COMPARE_NETLIST) MACRO_LIBS="$(MACRO_LIBS_top)" PART_LIB=$(PNR_DIR_part)/sfe_part_slow.lib \
	  $(PNR) -exit -no_splash checks/compare_stage.tcl > $(CHECK_DIR)/compare-stage.log 2>&1 || status=$$?; \
	grep -E '^(compare stage|FAIL)' $(CHECK_DIR)/compare-stage.log || tail -n 5 $(CHECK_DIR)/compare-stage.log; \
	exit $$status

# Floorplan, scan, SLVT, hold buffer and clock pin slew targets
check-targets:
	@$(check_settings) checks/targets.sh

# IDCODE that the netlists and the tester's pattern must read
# Name an older release's value for its netlists: 0x25fe0001 for release
# 1.5, 0x15fe0001 up to release 1.4.
BIST_IDCODE ?= 0x35fe0001

# BIST through the TAP on the newest netlists, with the memory models
# BIST_UPDATE=1 copies the fresh tester's pattern into tests/bist once it
# passes.
check-bist:
	@BIST_IDCODE=$(BIST_IDCODE) tests/bist/run.sh $(call newest_netlist,top) $(call newest_netlist,part)

# Tester's BIST pattern as committed
# The text and STIL files must agree cycle for cycle, compare no unknown and
# read BIST_IDCODE.
.PHONY: check-bist-pattern
check-bist-pattern:
	@python3 tests/bist/check_pattern.py tests/bist/bist_pattern.txt --stil tests/bist/bist_pattern.stil \
	  --idcode $(BIST_IDCODE)

# Bench against planted RTL faults
# Every inverted bit of the match counts must break the column order, and
# each planted reset fault must fail the reset test beside it.
.PHONY: check-count-faults check-reset-faults
check-count-faults:
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) tests/bench/run_count_faults.sh

check-reset-faults:
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) tests/resets/run.sh

# Bench run from an unknown start on the RTL, and with a planted reset fault
# that it must catch
.PHONY: check-unknown-start
check-unknown-start:
	@status=0; \
	tests/bench/run_unknown_start.sh || status=1; \
	UNKNOWN_START_BUILD=build/bench/unknown_start_planted \
	  tests/bench/run_unknown_start.sh tests/cases/unknown_start/bist_run_unreset.patch || status=1; \
	exit $$status

# Proofs that the surviving mutants change no output (about 20 minutes, not
# among the own checks)
.PHONY: mutant-proofs
mutant-proofs:
	@python3 tests/mutants/prove.py

# Every check, each run even where one before it fails
# The last compares both levels' floorplans with release 1.5's
# (flow/release/release.mk).
OWN_CHECK_TARGETS := check-scan check-xprop check-flat check-crosstalk check-targets check-bist check-bist-pattern \
  check-count-faults check-reset-faults check-unknown-start check-reset-paths \
  placed-check-part placed-check-top floorplan-check-part floorplan-check-top floorplan-match

own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL at$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Circuit simulation of the worst victims and the partition under the
# top's straps, outside the own checks
include checks/victims/victims.mk checks/straps/straps.mk
