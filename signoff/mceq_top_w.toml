include = "signoff/mceq_top_w.limits.toml"
design = "designs/mceq_top_w.json"

[files]
synth = "build/mceq_top_w/1_synth.v"
def = "build/mceq_top_w/final.def"
gds = "build/mceq_top_w/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mceq_top_w_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mceq_top_w_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "mceq_carrier"
lef = "build/mceq_carrier_w/views/mceq_carrier.lef"
gds = "build/mceq_carrier_w/final.gds"
lib = { slow = "build/mceq_carrier_w/views/mceq_carrier_slow.lib", typical = "build/mceq_carrier_w/views/mceq_carrier_typical.lib", fast = "build/mceq_carrier_w/views/mceq_carrier_fast.lib" }
report = "build/signoff/mceq_carrier_w/report.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_toggle_q", "u_cfg_bridge.acknowledge_toggle_q"]
reason = "the bridge's request and acknowledge toggles, each taken into the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_async_stage.sync_q", "u_ring_reset.u_async_stage.sync_q"]
reason = "each domain's asynchronously clearing reset stage resets the other domain's half of the bridge through a plain two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_address_q", "u_cfg_bridge.held_data_q", "u_cfg_bridge.held_write_q"]
reason = "request fields that the ring half holds while the toggles disagree, loaded by the core half after its synchronized request toggle flips"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.result_data_q", "u_cfg_bridge.result_status_q"]
reason = "result that the core half holds while the toggles disagree, read by the ring node after its synchronized acknowledge toggle flips"


# Changes that no top port shows but the bench's bound checks catch
# (testbench notes, Bound checks)
[[fault]]
name = "clock_on_lost_in_reset"
patch = "tests/cases/faults/clock_on_lost_in_reset.patch"
command = "make GRADE=w bench-checks-runs"
says = "carrier 3 clock gave 0 pulses"
