# Orewa-XC top
include = "signoff/orewa_xc.limits.toml"
design = "design.json"

# div2 and div4 are divided from clk_sys on the block, with a fixed phase
related_clocks = [["clk_sys", "div2", "div4"]]

# The top holds four partitions and about 68,000 placed cells of its own
patience = 3

[vars]
views = "build/orewa_port/views"

[files]
synth = "build/orewa_xc/synth.v"
def = "build/orewa_xc/final.def"
gds = "build/orewa_xc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/orewa_xc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orewa_xc_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "orewa_port"
lef = "$views/orewa_port.lef"
gds = "build/orewa_port/final.gds"
lib = { slow = "$views/orewa_port_SS.lib", typical = "$views/orewa_port_TT.lib", fast = "$views/orewa_port_FF.lib" }

# Runs of the patched bench
# The bench has twelve runs at most and the frozen bench fills them, so the
# runs of the protection commands and of the moved multiframe stand here:
# they count for the mutant and coverage checks, which also need every run
# to pass with no mutant on.
[[extra_bench]]
top = "orewa_tb"
files = ["tb/macros/fakeram7_256x256.v", "tb/macros/fakeram7_128x64.v", "tb/macros/fakeregfile_128x64.v", "build/sources/tb/orewa_ref_model.sv", "build/sources/tb/orewa_tb.sv"]
plusargs = ["+test=cmd_force", "+test=cmd_lockout", "+test=cmd_port3", "+test=cmd_compete", "+test=cmd_race", "+test=cmd_resets", "+test=cmd_registers", "+test=mframe_moves", "+test=mframe_moves +moves_cycle=72"]
timescale = "1ns/1fs"

# Second bench
# It reaches counts, skips and reset corners that the top-level bench leaves
# alone, for the mutant and coverage checks.
[[extra_bench]]
top = "orewa_more_tb"
files = ["tb/macros/fakeram7_256x256.v", "tb/macros/fakeram7_128x64.v", "tb/macros/fakeregfile_128x64.v", "build/sources/tb/orewa_ref_model.sv", "tests/bench/orewa_more_tb.sv"]
plusargs = ["+test=errors", "+test=burst", "+test=lapping", "+test=slots", "+test=resethold", "+test=contexts", "+test=scanpause"]
timescale = "1ns/1fs"

# Crossings
[[crossing]]
scheme = "other"
from = ["sys_rst_n", "rx_rst_n_*"]
to = ["u_port*.ctl_rst_n", "u_port*.rx_rst_n"]
modes = ["func"]
reason = "raw resets into each partition's own reset synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_port*.scan_out"]
to = ["u_port*.scan_in", "scan_out"]
modes = ["func"]
reason = "the partitions' scan pins pass straight through the top; their chains move only in shift, where every flop runs on clk_sys"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "raw resets into the top's reset synchronizers"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte address bits 1 and 0 select nothing"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after global placement"

# Scan ports in the functional mode: the chains stand still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Functional ports in scan shift: nothing drives them, budgets as in func
[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.97]
output_ns = [0.0, 0.97]

[[timing.port]]
name = ["mframe_pulse", "div_align_pulse"]
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["rx_data_*", "rx_slot_*", "rx_frame_*", "rx_fail_*"]
modes = ["shift"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["tx_data_*", "tx_pair_*", "tx_valid_*"]
modes = ["shift"]
output_ns = [0.0, 1.6]
