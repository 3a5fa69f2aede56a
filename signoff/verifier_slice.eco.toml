# Verifier slice, releases 2.1 and 2.2: a metal-only ECO on the routed slice of release 2.0 (run S19)
include = "signoff/verifier_slice.limits.toml"
design = "designs/verifier_slice.eco.json"

[files]
synth = "build/eco/synth/verifier_slice/netlist.v"
def = "build/eco/verifier_slice/final.def"
gds = "build/eco/verifier_slice/final.gds"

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
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow, after the first global placement"

# The ECO starts from release 2.0's routed slice, which make rebuilds and holds to its recorded checksum.
# Every cell keeps its master and place, fill included, and spares are wired in by metal alone. The
# router rewires the touched nets and some of their neighbours on M1 to M5; the layers above are held.
[frozen]
start = "build/eco/verifier_slice/eco_0_start.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "releases 2.1 and 2.2 are one metal-only change of the slice on release 2.0's base layers, made with the spare cells of the floorplan"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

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
patch = "tests/faults/eco_stack_clock_always_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_load_clock_every_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_walk_bound_one_late.patch"
fails = "bench"
