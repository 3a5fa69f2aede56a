# Salado-MV

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from an RPC engine to software, one copy beside each 200G host port. A
message arrives as 256-bit beats with a tag, a length and a root type, is
handed to one of eight walkers in four hardened `verifier_slice` partitions,
and leaves as one 48-bit verdict (tag, error code, failing offset). Since
release 1.2 a walk that passes 16,384 items fails with `WALK_LIMIT` (0x0D), so
that shared offsets cannot hold a walker for long. The schema
of up to 64 table types is written over AXI4-Lite into four copies on the
spine. The block is built in ASAP7 at 850 MHz (1.176 ns), with 28 SRAM macros.

![Routed top: four slices in two columns, the spine with the four schema copies, the west port strip](doc/pictures/salado_mv.png)

## Status

Release 1.2 bounds the length of a walk. Each walker fails a message whose
walk passes 16,384 items with the new code `WALK_LIMIT` (0x0D), at the offset
of the first item past the bound (doc/interface.rst, section "Walk order";
doc/specification.rst, section "Walk limit"), so that no message can hold a
walker for more than about 243,300 cycles; the slowest walk at the bound that
the bench found takes 234,762 (276 us). Every message under the bound gets its
release 1.1 verdict in the same cycle (`make lockstep`), and `test=workload`
stays at 33.0 cycles a message. Release 1.2 is a functional ECO on the routed
layouts of release 1.1, whose `rtl/`, `tb/` and case files are frozen: the
changes are patches in `eco/` that `make eco-sources` applies to copies under
`build/`. The slice ECO (run S17, record "Walk bound ECO") adds 881 cells and
removes 268 on release 1.1's routed slice, moves none, and changes the base
layers, since release 1.1 has no spare cells. The top's layout is R11's own:
timed again with S17's views it needed no repair.

The release 1.2 build (record "Release 1.2 build", build commit `8f2eb78`)
gave, with every one of our own checks passed:

`verifier_slice.eco`, run S17: `SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record`

`salado_mv.eco`, run R11 with S17: `SIGNOFF OPEN salado_mv.eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record`

The slice of release 1.2 is signed off. The top is not: sign-off refuses its
frozen check on a top that is R11's layout byte for byte ("frozen.start is
the final layout itself"), and the goals `cells_added` and `cells_moved` then
have no figure. These stand as `tool:` rows in `signoff/pending`, our
`check-top-frozen` stands in (the DEF equals R11's), and every other check of
the top passed, the gate-level runs of the walk bench included. The clock
spread of the slice is a miss against the ECO plan (below).

Release 1.1 (build commit `4752817`, slice S16 and top R11) stays signed off
and buildable: `make signoff` rebuilds its databases from the frozen sources,
byte for byte (`check-rebuild`), before it runs the ECO on them.

| target | limit | release 1.2 | release 1.1 | runs |
|---|---|---|---|---|
| power, workload at TT | block at most 150 mW, slice at most 32 mW | 136.2 mW and 29.5 mW; 5.286 and 1.146 nJ a message | 135.8 mW and 29.4 mW | R11 and S17; S16 |
| setup and hold, slice, SS and FF, both modes | no negative slack | setup +12.9 ps, hold +13.9 ps (sign-off) | +15.5, +13.6 ps | S17; S16 |
| setup and hold, top, SS and FF, both modes | no negative slack | setup +184.8 ps, hold +10.0 ps (sign-off) | +184.9, +10.0 ps | R11 with S17's views; R11 |
| flat timing across both levels, SS and FF, both modes | no negative slack | setup +31.1 ps, hold +10.0 ps; every top port +10.5 ps of hold or more | +42.6, +10.0 ps | S17 with R11; S16 with R11 |
| slice port budgets at all four placements | every budget holds | worst margin +6.6 ps (`u_slice3`, `sch_rsp_data[2]` hold, FF) | +7.1 ps | S17 with R11; S16 with R11 |
| sustained throughput, standard messages | at most 36 cycles a message | 33.0 | 33.0 | `test=workload` |
| longest walk | bounded (release 1.2) | 16,384 items, at most about 243,300 cycles; 234,762 seen | about 1.3 x 10^8 items | `test=walk` |
| core clock insertion, `clk` to any sink | at most 600 ps | 493.1 ps (SS) | 493.1 ps | S17 with R11; S16 with R11 |
| core clock skew across the hierarchy | at most 100 ps | 88.5 ps (SS) | 88.5 ps | as above |
| slice clock pin to latest sink | at most 300 ps | 293.5 ps (SS) | 291.4 ps | S17; S16 |
| slice clock spread | not to widen (release 1.2) | 74.8 ps (SS): missed, see below | 72.7 ps | S17; S16 |
| `clk` to latest slice clock pin | at most 230 ps | 192.8 ps (SS) | 192.8 ps | R11 |
| SLVT share | at most 28% | 2.0% slice, 2.2% assembled | 1.0%, 1.2% | S17, R11 |
| slice utilization at the floorplan | 53% | 53.0% (58.7% final) | 53.0% (58.3% final) | S17; S16 |
| plain channels between slices | at most 12 um | 8.64 um | 8.64 um | R11 |
| static IR drop, slice | 1.0% | VDD 0.32%, VSS 0.22% (sign-off) | 0.32%, 0.22% | S17; S16 |
| static IR drop, top | 2.0% | VDD 1.00%, VSS 0.55% (sign-off) | 0.99%, 0.55% | R11 |
| static IR drop across the levels | 3% a rail | VDD 1.32%, VSS 0.78% | 1.32%, 0.77% | S17 with R11; S16 with R11 |
| die area | slice 16,500 to 17,000 um2, top at most 88,500 um2 | 16,680 um2 and 86,864 um2 | the same | S17, R11 |
| size | about 110,000 cells and 28 macros as placed | 26,394 a slice and 116,100 assembled routed, 28 macros | 25,781 and 113,648 | S17, R11 |
| ECO cells (release 1.2 goals) | at most 2,700 added, 2,040 removed, none moved | 881 added, 268 removed, 0 moved, 0 resized | - | S17 |
| mutants | 85% of all, 70% of control | slice 86.7% and 85%, top 90% and 85% | slice 86.7% and 85%, top 90% and 80% | S17, R11 |
| coverage | 90% of lines and branches | 100% lines, 99.6% and 99.7% branches | 100%, 99.5% and 99.6% | S17, R11 |

Figures of our own checks come from `make signoff` (doc/checks.rst,
`runs/checks-S17-R11.txt` for release 1.2 and `runs/checks-S16-R11.txt` for
release 1.1). Sign-off figures come from the sign-off command's runs of the
same build, whose figures are in `runs/signoff.csv`. The power figures rest on
the typical-only fakeram views and are estimates. `signoff/pending` lists the
weaknesses below as the project's own rows, and the `tool:` rows of the top's
frozen check.

Against release 1.1 some margins shrank, each with its cause in the record
"Walk bound ECO": the slice's sign-off setup (+15.5 to +12.9 ps), because the
ECO's hold repair put a buffer on a scan input's path to a flop of walker 1
whose clock leaf took four new flops; flat setup (+42.6 to +31.1 ps), on a
path in walker 1 whose full adder output drives a net that was rerouted to a
new cone and grew from 2.9 to 4.3 fF, while the repairs held the cells of
release 1.1 against resizing; the worst port budget margin (+7.1 to +6.6 ps),
as the slice's mean clock moved about 1 ps later; the slice's latest sink and
spread (below); and power, up 0.09 mW a slice and 0.36 mW for the block, from
the new logic and 3.4% more wire.

Against release 1.0.1 some margins shrank, each with its cause in the record
"Power recovery": the worst slice port budget margin (+8.9 to +7.1 ps),
after both levels' clock trees were built anew; the least
hold at a top port in flat timing (+12.2 to +10.5 ps, `s_axil_wdata[12]` at
FF), after the top's trees were rebuilt to the slices' true mean, about 22 ps
later than before at SS; the skew across the
hierarchy (47.9 to 88.5 ps) and the latest sink (459.8 to 493.1 ps, a
schema copy in both), because the top's registers moved later, each copy's
gate is slower than the buffer it replaced and the slice's port registers sit
early on a branch of their own; and the top's sign-off setup (+189.8 to
+184.9 ps). The slice's scan outputs now hold 10 ps past the mean edge
instead of 40 ps, since they leave at top ports and no top register takes
them (the plan's section "Timing budgets and modes").

### Open items and weaknesses

- The budgets count from our mean clock arrival, while the chip's spine lands
  the neighboring blocks at up to 600 ps. A neighbor clocked later than our
  mean loses the difference on its side of the budget (finding W1, high, open
  for the chip's clock plan). The integration notes give the mean at each
  corner and the cost in an example.
- A top input pays the reference register's derate with no common path
  credit, and the 15 ps guard on the slice inputs was derived on the opposite
  assumption (finding W2). The measured margins are positive: every slice port
  budget holds by +6.6 ps or more in release 1.2 (+7.1 ps in 1.1).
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
- `test=both_resets` always releases the AXI reset in the same `clk` phase;
  only `test=axi_reset` and `test=response_reset` release it in both.
- Surviving mutants that no port shows are listed with their reasons in
  doc/verification.rst. Two of the slice's keep a walker's clock running;
  the check beside the walker's gate catches both when planted by hand, but
  the mutant runs leave assertions out.
- The power goals are judged on the workload window of release 1.0.1, which
  includes the schema load and the drain; steady traffic alone would read up
  to about 1.5 mW a slice higher (finding P4).
- Skew across the hierarchy is 88.5 ps of its 100 ps in both releases. The
  slice's own spread is 72.7 ps at SS in S16: its port registers sit on a short
  root branch at 404.6 ps, and the two walkers' gated trees are unequal. The
  latest sinks are the top's schema copies at 493.1 ps, because their clock
  gates stand at the leaf level, where the slice's macro gates are fed one
  level higher. The next step, for a base revision, is to feed the copies'
  gates one level higher as in the slice and to balance the walkers' gated
  trees.
- Release 1.2's ECO widened the slice's spread from 72.7 to 74.8 ps (latest
  sink 291.4 to 293.5 ps) against the plan's rule that it must not widen
  (a miss, row `slice-clock-spread`). No new flop is the latest sink: walker
  0's whole gated tree arrives about 2 ps later, because new and rerouted
  wires run beside its clock nets (0.2 to 1.1 fF on each net of the latest
  path) and the incremental global route took up one trunk net. Four trials
  (runs K1 to K4: the walkers' trees routed first, clock nets marked
  dont_touch, the ECO's nets routed first without timing, double spacing on
  the clock nets) ended later or no better (307.1, unchanged, 295.9 and
  295.4 ps). The fix is for a base revision, with room along the walkers'
  trees.
- At the top, sign-off stops its frozen check with "frozen.start is the final
  layout itself", since release 1.2's top is R11's layout byte for byte, and
  the goals `cells_added` and `cells_moved` then have no figure. These stand
  as `tool:` rows in `signoff/pending`, so the top of release 1.2 ends
  `SIGNOFF OPEN`, not `SIGNOFF PASS`, and our `check-top-frozen` stands in by
  the DEF's checksum.
- Release 1.1 carries no spare cells, so the functional ECO of release 1.2
  adds cells and changes the base layers. A metal-only ECO would need spare
  cells designed into a base revision (open item).
- `make walker-test` of release 1.1 stops at its lint step in the frozen
  tree, because `msg_buffer` instantiates `clock_gate`, which the walker
  bench's file list lacks; it was not run for release 1.2 (row
  `walker-test-lint`).
- The walk run cannot tell a bound reached by both walkers of a slice in the
  same cycle from one a cycle apart, judges a `WALK_LIMIT` verdict's timing
  only against its cycle limit, and would not show a core reset that failed
  to clear a count, since each message clears it (row `walk-run-limits`,
  doc/verification.rst).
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
needs. It applies the patches of release 1.2 (and shows that the runs check
fails on a list that lacks a run), runs the patched reference model's tests,
the sign-off command's lock, design and bench checks of both release 1.2
configurations on the patched bench, synthesis and placement of the slice
with the flow's own checks, equivalence of the placed slice, the early checks
of both levels and the floorplan check with its planted faults, with the
mutant and coverage runs of both levels on the patched bench. A run of
`.ci/run` on a clean copy of release 1.2's build commit `8f2eb78`, with no
home folder, took 15 min 2 s at three streams of three threads
(`CI_THREADS=3`), while `make signoff` of the release build ran beside it,
and ended `11 passed, 0 failed`.

| target | result |
|---|---|
| `make sim` | the testbench's eleven runs in Verilator |
| `make synth` | both levels synthesized |
| `make slice-gds slice-views` | the slice to GDS, with its abstract and SS, TT and FF views |
| `make top-eco top-gds` | the top to GDS with the slices merged |
| `make eco-sources` | copies of the frozen RTL, bench and model under `build/eco/src` with the patches of `eco/` applied |
| `make eco-slice` | release 1.2's slice ECO on release 1.1's routed slice, to GDS with its abstract and views |
| `make top-eco-1.2` | release 1.1's routed top timed again with the ECO slice's views, and its GDS with the ECO slice merged |
| `make signoff` | release 1.1's levels from a clean checkout to GDS, the sign-off command on the slice and then the top, our own checks, and then the same for release 1.2 on the ECO |
| `make signoff-release` | release 1.2's configurations again with the release bars, after `make signoff` (`RELEASE_LEVELS="verifier_slice salado_mv"` for release 1.1) |
| `make handoff` | release 1.2's hand-off views in `build/handoff`, after `make signoff`, read back and checked (`HANDOFF_RELEASE=1.1` writes release 1.1's into `build/handoff-1.1`) |
| `make handoff-readback`, `make handoff-arcs` | the views read as integration reads them, and their port arcs against flat timing |
| `make budget-doc` | writes the committed doc/budgets.rst from the built budget table |
| `make lockstep` | every run of release 1.1's bench on the RTL of release 1.1 and the patched RTL of release 1.2, every output compared in every cycle |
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
| `rtl/` | the design of release 1.1, package first (frozen) |
| `tb/` | the top-level testbench of release 1.1, its runs and the macro and cell models (frozen) |
| `model/`, `tests/cases/` | the Python reference model, its case generator and the generated cases; release 1.2's walk sets in `tests/cases/walk_limit` |
| `eco/` | release 1.2's patches to the RTL, the bench and the model, and the make rules that apply them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage, for the slice, the top and both |
| `scripts/` | our own sign-off checks |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `tools/` | everything that names the team's EDA tools (see tools/README.rst) |
| `runs/` | run records and sign-off excerpts |
