# Earlier releases

# A release is rebuilt by its own Makefile from its commit's tree, which
# flow/release/build.sh extracts into build/releases/NAME/src, with a build
# folder of its own beside it. Its files are made only where one is missing.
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
	flow/release/build.sh $(RELEASE_1_1_COMMIT) $(RELEASE_DIR)/1.1 $(RELEASE_1_1_TARGETS)
	@for file in $(RELEASE_1_1_FILES); do \
	  test -s $$file || { echo "release-1.1: $$file was not made; remove $(RELEASE_DIR)/1.1 and run again"; exit 1; }; \
	done

.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_FILES)

# Comparison with release 1.1
# The top's floorplan (die, rows, macros, pins and supply grid) against the
# release's routed top, and the partition's netlists, layout, GDS and views
# against the release's, byte for byte. Neither builds the current layout.
.PHONY: floorplan-match partition-match
floorplan-match: $(RELEASE_1_1_TOP_DEF)
	python3 checks/floorplan_match.py $(RELEASE_1_1_TOP_DEF) $(PNR_DIR_top)/$(SIGNED_STAGE).def

partition-match: $(RELEASE_1_1_FILES)
	python3 checks/partition_match.py $(RELEASE_1_1_BUILD) build
