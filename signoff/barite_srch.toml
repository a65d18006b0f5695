include = "signoff/barite_srch.limits.toml"
design = "design.json"
patience = 4

# cfg_clk and core_clk are timed together as a synchronous pair
related_clocks = [["cfg_clk", "core_clk"]]

# the final database is that of the last master swaps (build/mend); -D
# final=vt judges the threshold-voltage stage's before it, -D final=eco the
# ECO's and -D final=closure that of the gds stage
[vars]
final = "mend"

# Liberty and LEF by corner: with no [[corner]] entry, sign-off reads the
# kit's SS, TT and FF Liberty and the LEF of each flavour that the database
# uses, so the final database's RVT cells are timed with the RVT libraries
# (the timing scripts of run vt_swap list the LVT and RVT files of each
# corner). A [[corner]] entry would replace that choice, so none is given.

[files]
synth = "build/closure/results/1_2_yosys.v"
odb = "build/$final/results/6_final.odb"
gds = "build/$final/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories, with the project's own models of the kit's RAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# activity for power: the back-to-back passes of the workload run
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers sit at 32-bit offsets, so the two low bits of each AXI4-Lite address are not decoded"

[power]
workload = "test=workload +nominal_captures"
from_ns = "passes_start_ns"
to_ns = "workload_end_ns"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each pin enters every domain it resets through a two-stage synchronizer of that domain without a clear, so each domain sees every reset fall and rise at one edge of its own clock, and the cfg/core link is one core-clock copy that both sides read. The cfg domain also takes cfg_rst_n through a second synchronizer with an asynchronous clear. Only the AXI ready and response flops read it, so that the slave goes quiet at once, and they leave reset only once the synchronous copy has too, so no flop that sends or carries a command reads the asynchronous copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n"]
to = ["u_core_occ.u_rst.sync_stage1", "u_core_occ.u_rst.sync_stage2", "u_cap_occ.u_rst.sync_stage1", "u_cap_occ.u_rst.sync_stage2"]
modes = ["shift", "capture"]
reason = "the clock controllers are not scanned and keep their reset synchronizers in test mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass their pin through, so the tester drives each domain's synchronous resets directly and holds the pins through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "the capture FIFO's write and read pointers cross in Gray code, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
to = ["u_snap.*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the read pointer has passed it"

[[crossing]]
scheme = "static"
from = ["test_burst_len"]
modes = ["shift", "capture"]
reason = "the tester sets the burst length before scan_en falls and holds it until the burst has ended; in func mode test_mode holds the controllers' legs open"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the last flop of each chain drives scan_out, which the tester samples only in shift, on scan_clk, and never right after a capture burst"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["u_sched.*", "u_pcs0.*", "u_pcs1.*"]
modes = ["capture"]
reason = "in capture the cfg domain runs on scan_clk and takes its one pulse after the core burst, so the cfg registers that the core burst samples last changed in shift"

[[crossing]]
scheme = "other"
from = ["u_sched.*", "u_snap.*"]
to = ["u_regs.*"]
modes = ["capture"]
reason = "in capture the cfg domain takes its one scan_clk pulse after the core burst has ended, so the core state it samples is still"

# release 2.0: power at the workload and cell area against release 1.1
# (89.0 mW and 14,298 um2, run release-1.1), at the same function, outline
# and pins
[[goal]]
figure = "power_mw"
max = 83.0

[[goal]]
figure = "cell_area_um2"
max = 14298
