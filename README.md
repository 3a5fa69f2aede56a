# Salado-MV

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from an RPC engine to software, one copy beside each 200G host port. A
message arrives as 256-bit beats with a tag, a length and a root type, is
handed to one of eight walkers in four hardened `verifier_slice` partitions,
and leaves as one 48-bit verdict (tag, error code, failing offset). After
reset a walk is bounded by `MAX_DEPTH` and `MAX_TABLES` alone. Software can
bound it further with the `MAX_ITEMS` register (1 to 65,535), so that shared
offsets cannot hold a walker for long: a walk that takes more items fails
with `WALK_LIMIT` (0x0D), and `MAX_ITEMS` at 0, its reset value, leaves that
limit off. The read-only `REVISION` register (0x028) gives the release,
0x0000_0202 for 2.2. The schema of up to 64 table types is written
over AXI4-Lite into four copies on the spine. The block is built in ASAP7 at
850 MHz (1.176 ns), with 28 SRAM macros and spare cell groups at both levels
for metal-only changes.

![Routed top: four slices in two columns, the spine with the four schema copies, the west port strip](doc/pictures/salado_mv.png)

## Status

Release 2.2 is a metal-only ECO on release 2.0, like release 2.1, whose slice
it keeps. It mends two defects of release 2.1 at the top. `BVALID` and
`RVALID` are ANDed with the AXI reset pin, so they are low while
`s_axil_aresetn` is low, as AMBA AXI4 section A3.1.2 asks of a slave (finding
U3), and they still rise only through the synchronizer. `MAX_ITEMS` resets to
0, so that after a reset a walk is bounded by `MAX_DEPTH` and `MAX_TABLES`
alone, as the requirements define it (finding Y18). `REVISION` at 0x028 reads
0x0000_0202 (doc/interface.rst, sections "Registers", "Resets" and "Changes
from release 2.1"). The RTL, bench and model changes are patches in `eco/` on
the locked sources, applied after release 2.1's, and make rebuilds release
2.0's layouts, holds their DEFs to `runs/release-2.0.sha256` and then patches
both levels (record "Metal-only ECO 2.2"). The slice uses release 2.1's 10
spares, and the top 38: the two decodes of 0x028 as in release 2.1 (32), two
for `MAX_ITEMS` bit 14 and a NAND2 and an inverter at each valid port. No cell
is added, removed, moved or resized, and the frozen check holds V5 and above in
the slice and V7 and above at the top. The new bench checks fail on release
2.1's RTL (`make eco-bench-2.1`). Release 2.1's top patch is kept as
`flow/top/spare_patch_2.1.tcl`, outside the build; it ran as
`flow/top/spare_patch.tcl` at release 2.1's build commit `e11f3b9`.

Our own four-state reset checks (`check-reset-x` on the RTL and
`check-reset-x-netlist` on the ECO netlists) read the patched copies of the
RTL, bench and models, and name the patches in their verdict lines. The top's
floorplan check (`check-top-floorplan`) runs in CI on the top that CI places
and in `make signoff` on the ECO top, with self tests on planted faults and
unreadable inputs; it found no target missed.

The release 2.2 build (record "Metal-only ECO 2.2", slice run S22 and top run
R16, build commit `fa13697`) gave:

`verifier_slice.eco`, run S22: `SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record`

`salado_mv.eco`, run R16 with S22: `SIGNOFF PASS salado_mv.eco: 31 passed; not applicable: antenna, rebuilt, record`

Both levels are signed off, with the frozen check holding release 2.0's base
layers, and every own check passed, so `make signoff` ended "sign-off passed"
(`runs/checks-S22-R16.txt`). `make handoff` then passed in 2 min 27 s
(`runs/handoff-R16-S22.txt`). `make signoff-release`, started beside the own
checks once both sign-off runs had ended, took 1 h 52 min 4 s, and both levels
passed the release bars:

    verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
    salado_mv.eco        SIGNOFF PASS salado_mv.eco: 32 passed; not applicable: antenna, rebuilt

This is release 2.2's second build. The first (build commit `0157700`, runs
S21 and R15) made the same layouts to the byte and the same sign-off figures,
but its `make signoff` ended "sign-off FAILED" on flat timing, which read
release 2.0's constraints without the false path from the AXI reset pin to the
valid ports, and its `make handoff` failed in the read-back of that false path.
Both were mended before the second build (record "Metal-only ECO 2.2", section
"The first build").

Release 2.1 (record "Metal-only ECO 2.1", build commit `e11f3b9`, runs S20
and R14) and release 2.0 (record "Base revision 2.0", build commit `966528e`,
runs S19 and R13) stay in the release table.

| target | limit | release 2.2 | release 2.1 | runs |
| --- | --- | --- | --- | --- |
| power, workload at TT | block at most 150 mW, slice at most 32 mW | 136.0 mW and 29.4 mW; 5.279 and 1.142 nJ a message | 136.1 mW and 29.4 mW; 5.281 and 1.142 nJ | R16, S22 |
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +20.9 ps, hold +12.8 ps (sign-off) | +20.9, +12.8 ps | S22 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +183.6 ps, hold +9.7 ps (sign-off) | +183.6, +9.5 ps | R16 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +36.5 ps, hold +8.1 ps | +36.5, +8.1 ps | S22 with R16 |
| slice port budgets at all four placements | every budget holds | worst margin +7.4 ps (hold at FF on `sch_rsp_data`) | +7.4 ps | S22 with R16 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | 33.0 | `test=workload` |
| `BVALID` and `RVALID` in an AXI reset | low while the pin is low (AXI4 A3.1.2) | low at every `clk` edge that samples the pin low and just after each fall, every run, functional and test mode | high up to the second `axi_clk` edge | `test=response_reset`, every run |
| walks at the reset values | bounded by `MAX_DEPTH` and `MAX_TABLES` alone | `MAX_ITEMS` 0 after reset; the 16,400-item example passes in 65,584 cycles | `WALK_LIMIT` at 0x1030 | `test=walk` |
| longest walk | bounded by `MAX_ITEMS` where written, or by `MAX_DEPTH` and `MAX_TABLES` | at 16,384 written, 234,762 cycles seen; at 0, walks of 66,047 to 66,190 items run to `PASS`, `DEPTH` and `TABLE_COUNT`; the longest at 0 about 1.35 x 10^9 cycles by the specification (not run) | the same, with 16,384 after reset | `test=walk` |
| `REVISION` | reads 0x0000_0202, writes answer `OKAY` | read and written after each reset and in mid-traffic | 0x0000_0201 | `test=limits`, `test=core_reset`, `test=axi_reset` |
| metal-only change | no cell added, removed, moved or resized | 0 at both levels; 60 nets rerouted in the slice, 90 at the top; V5 and up held in the slice, V7 and up at the top | 60 and 77 nets | S22, R16 |
| core clock insertion, `clk` to any sink | at most 600 ps | 465.0 ps (SS) | 464.9 ps | S22 with R16 |
| core clock skew across the hierarchy | at most 100 ps, goal 65 ps | 26.4 ps (SS), 40.3 ps (FF) | 26.4, 40.3 ps | S22 with R16 |
| slice clock pin to latest sink | at most 300 ps, goal 280 ps | 273.7 ps (SS) | 273.7 ps | S22 |
| slice clock spread | - | 24.1 ps (SS) | 24.1 ps | S22 |
| `clk` to latest slice clock pin | at most 230 ps | 195.5 ps (SS) | 195.5 ps | R16 |
| SLVT share | at most 28% | 1.1% slice, 1.5% assembled | 1.1%, 1.5% | S22, R16 |
| slice utilization at the floorplan | 53%, spares counted | 53.1% (58.0% final) | 53.1% | S19 (base of S22) |
| plain channels between slices | at most 12 um | 8.64 um | 8.64 um | R16 |
| top floorplan | about 1.4:1, AXI4-Lite and scan north | 1.40:1; 346 west pins in order, 190 north; slices and copies as planned | not checked | R16 |
| static IR drop, slice | 1.0% | VDD 0.32%, VSS 0.40% | the same | S22 |
| static IR drop, top | 2.0% | VDD 1.00%, VSS 0.58% (sign-off) | VDD 1.01%, VSS 0.58% | R16 |
| static IR drop across the levels | 3% a rail | VDD 1.33%, VSS 0.99% | the same | S22 with R16 |
| die area | slice 16,500 to 17,000 um2, top at most 88,500 um2 | 16,936 um2 and 87,947 um2 | the same | S22, R16 |
| size | about 110,000 cells and 28 macros as placed | 26,293 a slice and 116,139 assembled, of them 3,822 spare cells, 78 of them in use (10 in each slice, 38 at the top), so 112,395 of logic; 28 macros | 72 spares in use, 112,389 of logic | S22, R16 |
| spare cells | a group within 20 um of every cell | 10 used a slice and 38 at the top; 770 left a slice and 664 at the top; every cell within 16.4 um (slice) and 15.4 um (top) of a group with a free cell | 10 and 32 used, 770 and 670 left | S22, R16 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 85% | the same | S22, R16 |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches at both levels | 100% lines, 99.6% and 99.7% branches | S22, R16 |

Figures of our own checks come from `make signoff` of the release build
(doc/checks.rst, `runs/checks-S22-R16.txt`). Sign-off figures come from the
sign-off command's runs of the same build, whose figures are in
`runs/signoff.csv`. The power figures rest on the
typical-only fakeram views and are estimates. Release 2.1's row gave 42 spares
in use and 112,359 cells of logic, counting the slice's 10 spares once; with
all four slices they are 72 and 112,389. `signoff/pending` lists the weaknesses
below as the project's own rows.

Against release 2.1 every margin and clock figure holds. The top's worst hold
gained 0.2 ps, as the router moved neighbour wires in the register file. The
worst port budget, +7.4 ps, is a hold margin at FF on the schema responses into
`u_slice2`, which follows where the top's tree lands against the slices'
between the corners; a metal-only change cannot move it. Flat hold at the top's
ports, +8.1 ps on `msg_data[122]`, is set by the ingress flop's clock arriving
38.0 ps after the FF reference register against a 58.8 ps input path of two
buffers (record "Metal-only ECO 2.1"). Causes and figures are in the record
"Metal-only ECO 2.2".

### Open items and weaknesses

- The budgets count from our mean clock arrival, while the chip's spine lands
  the neighboring blocks at up to 600 ps. A neighbor clocked later than our
  mean loses the difference on its side of the budget (finding W1, high, open
  for the chip's clock plan). The integration notes give the mean at each
  corner and the cost in an example.
- A top input pays the reference register's derate with no common path
  credit, and the 15 ps guard on the slice inputs was derived on the opposite
  assumption (finding W2). The measured margins are positive: every slice port
  budget holds by +7.4 ps or more in release 2.2, as in 2.1 and 2.0 (+6.6 ps in 1.2).
- The Liberty views' clock-to-output arcs carry no on-chip derate, so they are
  optimistic until the chip's timer derates them as its own cells; their setup
  and hold arcs carry it (doc/integration.rst).
- Our own port timing and sign-off each choose the register nearest the mean
  from their own parasitics, so they count from different registers near the
  same mean. The registers are taken again at every stage of the flow.
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst. Two of the slice's keep a walker's clock running;
  the check beside the walker's gate catches both when planted by hand, but
  the mutant runs leave assertions out. Top mutant 109 (a field position
  loaded one cycle late) is proved to change no port of the walker, in both
  releases, by an induction proof (`make formal-field-late`, with a self test
  that plants a cursor one field ahead); the sign-off command's mutant check
  does not read the proof and still counts it as a survivor.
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
  and it moved by 16 ps between the two builds of release 2.0. A metal-only
  change cannot move the tree, so it stands in release 2.2.
- The metal-only ECOs change every signal layer they route on, M1 to M5 in
  the slice and M1 to M7 at the top, because the router routes each touched
  net anew and moves some neighbours (row `eco-mask-count`). The compare of
  each walker's bound with 0 stays as logic without function until the next
  base-layer revision (finding Z15). A change that needs new cells or a flop
  has no script in this tree: the ECO scripts wire spares only, and release
  1.2's scripts that placed new cells are in the history. The spare groups in
  the top's port strip have no clock leaf within their 20 um reach (finding
  Y6).
- Software tells releases 2.1 and 2.2 from earlier ones, and with it the
  reset value of `MAX_ITEMS`, by `REVISION`'s read data, and every earlier
  release answers that read with `SLVERR`, so the chip must
  return the error response without a fault (finding Z1, high, row
  `revision-probe-slverr`). A 0 written by release 2.0 software now turns the
  walk limit off, and 0x0001_0000 truncates to 0 (finding Z2).
- `MAX_ITEMS` is 0 after every AXI reset, and the longest walk with it at 0,
  about 1.35 x 10^9 cycles (1.6 s at
  `MAX_TABLES` 4,095), is an estimate; the runs reach 66,190 items, and no run
  resets the block during a walk latched at 0 (findings Z4, Z7 and Z14). Two
  reset edges, a core reset's closing of `msg_ready` and a register write cut
  by an AXI reset, were shown only by simulations outside the testbench
  (findings Z6 and Z13).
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
  bench after release 2.0, and the whole sign-offs of releases 2.1 and 2.2 ran them.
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
| 2.1 | `2e9a252` | `e11f3b9` | slice S20, top R14 | a metal-only ECO on release 2.0's rebuilt routed databases: `MAX_ITEMS` at 0 turns the walk limit off and `REVISION` (0x028) reads 0x0000_0201, made from 10 spares in each slice and 32 at the top with no cell added, removed, moved or resized; both levels signed off with the frozen check, every own check passed but one spare self test, fixed after the build; both past the release bars |
| 2.2 (first build) | `26aa164` | `0157700` | slice S21, top R15 | the first build of release 2.2, superseded: both levels signed off with the frozen check and past the release bars, but `make signoff` failed on `check-flat` and `make handoff` in its read-back, both from the new false path and mended before the second build |
| 2.2 | `e404644` | `fa13697` | slice S22, top R16 | a metal-only ECO of the top on release 2.0's rebuilt routed top, with release 2.1's slice: `BVALID` and `RVALID` low while `s_axil_aresetn` is low, `MAX_ITEMS` resets to 0 and `REVISION` reads 0x0000_0202, from 38 spares with no cell added, removed, moved or resized; both levels signed off with the frozen check, every own check passed, the hand-off passed and both past the release bars |

Release 2.2 was built from a clean checkout of its build commit `fa13697`
with `build/` empty (record "Metal-only ECO 2.2", section "The second
build"): `make signoff` took 2 h 46 min 27 s and ended "sign-off passed", with
both levels signed off and every own check passed (`runs/checks-S22-R16.txt`).
`make handoff`, after `make budget-doc` had written the build's budget table
(committed after the build), passed in 2 min 27 s (`runs/handoff-R16-S22.txt`).
`make signoff-release` took 1 h 52 min 4 s, started beside the own checks of
`make signoff` once both sign-off runs had ended, and both levels passed the
release bars (section "Status"). Its ECO layouts' DEF checksums are in
`runs/release-2.2.sha256` and equal the first build's, and the base layouts it
started from equal release 2.0's (`runs/release-2.0.sha256`, checked by `make
check-eco-base` in the build). The first build, from `0157700`, ended "sign-off
FAILED" on `check-flat` and failed in `make handoff`, both from the new false
path (section "The first build").

Release 2.1 was built from a clean checkout of its build commit `e11f3b9`
with `build/` empty (record "Metal-only ECO 2.1"): `make signoff` took 2 h 37 min and
ended "sign-off FAILED" on the one self test above, with both levels signed
off and every other own check passed (`runs/checks-S20-R14.txt`), and
`make handoff` took 2 min 45 s after `make budget-doc` had written the build's
budget table (committed after the build). `make signoff-release` took 1 h 46 min 53 s,
started beside the own checks of `make signoff` once both sign-off runs had
ended. Its ECO
layouts' DEF checksums are in `runs/release-2.1.sha256`, and the base layouts
it started from equal release 2.0's (`runs/release-2.0.sha256`, checked by
`make check-eco-base` in the build). The release bars gave:

    verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
    salado_mv.eco        SIGNOFF PASS salado_mv.eco: 32 passed; not applicable: antenna, rebuilt

Release 2.0 stays buildable from its release commit, and main rebuilds its
layouts as the ECO's base.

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
test, the early checks of both levels, the top's floorplan check on the top
that it places (with its planted faults and unreadable inputs), and the
sign-off command's lock, design,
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
| 1 | 4 | tools, model, runs, flow and the parts that read the placed slice, the top's floorplan check, then `mutants-slice` | 176 + 15 + 507 |
| 2 | 4 | `mutants-top` | 634 |
| 3 | 2 | `bench-top` (with lock and design), `coverage-top` | 294 + 332 |
| 4 | 2 | `bench-slice` (with lock and design), `coverage-slice` | 294 + 334 |

Releases 2.1 and 2.2 run these parts on the ECO configurations, which read
the sources patched from `eco/`, in place of release 2.0's: the bench, coverage and
mutants are those of the patched design, the model part runs the patched
model's tests as well, and the runs part also holds the ECO design
descriptions to the patched run list. The patched copies are written once
before the streams start. The stream layout is unchanged. `make ci` with the ECO
configurations on a clean copy of commit `76a99cb`, with no home folder, ended
`16 passed, 0 failed` in 26 min 35 s, run at 6 threads (streams of 3, 1, 1 and
1) beside the top's release bars; at the 12-thread layout it has not been
timed. Release 2.0's configurations are not run in CI any more, since release
2.2's bench keeps every run of 2.0's. The top's floorplan check joined
stream 1 after that run. `.ci/run` on a clean copy of commit `fa13697`
(release 2.2's second build commit), with no home folder, ended `17 passed, 0
failed` in 18 min 43 s at 6 threads (streams of 2, 2, 1 and 1) beside the
release bars of that build; the top's floorplan check took 13 s.

| target | result |
|---|---|
| `make sim` | the testbench's twelve runs in Verilator |
| `make walker-test` | the walker bench, two-state and four-state, after its lint |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make signoff` | release 2.0's base of both levels from a clean checkout to GDS, held to its checksums, the metal-only ECO of both levels, the sign-off command on the ECO's slice and then its top, and every own check on the ECO |
| `make signoff-release` | both configurations again with the release bars, after `make signoff` |
| `make handoff` | the hand-off views in `build/handoff`, after `make signoff`, read back and checked |
| `make handoff-readback`, `make handoff-arcs` | the views read as integration reads them, and their port arcs against flat timing |
| `make check-spares` | the spare groups of both levels: count by type, ties, loads and the distance from every cell to a group; with `SPARES_SLICE_USED` or `SPARES_TOP_USED`, an ECO's changes held to its list of used spares and freed cells |
| `make check-eco-base` | the rebuilt routed DEFs of both levels against `runs/release-2.0.sha256`, writing the stamp that the ECO stages wait for |
| `make budget-doc` | writes the committed doc/budgets.rst from the built budget table |
| `make lockstep` | every run of the patched bench on release 2.2 and on release 2.0's RTL, every top output compared in every cycle, with the responses to 0x028, the reads of `MAX_ITEMS` before its first write after an AXI reset, the verdicts of walks latched at `MAX_ITEMS` 0 and `BVALID` and `RVALID` held low in an AXI reset allowed to differ (`make lockstep-1.2` compares release 2.0 with 1.2) |
| `make bench-faults`, `make bench-planted` | the bench's own checks on bad inputs and planted RTL faults |
| `make formal-field-late` | the proof that top mutant 109 changes no port of the walker, and its self test |
| `make eco-sim`, `make eco-sim4-RUN`, `make eco-bench-faults`, `make eco-bench-planted` | the patched bench on the patched RTL, and its new checks on release 2.0's RTL, bad inputs and planted faults |
| `make eco-bench-2.1` | release 2.2's bench and model on release 2.1's RTL, where the checks of the valids in an AXI reset and of the walk at the reset values must fail |
| `make check-top-floorplan` | the top's outline, slice columns and orientation, schema copies on the spine, keep-outs, pin sides and west order, routing layers and chains, on the signed-off top (`top-check` on a placed top) |
| `make model-test-eco`, `make eco-cases` | the patched model's tests, and the case sets of `tests/cases/items_off` written again |
| `make eco-slice`, `make eco-top` | the metal-only ECO of each level on release 2.0's rebuilt routed database, after `make check-eco-base`: spares wired in by the patch scripts, the touched nets routed again, the slice to GDS and views, the top timed with them and merged |
| `make eco-changed-registers`, `make eco-changed-registers-top` | the registers whose next state the patches change, from an equivalence run between release 2.0's and the patched netlists |
| `make equiv-eco-final` | both ECO netlists, written from the final databases, proved equal to the patched RTL |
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
| `model/`, `tests/cases/` | the Python reference model, its case generator and the generated cases, the walk sets in `tests/cases/walk_limit`, the `MAX_ITEMS` sets in `tests/cases/max_items` and the sets of releases 2.1 and 2.2 in `tests/cases/items_off` |
| `tests/` | the port comparison with release 1.2, planted faults and the fixtures of our own checks |
| `eco/` | the patches of releases 2.1 and 2.2 to the RTL, the bench and the model on the locked sources, applied in order, and the make rules that apply them and run the patched bench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage, for the slice, the top and both |
| `scripts/` | our own sign-off checks |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `tools/` | everything that names the team's EDA tools (see tools/README.rst) |
| `runs/` | run records and sign-off excerpts |
