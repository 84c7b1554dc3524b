# Partition capacitance under the top's straps

# It needs both levels' routed layouts, so it runs outside CI.
.PHONY: check-straps
check-straps:
	@$(check_settings) STRAPS_JOBS=2 checks/straps/run.sh
