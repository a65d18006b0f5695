# Last master swaps on the threshold-voltage stage's routed database
# (flow/mend.tcl): drivers of slow data edges take a faster flavour, and the
# cells common to a clock's registers take SLVT while its mean insertion is
# over the clock report's limit, and cells on the paths that this pushed
# below the setup margin take SLVT. Same footprints and pins, so no wire
# changes; the final report and GDS are written again in build/mend, whose
# database is the final one (FINAL_RESULTS).
MEND_BUILD = $(FLOW_ROOT)/build/mend
MEND_RESULTS = $(MEND_BUILD)/results
MEND_THREADS = 8
MEND_ORFS = $(call orfs_in,$(MEND_BUILD),$(MEND_THREADS)) ASAP7_USE_VT="$(VT_FLAVORS)"

# Setup and hold margins as in the threshold-voltage stage (ps). Data pins
# are held to 315 ps at SS against the kit's 320 ps: a swap moves no wire,
# and on run r30a's final database this stage's timing read the worst slew
# that sign-off read (340.5 ps against 0.3405 ns), whereas the ECO, which
# routes, holds them to 300 ps. Each clock's mean insertion is held to 5 ps
# under the clock report's maximum.
MEND_SETUP_MARGIN = $(VT_SETUP_MARGIN)
MEND_HOLD_MARGIN = $(VT_HOLD_MARGIN)
MEND_SLEW_GUARD = 315
MEND_INSERTION_GUARD = 5

MEND_INPUTS = $(addprefix $(VT_RESULTS)/,6_final.odb 6_final.spef 6_1_fill.sdc) \
	$(addprefix $(FLOW_ROOT)/flow/,mend.mk mend.tcl finish.tcl) \
	$(addprefix $(FLOW_ROOT)/constraints/,func.sdc shift.sdc capture.sdc common.sdc cfg_offset.sdc crossings.sdc)

.PHONY: mend mend-only

define mend_stage
	@mkdir -p $(MEND_RESULTS) $(MEND_BUILD)/logs
	$(call closure_stage,mend,$(MEND_INPUTS),,\
		$(MEND_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/mend.tcl RUN_LOG_NAME_STEM=mend \
		MEND_DB=$(VT_RESULTS)/6_final.odb MEND_SPEF=$(VT_RESULTS)/6_final.spef MEND_SDC=$(VT_RESULTS)/6_1_fill.sdc \
		MEND_SETUP_MARGIN=$(MEND_SETUP_MARGIN) MEND_HOLD_MARGIN=$(MEND_HOLD_MARGIN) \
		MEND_SLEW_GUARD=$(MEND_SLEW_GUARD) MEND_INSERTION_GUARD=$(MEND_INSERTION_GUARD) do-6_report do-gds)
endef

mend: vt
	$(mend_stage)

mend-only:
	$(mend_stage)
