# Verifier slice, the hardened partition
include = "signoff/verifier_slice.limits.toml"
design = "designs/verifier_slice.json"

[files]
synth = "build/synth/verifier_slice/netlist.v"
def = "build/verifier_slice/final.def"
gds = "build/verifier_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/verifier_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verifier_slice.shift.sdc"]

# Partition budgets: every slice port is registered on both sides, and each side gets 60% of the period outside.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow, after the first global placement"

# Power on the workload run, window and corner of release 1.0.1. The run is named because the bench
# has more runs than the workload.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 32

[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "energy_per_message_nj"
value = "power_mw * bench_cycles_per_message * 1.176 / 1000"

[[fault]]
patch = "tests/faults/stack_clock_always_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/load_clock_every_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/walk_bound_one_late.patch"
fails = "bench"
