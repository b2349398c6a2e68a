include = "signoff/mceq_carrier_sg2.limits.toml"
design = "designs/mceq_carrier_sg2.json"

# The ECO's layout lies in the build folder's eco_sg2/carrier_inverters, and
# make passes its build folder with -D build=FOLDER. -D layout=start times
# the start layout.
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/mceq_carrier_sg2/1_synth.v"
def = "$build/eco_sg2/carrier_inverters/$layout.def"
gds = "$build/eco_sg2/carrier_inverters/final.gds"

[frozen]
start = "$build/eco_sg2/carrier_inverters/start.def"
keep = ["base_layers", "pins", "outline", "placement", "logic"]
reason = "a metal-only change: the net takes two spare inverters that were placed with the partition, so no cell moves and the logic differs only by that inverter pair"

[[mode]]
name = "func"
sdc = ["constraints/mceq_carrier_sg2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mceq_carrier_sg2_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# partition budgets from the top at 0.9 ns, as in the functional SDC
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["nlo_*", "nhi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's test logic needs only scan_en; the port is kept so that every partition and the top share one scan interface"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no carrier register field is wider than 12 bits a half (a butterfly tap part), and the interface specification (Carrier registers) ignores the unused bits of a write"


# Changes that no top port shows but the bench's bound checks catch
# (testbench notes, Bound checks)
[[fault]]
name = "cfg_ack_reset_high"
patch = "tests/cases/faults/cfg_ack_reset_high.patch"
command = "make GRADE=sg2 bench-checks-runs"
says = "cfg_ack 1 at"

[[fault]]
name = "cfg_rdata_every_cycle"
patch = "tests/cases/faults/cfg_rdata_every_cycle.patch"
command = "make GRADE=sg2 bench-checks-runs"
says = "outside the acknowledge of a read"
