FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_STAMPS = $(FLOW_BUILD)/stamps
# Placement's thread count: runs repeat exactly only at a fixed count, and
# release 2.0's builds r20b and r20c were placed at 10.
FLOW_THREADS = 10
FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk
FLOW_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# databases for sign-off's early run: global placement in CI, detailed after it
GLOBAL_ODB = build/flow/global.odb
PLACED_ODB = build/flow/placed.odb

# the platform overwrites DONT_USE_CELLS, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Each stage keeps a stamp holding the hash of its inputs (files, its own and
# the design settings of config.mk, and the stamp of the stage before) and
# runs again only when that hash changes, whatever the files' dates.
flow_settings = awk '/^\# (design|synthesis|floorplan|placement|clock tree)$$/ { section = $$2 } \
	section == "design" || section == "$(1)"' $(FLOW_CONFIG)

define flow_stage
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@hash=$$( { cat $(3); $(call flow_settings,$(2)); echo '$(FLOW_DONT_USE)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(ORFS) $(4) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time; \
		echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# the flow's constraints and the files that they source
FLOW_SDC_FILES = $(addprefix $(FLOW_ROOT)/constraints/,flow.sdc common.sdc cfg_offset.sdc crossings.sdc)

SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC_FILES) $(FLOW_ROOT)/flow/wire_rc.tcl $(FLOW_ROOT)/flow/synth_memories.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth \
	$(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl scan_replace.tcl macros.tcl pins.tcl pdn.tcl)
GLOBAL_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_ROOT)/flow/scan_stitch.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/global $(FLOW_ROOT)/flow/connect_supplies.tcl

.PHONY: synth floorplan global place flow-check flow-check-fail floorplan-check floorplan-check-fail place-timing

synth:
	$(call flow_stage,synth,synthesis,$(SYNTH_INPUTS),$(FLOW_RESULTS)/clock_period.txt \
		do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,floorplan,$(FLOORPLAN_INPUTS),do-floorplan)

global: floorplan
	$(call flow_stage,global,placement,$(GLOBAL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	@cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/$(GLOBAL_ODB)

place: global
	$(call flow_stage,place,placement,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@cp $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/$(PLACED_ODB)

# inputs that the constraints bound by set_max_delay alone
FLOW_ASYNC_INPUTS = core_rst_n cap_rst_n cfg_rst_n test_burst_len

# Constraints, macros and supplies of the globally placed design, once for
# the flow's constraints and once for each mode's.
flow-check: global
	@status=0; for sdc in flow func shift capture; do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_setup.tcl RUN_LOG_NAME_STEM=check_$$sdc \
			CHECK_DB=$(FLOW_ROOT)/$(GLOBAL_ODB) CHECK_SDC=$(FLOW_ROOT)/constraints/$$sdc.sdc \
			CHECK_ASYNC_INPUTS="$(FLOW_ASYNC_INPUTS)" > /dev/null || status=1; \
		grep -E '^(FAIL|check_setup:)' $(FLOW_LOGS)/check_$$sdc.log | head -20; \
	done; exit $$status

FLOW_CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	REGION_DENSITY_LIMIT=0.70 MACRO_CHANNEL_MIN=12

floorplan-check: place
	$(FLOW_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(FLOW_ROOT)/$(PLACED_ODB)

# The check must fail on a copy of the placed design with bank 0 turned to
# face the die edge and dfe_valid moved to the west edge, and fail on exactly
# those two items.
floorplan-check-fail: place
	@mkdir -p $(FLOW_BUILD)/cases
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/misplaced_bank.tcl RUN_LOG_NAME_STEM=case_misplaced_bank \
		CASE_DB=$(FLOW_ROOT)/$(PLACED_ODB) CASE_OUT=$(FLOW_BUILD)/cases/misplaced_bank.odb
	@if $(FLOW_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_case \
		CHECK_DB=$(FLOW_BUILD)/cases/misplaced_bank.odb; then \
		echo "floorplan check passed a misplaced design"; exit 1; \
	fi
	grep -q '^FAIL macro orientation' $(FLOW_LOGS)/check_floorplan_case.log
	grep -q '^FAIL pin sides' $(FLOW_LOGS)/check_floorplan_case.log
	test $$(grep -c '^FAIL' $(FLOW_LOGS)/check_floorplan_case.log) -eq 2

# The flow check must fail on a copy of the globally placed design with a
# bank turned by 90 degrees and a cell off its supply, read with constraints
# that name a missing register, leave an output without a delay and take the
# bound off cap_rst_n.
flow-check-fail: global
	@mkdir -p $(FLOW_BUILD)/cases
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/broken_global.tcl RUN_LOG_NAME_STEM=case_broken_global \
		CASE_DB=$(FLOW_ROOT)/$(GLOBAL_ODB) CASE_OUT=$(FLOW_BUILD)/cases/broken_global.odb
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_setup.tcl RUN_LOG_NAME_STEM=check_broken \
		CHECK_DB=$(FLOW_BUILD)/cases/broken_global.odb CHECK_SDC=$(FLOW_ROOT)/tests/cases/broken_constraints.sdc \
		CHECK_ASYNC_INPUTS="$(FLOW_ASYNC_INPUTS)"; then \
		echo "flow check passed a broken design"; exit 1; \
	fi
	grep -E '^FAIL' $(FLOW_LOGS)/check_broken.log
	grep -q '^FAIL sdc: .*not found' $(FLOW_LOGS)/check_broken.log
	grep -q '^FAIL check_setup: .*unconstrained' $(FLOW_LOGS)/check_broken.log
	grep -q '^FAIL check_setup: .*unconstrained.* u_cap_rst/sync_stage1' $(FLOW_LOGS)/check_broken.log
	grep -q '^FAIL macro .* is turned R90' $(FLOW_LOGS)/check_broken.log
	grep -q '^FAIL supply pin' $(FLOW_LOGS)/check_broken.log

# placed timing of each mode, worst paths by clock
place-timing: place
	@for mode in func shift capture; do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
			REPORT_DB=$(FLOW_ROOT)/$(PLACED_ODB) REPORT_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc > /dev/null || exit 1; \
		echo "$$mode: $$(grep -E '^(worst slack|tns)' $(FLOW_LOGS)/timing_$$mode.log | paste -sd, -)"; \
	done
