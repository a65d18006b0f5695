source $::env(PLATFORM_DIR)/setRC.tcl

# per-layer wire model, correlated with the rebuild1 extraction of 6_final.odb (runs/wire_rc.rst)
# M3 and M4 resistance is 1.45 times the extracted value, because the routed path to the farthest
# load of a high-fanout net is longer than the global route's tree.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 4.56E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.63E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.20E-02 -capacitance 1.78E-01
set_layer_rc -layer M7 -resistance 1.26E-02 -capacitance 1.89E-01

# clocks route on M5 and above
set_wire_rc -clock -layer M5
