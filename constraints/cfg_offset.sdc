# late cfg_clk source latency by corner
set cfg_offset_late 90
if {[info exists ::env(SIGNOFF_ROLE)]} {
  switch $::env(SIGNOFF_ROLE) {
    typical { set cfg_offset_late 65 }
    fast { set cfg_offset_late 45 }
  }
}
