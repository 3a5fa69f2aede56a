# Salado-MV

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from an RPC engine to software, one copy beside each 200G host port. A
message arrives as 256-bit beats with a tag, a length and a root type, is
handed to one of eight walkers in four hardened `verifier_slice` partitions,
and leaves as one 48-bit verdict (tag, error code, failing offset). A walk
that takes more items than the `MAX_ITEMS` register allows (16,384 after
reset, 0 to 65,535) fails with `WALK_LIMIT` (0x0D), so that shared offsets
cannot hold a walker for long. The schema of up to 64 table types is written
over AXI4-Lite into four copies on the spine. The block is built in ASAP7 at
850 MHz (1.176 ns), with 28 SRAM macros and spare cell groups at both levels
for metal-only changes.

![Routed top: four slices in two columns, the spine with the four schema copies, the west port strip](doc/pictures/salado_mv.png)

## Status

Release 2.0 is a base revision built from clean sources. Release 1.2's walk
limit is folded into `rtl/` and made programmable: `MAX_ITEMS` (0x01C, 16
bits, reset 16,384) joins `MAX_DEPTH` and `MAX_TABLES`, is latched per message
with them, and reaches each walker on the new slice input `beat_max_items`,
where a down count with registered flags bounds the walk without adding a
cycle (doc/interface.rst, section "Registers"; doc/specification.rst, section
"Walk limit"). Every level carries spare cell groups for metal-only changes
(60 in each slice, 54 at the top; doc/specification.rst, section
"Spare cells"), and both clock trees are built anew: the slice's port
registers hang on the root tree, the walkers' gated trees are evened out on
the timer's arrivals, the top's schema copies' gates are fed one level above
the leaf, and every clock net has a routing rule (doc/specification.rst,
section "Clock structure of release 2.0"). With `MAX_ITEMS` at its reset
value every top output equals release 1.2's in every cycle on every run of
the bench, apart from the responses to 0x01C (`make lockstep`).

The release 2.0 build (record "Base revision 2.0", build commit `966528e`,
slice run S19 and top run R13) gave:

`verifier_slice`, run S19: `SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`

`salado_mv`, run R13 with S19: `SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, record`

Both levels are signed off, every one of our own checks passed, and
`make signoff` ended "sign-off passed". Both levels also pass the release
bars (`make signoff-release`), with the record check's figures in
`runs/signoff.csv`. This is release 2.0's second build. The first (build
commit `3d21375`, runs S18 and R12, release commit `86e18e1`) signed off both
levels but missed release 2.0's own goal for the slice's latest sink, with
280.0 ps against 280 ps. Its padded branches landed later on the extracted
route than on the global routes where the pads were set, so the route repair
stage now takes out the pads that end past the latest unpadded sink, which
brought the latest sink to 273.7 ps on the same placement and tree.

| target | limit | release 2.0 | release 1.2 | runs |
|---|---|---|---|---|
| power, workload at TT | block at most 150 mW, slice at most 32 mW | 136.1 mW and 29.4 mW; 5.281 and 1.142 nJ a message | 136.2 mW and 29.5 mW | R13, S19 |
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +21.1 ps, hold +12.8 ps (sign-off) | +12.9, +13.9 ps (1.1: +15.5, +13.6) | S19 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +183.6 ps, hold +9.5 ps (sign-off) | +184.8, +10.0 ps | R13 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +36.9 ps, hold +8.1 ps; every top port +8.1 ps of hold or more | +31.1, +10.0 ps (1.1: +42.6) | S19 with R13 |
| slice port budgets at all four placements | every budget holds | worst margin +7.4 ps (hold at FF on `sch_rsp_data`) | +6.6 ps (1.1: +7.1) | S19 with R13 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | 33.0 | `test=workload` |
| longest walk | bounded by `MAX_ITEMS` | 16,384 items after reset, 234,762 cycles seen; at 65,535 about 739,700 cycles by the specification (not run) | 16,384 items | `test=walk` |
| core clock insertion, `clk` to any sink | at most 600 ps | 464.8 ps (SS) | 493.1 ps | S19 with R13 |
| core clock skew across the hierarchy | at most 100 ps, goal 65 ps | 26.4 ps (SS), 40.3 ps (FF) | 88.5 ps | S19 with R13 |
| slice clock pin to latest sink | at most 300 ps, goal 280 ps | 273.7 ps (SS) | 293.5 ps | S19 |
| slice clock spread | - | 24.1 ps (SS) | 74.8 ps | S19 |
| `clk` to latest slice clock pin | at most 230 ps | 195.4 ps (SS) | 192.8 ps | R13 |
| SLVT share | at most 28% | 1.1% slice, 1.5% assembled | 2.0%, 2.2% | S19, R13 |
| slice utilization at the floorplan | 53%, spares counted | 53.1% (58.0% final) | 53.0% | S19 |
| plain channels between slices | at most 12 um | 8.64 um | 8.64 um | R13 |
| static IR drop, slice | 1.0% | VDD 0.32%, VSS 0.40% | 0.32%, 0.22% | S19 |
| static IR drop, top | 2.0% | VDD 1.01%, VSS 0.58% (sign-off 1.01%) | 1.00%, 0.55% | R13 |
| static IR drop across the levels | 3% a rail | VDD 1.33%, VSS 0.99% | 1.32%, 0.78% | S19 with R13 |
| die area | slice 16,500 to 17,000 um2, top at most 88,500 um2 | 16,936 um2 and 87,947 um2 | 16,680 and 86,864 um2 | S19, R13 |
| size | about 110,000 cells and 28 macros as placed | 26,293 a slice and 116,139 assembled, of them 3,822 spare cells (780 a slice, 702 at the top), so 112,317 of logic; 28 macros | 26,394 and 116,100 | S19, R13 |
| spare cells | a group within 20 um of every cell | 60 groups of 13 cells a slice (81.4 um2), 54 at the top (73.2 um2); every cell within 16.4 um (slice) and 15.4 um (top) | none | S19, R13 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 85% | the same | S19, R13 |
| coverage | 90% of lines and branches | 100% lines, 99.6% and 99.7% branches | the same | S19, R13 |

Figures of our own checks come from `make signoff` of the release build
(doc/checks.rst, `runs/checks-S19-R13.txt`). Sign-off figures come from the
sign-off command's runs of the same build, whose figures are in
`runs/signoff.csv`. The power figures rest on the typical-only fakeram views
and are estimates. `signoff/pending` lists the weaknesses below as the
project's own rows.

Against release 1.1 (slice setup +15.5 ps, flat setup +42.6 ps, worst port
budget +7.1 ps) the slice's setup is restored and better, and the worst port
budget is restored by 0.3 ps. That margin is a hold margin at FF on the
schema responses into `u_slice2`, which the top's schema copies launch: at FF
the top's tree now lies 13 to 15 ps before the slices' mean, while at SS it
lies on it (the first build had +23.5 ps, with the top's tree 18 ps late at
SS). Flat setup is 5.7 ps short, on a path inside a walker whose launching and
capturing flops sit on different branches, because the balancing evens out
each branch's latest sink and does not look at the data paths between
branches. The top's sign-off setup is +183.6 ps, 1.3 ps under release 1.1's.
Causes and figures are in the record "Base revision 2.0".

### Open items and weaknesses

- The budgets count from our mean clock arrival, while the chip's spine lands
  the neighboring blocks at up to 600 ps. A neighbor clocked later than our
  mean loses the difference on its side of the budget (finding W1, high, open
  for the chip's clock plan). The integration notes give the mean at each
  corner and the cost in an example.
- A top input pays the reference register's derate with no common path
  credit, and the 15 ps guard on the slice inputs was derived on the opposite
  assumption (finding W2). The measured margins are positive: every slice port
  budget holds by +7.4 ps or more in release 2.0 (+6.6 ps in 1.2).
- The Liberty views' clock-to-output arcs carry no on-chip derate, so they are
  optimistic until the chip's timer derates them as its own cells; their setup
  and hold arcs carry it (doc/integration.rst).
- Our own port timing and sign-off each choose the register nearest the mean
  from their own parasitics, so they count from different registers near the
  same mean. The registers are taken again at every stage of the flow.
- `BVALID` and `RVALID` fall one `axi_clk` cycle later than the AXI rule for
  a synchronous slave (just after the second edge that samples
  `s_axil_aresetn` low), because the pin may reach nothing but its
  synchronizer (finding U3, covered by `test=response_reset`).
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst. Two of the slice's keep a walker's clock running;
  the check beside the walker's gate catches both when planted by hand, but
  the mutant runs leave assertions out. Top mutant 109 (a field position
  loaded one cycle late) passes five runs even when planted into every
  walker, and no test catches it yet.
- The power goals are judged on the workload window of release 1.0.1, which
  includes the schema load and the drain; steady traffic alone would read up
  to about 1.5 mW a slice higher (finding P4).
- The slice's latest sink meets release 2.0's goal of 280 ps with 6.3 ps to
  spare (273.7 ps at SS). The tree's result moves by tens of picoseconds with
  the placement: the same scripts gave 264.4 and 312.5 ps on two netlists that
  differ by one multiplexer (runs C7 and C11), before the latest path's
  buffers were hung from earlier tree nets. A later netlist change may miss
  the goal again. The room kept around tree cells is not kept by the
  global-route stage.
- The worst slice port budget margin, +7.4 ps, is a hold margin at FF that
  follows where the top's tree lands against the slices' between the corners,
  and it moved by 16 ps between the two builds of release 2.0.
- The spare check fails any layout in which an ECO has used, moved or
  rewired a spare, so the first metal-only ECO must give it the list of spares
  used (finding Y16), and the ECO scripts place new cells and map nothing onto
  the spares yet. The spare groups in the top's port strip have no clock leaf
  within their 20 um reach (finding Y6). The ECO's clock step limits a leaf to
  36 sinks, while the walkers' leaves now hold up to 64 flops, so a new walker
  flop would find no leaf until that limit follows the tree.
- A core reset that failed to clear a walker's item count cannot show at the
  ports, since each walk loads the count at its start (row
  `walk-run-limits`). The walk run accepts either bound for a first beat taken
  while a `MAX_ITEMS` write is in progress (row `max-items-write-window`), and
  the longest walk at `MAX_ITEMS` 65,535, about 739,700 cycles by the
  specification, was not run (row `longest-walk-65535`).
- `test=axi_reset` cannot read row 23 back after an AXI reset cuts its
  commit, because only a new commit of row 23 makes type 5 valid again, and
  that overwrites the row. The run checks the type-valid bits and row 0 after
  those cuts, and cuts commits to row 22 to show that a cut row reaches every
  copy or none (finding Y1, row `commit-reset-rows`). These cuts joined the
  bench after release 2.0, whose sign-off ran the row 0 part alone; the
  simulator's runs, `make lockstep` and the sign-off command's bench, mutant
  and coverage checks of the top (`make ci-bench-top ci-coverage-top
  ci-mutants-top`) passed with them, and
  the whole sign-off was not run again.
- `WALK_LIMIT` refuses a well-formed message that shares offsets past
  `MAX_ITEMS` items, where the requirements name only depth and table-count
  limits; this is a stated deviation (finding Y18, doc/integration.rst).
- SRAM timing views are typical only, so paths through the macros and every
  figure that rests on the SRAM powers, the power goals included, are
  estimates.

The sign-off configuration's cells limits (48,000 a slice, 28,000 at the top)
are ceilings at twice the specification's estimates, set so that synthesis
settings alone cannot fail the size. The size row above compares the design
with the estimates.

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
| 1.1 | `92b9b98` | `4752817` | slice S16, top R11 | power on the sustained workload from 176.8 to 135.8 mW (29.4 mW a slice): a clock gate per SRAM macro and on the slice's load registers, each with a check beside it; the slice core narrowed to keep 53% at the floorplan; the slice's port delays counted from each corner's own register in the flow; the top balanced to the slices' true mean; the outputs compared cycle by cycle with release 1.0.1 |
| 1.2 | `6ef9cf6` | `8f2eb78` | slice S17, top R11 | every walk ends after 16,384 items with `WALK_LIMIT` (0x0D), as a functional ECO on release 1.1's routed slice; the slice signed off, the top `SIGNOFF OPEN` on the frozen check's `tool:` rows; the slice's clock spread widened to 74.8 ps (a listed miss) |
| 2.0 (first build) | `86e18e1` | `3d21375` | slice S18, top R12 | the first build of release 2.0, superseded: both levels signed off and past the release bars, but the slice's latest sink at 280.0 ps against its 280 ps goal |
| 2.0 | `19ebb61` | `966528e` | slice S19, top R13 | a base revision from clean sources: `MAX_ITEMS` (0x01C, reset 16,384) bounds every walk through the new slice input `beat_max_items`; spare cell groups at both levels; both clock trees built anew (skew 26.4 ps, slice spread 24.1 ps, slice latest sink 273.7 ps); both levels signed off, every own check passed and both past the release bars |

Release 2.0 was built from a clean checkout of its build commit `966528e`
with `build/` empty (record "Base revision 2.0"): `make signoff` took 1 h 40
min 32 s and ended "sign-off passed", `make handoff` took 2 min 42 s after
`make budget-doc` had written the build's budget table (committed after the
build), and `make signoff-release` took 1 h 14 min 4 s, started beside the own
checks of `make signoff` once both sign-off runs had ended. Its layouts' DEF
checksums are in `runs/release-2.0.sha256`. The release bars gave:

    verifier_slice       SIGNOFF PASS verifier_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    salado_mv            SIGNOFF PASS salado_mv: 31 passed; not applicable: frozen, antenna, rebuilt

The first build of release 2.0 (release commit `86e18e1`, build commit
`3d21375`, runs S18 and R12) also signed off both levels and passed the
release bars, but `make signoff` ended "sign-off FAILED" on the slice's
latest sink (280.0 ps against the goal of 280 ps). The second build's release
commit supersedes it. `git log --grep "^Release 2.0:"` lists both release
commits, and the newer one is the release.

Releases 1.1 and 1.2 stay buildable from their release commits; main no
longer rebuilds them.

Release 1.2 was built from a clean checkout of its build commit `8f2eb78`
with `build/` empty: `make signoff` took 1 h 59 min 34 s, `make handoff`
3 min 2 s and `make signoff-release` 51 min 13 s (record "Release 1.2
build"). Its layouts' DEF files equal those of the development runs S17 and
R11 to the byte (`runs/release-1.2.sha256`), and release 1.1's equal S16's
and R11's. The release bars gave:

    verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
    salado_mv.eco        SIGNOFF FAIL salado_mv.eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

The top fails the release bars only on the frozen check and its two goals,
which are open as `tool:` rows and which the release bars do not let stay open.

Release 1.1 was built from a clean checkout of its build commit `4752817` with
`build/` empty: `make signoff` took 58 minutes, `make handoff` 2 min 38 s and
`make signoff-release` 36 min 42 s (record "Release 1.1 build"). The layouts'
DEF files equal those of the development runs S16 and R11 to the byte, and the
release bars gave:

    verifier_slice       SIGNOFF PASS verifier_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    salado_mv            SIGNOFF PASS salado_mv: 31 passed; not applicable: frozen, antenna, rebuilt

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
needs. It runs the reference model's tests, compares the bench's run lists of
both design descriptions with `tb/runs.txt` (and shows that comparison failing
on a list that lacks a run), synthesizes and places the slice with the flow's
own checks, proves the placed slice equal to the RTL, runs the floorplan check
with its planted faults, the spare cell check of the placed slice with its self
test, the early checks of both levels, and the sign-off command's lock, design,
bench, mutant and coverage checks of both levels. The sign-off command runs
the Verilator builds of one run one after another at `-j 4`, and each takes
about five minutes, mostly on one core, so each level's checks are split into
three parts with one build each. The parts run in four streams side by side
(`CI_STREAMS` in the Makefile), 12 of the machine's 15 cores in all. A run of
`.ci/run` on a clean copy of commit `7eeeaea`, with no home folder, took
11 min 29 s and ended `16 passed, 0 failed`, while other jobs kept about three
cores busy (load average 4 to 14). Before the split, CI on `bbd329a` took
21 min 26 s at three threads a stream, and the top's one sign-off part alone
21 min 21 s.

| stream | threads | parts | time (s) |
|---|---|---|---|
| 1 | 4 | tools, model, runs, flow and the parts that read the placed slice, then `mutants-slice` | 176 + 507 |
| 2 | 4 | `mutants-top` | 634 |
| 3 | 2 | `bench-top` (with lock and design), `coverage-top` | 294 + 332 |
| 4 | 2 | `bench-slice` (with lock and design), `coverage-slice` | 294 + 334 |

ECO configurations of both levels, which read the sources patched from
`eco/`, would add the same three parts for each level. They fit in the 12
threads when the mutant parts of the two top configurations get 4 and 2
threads and those of the two slice configurations 1 each, and the eight bench
and coverage parts run two to a stream of one thread. A trial of that layout,
with the present configurations standing in for the ECO ones, took 17 min
25 s while other jobs kept about four cores busy, which leaves about 2.5
minutes below the 20 minutes that CI aims at.

| target | result |
|---|---|
| `make sim` | the testbench's twelve runs in Verilator |
| `make walker-test` | the walker bench, two-state and four-state, after its lint |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, and every own check |
| `make signoff-release` | both configurations again with the release bars, after `make signoff` |
| `make handoff` | the hand-off views in `build/handoff`, after `make signoff`, read back and checked |
| `make handoff-readback`, `make handoff-arcs` | the views read as integration reads them, and their port arcs against flat timing |
| `make check-spares` | the spare groups of both levels: count by type, ties, loads and the distance from every cell to a group; with `SPARES_SLICE_USED` or `SPARES_TOP_USED`, an ECO's changes held to its list of used spares and freed cells |
| `make check-eco-base` | the rebuilt routed DEFs of both levels against `runs/release-2.0.sha256`, writing the stamp that the ECO stages wait for |
| `make budget-doc` | writes the committed doc/budgets.rst from the built budget table |
| `make lockstep` | every run of the bench on release 2.0 and on release 1.2's RTL (from its build commit), every top output compared in every cycle |
| `make bench-faults`, `make bench-planted` | the bench's own checks on bad inputs and planted RTL faults |
| `make eco-slice`, `make eco-top` | a functional ECO from the patches in `eco/` on the routed slice, and the top timed again with its views; with no patch both end with "no changed register" |
| `make power-groups` | sign-off power of both levels by cause and unit, with the macros' access rates |
| `make power-estimate-slice`, `make power-estimate-top` | our own power estimate of a stage database (`STAGE=7_cts`) on the workload |

The build needs these tools on the PATH: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/`,
OpenROAD (pictures), KLayout with its Python module (GDS), Verilator and
Python 3 with pytest. `FLOW_HOME` and `PDK_ROOT` point at the platform files.
`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, package first |
| `tb/` | the top-level testbench, its runs, the walker bench and the macro and cell models |
| `model/`, `tests/cases/` | the Python reference model, its case generator and the generated cases, the walk sets in `tests/cases/walk_limit` and the `MAX_ITEMS` sets in `tests/cases/max_items` |
| `tests/` | the port comparison with release 1.2, planted faults and the fixtures of our own checks |
| `eco/` | the patches of the next functional ECO (none in release 2.0) and the make rules that apply them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage, for the slice, the top and both |
| `scripts/` | our own sign-off checks |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `tools/` | everything that names the team's EDA tools (see tools/README.rst) |
| `runs/` | run records and sign-off excerpts |
