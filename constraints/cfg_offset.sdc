# late cfg_clk source latency by corner
# The difference of the block's core and cfg insertions at the corner (73.9,
# 56.3 and 48.2 ps on release 1.0) plus 16 ps of delivery tolerance, rounded
# up to 5 ps. The trees' own variation is in the derates, not here.
set cfg_offset_late 90
if {[info exists ::env(SIGNOFF_ROLE)]} {
  switch $::env(SIGNOFF_ROLE) {
    typical { set cfg_offset_late 75 }
    fast { set cfg_offset_late 65 }
  }
}
