# Tool commands

# The Makefile names no tool. Each step it runs is a variable or a recipe
# here, so another tool set needs another copy of this file alone.

SYN := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck

# Router settings beyond OpenROAD's commands, which the top's stages call
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Synthesis settings
SYN_EFFORT ?= medium

# Synthesize a level: $(call synthesize,LEVEL)
define synthesize
@rm -rf $(SYN_DIR)/$(1)/net
@mkdir -p $(SYN_DIR)/$(1)/net
@echo "synthesis: log in $(SYN_DIR)/$(1)/synth.log"
@SYN_TOP=$(TOP_$(1)) \
SYN_OUT=$(SYN_DIR)/$(1)/net \
SYN_LIBS="$(SLOW_LIBS)" \
SYN_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
SYN_DONT_USE="$(DONT_USE)" \
SYN_BLACKBOX="$(BLACKBOX_$(1))" \
SYN_RESETS="$(RESETS_$(1))" \
SYN_FILES="$(FILES_$(1))" \
SYN_SDC=$(SDC_$(1)) \
SYN_SDC_DIR=$(SIGNOFF_DIR) \
SFE_SYNTHESIS=1 \
SYN_EFFORT=$(SYN_EFFORT) \
$(SYN) --run-record $(SYN_DIR)/$(1)/net/run.json tools/synth.tcl \
  > $(SYN_DIR)/$(1)/synth.log 2>&1 \
  || { tail -20 $(SYN_DIR)/$(1)/synth.log; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(SYN_DIR)/$(1)/synth.log
endef

# Reference of the RTL for the equivalence check:
# $(call reference,LEVEL,FOLDER,PORTS TO DROP)
define reference
rm -rf $(2)
mkdir -p $(2)
$(SYN) ref --top $(TOP_$(1)) \
  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) \
  $(foreach port,$(3),--remove-port $(port)) \
  --findings $(2)/findings.txt -o $(2)/ref.v $(FILES_$(1)) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
endef

# Prove a netlist equal to the RTL:
# $(call equiv,FOLDER,TEMPLATE,LEVEL)
# FOLDER holds ref/ and net/ and is entered by its real path, because the
# checker refuses a path through a link and inputs in its own folder.
# Where the reference's findings name an x (a read past an end, say), the
# job takes golden_x: dont_care, as the reference's manual asks, and says so.
define equiv
golden_x=free; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt; then \
    golden_x=dont_care; \
    echo "equivalence: the RTL leaves values open, so an x of the RTL may take any value:"; \
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(1)/ref/findings.txt | sed 's/^/  /'; \
  fi; \
sed -e 's|@TOP@|$(TOP_$(3))|g' \
    -e "s|@GOLDEN_X@|$$golden_x|g" \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS_$(3))))|g' \
    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(CLOCKS_$(3))))|g' \
    -e 's|@RESETS@|$(subst :,: ,$(subst $(space),$(comma) ,$(foreach reset,$(RESETS_$(3)),$(reset):0)))|g' \
    -e 's|@THREADS@|$(THREADS)|g' \
    $(2) > $(1)/equiv.yaml
status=0; cd -P $(1) && $(EQ) --config equiv.yaml > equiv.log 2>&1 || status=$$?; \
  tail -5 equiv.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

comma := ,
space := $(subst ,, )

# Fail early where a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYN) $(PNR) $(SIM) $(EQ); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool $$($$tool --version 2>&1 | grep -v generated-by | head -1)"; \
	done

# Copy a netlist without some of its output ports, which become wires:
# $(call drop_ports,NETLIST,COPY,PORTS)
define drop_ports
cp $(1) $(2)
for port in $(3); do \
  PORT=$$port perl -0pi -e 'my $$p = $$ENV{PORT}; s/,\s*\n(\s*)\Q$$p\E\);/\n$$1);/; s/\n\s*\Q$$p\E,//; s/\boutput\s+(\[[^\]]*\]\s*)?\Q$$p\E;/wire $$1$$p;/' $(2); \
  if grep -qE "^\s*output\s.*\b$$port\b" $(2); then echo "drop_ports: $$port is still an output"; exit 1; fi; \
done
endef
