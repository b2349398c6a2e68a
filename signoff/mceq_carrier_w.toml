include = "signoff/mceq_carrier_w.limits.toml"
design = "designs/mceq_carrier_w.json"

[files]
synth = "build/mceq_carrier_w/1_synth.v"
def = "build/mceq_carrier_w/final.def"
gds = "build/mceq_carrier_w/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mceq_carrier_w_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mceq_carrier_w_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# partition budgets from the top, as in the functional SDC. Outline W's
# longer channel takes 15 ps more of the adjacent decisions inward and 45 ps
# more outward (specification, Outline W, Exchange budgets); every other
# budget is the 1.0 GHz grade's.
[[timing.port]]
name = ["smp_*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["nlo_*", "nhi_*"]
modes = ["func"]
input_ns = [0.0, 0.715]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.745]

[[timing.port]]
name = ["soft_*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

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
command = "make GRADE=w bench-checks-runs"
says = "cfg_ack 1 at"

[[fault]]
name = "cfg_rdata_every_cycle"
patch = "tests/cases/faults/cfg_rdata_every_cycle.patch"
command = "make GRADE=w bench-checks-runs"
says = "outside the acknowledge of a read"
