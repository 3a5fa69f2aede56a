# Salado-MV

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from an RPC engine to software, one copy beside each 200G host port. A
message arrives as 256-bit beats with a tag, a length and a root type, is
handed to one of eight walkers in four hardened `verifier_slice` partitions,
and leaves as one 48-bit verdict (tag, error code, failing offset). The schema
of up to 64 table types is written over AXI4-Lite into four copies on the
spine. The block is built in ASAP7 at 850 MHz (1.176 ns), with 28 SRAM macros.

![Routed top: four slices in two columns, the spine with the four schema copies, the west port strip](doc/pictures/salado_mv.png)

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers, message format, walk order and check table, resets |
| [doc/specification.rst](doc/specification.rst) | the plan: units, walker, sizes, floorplan, clocks, budgets, targets |
| [doc/design_review.rst](doc/design_review.rst) | the faults found in the plan, their fixes and covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench, runs, mutants and coverage |
| [doc/checks.rst](doc/checks.rst) | our own sign-off checks beside the sign-off command |
| [doc/integration.rst](doc/integration.rst) | pins, clocks, programming, test and hand-off views for the chip |
| [runs/README.rst](runs/README.rst) | every layout run with its figures, and records of the deciding runs |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, versions and steps |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's tests, the sign-off command's lock,
design and bench checks at both levels, synthesis and placement of the slice
with the flow's own checks, equivalence of the placed slice, the early checks
of both levels and the floorplan check with its planted faults, with the
mutant and coverage runs of both levels. A run of `.ci/run` on a clean copy of
the tree at commit eeb284a with no home folder took 15 minutes (919 s) in three
streams of four threads each and ended `10 passed, 0 failed`.

| target | result |
|---|---|
| `make sim` | the testbench's ten runs in Verilator |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the slice and then the top, and our own checks |
| `make handoff` | the hand-off views in `build/handoff` |

The build needs these tools on the PATH: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/`,
OpenROAD (pictures), KLayout with its Python module (GDS), Verilator and
Python 3 with pytest. `FLOW_HOME` and `PDK_ROOT` point at the platform files.
`build/` holds every result and is never committed.

## Status

The RTL is frozen at commit `1963e73` (see the plan's section "RTL freeze").
Both levels are routed to GDS with no router violation: the slice in run S11
and the top in run R5 after its timing ECO (records in `runs/`). Only
`SIGNOFF PASS` from the sign-off command counts as signed off, and neither
level has it yet. The verdict of each level's last whole run is below, and every
miss stands in `signoff/pending` with its figure.

`verifier_slice`, run S11: `SIGNOFF PASS verifier_slice: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record`
(`runs/signoff-slice.rst`).

`salado_mv`, run R5: `SIGNOFF OPEN salado_mv (not signed off): 28 passed;
open: ir; not applicable: frozen, antenna, rebuilt, faults, record`
(`runs/signoff-top.rst`).

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +10.8 ps, hold +2.9 ps (sign-off) | S11 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +131.2 ps, hold +9.6 ps (sign-off) | R5 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +37.8 ps, hold +8.5 ps | S11 with R5 |
| slice port budgets at all four placements | every budget holds | worst margin +0.2 ps | S11 with R5 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | `test=workload` |
| core clock insertion, `clk` to any sink | at most 600 ps | 453.0 ps (SS) | S11 with R5 |
| core clock skew across the hierarchy | at most 100 ps | 53.3 ps (SS) | S11 with R5 |
| slice clock pin to latest sink | at most 300 ps | 267.8 ps (SS) | S11 |
| `clk` to latest slice clock pin | at most 230 ps | 184.3 ps (SS) | R5 |
| SLVT share | at most 28% | 1.6% slice, 1.8% assembled | S11, R5 |
| slice utilization at the floorplan | 53% | 52.6% | S11 |
| plain channels between slices | at most 12 um | 8.64 um | R5 |
| static IR drop, slice | 1.0% | VDD 0.76%, VSS 0.51% (sign-off) | S11 |
| static IR drop, top | 2.0% | VDD 3.31%, VSS 4.28% (sign-off), missed | R5 |
| size | about 110,000 cells and 28 macros as placed | 92,208 placed before the tree, 118,541 routed, 28 macros | S4 and T3, S11 and R5 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 80% | sign-off mutant runs |
| coverage | 90% of lines and branches | 100% lines, 99.5% and 99.6% branches | sign-off coverage runs |
| power (workload at TT) | none set | 37.9 mW a slice, 176.8 mW the block | S11, R4 |

Figures of our own checks come from `make signoff-checks` (doc/checks.rst,
`runs/checks-S11-R5.txt`). Sign-off figures come from the sign-off command's
runs named in `runs/signoff-slice.rst` and `runs/signoff-top.rst`.

### Open items

- The top's static IR drop misses its 2% limit (VDD 3.31%, VSS 4.28%, sign-off
  on run R5). The analysis draws each slice's power at the
  row of its supply straps through the instance's centre, and most of the drop
  lies on the slice's own 0.12 um M5 straps between that row and the top's M6.
  Wider slice straps (trial S12) cost 11 ps of setup and left 26 router
  markers, so they were not taken. This is the pending row `salado_mv:ir:drop/*`.
- `BVALID` and `RVALID` can stay high for up to three `axi_clk` cycles after
  `s_axil_aresetn` falls, because the reset is synchronized on assertion
  (finding U3 in doc/design_review.rst). No test covers it.
- The slice port budget of `u_slice3/rst_n` holds by only 0.2 ps in run R5, and
  the top flow guards no input setup budget.
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst.
- The locked cell figures (48,000 a slice and 28,000 at the top) are twice the
  planned 24,000 and 14,000 of the requirements. Nothing fails under them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, package first |
| `tb/` | the top-level testbench, its runs and the macro and cell models |
| `model/`, `tests/cases/` | the Python reference model, its case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage, for the slice, the top and both |
| `scripts/` | our own sign-off checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the team's EDA tools (see tools/README.rst) |
| `runs/` | run records and sign-off excerpts |
