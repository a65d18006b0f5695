# the present RTL must pass, and the RTL from before the reset edge synchronizers must fail

RESET_SPLIT_OLD ?= 7a20805
RESET_SPLIT_JOBS ?= 4
RESET_SPLIT_BUILD := build/tb/reset_split

.PHONY: reset-split reset-split-fail

reset-split:
	bash scripts/reset_split.sh --jobs $(RESET_SPLIT_JOBS)

# only a run in which the checks fail counts, not one that could not run
reset-split-fail:
	@mkdir -p $(RESET_SPLIT_BUILD)
	@status=0; bash scripts/reset_split.sh --old $(RESET_SPLIT_OLD) --jobs $(RESET_SPLIT_JOBS) \
		> $(RESET_SPLIT_BUILD)/fail.log 2>&1 || status=$$?; \
	cat $(RESET_SPLIT_BUILD)/fail.log; \
	if [ $$status -eq 0 ]; then echo "reset split passed the RTL of $(RESET_SPLIT_OLD)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "reset split did not run on the RTL of $(RESET_SPLIT_OLD)"; exit 1; fi
	@grep -Eq '^case core_(write|read|both): [1-9][0-9]* of' $(RESET_SPLIT_BUILD)/fail.log \
		|| { echo "no command case failed on the RTL of $(RESET_SPLIT_OLD)"; exit 1; }
	@grep -Eq '^case cap_word 2047: [1-9][0-9]* of' $(RESET_SPLIT_BUILD)/fail.log \
		|| { echo "no last-word capture case failed on the RTL of $(RESET_SPLIT_OLD)"; exit 1; }
	@tail -n 1 $(RESET_SPLIT_BUILD)/fail.log | grep -qx 'RESET_SPLIT FAIL' \
		|| { echo "the run on the RTL of $(RESET_SPLIT_OLD) does not end with RESET_SPLIT FAIL"; exit 1; }
