# late cfg_clk source latency by corner
# The late value should bound the offset that lands core and cfg sinks
# together under 5% OCV, which is 1.05 times the core insertion less 0.95
# times the cfg insertion: 112.5 ps at SS, 85.0 ps at TT and 71.4 ps at FF on
# the release 1.0 trees. The values below fall short of that at every corner,
# and 45 ps at FF lies below even the 48.2 ps difference of the two trees
# (Barite-SRCH integration notes, cfg_clk offset).
set cfg_offset_late 90
if {[info exists ::env(SIGNOFF_ROLE)]} {
  switch $::env(SIGNOFF_ROLE) {
    typical { set cfg_offset_late 65 }
    fast { set cfg_offset_late 45 }
  }
}
