# Hand-off views of VIEWS_DB, with its SPEF and GDS beside it: the ECO's
# database, the final one.
VIEWS_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_SPEF = $(basename $(VIEWS_DB)).spef
VIEWS_GDS = $(basename $(VIEWS_DB)).gds
CLOSURE_VIEWS = $(CLOSURE_BUILD)/views
VIEWS_SHOWN = $(patsubst $(FLOW_ROOT)/%,%,$(CLOSURE_VIEWS))
VIEWS_MODES = func shift capture
VIEWS_PORTS = dfe_i[0] res_data[0] axi_wdata[0] axi_rdata[0] scan_in[0] scan_out[0] scan_en
VIEWS_LEF_BLOAT = 10

VIEWS_ORFS = $(CLOSURE_ORFS) ASAP7_USE_VT="$(VT_FLAVORS)" NUM_CORES=1 VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(CLOSURE_VIEWS)
VIEWS_LOG = $(CLOSURE_LOGS)

# The SDC reads SIGNOFF_ROLE for the cfg_clk source latency of the corner.
VIEWS_CORNERS = ss:slow ff:fast

.PHONY: views views-only views-liberty views-abstract views-sdc views-sdc-fail views-sdc-committed views-sdc-committed-fail views-sdc-renew \
	views-lef-check views-lef-check-fail views-compare

views: mend
	@$(MAKE) -k --no-print-directory views-only

views-only: views-liberty views-abstract views-sdc views-lef-check views-compare
	cp $(VIEWS_SPEF) $(CLOSURE_VIEWS)/barite_srch.spef
	cp $(VIEWS_GDS) $(CLOSURE_VIEWS)/barite_srch.gds
	@if ( $(call views_sdc_committed,$(FLOW_ROOT)/constraints/integration) ) > /dev/null; then \
		echo "views: constraints/integration matches $(VIEWS_SHOWN)"; \
	else echo "views: constraints/integration differs from $(VIEWS_SHOWN); make views-sdc-renew copies the new files"; fi

# One session for each mode and corner. With both corners loaded the fast
# model takes the slow delays. Each session has a time limit, so that a
# search that does not end fails the step, and every model is tried first.
VIEWS_LIBERTY_LIMIT = 1200

views-liberty:
	@mkdir -p $(CLOSURE_VIEWS) $(VIEWS_LOG)
	@failed=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		name=$${corner%%:*}; set=$${corner##*:}; start=$$(date +%s); \
		rm -f $(CLOSURE_VIEWS)/barite_srch_$${mode}_$$name.lib; \
		timeout $(VIEWS_LIBERTY_LIMIT) $(VIEWS_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views/liberty.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$name \
			CORNERS=$$set SIGNOFF_ROLE=$$set VIEWS_MODE=$$mode VIEWS_NAME=barite_srch_$${mode}_$$name \
			VIEWS_PORTS="$(VIEWS_PORTS)" > /dev/null; status=$$?; \
		if [ $$status -eq 0 ] && [ -s $(CLOSURE_VIEWS)/barite_srch_$${mode}_$$name.lib ]; then \
			echo "barite_srch_$${mode}_$$name.lib: $$(( $$(date +%s) - start )) s"; \
		else \
			echo "barite_srch_$${mode}_$$name.lib: FAIL (status $$status after $$(( $$(date +%s) - start )) s)"; failed=1; \
		fi; \
	done; done; exit $$failed

views-abstract:
	@mkdir -p $(CLOSURE_VIEWS)
	$(VIEWS_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views/abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
		CORNERS=slow VIEWS_LEF_BLOAT=$(VIEWS_LEF_BLOAT) > /dev/null
	python3 $(FLOW_ROOT)/flow/views/solid_lef.py $(CLOSURE_VIEWS)/barite_srch.lef $(CLOSURE_VIEWS)/outline.txt \
		$(CLOSURE_VIEWS)/pitch.txt

# Each mode's constraints as one file, then read against the final netlist.
# A warning between the marker lines fails the step.
views_read_sdc = $(VIEWS_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views/read_sdc.tcl RUN_LOG_NAME_STEM=$(2) \
	CORNERS=slow VIEWS_NETLIST=$(CLOSURE_VIEWS)/barite_srch.v VIEWS_SDC=$(1) > /dev/null && \
	grep -q '^views: read ' $(VIEWS_LOG)/$(2).log && \
	! sed -n '/^views: reading/,/^views: read /p' $(VIEWS_LOG)/$(2).log | grep -E 'WARNING|ERROR'

views-sdc:
	@for mode in $(VIEWS_MODES); do \
		$(VIEWS_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views/integration_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			CORNERS=slow VIEWS_MODE=$$mode VIEWS_SDC=$(CLOSURE_VIEWS)/barite_srch_$$mode.sdc > /dev/null || exit 1; \
		$(call views_read_sdc,$(CLOSURE_VIEWS)/barite_srch_$$mode.sdc,views_read_$$mode) || exit 1; \
		grep '^views: read ' $(VIEWS_LOG)/views_read_$$mode.log; \
	done

# The read must fail on func constraints that name a missing reference register.
views-sdc-fail:
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing_/' \
		$(CLOSURE_VIEWS)/barite_srch_func.sdc > $(CLOSURE_VIEWS)/case_missing_pin.sdc
	! ( $(call views_read_sdc,$(CLOSURE_VIEWS)/case_missing_pin.sdc,views_read_case) )
	grep -E 'WARNING.*missing_' $(VIEWS_LOG)/views_read_case.log

# The committed integration constraints (constraints/integration, generated)
# are those of the release's views: `make views-sdc-renew` copies them from
# a views run and views-sdc-committed then checks the copies. Each port
# budget names the register nearest its clock's mean arrival on the database
# that the views were built from, so every new database gives new names:
# `make views` says whether the copies match and does not fail on it.
views_sdc_committed = for mode in $(VIEWS_MODES); do \
		cmp -s $(1)/barite_srch_$$mode.sdc $(CLOSURE_VIEWS)/barite_srch_$$mode.sdc || { echo "barite_srch_$$mode.sdc differs"; exit 1; }; \
	done

views-sdc-committed:
	@$(call views_sdc_committed,$(FLOW_ROOT)/constraints/integration)
	@echo "constraints/integration matches $(VIEWS_SHOWN)"

views-sdc-renew:
	@for mode in $(VIEWS_MODES); do \
		test -s $(CLOSURE_VIEWS)/barite_srch_$$mode.sdc || exit 1; \
		cp $(CLOSURE_VIEWS)/barite_srch_$$mode.sdc $(FLOW_ROOT)/constraints/integration/; \
	done
	@echo "constraints/integration renewed from $(CLOSURE_VIEWS)"

# The check must fail on a committed copy with one port delay changed.
views-sdc-committed-fail:
	rm -rf $(CLOSURE_VIEWS)/case_committed
	cp -r $(FLOW_ROOT)/constraints/integration $(CLOSURE_VIEWS)/case_committed
	sed -i '0,/-max \([0-9.]*\) \[get_ports/s//-max 1\1 [get_ports/' $(CLOSURE_VIEWS)/case_committed/barite_srch_func.sdc
	! ( $(call views_sdc_committed,$(CLOSURE_VIEWS)/case_committed) )

views-lef-check:
	python3 $(FLOW_ROOT)/flow/views/check_lef.py $(CLOSURE_VIEWS)/barite_srch.lef $(CLOSURE_VIEWS)/outline.txt \
		$(CLOSURE_VIEWS)/barite_srch_func_ss.lib

# The check must fail on the abstract with one M3 obstruction over the whole
# box, and with one M5 obstruction over the pins at the lower left.
views-lef-check-fail:
	awk '{ print } /^  OBS$$/ { print "    LAYER M3 ;"; print "     RECT  0 0 299.7 199.8 ;" }' \
		$(CLOSURE_VIEWS)/barite_srch.lef > $(CLOSURE_VIEWS)/case_notch.lef
	! python3 $(FLOW_ROOT)/flow/views/check_lef.py $(CLOSURE_VIEWS)/case_notch.lef $(CLOSURE_VIEWS)/outline.txt \
		$(CLOSURE_VIEWS)/barite_srch_func_ss.lib > $(CLOSURE_VIEWS)/case_notch.txt
	cat $(CLOSURE_VIEWS)/case_notch.txt
	grep -q '^FAIL obstructions cover' $(CLOSURE_VIEWS)/case_notch.txt
	awk '{ print } /^  OBS$$/ { print "    LAYER M5 ;"; print "     RECT  0 0 100 50 ;" }' \
		$(CLOSURE_VIEWS)/barite_srch.lef > $(CLOSURE_VIEWS)/case_pin.lef
	! python3 $(FLOW_ROOT)/flow/views/check_lef.py $(CLOSURE_VIEWS)/case_pin.lef $(CLOSURE_VIEWS)/outline.txt \
		$(CLOSURE_VIEWS)/barite_srch_func_ss.lib > $(CLOSURE_VIEWS)/case_pin.txt
	grep -m 3 FAIL $(CLOSURE_VIEWS)/case_pin.txt
	grep -q '^FAIL pin .* on M5 is covered' $(CLOSURE_VIEWS)/case_pin.txt

views-compare:
	python3 $(FLOW_ROOT)/flow/views/compare.py $(CLOSURE_VIEWS) --ports $(foreach port,$(VIEWS_PORTS),'$(port)') \
		--views $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),barite_srch_$(mode)_$(firstword $(subst :, ,$(corner)))))
