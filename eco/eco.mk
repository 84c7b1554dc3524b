# Release 1.1: functional ECO of the top

# The frozen design keeps its RTL, tests, constraints and layout scripts, so
# make rebuilds release 1.0's routed top as the level base. The ECO's RTL and
# test changes are the patches of eco/, applied in order to a copy of rtl/,
# tb/ and tests/, from which this release's top is synthesized and tested
# (designs/sfe_top.json names the copy).
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@echo "eco: applying $(ECO_PATCHES) to a copy in $(ECO_SRC)"
	rm -f $@
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(SYN_DIR)/top/inputs.sha: $(ECO_SRC)/applied

# The functional patch
# This release's top is the frozen top's routed database with a patch
# applied: the cells by which its synthesized netlist differs in function
# from the frozen top's. The partition is not touched.
STAGES_top := functional_eco eco
FIRST_INPUT_top := $(PNR_DIR_base)/eco.odb
FUNCTIONAL_PATCH := $(PNR_DIR_top)/functional_patch.tcl

$(FUNCTIONAL_PATCH): $(PNR_DIR_base)/eco.odb $(SYN_DIR)/base/net/synth.v $(SYN_DIR)/top/net/synth.v \
  $(PNR_DIR_part)/sfe_part_slow.lib flow/eco/functional_patch.py
	@echo "functional patch: $(SYN_DIR)/base/net/synth.v to $(SYN_DIR)/top/net/synth.v"
	mkdir -p $(PNR_DIR_top)
	python3 flow/eco/functional_patch.py --old $(SYN_DIR)/base/net/synth.v --new $(SYN_DIR)/top/net/synth.v \
	  --layout $(PNR_DIR_base)/eco.v \
	  $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
	  $(foreach lib,$(MACRO_LIBS_top) $(PNR_DIR_part)/sfe_part_slow.lib,--macro-liberty $(lib)) \
	  --tcl $@ --list $(PNR_DIR_top)/functional_patch.txt

.PHONY: synth-base layout-base
synth-base: $(SYN_DIR)/base/net/synth.v
layout-base: $(PNR_DIR_base)/eco.odb
