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

# Release 1.5, the metal-only revision of release 1.4's top: both levels'
# netlists, layouts, GDS and views. Its own make rebuilds release 1.4 first,
# inside its build folder, as the revision's base.
RELEASE_1_5_COMMIT := d15669d
RELEASE_1_5_BUILD := $(RELEASE_DIR)/1.5/build
RELEASE_1_5_TARGETS := gds-part views-part gds-top views-top
RELEASE_1_5_TOP_DEF := $(RELEASE_1_5_BUILD)/sfe_top/eco.def
RELEASE_1_5_PART_DEF := $(RELEASE_1_5_BUILD)/sfe_part/eco.def
RELEASE_1_5_FILES := $(RELEASE_1_5_BUILD)/syn/part/net/synth.v \
  $(RELEASE_1_5_BUILD)/sfe_top/power_sources.tsv \
  $(foreach design,sfe_part sfe_top,$(foreach file,eco.odb eco.def eco.v eco.gds scan_chains.tsv $(design).lef $(design).sdc \
    $(foreach corner,slow typical fast,$(design)_$(corner).lib),$(RELEASE_1_5_BUILD)/$(design)/$(file)))

# Release 1.5's tree has no git history, so its own make can't extract
# release 1.4. Its release 1.4 folder is therefore seeded with a copy of
# this tree's rebuild of release 1.4, whose files its make then finds.
$(RELEASE_1_5_FILES) &: $(RELEASE_1_4_FILES)
	mkdir -p $(RELEASE_DIR)/1.5/build/releases/1.4
	test -d $(RELEASE_DIR)/1.5/build/releases/1.4/build || cp -a $(RELEASE_1_4_BUILD) $(RELEASE_DIR)/1.5/build/releases/1.4/build
	flock $(RELEASE_DIR)/1.5.lock flow/release/build.sh $(RELEASE_1_5_COMMIT) $(RELEASE_DIR)/1.5 $(RELEASE_1_5_TARGETS)
	@for file in $(RELEASE_1_5_FILES); do \
	  test -s $$file || { echo "release-1.5: $$file was not made; remove $(RELEASE_DIR)/1.5 and run again"; exit 1; }; \
	done

.PRECIOUS: $(RELEASE_1_5_FILES)
.PHONY: release-1.5
release-1.5: $(RELEASE_1_5_FILES)

# Comparison of the releases' rebuilds
# Release 1.6 lays both levels out again but keeps release 1.5's floorplan:
# die, rows, tracks, macros, pins and the whole supply grid, shape for
# shape, are compared with release 1.5's at both levels. Placement
# blockages are left out, because the boundary keep-outs add some; the
# floorplan check holds those.
.PHONY: floorplan-match
floorplan-match: $(RELEASE_1_5_FILES) $$(PNR_DIR_part)/$$(SIGNED_STAGE).odb $$(PNR_DIR_top)/$$(SIGNED_STAGE).odb
	@status=0; \
	python3 checks/floorplan_match.py --skip blockages $(RELEASE_1_5_PART_DEF) $(PNR_DIR_part)/$(SIGNED_STAGE).def || status=1; \
	python3 checks/floorplan_match.py --skip blockages $(RELEASE_1_5_TOP_DEF) $(PNR_DIR_top)/$(SIGNED_STAGE).def || status=1; \
	exit $$status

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
