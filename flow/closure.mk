CLOSURE_BUILD = $(FLOW_ROOT)/build/closure
CLOSURE_RESULTS = $(CLOSURE_BUILD)/results
CLOSURE_LOGS = $(CLOSURE_BUILD)/logs
CLOSURE_REPORTS = $(CLOSURE_BUILD)/reports
CLOSURE_STAMPS = $(CLOSURE_BUILD)/stamps
CLOSURE_THREADS = 10

# Long H-tree branches take one large buffer every 100 um rather than a
# chain of small ones, and leaf clusters of up to 40 sinks within 80 um take
# a level out of the register tree (core_clk 461 ps at SS with the default
# clusters, 431 ps with these; runs/clock_tree2.rst).
CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-distance_between_buffers 100 -branching_point_buffers_distance 80 \
	-sink_clustering_size 40 -sink_clustering_max_diameter 80

# 1 splits late branches of core_clk's tree and pads early clock gates after
# the tree (flow/branch_split.tcl). On run r27a's placement it took the
# tree stage's core_clk skew at SS from 94.6 to 80.7 ps, with setup at
# global route at +4.8 ps against +6.5 without it (runs/r27a.rst); routed,
# 82.3 ps (run r27b), over the 80 ps target. 2, the default, pads the gates
# whose enable comes from cfg_clk too, after giving their registers hold
# delay at their own D pins: 66.5 ps at the tree stage, +4.0 ps at global
# route and about 29 um2 more (variant J2 of run r27a).
CTS_SKEW_REPAIR = 2

# Clock tree, routing and final report hooks of this stage of the flow.
# Timing is repaired after the tree and again at global route, with the
# global route's parasitics. Repair after the tree alone left the routed
# design with hold misses of 14.8 ps at SS and 11.3 ps at FF (the banks'
# write data), and data slew up to 518 ps against 320 ps (first whole
# sign-off run, runs/signoff_full1.rst). Slew is repaired at global route
# to 20% under the limit, for the step from global to detailed routing: at
# 15% the routed slew still reached 341 ps at FF against 320 ps (rebuild1),
# and with the per-layer wire model of runs/wire_rc.rst the estimate on
# those pins stays 16 to 19% under the extracted slew.
# A hold margin of 20 ps after the tree found 18,500 endpoints to mend and
# stopped at the buffer limit (RSZ-0060), 10 ps found 9,800 and stayed
# within it.
CLOSURE_HOOKS = \
	CTS_SKEW_REPAIR=$(CTS_SKEW_REPAIR) \
	PRE_CTS_TCL=$(FLOW_ROOT)/flow/cts_plan.tcl \
	POST_CTS_TCL=$(FLOW_ROOT)/flow/post_cts_repair.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/route.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/fastroute.tcl \
	PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/finish.tcl \
	CTS_ARGS="$(CTS_ARGS)" \
	SKIP_REPORT_METRICS=1 \
	SKIP_INCREMENTAL_REPAIR=0 \
	SLEW_MARGIN=20 \
	HOLD_SLACK_MARGIN=10

# the flow with this block's hooks, in the build folder given
orfs_in = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results \
	LOG_DIR=$(1)/logs \
	REPORTS_DIR=$(1)/reports \
	OBJECTS_DIR=$(1)/objects \
	NUM_CORES=$(or $(2),$(CLOSURE_THREADS)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(CLOSURE_HOOKS)

CLOSURE_ORFS = $(call orfs_in,$(CLOSURE_BUILD))

# Same stamps as the placement stages: the hash of the inputs decides. The
# hooks are hashed without the checkout's path, so that a build copied to
# another checkout of the same files is taken as it is.
define closure_stage
	@mkdir -p $(CLOSURE_STAMPS) $(CLOSURE_LOGS)
	@hash=$$( { cat $(2); echo '$(subst $(FLOW_ROOT),.,$(FLOW_DONT_USE) $(CLOSURE_HOOKS))'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(CLOSURE_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(CLOSURE_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(or $(4),$(CLOSURE_ORFS)) $(3) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(CLOSURE_LOGS)/$(1).time; \
		echo $$hash > $(CLOSURE_STAMPS)/$(1); \
	fi
endef

CLOSURE_SDC_FILES = $(FLOW_SDC_FILES) $(addprefix $(FLOW_ROOT)/constraints/,func.sdc shift.sdc capture.sdc)
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(CLOSURE_SDC_FILES) \
	$(addprefix $(FLOW_ROOT)/flow/,cts_plan.tcl scan_en_tap.tcl post_cts_repair.tcl gated_trees.tcl clock_leaves.tcl leaf_split.tcl branch_split.tcl scan_restitch.tcl wire_rc.tcl)
ROUTE_INPUTS = $(CLOSURE_STAMPS)/cts $(addprefix $(FLOW_ROOT)/flow/,route.tcl fastroute.tcl leaf_split.tcl)
FINISH_INPUTS = $(CLOSURE_STAMPS)/route $(FLOW_ROOT)/flow/finish.tcl

.PHONY: cts route finish gds eco clock-report clock-report-fail vt-share vt-share-fail scan-enable scan-enable-fail layout-image signoff-run

# The placed design is copied in, so the placement build is only read.
cts: place
	@mkdir -p $(CLOSURE_RESULTS)
	@for file in 3_place.odb 3_place.sdc 1_2_yosys.v; do \
		cmp -s $(FLOW_RESULTS)/$$file $(CLOSURE_RESULTS)/$$file || cp $(FLOW_RESULTS)/$$file $(CLOSURE_RESULTS)/; \
	done
	$(call closure_stage,cts,$(CTS_INPUTS),do-cts)

route: cts
	$(call closure_stage,route,$(ROUTE_INPUTS),do-route)

finish: route
	$(call closure_stage,finish,$(FINISH_INPUTS),do-finish)

gds: finish
	$(call closure_stage,gds,$(CLOSURE_STAMPS)/finish,do-gds)

# Pads, port buffers, slow-edge buffers and hold on the routed database, then
# the final report and GDS again in build/eco. Only the nets whose pins
# changed are routed again, the others held as fixed wires (eco_route.tcl).
# Its routing passes still visit every tile of the block: at 4 threads they
# peaked at 20.8 GB on trial D, and at 8 threads at 23.9 GB in run r30a,
# whose two tries took 114 minutes. At 12 threads that gives about 31 GB.
# In `make signoff` nothing else runs beside it. The threshold-voltage stage (flow/vt.mk) and the
# last master swaps (flow/mend.mk) follow it, and the sign-off run, the views
# and the own checks read the latter's database (FINAL_RESULTS).
ECO_BUILD = $(FLOW_ROOT)/build/eco
ECO_RESULTS = $(ECO_BUILD)/results
FINAL_RESULTS = $(MEND_RESULTS)
ECO_THREADS = 12
ECO_ORFS = $(call orfs_in,$(ECO_BUILD),$(ECO_THREADS))

# Detailed routing can stop on a pin of a held net that it finds without
# access point (DRT-1231): on this placement at the SE pin of
# u_regs/pass_start1[8], 10 minutes into the first pass, where the held
# copy of net9515 ends in a cut on a tile edge (run record "Held pin
# without access point in the routed ECO"). This stage keeps the cuts
# (ECO_KEEP_CUTS=1), so that it still gives release 1.0's database, and
# flow/eco_tries.sh runs it again with that net released as well
# (ECO_RELEASE), at most three tries. The functional ECOs in eco/ drop
# such cuts. A try is a new run of the whole script with the pins found
# so far, so an empty build starts with flow/eco_release_pins.txt: the pin
# that release 1.0's first try stopped on, the nets of the four M2 shorts
# that r20c's first try left (runs/r20c.rst) and those of the five M2
# shorts that r27b's first try left (runs/r27b.rst), whose wires are then
# routed again from the first try. A net or pin that a build does not have
# is left out.
ECO_RELEASE = $(ECO_BUILD)/release_pins.txt

eco: gds
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs
	@[ -f $(ECO_RELEASE) ] || cp $(FLOW_ROOT)/flow/eco_release_pins.txt $(ECO_RELEASE)
	$(call closure_stage,eco,$(CLOSURE_STAMPS)/gds $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_route.tcl eco_tries.sh eco_release_pins.txt),,\
		bash $(FLOW_ROOT)/flow/eco_tries.sh $(ECO_RELEASE) $(ECO_BUILD)/logs/eco.log \
		$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl ECO_RELEASE=$(ECO_RELEASE) ECO_KEEP_CUTS=1 \
		RUN_LOG_NAME_STEM=eco ECO_DB=$(CLOSURE_RESULTS)/6_final.odb ECO_SDC=$(CLOSURE_RESULTS)/6_final.sdc \
		ECO_SPEF=$(CLOSURE_RESULTS)/6_final.spef do-6_report do-gds)

# insertion and skew per clock, mode and corner: on the final database with
# its parasitics once routed, else on the tree's. The checks that read the
# final database read the Liberty of both flavours that it holds.
CLOCK_REPORT = $(CLOSURE_ORFS) ASAP7_USE_VT="$(VT_FLAVORS)" run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl NUM_CORES=1
CLOCK_MODES = func capture
CLOCK_FINAL = $(wildcard $(FINAL_RESULTS)/6_final.odb)
CLOCK_STAGE = $(if $(CLOCK_FINAL),final,cts)
CLOCK_INPUTS = $(if $(CLOCK_FINAL),CLOCK_DB=$(CLOCK_FINAL) CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef,CLOCK_DB=$(CLOSURE_RESULTS)/4_cts.odb)

clock-report: cts
	@status=0; for mode in $(CLOCK_MODES); do \
		$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE)_$$mode CLOCK_MODE=$$mode $(CLOCK_INPUTS) > /dev/null || status=1; \
		grep -E '^(func|capture|FAIL)' $(CLOSURE_LOGS)/clock_report_$(CLOCK_STAGE)_$$mode.log; \
	done; exit $$status

# The report must fail against a tenth of the specification's skew limit.
clock-report-fail: cts
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_case CLOCK_MODE=func \
		CLOCK_DB=$(CLOSURE_RESULTS)/4_cts.odb CLOCK_LIMITS=$(FLOW_ROOT)/tests/cases/tight_clock_limits.tcl

VT_SHARE = $(CLOSURE_ORFS) ASAP7_USE_VT="$(VT_FLAVORS)" run RUN_SCRIPT=$(FLOW_ROOT)/scripts/vt_share.tcl NUM_CORES=1

vt-share: cts
	$(VT_SHARE) RUN_LOG_NAME_STEM=vt_share \
		VT_DB=$(lastword $(wildcard $(CLOSURE_RESULTS)/4_cts.odb $(FINAL_RESULTS)/6_final.odb))

# The count must fail on a copy of the tree's database with half its cells in SLVT.
vt-share-fail: cts
	@mkdir -p $(CLOSURE_BUILD)/cases
	$(CLOSURE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/slvt_swap.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=case_slvt_swap \
		CASE_DB=$(CLOSURE_RESULTS)/4_cts.odb CASE_OUT=$(CLOSURE_BUILD)/cases/slvt_swap.odb
	! $(VT_SHARE) RUN_LOG_NAME_STEM=vt_share_case VT_DB=$(CLOSURE_BUILD)/cases/slvt_swap.odb

# scan_en against the controllers' burst wait, on the final database once routed
SCAN_ENABLE = $(CLOSURE_ORFS) ASAP7_USE_VT="$(VT_FLAVORS)" run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_enable_delay.tcl NUM_CORES=1
SCAN_ENABLE_DB = $(lastword $(wildcard $(CLOSURE_RESULTS)/4_cts.odb $(FINAL_RESULTS)/6_final.odb))
SCAN_ENABLE_SPEF = $(if $(findstring 6_final,$(SCAN_ENABLE_DB)),$(FINAL_RESULTS)/6_final.spef)

scan-enable: cts
	$(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable SCAN_DB=$(SCAN_ENABLE_DB) SCAN_SPEF=$(SCAN_ENABLE_SPEF) > /dev/null; \
		status=$$?; grep -E '^(scan_en|FAIL)' $(CLOSURE_LOGS)/scan_enable.log; exit $$status

# The check must fail with a burst wait of a tenth of a cycle.
scan-enable-fail: cts
	! $(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_case SCAN_DB=$(SCAN_ENABLE_DB) \
		SCAN_LIMITS=$(FLOW_ROOT)/tests/cases/tight_scan_limits.tcl > /dev/null

# picture of the routed block for runs/ (generated, committed)
layout-image: mend
	printf 'source $(FLOW_ROOT)/flow/layout_image.tcl\nexit\n' > $(CLOSURE_BUILD)/layout_image_run.tcl
	IMAGE_DB=$(FINAL_RESULTS)/6_final.odb IMAGE_FILE=$(FLOW_ROOT)/runs/routed.png IMAGE_ROUTED=1 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(CLOSURE_BUILD)/layout_image_run.tcl

SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_THREADS = $(CLOSURE_THREADS)

# RECORD=1 renews runs/signoff.csv, the figures that later runs are held to.
# RELEASE=1 applies the release bars, under which an open item fails, and
# compares the figures with runs/signoff.csv; the sign-off command refuses
# both in one run (SIGNOFF ERROR), so a release is `make signoff RECORD=1`,
# the renewed file committed, then `make signoff-run RELEASE=1`.
signoff-run: mend
	@if [ -n "$(RECORD)" ] && [ -n "$(RELEASE)" ]; then \
		echo "signoff-run: RECORD and RELEASE go in runs of their own: record first, then release"; exit 2; fi
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) $(if $(RELEASE),--release)
