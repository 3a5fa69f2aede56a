# Verifier slice, release 1.2: the walk limit as an ECO on the routed slice of release 1.1 (run S16)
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

# The ECO starts from S16's routed database. Release 1.1 has no spare cells, so the patched cones come
# in as new cells, and the netlist and base layers are not kept. The removed cells listed under except
# are the eco_remove lines of build/eco/verifier_slice/eco_cones.tcl.
[frozen]
start = "build/verifier_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Each walker engine gets 17 new flops (walk_items_q, walk_near_q and string_taken_q), hung on leaf nets of the walker's gated clock, so they are sinks that S16's tree lacks. The other names are the gates and repair buffers of S16 that fed only the changed registers. They are removed because the patched cones replace them, and gate names differ between the two netlists."
except = [
    "g_walker*.u_walker.u_engine.walk_items_q*",
    "g_walker*.u_walker.u_engine.walk_near_q*",
    "g_walker*.u_walker.u_engine.string_taken_q*",
    "_30679_", "_30687_", "_30688_", "_30690_", "_30691_", "_30692_", "_30693_", "_30694_", "_30696_", "_30697_",
    "_30698_", "_30699_", "_30700_", "_30701_", "_30706_", "_30707_", "_30708_", "_30709_", "_30711_", "_30714_",
    "_30715_", "_30716_", "_30717_", "_30719_", "_30721_", "_30722_", "_30723_", "_30724_", "_30726_", "_30729_",
    "_30730_", "_30731_", "_30732_", "_30734_", "_30736_", "_30737_", "_30738_", "_30739_", "_30741_", "_30744_",
    "_30745_", "_30746_", "_30747_", "_30749_", "_30751_", "_30752_", "_30753_", "_30754_", "_30756_", "_30758_",
    "_30759_", "_30760_", "_30761_", "_30763_", "_30766_", "_30767_", "_30768_", "_30769_", "_30771_", "_30774_",
    "_30775_", "_30776_", "_30777_", "_30779_", "_30782_", "_30783_", "_30784_", "_30785_", "_30787_", "_30788_",
    "_30789_", "_30790_", "_30791_", "_30792_", "_30796_", "_30797_", "_30800_", "_30801_", "_30803_", "_30804_",
    "_30852_", "_30853_", "_30860_", "_30861_", "_30862_", "_30867_", "_30868_", "_30870_", "_30873_", "_30874_",
    "_30876_", "_30878_", "_30880_", "_30882_", "_30937_", "_30943_", "_30944_", "_30951_", "_30952_", "_30953_",
    "_30954_", "_30956_", "_30959_", "_30960_", "_30961_", "_30962_", "_30964_", "_30966_", "_30967_", "_30968_",
    "_30969_", "_30971_", "_30974_", "_30975_", "_30976_", "_30977_", "_30979_", "_30982_", "_30983_", "_30984_",
    "_30985_", "_30987_", "_30990_", "_30991_", "_30992_", "_30993_", "_30995_", "_30997_", "_30998_", "_30999_",
    "_31000_", "_31002_", "_31005_", "_31006_", "_31007_", "_31008_", "_31010_", "_31013_", "_31014_", "_31015_",
    "_31016_", "_31018_", "_31021_", "_31022_", "_31023_", "_31024_", "_31026_", "_31029_", "_31030_", "_31031_",
    "_31032_", "_31034_", "_31036_", "_31037_", "_31038_", "_31039_", "_31043_", "_31044_", "_31047_", "_31048_",
    "_31050_", "_31051_", "_31100_", "_31101_", "_31109_", "_31110_", "_31111_", "_31113_", "_31114_", "_31115_",
    "_31116_", "_31117_", "_31118_", "_31121_", "_31122_", "_31124_", "_31126_", "_31128_", "_31130_", "_35257_",
    "_35258_", "_35259_", "_35260_", "_35261_", "_35262_", "_35263_", "_35265_", "_35266_", "_35269_", "_35270_",
    "_35271_", "_35273_", "_35276_", "_35277_", "_35278_", "_35279_", "_35280_", "_35281_", "_35304_", "_35305_",
    "_35306_", "_35307_", "_35308_", "_35309_", "_35310_", "_35311_", "_35312_", "_35316_", "_35319_", "_35320_",
    "_35321_", "_35325_", "_35326_", "_35327_", "_35328_", "_35329_", "_35333_", "_35334_", "_35335_", "_35339_",
    "_35342_", "_35343_", "_35347_", "_35348_", "_35349_", "_35351_", "_35352_", "_35354_", "_35366_", "_35367_",
    "_35368_", "_35388_", "_35392_", "_35393_", "_35394_", "_35397_", "_35402_", "_35404_", "_35405_", "_35406_",
    "_35407_", "_35408_", "_35414_", "_35415_", "_35416_", "_35417_", "_35418_", "_35419_", "_35420_", "_35421_",
    "_35422_", "_35423_", "_35604_", "_35632_", "rebuffer1086", "rebuffer1236", "rebuffer1304", "rebuffer1406", "rebuffer1610", "rebuffer1614",
    "rebuffer1615", "rebuffer1828", "rebuffer2189", "rebuffer2190", "remap2290", "remap2301", "remap2305", "remap2311",
]

# Release 1.2 goals
# Cell estimate from the patch's synthesis. The patched netlist has 19,608 cells against 19,234 in
# release 1.1 (+374, of them 34 new flops). The fan-in cones of the 96 changed and new registers hold
# 2,418 gates in the patched netlist and 2,040 in release 1.1. Gate names do not carry over between
# the two netlists, so at most the whole new cone and the 34 flops are added (2,452 cells), and at
# most the old cones are removed (2,040). We allow 10% over the 2,452 for hold and slew repair.
[[goal]]
figure = "cells_added"
max = 2700

[[goal]]
figure = "cells_removed"
max = 2040

[[goal]]
figure = "cells_moved"
max = 0

# Power of release 1.1, on the workload run, window and corner of release 1.0.1. The run is named here
# because the runs of release 1.2 are more than those of 1.1.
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

# The faults of release 1.1 and a walk count that starts at one, planted in the patched copies
# that this configuration reads
[[fault]]
patch = "tests/faults/eco_stack_clock_always_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_load_clock_every_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_walk_count_from_one.patch"
fails = "bench"
