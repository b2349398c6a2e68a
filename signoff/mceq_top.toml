include = "signoff/mceq_top.limits.toml"
design = "design.json"

[files]
synth = "build/mceq_top/synth/synth.v"
def = "build/mceq_top/final.def"
gds = "build/mceq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mceq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mceq_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "mceq_carrier"
lef = "build/mceq_carrier/views/mceq_carrier.lef"
gds = "build/mceq_carrier/final.gds"
lib = { slow = "build/mceq_carrier/views/mceq_carrier_slow.lib", typical = "build/mceq_carrier/views/mceq_carrier_typical.lib", fast = "build/mceq_carrier/views/mceq_carrier_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in the domains it resets"
