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

Both levels are signed off. `make signoff` from a clean checkout of the
release commit of 1.0.1, `dbd36df`, gave `SIGNOFF PASS` for the slice (run
S13) and for the top (run R9), and every one of our own checks passed. The RTL
was frozen at `1963e73`, and only the top's AXI response path changed after it
(finding U3, see the plan's section "RTL freeze"). The releases and their
builds are listed below.

`verifier_slice`, run S13: `SIGNOFF PASS verifier_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`

`salado_mv`, run R9: `SIGNOFF PASS salado_mv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +10.8 ps, hold +2.9 ps (sign-off) | S13 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +189.8 ps, hold +9.6 ps (sign-off) | R9 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +37.8 ps, hold +9.9 ps; every top port +12.2 ps of hold or more | S13 with R9 |
| slice port budgets at all four placements | every budget holds | worst margin +8.9 ps (`u_slice2`, FF) | S13 with R9 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | `test=workload` |
| core clock insertion, `clk` to any sink | at most 600 ps | 459.8 ps (SS) | S13 with R9 |
| core clock skew across the hierarchy | at most 100 ps | 47.9 ps (SS) | S13 with R9 |
| slice clock pin to latest sink | at most 300 ps | 267.8 ps (SS) | S13 |
| `clk` to latest slice clock pin | at most 230 ps | 195.5 ps (SS) | R9 |
| SLVT share | at most 28% | 1.6% slice, 2.0% assembled | S13, R9 |
| slice utilization at the floorplan | 53% | 52.6% | S13 |
| plain channels between slices | at most 12 um | 8.64 um | R9 |
| static IR drop, slice | 1.0% | VDD 0.76%, VSS 0.51% (sign-off) | S13 |
| static IR drop, top | 2.0% | VDD 1.28%, VSS 0.73% (sign-off) | R9 |
| static IR drop across the levels | 3% a rail | VDD 2.05%, VSS 1.25% | S13 with R9 |
| die area | slice 16,500 to 17,000 um2, top at most 88,500 um2 | 16,885 um2 and 87,730 um2 | S13, R9 |
| size | about 110,000 cells and 28 macros as placed | 92,208 placed before the tree, 119,269 routed, 28 macros | S4 and T3, S13 and R9 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 80% | S13, R9 |
| coverage | 90% of lines and branches | 100% lines, 99.5% and 99.6% branches | S13, R9 |
| power (workload at TT) | none set | 38.0 mW a slice, 176.8 mW the block | S13, R9 |

Figures of our own checks come from `make signoff` (doc/checks.rst,
`runs/checks-S13-R9.txt`). Sign-off figures come from the sign-off command's
runs of the same build, whose figures are in `runs/signoff.csv`.
`signoff/pending` lists the weaknesses below as the project's own rows, and
no sign-off check is pending.

The top's port delays count from the mean clock arrival at the top's own
registers, at each corner (doc/integration.rst, "Port timing"). Release 1.0
counted them in its flat check from the mean over both levels, which read
+0.9 ps of hold at `scan_out[0]` where the top itself read +31.7 ps. Run R9
times every session from the same registers, and its flat hold at the top's
ports is +12.2 ps or more (record "Run R9: one reference for the top's port
delays").

### Open items and weaknesses

- The budgets count from our mean clock arrival, while the chip's spine lands
  the neighboring blocks at up to 600 ps. A neighbor clocked later than our
  mean loses the difference on its side of the budget (finding W1, high, open
  for the chip's clock plan). The integration notes give the mean at each
  corner and the cost in an example.
- A top input pays the reference register's derate with no common path
  credit, and the 15 ps guard on the slice inputs was derived on the opposite
  assumption (finding W2). The measured margins are positive: every slice port
  budget holds by +8.9 ps or more.
- The Liberty views' clock-to-output arcs carry no on-chip derate, so they are
  up to 41 ps optimistic until the chip's timer derates them as its own cells;
  their setup and hold arcs carry it. With the derate every arc agrees with
  flat timing within 2.3 ps.
- Our own port timing and sign-off each choose the register nearest the mean
  from their own parasitics, so they count from different registers near the
  same mean (a difference of at most 0.6 ps at the ports on run R9). The
  registers are taken again at every stage of the flow.
- `BVALID` and `RVALID` fall one `axi_clk` cycle later than the AXI rule for
  a synchronous slave (just after the second edge that samples
  `s_axil_aresetn` low), because the pin may reach nothing but its
  synchronizer (finding U3, covered by `test=response_reset`).
- `test=both_resets` always releases the AXI reset in the same `clk` phase;
  only `test=axi_reset` and `test=response_reset` release it in both.
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst.
- The locked cell figures (48,000 a slice and 28,000 at the top) are twice the
  planned 24,000 and 14,000 of the requirements. Nothing fails under them.
- SRAM timing views are typical only, so paths through the macros and every
  figure that rests on the SRAM powers are estimates.

## Releases

A release is the commit whose message starts with its name
(`git log --grep "^Release 1.0.1"`). Its build is `make signoff`, then
`make handoff`, then `make signoff-release`, from a clean checkout of the build
commit with `build/` empty. A commit cannot name its own hash, so each release
commit enters this table in the first commit after it.

| version | release commit | build commit | sign-off runs | what changed |
|---|---|---|---|---|
| 1.0 | `54023d0` | `e0078d5` | slice S13, top R8 | both levels signed off; the top's new power grid, the U3 response gating and the top flow with the slice budgets |
| 1.0.1 | `dbd36df` | `dbd36df` | slice S13, top R9 | the top's port delays counted from one stated reference in the flow, the flat check and the hand-off; the hand-off builds after `make signoff` alone and writes only under `build/`; a port reference table; the views read back as integration reads them and the Liberty arcs compared with flat timing; the AXI reset's two `clk` phases in the interface and the bench (finding V4) |

Release 1.0.1 was built from a clean checkout of `dbd36df` with `build/`
empty: `make signoff` took 37 minutes, `make handoff` 2 min 27 s and `make
signoff-release` 31 minutes (record "Release 1.0.1 build"). The databases
equal those of runs S13 and R9 to the byte, and the release bars gave:

    verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Integration receives what `make handoff` writes into `build/handoff`
(doc/integration.rst, section "Hand-off views"):

| view | files |
|---|---|
| layout | `salado_mv.gds` with the slice layouts merged, `verifier_slice.lef` it was assembled with |
| abstract and timing | `salado_mv.lef`, `salado_mv_ss.lib`, `salado_mv_tt.lib`, `salado_mv_ff.lib` |
| netlists and parasitics | `salado_mv.v`, `verifier_slice.v`, `salado_mv.spef`, `verifier_slice.spef` |
| constraints | `salado_mv.func.sdc`, `salado_mv.shift.sdc`, and `port_reference.csv` with the mean arrival they count from at each corner |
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
the release commit `dbd36df` with no home folder took 15 min 39 s in three
streams of two threads each (`CI_THREADS=2`), while the release build ran
beside it, and ended `10 passed, 0 failed`. On the records commit after it,
`5542b27`, it took 9 min 45 s at the default three streams of four threads on
an otherwise idle machine, with the same result.

| target | result |
|---|---|
| `make sim` | the testbench's eleven runs in Verilator |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the slice and then the top, and our own checks |
| `make signoff-release` | both levels again with the release bars, after `make signoff` |
| `make handoff` | the hand-off views in `build/handoff`, after `make signoff`, read back and checked |
| `make handoff-readback`, `make handoff-arcs` | the views read as integration reads them, and their port arcs against flat timing |
| `make budget-doc` | writes the committed doc/budgets.rst from the built budget table |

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
