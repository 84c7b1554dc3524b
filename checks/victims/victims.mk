# Circuit simulation of the worst coupled victims

# It needs the routed layouts and their sign-off parasitics, so it runs
# outside CI. VICTIM_COUNT, VICTIM_PATHS and VICTIM_MODE choose the victims.
.PHONY: check-victims
check-victims:
	@$(check_settings) VICTIM_JOBS=2 checks/victims/run.sh
