include = "signoff/mceq_top.limits.toml"
design = "design.json"

# Run from the patched copy of the sources that make writes into the build
# folder's eco/top_metal_revision/src, so that the RTL, the bench and its
# vectors are those of metal revision 1. make passes its build folder with
# -D build=FOLDER. -D layout=start times the start layout.
[vars]
build = "build"
layout = "final"
# the partition's layout and views as make copies them into the patched
# copy's own build folder, where the partition's run recorded them
partition = "build/mceq_carrier"

[files]
synth = "$build/eco/top_metal_revision/synth/1_synth.v"
def = "$build/eco/top_metal_revision/$layout.def"
gds = "$build/eco/top_metal_revision/final.gds"

[frozen]
start = "$build/eco/top_metal_revision/start.def"
keep = ["base_layers", "pins", "outline", "placement"]
reason = "a metal-only change: one revision bit's net moves from its low tie to the high tie placed beside it, so no cell moves, while the logic changes by that constant"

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
lef = "$partition/views/mceq_carrier.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/mceq_carrier_slow.lib", typical = "$partition/views/mceq_carrier_typical.lib", fast = "$partition/views/mceq_carrier_fast.lib" }
# levels reads the partition's whole run from the same patched copy
# (signoff/mceq_carrier_eco_revision.toml), since the partition's bench
# runs through the top's patched register file.
report = "$build/eco/top_metal_revision/signoff_partition/report.json"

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
command = "make bench-checks-runs"
says = "carrier 3 clock gave 0 pulses"
