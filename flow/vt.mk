# Threshold voltage by slack on the ECO's routed database. Cells whose
# setup slack allows it take the RVT twin of their LVT master, which has the
# same footprint and pins, so no wire changes. The final report and GDS are
# then written again in build/vt. The stage reads LVT and RVT Liberty, LEF
# and GDS (ASAP7_USE_VT on its own command line), while flow/config.mk keeps
# LVT alone for the stages before it, whose results it leaves unchanged.
VT_BUILD = $(FLOW_ROOT)/build/vt
VT_RESULTS = $(VT_BUILD)/results
VT_FLAVORS = LVT RVT SLVT
VT_THREADS = 8
VT_ORFS = $(call orfs_in,$(VT_BUILD),$(VT_THREADS)) ASAP7_USE_VT="$(VT_FLAVORS)"

# Setup is kept this far above zero at SS in every mode (ps), and hold at
# this margin or where it was before (flow/vt_swap.tcl, runs/vt_swap.rst).
VT_SETUP_MARGIN = 10
VT_HOLD_MARGIN = 5

# Setup misses at SS on the ECO's database are mended first, by SLVT on the
# cells of the paths below this slack (ps).
VT_SLVT_TARGET = 5

VT_INPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.spef 6_1_fill.sdc) \
	$(addprefix $(FLOW_ROOT)/flow/,vt.mk vt_swap.tcl finish.tcl) \
	$(addprefix $(FLOW_ROOT)/constraints/,func.sdc shift.sdc capture.sdc common.sdc cfg_offset.sdc crossings.sdc)

.PHONY: vt vt-only

# The swap reads the ECO's results in place and writes 6_1_fill.odb in
# build/vt, from which the final report writes 6_final.odb, its SPEF and the
# netlist, and the GDS merge writes 6_final.gds with the RVT cells' layout.
# vt-only is the same stage without the flow before it.
define vt_stage
	@mkdir -p $(VT_RESULTS) $(VT_BUILD)/logs
	$(call closure_stage,vt,$(VT_INPUTS),,\
		$(VT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap \
		VT_DB=$(ECO_RESULTS)/6_final.odb VT_SPEF=$(ECO_RESULTS)/6_final.spef VT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
		VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_SLVT_TARGET=$(VT_SLVT_TARGET) do-6_report do-gds)
endef

vt: eco
	$(vt_stage)

vt-only:
	$(vt_stage)

# The final check seen to fail: on the ECO's database, every candidate is
# swapped to RVT unjudged and the check has one round (VT_CASE_SWAP_ALL in
# flow/vt_swap.tcl), so the stage must stop with "below the limits". Its
# results go to build/vt_case and are never used.
VT_CASE_BUILD = $(FLOW_ROOT)/build/vt_case
.PHONY: vt-fail
vt-fail: eco
	@mkdir -p $(VT_CASE_BUILD)/results $(VT_CASE_BUILD)/logs
	@if $(call orfs_in,$(VT_CASE_BUILD),$(VT_THREADS)) ASAP7_USE_VT="$(VT_FLAVORS)" run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=vt_case VT_CASE_SWAP_ALL=1 \
		VT_DB=$(ECO_RESULTS)/6_final.odb VT_SPEF=$(ECO_RESULTS)/6_final.spef VT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
		VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_SLVT_TARGET=$(VT_SLVT_TARGET) > $(VT_CASE_BUILD)/logs/vt_case.out 2>&1; then \
		echo "vt-fail: FAIL (the final check passed a database with every candidate swapped unjudged)"; exit 1; fi
	@grep -h "^vt: case:\|^vt: check 1:" $(VT_CASE_BUILD)/logs/vt_case.out
	@grep -q "vt: below the limits after the swap" $(VT_CASE_BUILD)/logs/vt_case.out || \
		{ echo "vt-fail: FAIL (the stage stopped without the final check's message)"; exit 1; }
	@echo "vt-fail: PASS (the final check stopped the stage)"
