source $::env(PLATFORM_DIR)/setRC.tcl

# clocks route on M5 and above
set_wire_rc -clock -layer M5
