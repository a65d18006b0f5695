LAYOUT_UNITS_DB ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_UNITS_FILE ?= $(FLOW_ROOT)/runs/layout.png

.PHONY: layout-units

# picture of the routed block for the README (generated, committed)
# The GUI leaves with status 0 even when its script fails, so the picture
# is written in the build folder and copied only if it is there.
layout-units: mend
	@mkdir -p $(CLOSURE_BUILD)
	rm -f $(CLOSURE_BUILD)/layout_units.png
	printf 'if {[catch {source $(FLOW_ROOT)/flow/layout_units.tcl} message]} {puts stderr $$message; exit 1}\nexit\n' \
		> $(CLOSURE_BUILD)/layout_units_run.tcl
	IMAGE_DB=$(LAYOUT_UNITS_DB) IMAGE_FILE=$(CLOSURE_BUILD)/layout_units.png QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -gui -no_splash -threads 1 $(CLOSURE_BUILD)/layout_units_run.tcl
	test -s $(CLOSURE_BUILD)/layout_units.png
	cp $(CLOSURE_BUILD)/layout_units.png $(LAYOUT_UNITS_FILE)
