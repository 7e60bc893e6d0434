# Orewa-XC port partition
include = "signoff/orewa_port.limits.toml"
design = "designs/orewa_port.json"

# clk_sys, div2 and div4 come from one divider at the top with a fixed phase
related_clocks = [["clk_sys", "div2", "div4"]]

[files]
synth = "build/orewa_port/synth.v"
def = "build/orewa_port/final.def"
gds = "build/orewa_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/orewa_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orewa_port_shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Runs of the patched bench
# The frozen bench fills the twelve runs of the bench, so the run of the
# moved multiframe, which leaves two slots unvisited for 392 div2 cycles,
# stands here for the mutant and coverage checks.
[[extra_bench]]
top = "orewa_tb"
files = ["build/sources/rtl/common/orewa_clock_gate.sv", "build/sources/rtl/xc/*.sv", "tb/macros/fakeram7_256x256.v", "tb/macros/fakeram7_128x64.v", "tb/macros/fakeregfile_128x64.v", "build/sources/tb/orewa_ref_model.sv", "build/sources/tb/orewa_tb.sv"]
plusargs = ["+test=mframe_moves", "+test=mframe_moves +moves_cycle=72"]
timescale = "1ns/1fs"

# Second bench
# It reaches counts, skips and reset corners that the top-level bench leaves
# alone, for the mutant and coverage checks.
[[extra_bench]]
top = "orewa_more_tb"
files = ["build/sources/rtl/common/orewa_clock_gate.sv", "build/sources/rtl/xc/*.sv", "tb/macros/fakeram7_256x256.v", "tb/macros/fakeram7_128x64.v", "tb/macros/fakeregfile_128x64.v", "build/sources/tb/orewa_ref_model.sv", "tests/bench/orewa_more_tb.sv"]
plusargs = ["+test=errors", "+test=burst", "+test=lapping", "+test=slots", "+test=resethold", "+test=contexts", "+test=scanpause"]
timescale = "1ns/1fs"

# Crossings from rx_clk
# The scan_out entry comes first, since the chain that ends at scan_out[7]
# may end on any rx_clk flop, the qualified and synchronized sources too,
# and an entry takes every crossing that it matches.
[[crossing]]
scheme = "other"
from = ["u_rx_write.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain of rx_clk flops ends at its scan_out pin, which is read only in shift, where every flop runs on clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_write.write_count_gray", "u_rx_write.restart_level", "u_rx_write.fail_level", "u_rx_write.slot0_toggle"]
reason = "Gray write count, restart level, fail level and slot-0 toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_write.slot0_count", "u_rx_write.seq_error_count"]
reason = "held from the slot-0 capture until the next one, and loaded on the read side only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "raw resets into the partition's reset synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# Port budgets of the partition. The north ports leave half of their
# clock's period to the top; the south ports carry the chip's budgets.
[[timing.port]]
name = ["rx_data", "rx_slot", "rx_frame", "rx_fail"]
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["tx_data", "tx_pair", "tx_valid"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["ctl_slot", "ctl_commit", "egr_*", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 0.8889]

[[timing.port]]
name = ["ing_*", "cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 0.8889]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = ["rx_data", "rx_slot", "rx_frame", "rx_fail", "tx_data", "tx_pair", "tx_valid", "ctl_slot", "ctl_commit", "egr_*", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "ing_*", "cfg_ack", "cfg_rdata", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
