# Orewa-XC top
include = "signoff/orewa_xc.limits.toml"
design = "design.json"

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
lef = "build/orewa_port/views/orewa_port.lef"
gds = "build/orewa_port/final.gds"
lib = { slow = "build/orewa_port/views/orewa_port_slow.lib", typical = "build/orewa_port/views/orewa_port_typical.lib", fast = "build/orewa_port/views/orewa_port_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "raw resets into the top's reset synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after global placement"
