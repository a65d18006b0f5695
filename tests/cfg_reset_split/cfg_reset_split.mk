# the present RTL must pass, and the RTL whose command flops read the asynchronous cfg reset must fail
# on its reference writes and its pass pushes

CFG_RESET_SPLIT_OLD ?= 19f55dc
CFG_RESET_SPLIT_JOBS ?= 4
CFG_RESET_SPLIT_DRAWS ?= 3
CFG_RESET_SPLIT_SEED ?= 1
CFG_RESET_SPLIT_BUILD := build/tb/cfg_reset_split
CFG_RESET_SPLIT_ARGS = --jobs $(CFG_RESET_SPLIT_JOBS) --draws $(CFG_RESET_SPLIT_DRAWS) --seed $(CFG_RESET_SPLIT_SEED)

.PHONY: cfg-reset-split cfg-reset-split-fail

cfg-reset-split:
	bash scripts/cfg_reset_split.sh $(CFG_RESET_SPLIT_ARGS)

# only a run in which the checks fail counts, not one that could not run
cfg-reset-split-fail:
	@mkdir -p $(CFG_RESET_SPLIT_BUILD)
	@status=0; bash scripts/cfg_reset_split.sh --old $(CFG_RESET_SPLIT_OLD) $(CFG_RESET_SPLIT_ARGS) \
		> $(CFG_RESET_SPLIT_BUILD)/fail.log 2>&1 || status=$$?; \
	cat $(CFG_RESET_SPLIT_BUILD)/fail.log; \
	if [ $$status -eq 0 ]; then echo "cfg reset split passed the RTL of $(CFG_RESET_SPLIT_OLD)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "cfg reset split did not run on the RTL of $(CFG_RESET_SPLIT_OLD)"; exit 1; fi
	@grep -Eq '^case ref_data: [1-9][0-9]* of' $(CFG_RESET_SPLIT_BUILD)/fail.log \
		|| { echo "no reference write failed on the RTL of $(CFG_RESET_SPLIT_OLD)"; exit 1; }
	@grep -Eq '^case pass_ctrl: [1-9][0-9]* of' $(CFG_RESET_SPLIT_BUILD)/fail.log \
		|| { echo "no pass push failed on the RTL of $(CFG_RESET_SPLIT_OLD)"; exit 1; }
	@tail -n 1 $(CFG_RESET_SPLIT_BUILD)/fail.log | grep -qx 'CFG_RESET_SPLIT FAIL' \
		|| { echo "the run on the RTL of $(CFG_RESET_SPLIT_OLD) does not end with CFG_RESET_SPLIT FAIL"; exit 1; }
