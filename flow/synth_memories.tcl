# Unpacked arrays leave the front end as memories, and the memory passes of
# synth widen them into one word and move read registers onto their address.
# Map them to flip-flops word by word before synthesis, so that each register
# keeps its array name and index and stays where the RTL puts it.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean
