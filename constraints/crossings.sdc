# The capture FIFO carries Gray pointers through two-stage synchronizers and
# words that are stable before their pointer arrives. Paths between cap_clk
# and core_clk are bounded to one core period, without clock latency, and take
# no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cap_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
