# Salado-MV top level, release 2.2: a metal-only ECO on the routed top of release 2.0 (run R13) around the ECO slice
include = "signoff/salado_mv.limits.toml"
design = "designs/salado_mv.eco.json"
related_clocks = [["clk", "axi_clk"]]


[files]
synth = "build/eco/synth/salado_mv/netlist.v"
def = "build/eco/salado_mv/final.def"
gds = "build/eco/salado_mv/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/salado_mv.eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salado_mv.shift.sdc"]

# In mission mode the scan ports still reach SI pins, so they keep the RPC ports' share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/tb/models/fakeram_32x46.sv"]

[[macro]]
name = "verifier_slice"
lef = "build/eco/verifier_slice/views/verifier_slice.lef"
gds = "build/eco/verifier_slice/final.gds"
lib = { slow = "build/eco/verifier_slice/views/verifier_slice_ss.lib", typical = "build/eco/verifier_slice/views/verifier_slice_tt.lib", fast = "build/eco/verifier_slice/views/verifier_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow, after the first global placement"

# AXI4-Lite signals that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the register map ignores the protection bits and writes every register whole, so these inputs are read by nothing"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer, which synchronizes both assertion and release; the AXI pin also gates BVALID and RVALID low at once, which reach no register"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "with test_mode high the pins bypass the synchronizers and the tester drives them in step with the shift clock"

# The ECO starts from release 2.0's routed top after its timing ECO, which make rebuilds and holds to its
# recorded checksum. Every cell keeps its master and place, fill included, and spares are wired in by
# metal alone. The router rewires the touched nets and some of their neighbours on M1 to M7; the layers
# above are held.
[frozen]
start = "build/eco/salado_mv/eco_0_start.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.2 is a metal-only change on release 2.0's base layers, made with the spare cells of the floorplan"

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
max = 150

[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "energy_per_message_nj"
value = "power_mw * bench_cycles_per_message * 1.176 / 1000"

[[fault]]
patch = "tests/faults/eco_schema_clock_always_on.patch"
fails = "bench"
