# power split of a sign-off run and standard-cell leakage by corner
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SIGNOFF ?= $(BUILD)/signoff/full
POWER_LIMITS ?= signoff/barite_srch.limits.toml
POWER_BUILD = $(BUILD)/power
LEAKAGE_ODB ?= $(FINAL_RESULTS)/6_final.odb
LEAKAGE_FAIL_ODB ?= $(ECO_RESULTS)/6_final.odb

LEAKAGE = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 1 -exit scripts/leakage.tcl

.PHONY: power-split leakage leakage-fail

power-split:
	python3 scripts/power_split.py --odb $(POWER_ODB) --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS)

# The Liberty readers warn on every cell, so the log is kept and only the
# script's own lines are shown.
leakage:
	@mkdir -p $(POWER_BUILD)
	@LEAKAGE_ODB=$(LEAKAGE_ODB) $(LEAKAGE) > $(POWER_BUILD)/leakage.log 2>&1; status=$$?; \
	grep -v -e '^\[WARNING' -e '^  ' $(POWER_BUILD)/leakage.log; exit $$status

# The ECO's database, before the threshold-voltage stage, holds LVT cells
# only and cuts about nothing, so the check must fail on its cut line and not
# on an unreadable input.
leakage-fail:
	@mkdir -p $(POWER_BUILD)
	@LEAKAGE_ODB=$(LEAKAGE_FAIL_ODB) $(LEAKAGE) > $(POWER_BUILD)/leakage_fail.log 2>&1; status=$$?; \
	grep -v -e '^\[WARNING' -e '^  ' $(POWER_BUILD)/leakage_fail.log; \
	[ $$status -ne 0 ] && grep -q '^stdcell_leakage_cut_pct .* FAIL' $(POWER_BUILD)/leakage_fail.log
