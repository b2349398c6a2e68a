include = "signoff/mceq_top_sg2.limits.toml"
design = "designs/mceq_top_sg2.json"

[files]
synth = "build/mceq_top_sg2/1_synth.v"
def = "build/mceq_top_sg2/final.def"
gds = "build/mceq_top_sg2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mceq_top_sg2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mceq_top_sg2_shift.sdc"]

# Power comes from the workload, whose ring clock the bench runs at ten core
# periods (9 ns); func keeps the ring at 10 ns.
[[mode]]
name = "workload"
sdc = ["constraints/mceq_top_sg2_workload.sdc"]

[power]
mode = "workload"

# the workload mode's clocks and port budgets: func's, with the bench's ring
[[timing.clock]]
name = ["core_clk"]
modes = ["workload"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["workload"]
period_ns = 9.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["smp_*"]
modes = ["workload"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["soft_*"]
modes = ["workload"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["adjw_*", "adje_*"]
modes = ["workload"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id*"]
modes = ["workload"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["workload"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "mceq_carrier"
lef = "build/mceq_carrier_sg2/views/mceq_carrier.lef"
gds = "build/mceq_carrier_sg2/final.gds"
lib = { slow = "build/mceq_carrier_sg2/views/mceq_carrier_slow.lib", typical = "build/mceq_carrier_sg2/views/mceq_carrier_typical.lib", fast = "build/mceq_carrier_sg2/views/mceq_carrier_fast.lib" }
report = "build/signoff/mceq_carrier_sg2/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "workload"]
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
command = "make GRADE=sg2 bench-checks-runs"
says = "carrier 3 clock gave 0 pulses"
