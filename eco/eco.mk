# Release 1.1's RTL and test changes

# rtl/, tb/ and tests/ stay as release 1.0 froze them. Release 1.1's
# changes are the patches of eco/, applied in order to a copy of the three
# folders, from which the top is synthesized and tested (designs/sfe_top.json
# names the copy).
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
