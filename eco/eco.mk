# Release 1.1: THRESHOLD1, a functional ECO on the routed database of
# release 1.0 (build/eco). The RTL, bench, model and document changes are
# eco/threshold1.patch, applied to a copy of the project in build/eco1/source.
ECO1_BUILD = $(FLOW_ROOT)/build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/source
ECO1_RESULTS = $(ECO1_BUILD)/results
ECO1_LOGS = $(ECO1_BUILD)/logs
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_PATCH = $(FLOW_ROOT)/eco/threshold1.patch
ECO1_CONFIG = signoff/barite_srch_eco1.toml
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/eco1
ECO1_THREADS = 8
ECO1_COPIED = rtl tb model doc tests constraints flow scripts design.json

# modules whose RTL the patch changes, by file name
ECO1_MODULES = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(ECO1_PATCH) | paste -sd, -)

# Same stamps as the flow's stages: the hash of the inputs decides. A stage
# hashes the files that the stage before it wrote, not its stamp, so that an
# edit that leaves a stage's output as it was stops there.
define eco1_stage
	@mkdir -p $(ECO1_STAMPS) $(ECO1_LOGS)
	@hash=$$( { cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(ECO1_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "eco1 $(1): inputs unchanged"; \
	else \
		rm -f $(ECO1_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(3) || exit 1; \
		echo "eco1 $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO1_LOGS)/$(1).time; \
		echo $$hash > $(ECO1_STAMPS)/$(1); \
	fi
endef

.PHONY: eco1-source eco1-frozen eco1-frozen-renew eco1-ci-function eco1-synth eco1-plan eco1-plan-check-fail eco1 eco1-bench eco1-signoff-run eco1-clock-report eco1-vt-share \
	eco1-scan-enable eco1-scan-shift eco1-pulse-count-netlist eco1-reset-x eco1-layout-image signoff-eco1

# The copy is made again only when the patch or a copied file changes. Its
# design.json names the copy's files from the project's root, as sign-off
# reads it.
ECO1_SOURCE_INPUTS = $(ECO1_PATCH) $(addprefix $(FLOW_ROOT)/,$(shell git -C $(FLOW_ROOT) ls-files $(ECO1_COPIED)))

eco1-source:
	$(call eco1_stage,source,$(ECO1_SOURCE_INPUTS),\
		rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && \
		cd $(FLOW_ROOT) && cp -r --parents $$(git ls-files $(ECO1_COPIED)) $(ECO1_SOURCE)/ && \
		patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH) && \
		python3 $(FLOW_ROOT)/eco/design_json.py $(ECO1_SOURCE)/design.json build/eco1/source $(ECO1_BUILD)/design.json)

# function checks of the patched RTL and bench, as CI runs them
eco1-ci-function: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(CORES) --out $(BUILD)/signoff/eco1_ci_function

# the patched RTL, synthesized with the settings of release 1.0
ECO1_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(ECO1_SOURCE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO1_SOURCE)/flow/config.mk \
	WORK_HOME=$(ECO1_BUILD)/synth \
	RESULTS_DIR=$(ECO1_BUILD)/synth/results \
	LOG_DIR=$(ECO1_BUILD)/synth/logs \
	REPORTS_DIR=$(ECO1_BUILD)/synth/reports \
	OBJECTS_DIR=$(ECO1_BUILD)/synth/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

ECO1_SYNTH_INPUTS = $(ECO1_SOURCE)/rtl/*.sv $(addprefix $(ECO1_SOURCE)/,flow/config.mk flow/synth_memories.tcl \
	flow/wire_rc.tcl constraints/flow.sdc constraints/common.sdc constraints/cfg_offset.sdc constraints/crossings.sdc)

eco1-synth: eco1-source
	$(call eco1_stage,synth,$(ECO1_SYNTH_INPUTS),\
		$(ECO1_SYNTH_ORFS) $(ECO1_BUILD)/synth/results/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth)

# what the new netlist changes, as a plan for the routed database
eco1-plan: eco1-synth eco
	$(call eco1_stage,plan,$(ECO1_BUILD)/synth/results/1_2_yosys.v $(CLOSURE_STAMPS)/eco $(FLOW_ROOT)/eco/cone_diff.py,\
		( python3 $(FLOW_ROOT)/eco/cone_diff.py --start $(CLOSURE_RESULTS)/1_2_yosys.v \
			--new $(ECO1_BUILD)/synth/results/1_2_yosys.v --database-netlist $(ECO_RESULTS)/6_final.v \
			--changed-modules $(ECO1_MODULES) --report $(ECO1_BUILD)/cones.txt --plan $(ECO1_BUILD)/plan.json \
			> $(ECO1_LOGS)/plan.log 2>&1; status=$$?; cat $(ECO1_LOGS)/plan.log; exit $$status ))

# The plan's own check must fail on a copy with its first AND2 turned into
# an OR2.
eco1-plan-check-fail: eco1-plan
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); \
		cell = next(c for c in plan['cells'] if c['master'].startswith('AND2x2')); \
		cell['master'] = cell['master'].replace('AND2x2', 'OR2x2'); json.dump(plan, open(sys.argv[2], 'w'))" \
		$(ECO1_BUILD)/plan.json $(ECO1_BUILD)/case_plan.json
	! python3 $(FLOW_ROOT)/eco/cone_diff.py --start $(CLOSURE_RESULTS)/1_2_yosys.v \
		--new $(ECO1_BUILD)/synth/results/1_2_yosys.v --database-netlist $(ECO_RESULTS)/6_final.v \
		--changed-modules $(ECO1_MODULES) --report $(ECO1_BUILD)/case_cones.txt --plan $(ECO1_BUILD)/case_plan.json \
		--check-plan > $(ECO1_BUILD)/case_plan.log 2>&1
	grep '^FAIL plan:' $(ECO1_BUILD)/case_plan.log

# The edit, placement, hold and routing, then the final report and GDS of
# the ECO's database in build/eco1.
ECO1_ORFS = $(call orfs_in,$(ECO1_BUILD),$(ECO1_THREADS))
ECO1_INPUTS = $(ECO1_BUILD)/plan.json $(CLOSURE_STAMPS)/eco $(FLOW_ROOT)/eco/apply.tcl $(addprefix $(FLOW_ROOT)/flow/,eco_route.tcl fastroute.tcl finish.tcl wire_rc.tcl)

eco1: eco1-plan
	$(call eco1_stage,route,$(ECO1_INPUTS),\
		$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/apply.tcl RUN_LOG_NAME_STEM=eco1 \
			ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
			ECO_PLAN=$(ECO1_BUILD)/plan.json ECO_REPORT=$(ECO1_BUILD)/eco1.txt do-6_report do-gds)

# The [frozen] table of the ECO's sign-off configuration, from its report.
# The committed file must match the build's; eco1-frozen-renew copies it.
eco1-frozen: eco1
	python3 $(FLOW_ROOT)/eco/frozen_except.py $(ECO1_BUILD)/eco1.txt build/eco/results/6_final.odb $(ECO1_BUILD)/frozen.toml
	@diff -q $(FLOW_ROOT)/signoff/barite_srch_eco1_frozen.toml $(ECO1_BUILD)/frozen.toml && \
		echo "signoff/barite_srch_eco1_frozen.toml matches the ECO's report"

eco1-frozen-renew: eco1-frozen
	cp $(ECO1_BUILD)/frozen.toml $(FLOW_ROOT)/signoff/barite_srch_eco1_frozen.toml

# own checks on the ECO's database and the patched RTL
eco1-clock-report: eco1
	@status=0; for mode in $(CLOCK_MODES); do \
		$(CLOCK_REPORT) RUN_LOG_NAME_STEM=eco1_clock_report_$$mode CLOCK_MODE=$$mode \
			CLOCK_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef > /dev/null || status=1; \
		grep -E '^(func|capture|FAIL)' $(CLOSURE_LOGS)/eco1_clock_report_$$mode.log; \
	done; exit $$status

eco1-vt-share: eco1
	$(VT_SHARE) RUN_LOG_NAME_STEM=eco1_vt_share VT_DB=$(ECO1_RESULTS)/6_final.odb

eco1-scan-enable: eco1
	$(SCAN_ENABLE) RUN_LOG_NAME_STEM=eco1_scan_enable SCAN_DB=$(ECO1_RESULTS)/6_final.odb \
		SCAN_SPEF=$(ECO1_RESULTS)/6_final.spef > /dev/null; \
		status=$$?; grep -E '^(scan_en|FAIL)' $(CLOSURE_LOGS)/eco1_scan_enable.log; exit $$status

eco1-scan-shift: eco1
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO1_RESULTS)/6_final.v NETLIST_BUILD=build/tb/eco1

eco1-pulse-count-netlist: eco1
	$(MAKE) --no-print-directory pulse-count-netlist NETLIST=$(ECO1_RESULTS)/6_final.v NETLIST_BUILD=build/tb/eco1

eco1-reset-x: eco1-source
	bash $(ECO1_SOURCE)/scripts/reset_x.sh

eco1-pulse-count: eco1-source
	bash $(ECO1_SOURCE)/scripts/pulse_count.sh

# hand-off views of the ECO's database
eco1-views: eco1
	@$(MAKE) -k --no-print-directory views-only VIEWS_DB=$(ECO1_RESULTS)/6_final.odb CLOSURE_VIEWS=$(ECO1_BUILD)/views

# layout picture of the ECO's database with the new cells marked
# The GUI leaves with status 0 even when its script fails, so the picture
# is written in the build folder and copied only if it is there.
eco1-layout-image: eco1
	rm -f $(ECO1_BUILD)/routed.png
	printf 'if {[catch {source $(FLOW_ROOT)/eco/layout_image.tcl} message]} {puts stderr $$message; exit 1}\nexit\n' \
		> $(ECO1_BUILD)/layout_image_run.tcl
	IMAGE_DB=$(ECO1_RESULTS)/6_final.odb IMAGE_FILE=$(ECO1_BUILD)/routed.png ECO_REPORT=$(ECO1_BUILD)/eco1.txt \
		QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash -threads 1 $(ECO1_BUILD)/layout_image_run.tcl
	test -s $(ECO1_BUILD)/routed.png
	cp $(ECO1_BUILD)/routed.png $(FLOW_ROOT)/runs/eco1_routed.png

# RECORD=1 and RELEASE=1 as for signoff-run
ECO1_SIGNOFF_THREADS = 10

eco1-signoff-run: eco1
	@if [ -n "$(RECORD)" ] && [ -n "$(RELEASE)" ]; then \
		echo "eco1-signoff-run: RECORD and RELEASE go in runs of their own: record first, then release"; exit 2; fi
	signoff run $(ECO1_CONFIG) -j $(ECO1_SIGNOFF_THREADS) --out $(ECO1_SIGNOFF_OUT) $(if $(RECORD),--record) $(if $(RELEASE),--release)

# Release 1.0's database, the ECO and its sign-off in one run. Release 1.0's
# own sign-off run goes beside the ECO's routing, at 6 threads against its
# 8, and the ECO's sign-off run beside its views and own checks. Every part
# runs even after one has failed, and only SIGNOFF PASS counts as a pass.
# RECORD and RELEASE apply to the ECO's run only: release 1.0's run is
# given them empty, since make hands command-line settings down to it.
ECO1_PARTS = $(BUILD)/signoff/eco1_parts
ECO1_OWN_CHECKS = eco1-views eco1-clock-report eco1-vt-share eco1-scan-enable eco1-scan-shift \
	eco1-pulse-count-netlist eco1-reset-x eco1-pulse-count

signoff_verdict = $(MAKE) --no-print-directory $(1) 2>&1 | tee $(2); \
	status=$${PIPESTATUS[0]}; verdict=$$(grep '^SIGNOFF ' $(2) | tail -n 1); \
	[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

signoff-eco1:
	@failed=(); rm -rf $(ECO1_PARTS); mkdir -p $(ECO1_PARTS); \
	$(MAKE) --no-print-directory eco1-synth > $(ECO1_PARTS)/eco1-synth.log 2>&1 & synth_pid=$$!; \
	echo "signoff-eco1: release 1.0 to GDS and its ECO"; \
	routed=1; $(MAKE) --no-print-directory eco || { routed=0; failed+=(eco); }; \
	wait $$synth_pid || failed+=(eco1-synth); cat $(ECO1_PARTS)/eco1-synth.log; \
	if [ $$routed -eq 1 ]; then \
		echo "signoff-eco1: release 1.0 sign-off run beside the ECO"; \
		( $(call signoff_verdict,signoff-run RECORD= RELEASE= CLOSURE_THREADS=6,$(ECO1_PARTS)/signoff-run.log) > /dev/null; \
			echo $$? > $(ECO1_PARTS)/signoff-run.status ) & \
		$(MAKE) --no-print-directory eco1 || { routed=0; failed+=(eco1); }; \
	fi; \
	if [ $$routed -eq 1 ]; then \
		echo "signoff-eco1: the ECO's sign-off run, then side by side $(ECO1_OWN_CHECKS)"; \
		( $(call signoff_verdict,eco1-signoff-run $(if $(RECORD),RECORD=1),$(ECO1_PARTS)/eco1-signoff-run.log) > /dev/null; \
			echo $$? > $(ECO1_PARTS)/eco1-signoff-run.status ) & \
		for part in $(ECO1_OWN_CHECKS); do \
			$(MAKE) --no-print-directory $$part > $(ECO1_PARTS)/$$part.log 2>&1; echo $$? > $(ECO1_PARTS)/$$part.status; \
		done; \
	fi; \
	wait; \
	for part in signoff-run eco1-signoff-run $(ECO1_OWN_CHECKS); do \
		echo "signoff-eco1: $$part"; \
		if [ -f $(ECO1_PARTS)/$$part.log ]; then cat $(ECO1_PARTS)/$$part.log; else echo "not run, the flow failed"; fi; \
		[ "$$(cat $(ECO1_PARTS)/$$part.status 2>/dev/null)" = 0 ] || failed+=($$part); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff-eco1: failed: $${failed[*]}"; exit 1; fi; \
	echo "signoff-eco1: every part passed"
