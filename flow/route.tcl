# crowded leaves split again
# Under global-route parasitics a leaf can still be far slower than the tree
# stage estimated (trial B: 68.0 ps at TT on a leaf of 42 sinks, estimated
# 52.7 ps at SS with placement parasitics). On rebuild1 the routed clock
# slew at TT stayed under 0.87 of this estimate on most leaves, and every
# leaf over 60 ps once routed was over 55 ps here (runs/clock_branches.rst).
# The slow corner runs 1.1 to 1.3 times the typical one on these leaves, so
# leaves over 58 ps at SS are split, and the changed nets routed again.
source [file join [file dirname [info script]] leaf_split.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
set split_count [split_slow_leaves 58.0 gsplit]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_split.rpt

# hold and setup again
# The halves of a split leaf reach their registers a few picoseconds sooner.
# Repair stops with EST-0104 on the parasitics left by the edits above, unless
# they are estimated from placement first.
if {$split_count > 0} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_repair.rpt
}
estimate_parasitics -global_routing

# timing at global route, after the flow's repair
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
