# Liberty and LEF views, one session a corner, so that no view mixes corners.
# The flow names each Liberty view after its corner (barite_srch_slow.lib).
CLOSURE_VIEWS = $(CLOSURE_BUILD)/views

.PHONY: views

views: gds
	@mkdir -p $(CLOSURE_VIEWS)
	@for corner in slow fast; do \
		$(CLOSURE_ORFS) do-generate_abstract CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
		cp $(CLOSURE_RESULTS)/barite_srch_$$corner.lib $(CLOSURE_VIEWS)/ || exit 1; \
	done
	cp $(CLOSURE_RESULTS)/barite_srch.lef $(CLOSURE_RESULTS)/6_final.v $(CLOSURE_RESULTS)/6_final.spef \
		$(CLOSURE_RESULTS)/6_final.gds $(CLOSURE_VIEWS)/
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
		$(FLOW_ROOT)/constraints/capture.sdc $(CLOSURE_VIEWS)/
