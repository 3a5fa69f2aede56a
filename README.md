# Salado-MV

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from an RPC engine to software, one copy beside each 200G host port. A
message arrives as 256-bit beats with a tag, a length and a root type, is
handed to one of eight walkers in four hardened `verifier_slice` partitions,
and leaves as one 48-bit verdict (tag, error code, failing offset). The schema
of up to 64 table types is written over AXI4-Lite into four copies on the
spine. The block is built in ASAP7 at 850 MHz (1.176 ns), with 28 SRAM macros.

![Routed top: four slices in two columns, the spine with the four schema copies, the west port strip](doc/pictures/salado_mv.png)

## Status

Both levels are signed off: `make signoff` from a clean checkout of commit
`e0078d5` gave `SIGNOFF PASS` for the slice (run S13) and for the top (run R8),
and every one of our own checks passed (`runs/signoff-release.rst`). The RTL
was frozen at `1963e73`, and only the top's AXI response path changed after it
(finding U3, see the plan's section "RTL freeze").

`verifier_slice`, run S13: `SIGNOFF PASS verifier_slice: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`

`salado_mv`, run R8: `SIGNOFF PASS salado_mv: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record`

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +10.8 ps, hold +2.9 ps (sign-off) | S13 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +207.7 ps, hold +8.7 ps (sign-off) | R8 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +37.8 ps, hold +0.9 ps | S13 with R8 |
| slice port budgets at all four placements | every budget holds | worst margin +8.7 ps (`u_slice2`, FF) | S13 with R8 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | `test=workload` |
| core clock insertion, `clk` to any sink | at most 600 ps | 460.8 ps (SS) | S13 with R8 |
| core clock skew across the hierarchy | at most 100 ps | 49.1 ps (SS) | S13 with R8 |
| slice clock pin to latest sink | at most 300 ps | 267.8 ps (SS) | S13 |
| `clk` to latest slice clock pin | at most 230 ps | 196.1 ps (SS) | R8 |
| SLVT share | at most 28% | 1.6% slice, 2.0% assembled | S13, R8 |
| slice utilization at the floorplan | 53% | 52.6% | S13 |
| plain channels between slices | at most 12 um | 8.64 um | R8 |
| static IR drop, slice | 1.0% | VDD 0.76%, VSS 0.51% (sign-off) | S13 |
| static IR drop, top | 2.0% | VDD 1.28%, VSS 0.73% (sign-off) | R8 |
| static IR drop across the levels | 3% a rail | VDD 2.05%, VSS 1.25% | S13 with R8 |
| die area | slice 16,500 to 17,000 um2, top at most 88,500 um2 | 16,885 um2 and 87,730 um2 | S13, R8 |
| size | about 110,000 cells and 28 macros as placed | 92,208 placed before the tree, 118,972 routed, 28 macros | S4 and T3, S13 and R8 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 80% | S13, R8 |
| coverage | 90% of lines and branches | 100% lines, 99.5% and 99.6% branches | S13, R8 |
| power (workload at TT) | none set | 38.0 mW a slice, 176.8 mW the block | S13, R8 |

Figures of our own checks come from `make signoff` on the release build
(doc/checks.rst, `runs/checks-S13-R8.txt`). Sign-off figures come from the
sign-off command's runs of the same build, whose figures are in
`runs/signoff.csv`. `signoff/pending` is empty.

### Open items and weaknesses

- The top's flat hold is +0.9 ps at the output `scan_out[0]` at FF, against a
  minimum output delay of 0 (run R8). It holds, but nothing guards it by
  design. The slice's own hold of +2.9 ps is its `scan_out[6]` budget.
- `BVALID` and `RVALID` fall one `axi_clk` cycle later than the AXI rule for
  a synchronous slave (just after the second edge that samples
  `s_axil_aresetn` low), because the pin may reach nothing but its
  synchronizer (finding U3, covered by `test=response_reset`).
- The interface's bounds in `clk` edges after an AXI reset hold for one phase
  of the reset against `clk` only, and the bench's window rule was not checked
  against both phases (finding V4, open).
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst.
- The locked cell figures (48,000 a slice and 28,000 at the top) are twice the
  planned 24,000 and 14,000 of the requirements. Nothing fails under them.
- SRAM timing views are typical only, so paths through the macros and every
  figure that rests on the SRAM powers are estimates.

## Release 1.0

Release 1.0 (tag `v1.0`) is the block as signed off on the release build:
the RTL with the U3 response gating, the slice of run S13 and the top of run
R8 with its new power grid and its flow that reads the slice port budgets.
The build was made by `make signoff` from a clean checkout of `e0078d5`, and
`make signoff-release` then ran both levels with the release bars:

    verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits from `e0078d5` to `v1.0` change only records, documents, the
hand-off's run names and the IR sum's reading of pending items, so the tagged
tree rebuilds the same databases. Integration receives what `make handoff`
writes into `build/handoff` (doc/integration.rst, section "Hand-off views"):

| view | files |
|---|---|
| layout | `salado_mv.gds` with the slice layouts merged, `verifier_slice.lef` it was assembled with |
| abstract and timing | `salado_mv.lef`, `salado_mv_ss.lib`, `salado_mv_tt.lib`, `salado_mv_ff.lib` |
| netlists and parasitics | `salado_mv.v`, `verifier_slice.v`, `salado_mv.spef`, `verifier_slice.spef` |
| constraints | `salado_mv.func.sdc`, `salado_mv.shift.sdc` |
| partition budgets | `budgets.csv` (and doc/budgets.rst) |
| west-edge pin order | `west_pins.csv`, checked against the placed pins |
| reports | flat timing and clock insertion per slice instance and the top's own logic, in `reports/` |
| scan | `scan_chains_salado_mv.txt`, `scan_chains_verifier_slice.txt` |
| origin | `origin.txt` and `MANIFEST.txt` with every file's checksum |

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers, message format, walk order and check table, resets |
| [doc/specification.rst](doc/specification.rst) | the plan: units, walker, sizes, floorplan, clocks, budgets, targets |
| [doc/design_review.rst](doc/design_review.rst) | the faults found in the plan, their fixes and covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench, runs, mutants and coverage |
| [doc/checks.rst](doc/checks.rst) | our own sign-off checks beside the sign-off command |
| [doc/integration.rst](doc/integration.rst) | pins, clocks, programming, test and hand-off views for the chip |
| [doc/budgets.rst](doc/budgets.rst) | every slice port budget and its margin at the four placements |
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
| `make sim` | the testbench's eleven runs in Verilator |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the slice and then the top, and our own checks |
| `make signoff-release` | both levels again with the release bars, after `make signoff` |
| `make handoff` | the hand-off views in `build/handoff` |

The build needs these tools on the PATH: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/`,
OpenROAD (pictures), KLayout with its Python module (GDS), Verilator and
Python 3 with pytest. `FLOW_HOME` and `PDK_ROOT` point at the platform files.
`build/` holds every result and is never committed.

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
