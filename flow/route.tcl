# timing at global route, after the flow's repair
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
