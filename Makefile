# Caliper-SFE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS ?= 8
export THREADS

# Threads of every layout stage
# The router's results repeat exactly only at one thread count, so the
# layout keeps its own, whatever THREADS gives the other steps.
LAYOUT_THREADS := 8

include tools/tools.mk

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR ?= /opt/signoff
VTS := LVT RVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call kit_libs,SS))
TYPICAL_LIBS := $(strip $(call kit_libs,TT))
FAST_LIBS := $(strip $(call kit_libs,FF))
export PLATFORM_DIR LIB_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS

# Cells that no step may use
# Small and scan cells are barred as the platform bars them, and DFFHQx4 and
# DFFLQx4 because they have no scan twin. DFFASRHQNx1 stays for the reset
# synchronizer and the TAP, which are off the scan chains.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export DONT_USE

# Levels
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TOP_part := sfe_part
FILES_part := $(call design_files,sfe_part)
SDC_part := constraints/sfe_part.sdc
MACROS_part := fakeram7_64x256
MACRO_LIBS_part := $(foreach macro,$(MACROS_part),$(LIB_DIR)/$(macro).lib)
BLACKBOX_part :=
RESETS_part := rst_n
CLOCKS_part := clk

TOP_top := sfe_top
FILES_top := $(call design_files,sfe_top)
SDC_top := constraints/sfe_top.sdc
MACROS_top := fakeram_256x128 fakeregfile_64x64
MACRO_LIBS_top := $(foreach macro,$(MACROS_top),$(LIB_DIR)/$(macro).lib)
BLACKBOX_top := sfe_part
RESETS_top := rst_n trst_n
CLOCKS_top := clk tck

LEVELS := part top

# Content stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content and never on
# a new date alone.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

# Synthesis
SYN_DIR := build/syn

$(SYN_DIR)/%/inputs.sha: FORCE
	$(call stamp,$@,$(FILES_$*) $(SDC_$*) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_$*) $(DONT_USE) $(BLACKBOX_$*) $(RESETS_$*) $(SYN_EFFORT))

$(SYN_DIR)/%/net/synth.v: $(SYN_DIR)/%/inputs.sha
	@echo "synthesis: $(TOP_$*)"
	$(call synthesize,$*)

.PHONY: synth-part synth-top
synth-part: $(SYN_DIR)/part/net/synth.v
synth-top: $(SYN_DIR)/top/net/synth.v

# Equivalence of the synthesized netlists with the RTL
$(SYN_DIR)/%/equiv.sha: FORCE $(SYN_DIR)/%/net/synth.v
	$(call stamp,$@,$(SYN_DIR)/$*/net/synth.v $(FILES_$*) tools/equiv_$*.yaml tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_$*) $(BLACKBOX_$*) $(RESETS_$*) $(CLOCKS_$*))

$(SYN_DIR)/%/equiv.pass: $(SYN_DIR)/%/equiv.sha
	@echo "equivalence: $(TOP_$*) synthesized netlist against the RTL"
	rm -f $@
	$(call reference,$*,$(SYN_DIR)/$*/ref,)
	$(call equiv,$(SYN_DIR)/$*,tools/equiv_$*.yaml,$*)
	touch $@

.PHONY: equiv-part equiv-top
equiv-part: $(SYN_DIR)/part/equiv.pass
equiv-top: $(SYN_DIR)/top/equiv.pass

# Layout
# Each stage is a script of flow/LEVEL/ that the router runs from the
# project's root. It reads these variables and writes STAGE.odb, STAGE.def
# and STAGE.v into RESULTS_DIR. A stage reads the database of the stage
# before it, the first one the synthesized netlist, so each can run again
# on its own.
#   NETLIST      synthesized netlist of the level
#   SDC_FILE     the level's constraints, read in the layout's mode
#   RESULTS_DIR  the level's layout folder
#   NUM_CORES    threads
#   PART_VIEWS   the partition's layout folder, where the top finds its views
# The flow sets clock_tree_built to 1 and reads SDC_FILE again once the tree
# is built. SFE_MODE is left unset, which gives the layout's mode; views are
# written with SFE_NO_DRIVERS=1, so that no driving cell counts into a
# block's timing arcs.
PNR_DIR_part := build/sfe_part
PNR_DIR_top := build/sfe_top
STAGES_part := floorplan pdn place clock route finish eco
STAGES_top := floorplan pdn place clock route finish eco
FIRST_INPUT_part := $(SYN_DIR)/part/net/synth.v
FIRST_INPUT_top := $(SYN_DIR)/top/net/synth.v

include flow/release/release.mk

# Files that a level's stages read besides their own scripts
LAYOUT_FILES_part := $(LAYOUT_HOOKS)
LAYOUT_FILES_top := flow/sfe_top/pins.tsv flow/sfe_top/scan_order.tcl $(LAYOUT_HOOKS)

layout_inputs = $(filter-out flow/common/handoff%,$(wildcard flow/common/*.tcl flow/scan/*.tcl flow/$(TOP_$(1))/setup.tcl)) $(LAYOUT_FILES_$(1)) $(SDC_$(1))

# The top reads the partition's abstract and its timing model at each
# corner, written from the routed partition.
CORNERS := slow typical fast
LAYOUT_EXTRA_part :=
LAYOUT_EXTRA_top := $(PNR_DIR_part)/sfe_part.lef $(foreach corner,$(CORNERS),$(PNR_DIR_part)/sfe_part_$(corner).lib)

# The finish stage saves the final database, final.odb. The ECO stage
# repairs it in every sign-off mode and saves eco.odb, the signed-off
# database, from which the GDS, the views and the hand-off are written.
stage_product = $(if $(filter finish,$(1)),final,$(1))
SIGNED_STAGE := eco

# Files that one stage reads besides the level's own, and its settings
STAGE_EXTRA_eco := flow/eco/eco.tcl

# Rules of one stage: $(call layout_stage,LEVEL,STAGE,PREVIOUS PRODUCT)
define layout_stage
$(PNR_DIR_$(1))/stamps/$(2).sha: FORCE $(3) $(LAYOUT_EXTRA_$(1)) $(STAGE_EXTRA_$(2))
	$$(call stamp,$$@,$(3) $(LAYOUT_EXTRA_$(1)) flow/$(TOP_$(1))/$(2).tcl $(STAGE_EXTRA_$(2)) $(call layout_inputs,$(1)),$(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS_$(1)) $(DONT_USE))

$(PNR_DIR_$(1))/$(call stage_product,$(2)).odb: $(PNR_DIR_$(1))/stamps/$(2).sha
	@echo "layout: $(TOP_$(1)) $(2)"
	rm -f $$@ $(PNR_DIR_$(1))/$(call stage_product,$(2)).def
	mkdir -p $(PNR_DIR_$(1))/logs
	start=$$$$(date +%s); \
	NETLIST=$(SYN_DIR)/$(1)/net/synth.v SDC_FILE=$(SDC_$(1)) RESULTS_DIR=$(PNR_DIR_$(1)) NUM_CORES=$(LAYOUT_THREADS) \
	  PART_VIEWS=$(PNR_DIR_part) $(LEVEL_ENV_$(1)) $(STAGE_ENV_$(2)) $(PNR) -exit -no_splash flow/$(TOP_$(1))/$(2).tcl > $(PNR_DIR_$(1))/logs/$(2).log 2>&1 \
	  || { tail -30 $(PNR_DIR_$(1))/logs/$(2).log; exit 1; }; \
	echo "layout: $(TOP_$(1)) $(2) took $$$$(( $$$$(date +%s) - start )) s"
	test -s $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(PNR_DIR_$(1))/$(call stage_product,$(2)).odb
endef

# The stages of each level in order
define layout_level
$(foreach stage,$(STAGES_$(1)),$(eval $(call layout_stage,$(1),$(stage),$(if $(previous),$(PNR_DIR_$(1))/$(previous).odb,$(FIRST_INPUT_$(1)))))$(eval previous := $(call stage_product,$(stage))))
$(eval previous :=)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

.PHONY: layout-part layout-top
layout-part: $(if $(STAGES_part),$(PNR_DIR_part)/$(call stage_product,$(lastword $(STAGES_part))).odb)
layout-top: $(if $(STAGES_top),$(PNR_DIR_top)/$(call stage_product,$(lastword $(STAGES_top))).odb)

# GDS
# The routed DEF is streamed with the platform's layer map by KLayout, and
# each master takes its layout from the kit's GDS, a partition's from its
# own. The kit ships no layout of the SRAMs, which stay black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
MACRO_LEFS_part := $(foreach macro,$(MACROS_part),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LEFS_top := $(foreach macro,$(MACROS_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(PNR_DIR_part)/sfe_part.lef
BLOCK_GDS_part :=
BLOCK_GDS_top := $(PNR_DIR_part)/$(SIGNED_STAGE).gds

# The rule is written out for each level, so that a layout folder given on
# make's command line (PNR_DIR_part=...) gets its GDS too.
define level_gds
$(PNR_DIR_$(1))/$(SIGNED_STAGE).gds: $(PNR_DIR_$(1))/$(SIGNED_STAGE).odb flow/gds/merge.py $(BLOCK_GDS_$(1))
	@echo "gds: $(TOP_$(1))"
	rm -f $$@
	start=$$$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds/merge.py --def $(PNR_DIR_$(1))/$(SIGNED_STAGE).def --tech $(GDS_TECH) --top $(TOP_$(1)) \
	  $(foreach lef,$(KIT_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef)) \
	  $(foreach gds,$(BLOCK_GDS_$(1)) $(KIT_GDS),--gds $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(PNR_DIR_$(1))/logs/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR_$(1))/logs/gds.log; exit 1; }; \
	echo "gds: $(TOP_$(1)) took $$$$(( $$$$(date +%s) - start )) s"
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_gds,$(level))))

.PHONY: gds-part gds-top
gds-part: $(PNR_DIR_part)/$(SIGNED_STAGE).gds
gds-top: $(PNR_DIR_top)/$(SIGNED_STAGE).gds

# Views
# Each level's abstract, its timing model and parasitics at each corner and
# its constraints, from the routed database. One session a corner, since a
# session with several corners loaded gives the fast model the slow
# clock-to-output times. The slow session also writes the abstract and the
# constraints.
VIEW_STAGE ?= $(SIGNED_STAGE)

define level_views
$(PNR_DIR_$(1))/stamps/views-%.sha: FORCE $(PNR_DIR_$(1))/$(VIEW_STAGE).odb
	$$(call stamp,$$@,$(PNR_DIR_$(1))/$(VIEW_STAGE).odb flow/$(TOP_$(1))/views.tcl $(call layout_inputs,$(1)),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS_$(1)) $(VIEW_STAGE))

$(PNR_DIR_$(1))/$(TOP_$(1))_%.lib: $(PNR_DIR_$(1))/stamps/views-%.sha
	@echo "views: $(TOP_$(1)) $$* corner from $(VIEW_STAGE)"
	rm -f $$@
	mkdir -p $(PNR_DIR_$(1))/logs
	CORNER=$$* VIEW_STAGE=$(VIEW_STAGE) SDC_FILE=$(SDC_$(1)) RESULTS_DIR=$(PNR_DIR_$(1)) NUM_CORES=$(LAYOUT_THREADS) \
	  PART_VIEWS=$(PNR_DIR_part) $(PNR) -exit -no_splash flow/$(TOP_$(1))/views.tcl > $(PNR_DIR_$(1))/logs/views-$$*.log 2>&1 \
	  || { tail -30 $(PNR_DIR_$(1))/logs/views-$$*.log; exit 1; }
	test -s $$@

$(PNR_DIR_$(1))/$(TOP_$(1)).lef $(PNR_DIR_$(1))/$(TOP_$(1)).sdc: $(PNR_DIR_$(1))/$(TOP_$(1))_slow.lib
	test -s $$@

VIEWS_$(1) := $(PNR_DIR_$(1))/$(TOP_$(1)).lef $(PNR_DIR_$(1))/$(TOP_$(1)).sdc \
  $(foreach corner,$(CORNERS),$(PNR_DIR_$(1))/$(TOP_$(1))_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

.PHONY: views views-part views-top
views: views-part
views-part: $(VIEWS_part)
views-top: $(VIEWS_top)

# Hand-off
# GDS, abstract, timing models, netlist, parasitics and the constraints of
# each sign-off mode, for each level, taken from the signed stage and from
# the sign-off run that judged it, into build/handoff/LEVEL. Nothing is
# built here, so run make signoff first: the collection fails where a file
# differs from the one that the sign-off read. The check then times every
# level in every mode and corner from the hand-off alone, against the
# sign-off's figures.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_part ?= build/signoff/sfe_part
HANDOFF_SIGNOFF_top ?= build/signoff/sfe_top
HANDOFF_CONFIG_part ?= signoff/sfe_part.toml
HANDOFF_CONFIG_top ?= signoff/sfe_top.toml

HANDOFF_TIMER ?= sta

handoff_settings = ROUTER="$(PNR)" TIMER="$(HANDOFF_TIMER)" HANDOFF_DIR=$(HANDOFF_DIR) \
  MEMORY_LIBS_PART="$(MACRO_LIBS_part)" MEMORY_LIBS_TOP="$(MACRO_LIBS_top)" \
  SIGNOFF_DIR_PART=$(HANDOFF_SIGNOFF_part) SIGNOFF_DIR_TOP=$(HANDOFF_SIGNOFF_top) \
  SIGNOFF_CONFIG_PART=$(HANDOFF_CONFIG_part) SIGNOFF_CONFIG_TOP=$(HANDOFF_CONFIG_top)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views:
	@$(handoff_settings) LAYOUT_DIR_PART=$(PNR_DIR_part) LAYOUT_DIR_TOP=$(PNR_DIR_top) \
	  STAGE_PART=$(SIGNED_STAGE) STAGE_TOP=$(SIGNED_STAGE) \
	  flow/handoff/collect.sh

handoff-check:
	@$(handoff_settings) checks/handoff_check.sh

# Pictures of the signed layouts, with their signal wires, for the documents
# The top shows each partition as its abstract.
PICTURE_RESOLUTION_part := 0.2
PICTURE_RESOLUTION_top := 0.4

# A corner of the top where two partitions meet the channel and the top
# region, with the clock nets that take the spacing rule highlighted and the
# keep-outs drawn, which needs OpenROAD's GUI mode for the highlight
PICTURE_RESOLUTION_rules := 0.025
PICTURE_AREA_rules := 186 54 204 72

.PHONY: pictures
pictures: gds-part gds-top
	for level in part top; do \
	  case $$level in part) dir=$(PNR_DIR_part); top=$(TOP_part); lefs="$(MACRO_LEFS_part)"; resolution=$(PICTURE_RESOLUTION_part);; \
	    top) dir=$(PNR_DIR_top); top=$(TOP_top); lefs="$(MACRO_LEFS_top)"; resolution=$(PICTURE_RESOLUTION_top);; esac; \
	  QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_DEF=$$dir/$(SIGNED_STAGE).def PICTURE_LEFS="$$lefs" \
	    PICTURE_PNG=doc/images/$${top}_final.png PICTURE_RESOLUTION=$$resolution \
	    openroad -exit -no_splash flow/common/picture.tcl > $$dir/logs/picture.log 2>&1 \
	    || { tail -20 $$dir/logs/picture.log; exit 1; }; \
	  echo "pictures: doc/images/$${top}_final.png"; \
	done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR_top)/$(SIGNED_STAGE).def PICTURE_LEFS="$(MACRO_LEFS_top)" \
	  PICTURE_PNG=doc/images/sfe_top_rules.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_rules) \
	  PICTURE_AREA="$(PICTURE_AREA_rules)" PICTURE_RULE_NETS=clock_spaced PICTURE_OBSTRUCTIONS=1 \
	  openroad -gui -exit -no_splash flow/common/picture.tcl > $(PNR_DIR_top)/logs/picture-rules.log 2>&1 \
	  || { tail -20 $(PNR_DIR_top)/logs/picture-rules.log; exit 1; }
	@echo "pictures: doc/images/sfe_top_rules.png"

# Bump feed points
# The top's grid stage writes the feed points under each bump, and this
# writes them into the top's sign-off configuration, which is committed.
# Run it again whenever the die or the bump grid moves.
.PHONY: power-sources
power-sources: $(PNR_DIR_top)/pdn.odb
	python3 signoff/power_sources.py $(PNR_DIR_top)/power_sources.tsv signoff/sfe_top.toml

# Checks of a placed level
CHECK_DIR := build/ci

# The inputs that the constraints bound without an input delay, and the
# hardened blocks' slow views
ASYNC_INPUTS_part :=
ASYNC_INPUTS_top := rst_n trst_n
BLOCK_LIBS_part :=
BLOCK_LIBS_top := $(PNR_DIR_part)/sfe_part_slow.lib

# The placed databases, and the layouts whose floorplan is checked
PLACED_DB_part := $(PNR_DIR_part)/place.odb
PLACED_DB_top := $(PNR_DIR_top)/place.odb
FLOORPLAN_STAGE_part := place
FLOORPLAN_STAGE_top := place

$(CHECK_DIR)/placed-%.sha: FORCE $$(PLACED_DB_$$*) $$(BLOCK_LIBS_$$*)
	$(call stamp,$@,$(PLACED_DB_$*) $(BLOCK_LIBS_$*) .ci/placed_checks.tcl $(SDC_$*),$(SLOW_LIBS) $(MACRO_LIBS_$*) $(ASYNC_INPUTS_$*))

$(CHECK_DIR)/placed-%.pass: $(CHECK_DIR)/placed-%.sha
	@echo "placed check: $(TOP_$*)"
	rm -f $@
	CHECK_DB=$(PLACED_DB_$*) CHECK_SDC=$(SDC_$*) CHECK_MACRO_LIBS="$(MACRO_LIBS_$*) $(BLOCK_LIBS_$*)" \
	  CHECK_ASYNC_INPUTS="$(ASYNC_INPUTS_$*)" \
	  $(PNR) -exit -no_splash .ci/placed_checks.tcl > $(CHECK_DIR)/placed-$*.log 2>&1 \
	  || { grep 'placed check' $(CHECK_DIR)/placed-$*.log || tail -20 $(CHECK_DIR)/placed-$*.log; exit 1; }
	grep 'placed check' $(CHECK_DIR)/placed-$*.log
	touch $@

$(CHECK_DIR)/floorplan-%.sha: FORCE $$(PNR_DIR_$$*)/$$(FLOORPLAN_STAGE_$$*).odb $$(LAYOUT_EXTRA_$$*)
	$(call stamp,$@,$(PNR_DIR_$*)/$(FLOORPLAN_STAGE_$*).def $(LAYOUT_EXTRA_$*) checks/floorplan.tcl $(call layout_inputs,$*),)

$(CHECK_DIR)/floorplan-%.pass: $(CHECK_DIR)/floorplan-%.sha
	@echo "floorplan check: $(TOP_$*)"
	rm -f $@
	CHECK_LEVEL=$(TOP_$*) RESULTS_DIR=$(PNR_DIR_$*) PART_VIEWS=$(PNR_DIR_part) CHECK_DEF=$(PNR_DIR_$*)/$(FLOORPLAN_STAGE_$*).def \
	  $(PNR) -exit -no_splash checks/floorplan.tcl > $(CHECK_DIR)/floorplan-$*.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)' $(CHECK_DIR)/floorplan-$*.log || tail -20 $(CHECK_DIR)/floorplan-$*.log; exit 1; }
	grep -E '^(FAIL|PASS)' $(CHECK_DIR)/floorplan-$*.log
	touch $@

.PHONY: placed-check-part placed-check-top floorplan-check-part floorplan-check-top
placed-check-part: $(CHECK_DIR)/placed-part.pass
placed-check-top: $(CHECK_DIR)/placed-top.pass
floorplan-check-part: $(CHECK_DIR)/floorplan-part.pass
floorplan-check-top: $(CHECK_DIR)/floorplan-top.pass

# Equivalence of a placed netlist with the RTL
# The scan outputs are taken off the reference and off a copy of the
# netlist, and scan_en is held at 0, so the stitched chains are left out.
$(CHECK_DIR)/equiv-place-%.sha: FORCE $$(PNR_DIR_$$*)/place.odb $(SYN_DIR)/%/net/synth.v
	$(call stamp,$@,$(PNR_DIR_$*)/place.v $(FILES_$*) tools/equiv_$*_placed.yaml tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_$*) $(BLACKBOX_$*) $(RESETS_$*) $(CLOCKS_$*))

$(CHECK_DIR)/equiv-place-%.pass: $(CHECK_DIR)/equiv-place-%.sha
	@echo "equivalence: $(TOP_$*) placed netlist against the RTL"
	rm -f $@
	rm -rf $(CHECK_DIR)/equiv-place-$*
	mkdir -p $(CHECK_DIR)/equiv-place-$*/net
	$(call reference,$*,$(CHECK_DIR)/equiv-place-$*/ref,scan_out)
	$(call drop_ports,$(PNR_DIR_$*)/place.v,$(CHECK_DIR)/equiv-place-$*/net/placed.v,scan_out)
	cp -r $(SYN_DIR)/$*/net/stages $(CHECK_DIR)/equiv-place-$*/net/stages
	$(call equiv,$(CHECK_DIR)/equiv-place-$*,tools/equiv_$*_placed.yaml,$*)
	touch $@

.PHONY: equiv-place-part
equiv-place-part: $(CHECK_DIR)/equiv-place-part.pass

# Equivalence of the top's signed netlist with the RTL
# The stitched chains feed each partition's scan inputs from lockup latches,
# so a copy of the netlist gets them back on the top's scan_in ports, where
# the RTL has them. scan_out is taken off both designs and scan_en is held
# at 0, as for a placed netlist.
$(CHECK_DIR)/equiv-final-top.sha: FORCE $(PNR_DIR_top)/$(SIGNED_STAGE).odb
	$(call stamp,$@,$(PNR_DIR_top)/$(SIGNED_STAGE).v $(FILES_top) checks/rtl_scan_inputs.py tools/equiv_top_final.yaml tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS_top) $(BLACKBOX_top) $(RESETS_top) $(CLOCKS_top))

$(CHECK_DIR)/equiv-final-top.pass: $(CHECK_DIR)/equiv-final-top.sha
	@echo "equivalence: $(TOP_top) signed netlist against the RTL"
	rm -f $@
	rm -rf $(CHECK_DIR)/equiv-final-top
	mkdir -p $(CHECK_DIR)/equiv-final-top/net
	$(call reference,top,$(CHECK_DIR)/equiv-final-top/ref,scan_out)
	$(call drop_ports,$(PNR_DIR_top)/$(SIGNED_STAGE).v,$(CHECK_DIR)/equiv-final-top/net/final.v,scan_out)
	python3 checks/rtl_scan_inputs.py --reference $(CHECK_DIR)/equiv-final-top/ref/ref.v --block $(BLACKBOX_top) \
	  $(CHECK_DIR)/equiv-final-top/net/final.v $(CHECK_DIR)/equiv-final-top/net/final.v
	$(call equiv,$(CHECK_DIR)/equiv-final-top,tools/equiv_top_final.yaml,top)
	touch $@

.PHONY: equiv-final-top
equiv-final-top: $(CHECK_DIR)/equiv-final-top.pass

# Sign-off command
# Each run gets its own folder, which the command empties first; run one at
# a time.
SIGNOFF := signoff

.PHONY: function-part function-top bench-coverage-part bench-coverage-top mutants-part mutants-top
.PHONY: early early-part early-top
# The function checks run the bench, its coverage and its mutants on the RTL.
# Each level has two runs, which can go side by side: the bench with its
# coverage, and the mutants, whose runs take the longest.
BENCH_CHECKS := lock,design,bench,coverage

function-part: bench-coverage-part mutants-part
function-top: bench-coverage-top mutants-top

bench-coverage-part:
	$(SIGNOFF) run signoff/sfe_part.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(CHECK_DIR)/bench-coverage-part

bench-coverage-top:
	$(SIGNOFF) run signoff/sfe_top.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(CHECK_DIR)/bench-coverage-top

mutants-part:
	$(SIGNOFF) run signoff/sfe_part.toml -j $(THREADS) --only mutants --out $(CHECK_DIR)/mutants-part

mutants-top:
	$(SIGNOFF) run signoff/sfe_top.toml -j $(THREADS) --only mutants --out $(CHECK_DIR)/mutants-top

early: early-part early-top

early-part: $(PNR_DIR_part)/place.odb
	$(SIGNOFF) run signoff/sfe_part.toml -j $(THREADS) --early $(PNR_DIR_part)/place.def --out $(CHECK_DIR)/early-part

# CI builds no partition views, so the top's early run points part_views at
# an empty folder: the partition then has its RTL's ports and no timing arcs,
# and paths into it are not judged. Give EARLY_PART_VIEWS=build/sfe_part,
# once the views of every corner are built, to judge them.
EARLY_PART_VIEWS ?= $(CHECK_DIR)/no-views

early-top: $(SYN_DIR)/top/net/synth.v
	mkdir -p $(CHECK_DIR)/no-views
	$(SIGNOFF) run signoff/sfe_top.toml -j $(THREADS) -D part_views=$(EARLY_PART_VIEWS) --early $(SYN_DIR)/top/net/synth.v --out $(CHECK_DIR)/early-top

# Continuous integration
# .ci/steps lists the steps with their share of THREADS, the order in which
# they start and what each needs. They run side by side within THREADS, each
# with its log in $(CHECK_DIR)/steps, and the run fails if any step failed.
# CI_STEPS picks some of them.
CI_STEPS ?=

.PHONY: ci
ci:
	@python3 .ci/schedule.py --threads $(THREADS) --logs $(CHECK_DIR)/steps --make "$(MAKE)" \
	  --flow-home $(FLOW_HOME) .ci/steps $(CI_STEPS)

# Sign-off of every level, then the project's own checks (checks/checks.mk)
# Each level's [frozen] table compares it with release 1.5's, which is
# rebuilt from its commit first (flow/release/release.mk).
# SIGNOFF_FLAGS passes more options to each run, such as --record or
# --release.
# Both levels are built to GDS with their views first. Every run goes ahead
# even where one before it fails, and the target fails at the end.
.PHONY: signoff
signoff: gds-part views-part gds-top views-top $(RELEASE_1_5_FILES)
	@failed=""; \
	python3 signoff/power_sources.py --check $(PNR_DIR_top)/power_sources.tsv signoff/sfe_top.toml || failed="$$failed power-sources"; \
	for level in $(TOP_part) $(TOP_top); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL at$$failed"; exit 1; fi; \
	echo "signoff: every level and the project's checks passed"

.PHONY: help
help:
	@echo "synthesis:    synth-part synth-top"
	@echo "equivalence:  equiv-part equiv-top equiv-place-part equiv-final-top"
	@echo "layout:       layout-part views-part layout-top views-top, or one stage: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(stage)-$(level)))"
	@echo "GDS:          gds-part gds-top"
	@echo "hand-off:     handoff (GDS, LEF, Liberty, netlist, SPEF and SDC of each level in $(HANDOFF_DIR))"
	@echo "checks:       placed-check-part placed-check-top floorplan-check-part floorplan-check-top"
	@echo "sign-off:     function-part (bench-coverage-part mutants-part) function-top (bench-coverage-top mutants-top)"
	@echo "              early (early-part early-top) signoff"
	@echo "bump points:  power-sources"
	@echo "all of CI:    ci"

include checks/checks.mk
