# the present RTL must pass, and the RTL from before the command payload was held through a cfg reset
# must fail on its reference writes and its pass pushes

CFG_RESET_OLD ?= 45d241b
CFG_RESET_JOBS ?= 4
CFG_RESET_SEED ?=
CFG_RESET_BUILD := build/tb/cfg_reset

.PHONY: cfg-reset cfg-reset-fail

cfg-reset:
	bash scripts/cfg_reset.sh --jobs $(CFG_RESET_JOBS) $(if $(CFG_RESET_SEED),--seed $(CFG_RESET_SEED))

# only a run in which the checks fail counts, not one that could not run
cfg-reset-fail:
	@mkdir -p $(CFG_RESET_BUILD)
	@status=0; bash scripts/cfg_reset.sh --old $(CFG_RESET_OLD) --jobs $(CFG_RESET_JOBS) \
		$(if $(CFG_RESET_SEED),--seed $(CFG_RESET_SEED)) > $(CFG_RESET_BUILD)/fail.log 2>&1 || status=$$?; \
	cat $(CFG_RESET_BUILD)/fail.log; \
	if [ $$status -eq 0 ]; then echo "cfg reset passed the RTL of $(CFG_RESET_OLD)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "cfg reset did not run on the RTL of $(CFG_RESET_OLD)"; exit 1; fi
	@grep -Eq '^case ref_data: [1-9][0-9]* of' $(CFG_RESET_BUILD)/fail.log \
		|| { echo "no reference write failed on the RTL of $(CFG_RESET_OLD)"; exit 1; }
	@grep -Eq '^case pass_ctrl: [1-9][0-9]* of' $(CFG_RESET_BUILD)/fail.log \
		|| { echo "no pass push failed on the RTL of $(CFG_RESET_OLD)"; exit 1; }
	@tail -n 1 $(CFG_RESET_BUILD)/fail.log | grep -qx 'CFG_RESET FAIL' \
		|| { echo "the run on the RTL of $(CFG_RESET_OLD) does not end with CFG_RESET FAIL"; exit 1; }
