# Earlier releases

# A release is rebuilt by its own Makefile from its commit's tree, which
# flow/release/build.sh extracts into build/releases/NAME/src, with a build
# folder of its own beside it. Its files are made only where one is missing,
# by one make at a time (flock), and a failed rebuild deletes none of them.
RELEASE_DIR := build/releases

# Release 1.1: the routed top, and the partition with its GDS and views
RELEASE_1_1_COMMIT := 85199ac
RELEASE_1_1_BUILD := $(RELEASE_DIR)/1.1/build
RELEASE_1_1_TARGETS := layout-top gds-part views-part
RELEASE_1_1_TOP_DEF := $(RELEASE_1_1_BUILD)/sfe_top/eco.def
RELEASE_1_1_FILES := $(RELEASE_1_1_TOP_DEF) $(RELEASE_1_1_BUILD)/sfe_top/eco.v \
  $(RELEASE_1_1_BUILD)/syn/part/net/synth.v \
  $(foreach file,eco.odb eco.def eco.v eco.gds scan_chains.tsv sfe_part.lef sfe_part.sdc,$(RELEASE_1_1_BUILD)/sfe_part/$(file)) \
  $(foreach corner,slow typical fast,$(RELEASE_1_1_BUILD)/sfe_part/sfe_part_$(corner).lib)

# A file that the release's make leaves missing, such as a stage's DEF or
# netlist beside a database that is still there, fails the rule.
$(RELEASE_1_1_FILES) &:
	mkdir -p $(RELEASE_DIR)
	flock $(RELEASE_DIR)/1.1.lock flow/release/build.sh $(RELEASE_1_1_COMMIT) $(RELEASE_DIR)/1.1 $(RELEASE_1_1_TARGETS)
	@for file in $(RELEASE_1_1_FILES); do \
	  test -s $$file || { echo "release-1.1: $$file was not made; remove $(RELEASE_DIR)/1.1 and run again"; exit 1; }; \
	done

.PRECIOUS: $(RELEASE_1_1_FILES)
.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_FILES)

# Release 1.2: both levels' netlists, layouts, GDS and views
RELEASE_1_2_COMMIT := ac37e94
RELEASE_1_2_BUILD := $(RELEASE_DIR)/1.2/build
RELEASE_1_2_TARGETS := gds-part views-part gds-top views-top
RELEASE_1_2_TOP_DEF := $(RELEASE_1_2_BUILD)/sfe_top/eco.def
RELEASE_1_2_FILES := $(foreach level,part top,$(RELEASE_1_2_BUILD)/syn/$(level)/net/synth.v) \
  $(foreach design,sfe_part sfe_top,$(foreach file,eco.odb eco.def eco.v eco.gds scan_chains.tsv $(design).lef $(design).sdc \
    $(foreach corner,slow typical fast,$(design)_$(corner).lib),$(RELEASE_1_2_BUILD)/$(design)/$(file)))

$(RELEASE_1_2_FILES) &:
	mkdir -p $(RELEASE_DIR)
	flock $(RELEASE_DIR)/1.2.lock flow/release/build.sh $(RELEASE_1_2_COMMIT) $(RELEASE_DIR)/1.2 $(RELEASE_1_2_TARGETS)
	@for file in $(RELEASE_1_2_FILES); do \
	  test -s $$file || { echo "release-1.2: $$file was not made; remove $(RELEASE_DIR)/1.2 and run again"; exit 1; }; \
	done

.PRECIOUS: $(RELEASE_1_2_FILES)
.PHONY: release-1.2
release-1.2: $(RELEASE_1_2_FILES)

# Release 1.3, the 1.0 GHz grade: both levels' netlists, layouts, GDS and
# views
RELEASE_1_3_COMMIT := 5153289
RELEASE_1_3_BUILD := $(RELEASE_DIR)/1.3/build
RELEASE_1_3_TARGETS := gds-part views-part gds-top views-top
RELEASE_1_3_TOP_DEF := $(RELEASE_1_3_BUILD)/sfe_top/eco.def
RELEASE_1_3_FILES := $(foreach level,part top,$(RELEASE_1_3_BUILD)/syn/$(level)/net/synth.v) \
  $(foreach design,sfe_part sfe_top,$(foreach file,eco.odb eco.def eco.v eco.gds scan_chains.tsv $(design).lef $(design).sdc \
    $(foreach corner,slow typical fast,$(design)_$(corner).lib),$(RELEASE_1_3_BUILD)/$(design)/$(file)))

$(RELEASE_1_3_FILES) &:
	mkdir -p $(RELEASE_DIR)
	flock $(RELEASE_DIR)/1.3.lock flow/release/build.sh $(RELEASE_1_3_COMMIT) $(RELEASE_DIR)/1.3 $(RELEASE_1_3_TARGETS)
	@for file in $(RELEASE_1_3_FILES); do \
	  test -s $$file || { echo "release-1.3: $$file was not made; remove $(RELEASE_DIR)/1.3 and run again"; exit 1; }; \
	done

.PRECIOUS: $(RELEASE_1_3_FILES)
.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_FILES)

# Release 1.4, the base of the 1.2 GHz grade's metal-only revision: both
# levels' netlists, layouts, GDS and views, and the top's placed database
RELEASE_1_4_COMMIT := 7e3b93e
RELEASE_1_4_BUILD := $(RELEASE_DIR)/1.4/build
RELEASE_1_4_TARGETS := gds-part views-part gds-top views-top
RELEASE_1_4_TOP_DEF := $(RELEASE_1_4_BUILD)/sfe_top/eco.def
RELEASE_1_4_FILES := $(foreach level,part top,$(RELEASE_1_4_BUILD)/syn/$(level)/net/synth.v) \
  $(RELEASE_1_4_BUILD)/sfe_top/place.odb $(RELEASE_1_4_BUILD)/sfe_top/power_sources.tsv \
  $(foreach design,sfe_part sfe_top,$(foreach file,eco.odb eco.def eco.v eco.gds scan_chains.tsv $(design).lef $(design).sdc \
    $(foreach corner,slow typical fast,$(design)_$(corner).lib),$(RELEASE_1_4_BUILD)/$(design)/$(file)))

$(RELEASE_1_4_FILES) &:
	mkdir -p $(RELEASE_DIR)
	flock $(RELEASE_DIR)/1.4.lock flow/release/build.sh $(RELEASE_1_4_COMMIT) $(RELEASE_DIR)/1.4 $(RELEASE_1_4_TARGETS)
	@for file in $(RELEASE_1_4_FILES); do \
	  test -s $$file || { echo "release-1.4: $$file was not made; remove $(RELEASE_DIR)/1.4 and run again"; exit 1; }; \
	done

.PRECIOUS: $(RELEASE_1_4_FILES)
.PHONY: release-1.4
release-1.4: $(RELEASE_1_4_FILES)

# Comparison of the releases' rebuilds
# The top's revision keeps release 1.4's floorplan, supply grid and
# partition, so the top's floorplan (die, rows, tracks, macros, pins,
# blockages and the whole grid, shape for shape) is compared with release
# 1.4's routed top, and the partition's netlists, layout, GDS and views with
# release 1.4's, file for file.
.PHONY: floorplan-match partition-match release-match
floorplan-match: $(RELEASE_1_4_TOP_DEF)
	python3 checks/floorplan_match.py $(RELEASE_1_4_TOP_DEF) $(PNR_DIR_top)/$(SIGNED_STAGE).def

partition-match: $(RELEASE_1_4_FILES) gds-part views-part
	python3 checks/level_match.py --level part $(RELEASE_1_4_BUILD) build

# Release 1.3, the 1.0 GHz grade, must stay what releases 1.1 and 1.2 built:
# its partition's netlists, layout, GDS and views equal release 1.1's, and
# its top's equal release 1.2's, byte for byte (a GDS without its dates).
# These rebuild three releases, so they run for a release, not in make
# signoff.
release-match: $(RELEASE_1_1_FILES) $(RELEASE_1_2_FILES) $(RELEASE_1_3_FILES)
	@status=0; \
	python3 checks/level_match.py --level part $(RELEASE_1_1_BUILD) $(RELEASE_1_3_BUILD) || status=1; \
	python3 checks/level_match.py --level top $(RELEASE_1_2_BUILD) $(RELEASE_1_3_BUILD) || status=1; \
	exit $$status
