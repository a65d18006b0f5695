# a burst wait of a tenth of a cycle
set wait_cycles 0.1
