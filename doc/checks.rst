Salado-MV own sign-off checks
=============================

The sign-off command judges each level on its own, with the slice as a Liberty
view at the top. Our own scripts cover what it leaves out: timing across both
levels at once, the slice port budgets at each of the four placements, the
core clock across the hierarchy, the scan chains, the four-state reset check
on the RTL and on the netlists, the spare cells, power on the workload, the
port comparison with release 1.2, the top's floorplan and the targets of
"Salado-MV specification" (section "Targets") that it does not measure. Each
check reads the database that its level signs off, the slice's final one
(``build/verifier_slice/final.*``) and the top's after its timing ECO
(``build/salado_mv/12_eco.*``), and the slice views. For a metal-only ECO
these are the ECO's databases (below). It prints a ``PASS`` or ``FAIL`` line
with the figures of each item that it judges, and exits 1 on a miss. The
limits are the specification's, except two clock goals of release 2.0 (below).
A missing file, a crash, a time-out or an unparsed line is a failure too.

``make signoff`` builds both levels from the sources once. The slice goes to
GDS with its abstract and views, and the top through its final stage and GDS
to its timing ECO. The sign-off command then judges the slice and then the
top, and every check below runs on those databases. The summary, in
``build/checks/summary.txt``, holds one line for each verdict, and the run
fails unless every level ends in ``SIGNOFF PASS`` and every check passes. A
failing check whose target stands in ``signoff/pending`` is marked
``FAIL (pending)`` in the summary and still fails the run. A check also runs alone, for
example ``make check-flat``. ``CHECK_SLICE_STAGE`` and ``CHECK_TOP_STAGE``
point the checks at an earlier stage while no final database exists, and
figures taken that way are not sign-off figures.

Releases 2.1 and 2.2 are metal-only ECOs on release 2.0. ``make signoff``
rebuilds release 2.0's layouts, holds them to their checksums (section "Base
of the metal-only ECO"), patches both levels and signs off the ECO
configurations. The checks then read the ECO's final databases
(``build/eco/verifier_slice/final.*`` and ``build/eco/salado_mv/final.*``)
and the ECO slice's views, and take the utilization and the spare groups'
floorplan from the release 2.0 base (``ECO_CHECK_VARS`` in
``scripts/checks.mk``).

The RTL and testbench changes of an ECO are patches in ``eco/``, which make
applies to a copy under ``build/eco/src`` (``make eco-sources``). While
``eco/`` holds patches, both reset checks read that copy, so that they judge
the release being signed off rather than release 2.0. ``check-reset-x``
reads the patched RTL, memory models and reset testbench, and
``check-reset-x-netlist`` the patched package, memory models and testbench
around the ECO's netlists. Each writes the copy first and names in its
verdict line the sources that it read and the patches that the copy holds,
for example::

   PASS reset x: no control output unknown after reset (sources: build/eco/src,
     patches: eco/model_2.1.patch eco/rtl_2.1.patch eco/rtl_2.2.patch eco/tb_2.1.patch)

``RESET_X_SOURCES`` names another copy, and an empty value reads ``rtl/`` and
``tb/``. ``check-power`` still reads the RTL around each netlist and the
workload bench from ``rtl/`` and ``tb/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - target
     - reads
     - limit
     - seen to fail on
   * - ``check-flat``
     - both final netlists, the top's parasitics, the slice's parasitics
       once for each instance by its path, both modes' constraints
     - no negative setup or hold slack at SS or FF, and every slice port
       within its budget
     - the two-level case with one block's wires 40 times as large (setup),
       and with them 10 times as large (budgets)
   * - ``check-clock``
     - the same flat view, ``func`` constraints, SS and FF
     - latest sink 600 ps, skew 65 ps, slice clock pin 230 ps, latest
       slice sink 280 ps behind its pin
     - the two-level case with one block's clock wires 10 times as large
   * - ``check-clock-slice``
     - the slice alone with its own parasitics, SS
     - latest sink 280 ps from the slice clock pin
     - through ``check-clock`` (same script)
   * - ``check-scan-slice``, ``check-scan-top``
     - netlists written from the final databases and each level's chain list
     - every chain shifts a pattern through exactly its listed length
     - slice chain 3 cut open at its 100th flop, which breaks one chain of
       each slice instance at the top
   * - ``check-reset-x``
     - the RTL, memory models and four-state reset testbench of the release
       (``make sim-x``), patched under ``build/eco/src`` while ``eco/`` holds
       patches
     - no control output unknown in the 600 cycles after both resets
     - the same testbench run without a reset, on the same sources
   * - ``check-reset-x-netlist``
     - the same testbench on netlists written from both final databases,
       with the slice netlist in all four instances
     - no control output unknown in the 600 cycles after both resets
     - the same testbench run without a reset
   * - ``check-slvt``
     - the final DEF of the slice, and of the top with each slice
       instance counted
     - at most 28% of the logic cells
     - a DEF with four SLVT cells in ten
   * - ``check-utilization``
     - the slice floorplan with its taps and spares (``2_taps.def``), its
       first placement and its final DEF
     - 53% at the floorplan, within 0.5 points
     - a DEF with two buffer macros in a 40 x 86 um core (81%)
   * - ``check-channels``
     - the top's final DEF and the slice LEF
     - plain channels between slices at most 12 um
     - a DEF with 20 um between ``u_slice0`` and ``u_slice2``
   * - ``check-top-floorplan``
     - the top's final DEF and chain list, the slice LEF, the top's
       settings and its west-edge order
     - outline, slice columns, schema copies, keep-outs, pin sides and
       order, routing layers and scan chains (section "Floorplan of the
       top")
     - twelve faults planted in copies of the DEF, chain list and settings,
       and four inputs that it cannot read
   * - ``check-ir``
     - both levels' sign-off reports, the top's final DEF and the slice LEF
     - static drop of each rail summed across the levels at most 3%
     - a top report with VSS at 3.00% (``tests/checks/ir_top_over.json``)
   * - ``check-power``
     - our own power estimate of each level's database on the
       ``test=workload`` run at TT, with the level's netlist in place of its
       module in ``rtl/``, and the top with each slice at the slice's own
       estimate
     - the ``power_mw`` goal of each level's sign-off configuration (32 and
       150 mW)
     - a top estimate 0.01 mW over its goal
   * - ``check-spares``
     - each level's final DEF and floorplan DEF (``2_taps.def``), its chain
       list and its settings
     - every group complete and unchanged since the floorplan, with its
       ties, no load on a spare output, spare flops off every clock and scan
       net, and every cell within 20 um of a group ("Salado-MV
       specification", section "Spare cells"). After an ECO, every changed
       spare on the ECO's list and every listed spare changed (below)
     - the slice with group 0 removed, and with that group's flop put on a
       functional clock net and scan chain. Against a list, the slice with
       ``spare_0_nand0`` used but not listed, listed but untouched, and a
       functional NAND2 listed as freed
   * - ``lockstep``
     - release 1.2's RTL from its build commit ``8f2eb78`` with that
       commit's ``eco/rtl.patch``, and the RTL in ``rtl/``, each run of
       ``tb/runs.txt`` in Verilator with ``MAX_ITEMS`` at its reset value and
       every port of the top traced at each ``clk`` edge
     - every output equal in every cycle of every run, except the response
       and read data of an access to 0x01C
     - a copy of the RTL whose ``RRESP`` rises while ``RVALID`` is low, a
       missing release 1.2 commit, and truncated, unparsed, empty, missing,
       failed and timed-out traces

The clock limits of 65 ps and 280 ps are release 2.0's own goals, inside the
specification's 100 ps and 300 ps ("Salado-MV specification", section "Clock
goals of release 2.0").

``make check-selftest`` runs each check on its bad input and passes only when
the check fails with the expected line. The bad DEF and LEF files are in
``tests/checks``. The two-level case is written by ``scripts/hierarchy_case.py``
at run time: a top with two clock buffers and two flops, and two instances of a
block with two flops and a 32x46 memory. The same case with alike instances
must pass every limit, so the self test also shows that the scripts pass a good
input. The port comparison's self test also runs the current RTL twice and
expects the two traces to compare equal. Two scripts outside the list are
tested the same way: the budget document comparison (below) and the grouping
of sign-off power (``make power-groups``), which must refuse a truncated run.
The spare check and its self test also run in CI, on the placed slice.

Spares used by an ECO
---------------------

A metal-only ECO connects spares and may leave logic cells without a load,
which it then ties as new spares. It writes one list a level, and the spare
check takes it through ``SPARES_SLICE_USED`` or ``SPARES_TOP_USED``, with
``CHECK_SLICE_DEF`` or ``CHECK_TOP_DEF`` pointing at the ECO's DEF. Each line
names a spare that the ECO used or a cell that it freed, with its cell, and
``#`` starts a comment:

.. code-block:: text

   used  spare_12_nand0  NAND2x1_ASAP7_75t_L
   freed _21141_         NAND2x1_ASAP7_75t_L

A spare has changed when one of its inputs is off its group's tie net, its
output is on a net, or it has moved or is gone. A spare tie cell has changed
when it ties a pin outside its group, so a tie cell that holds a freed cell
must be listed as used too. The check fails on a changed spare that the list
does not name, on a listed spare that did not change, on a freed cell with an
input that is not on a tie cell's net or an output that still has a load, and
on a line that it cannot parse or whose cell differs from the layout. A spare
that moved or is gone fails even when it is listed, because a metal-only ECO
moves no cell. The report gives the spares used, left and freed by cell, and
the distance from every standard cell to the nearest group that still holds a
free cell other than its ties: the median, the 90% and 99% points, the
farthest cell, and a histogram in steps of 4 um. The 20 um limit applies to
those groups. Without a list, every spare must stand as placed.

``selftest-spares`` shows the three faults of a list on the slice. The used
spare is planted by moving input ``A`` of ``spare_0_nand0`` onto a functional
NAND2's output net and putting its output on a net of its own. The same DEF
with ``spare_0_nand0`` on the list must pass.

Base of the metal-only ECO
--------------------------

An ECO on release 2.0 must start from exactly the layouts that release 2.0
signed off, or it is no metal-only change. ``make check-eco-base`` holds the
slice's ``final.def`` and the top's ``12_eco.def``, as make rebuilds them from
the checkout, to their checksums in ``runs/release-2.0.sha256`` and writes
``build/eco/base_checked.txt`` when both match. Every ECO stage that reads a
base layout depends on that file. A different sum, a missing DEF, a checksum
file without exactly one line for a DEF, or a line in it that is no checksum
fails the check and removes the file. The check runs on every make that
needs the file, which is rewritten only when its content changes, so an
unchanged base does not start the ECO again. ``ECO_BASE_SLICE_DEF``,
``ECO_BASE_TOP_DEF`` and ``ECO_BASE_SUMS`` name other inputs.

``selftest-eco-base`` moves one placed cell of a copy of the slice DEF by one
site (54 database units) and ``selftest-eco-base-line`` drops the top's line
from a copy of the checksum file. Both run in ``make check-selftest`` and must
fail the check.

Flat timing and port budgets
----------------------------

The top netlist and the slice netlist are linked into one design. The top's
parasitics are read first and then the slice's, once for each instance with
``read_spef -path``, so every instance has the wires of its own placement. The
annotation is checked before timing, and every driver whose net reaches
another pin must be annotated. Each mode and corner runs in a session of its
own, because a session with several corners mixes their clock latencies. ASAP7
has one set of extraction rules, so one parasitics file of each level serves
both corners.

The top's constraints are those that its level signs off with, for an ECO
the ECO's own (``CHECK_TOP_MODE_SDC``). Release 2.2's functional constraints
set the path from the AXI reset pin to ``BVALID`` and ``RVALID`` false, as its
sign-off does. The hand-off's comparison of Liberty arcs with flat timing takes
the same constraints and leaves these two combinational arcs uncompared, since
flat timing has no figure for them. It fails on any other combinational arc and
on a listed arc that a view lacks (``ARCS_UNCOMPARED`` in ``flow/arcs.mk``).

The top's port delays count from the mean clock arrival at the top's own
registers. In a flat session ``at_mean_arrival`` would take the mean over the
slices' registers as well, which are clocked some 30 ps later, so each flat
session is preceded by a session of the top alone at the same mode and corner,
with the slices by their views and the parasitics read first, as sign-off
reads it. That session's registers are passed to the flat one by name
(``port_reference``). The check then also reports the worst setup and hold
slack of each group of top ports (stream inputs, stream outputs, AXI, scan,
resets), with the registers it counted from. Run R9 gives the reasons
("Run R9: one reference for the top's port delays").

For the budgets, we take the slice's own constraints as written for that mode
and compare them with the flat paths through each slice port. An input's
budget holds when its latest arrival at the slice is at most the outside share
of the slice constraints (60% of the period, 80% for the scan ports in func)
after the mean clock arrival of that instance's registers, and its earliest
arrival is not before that mean. An output's budget holds when the flat
required time at the slice is no tighter than the slice constraint assumed.
For example, an output whose flat hold requirement lies 30 ps after the one
that the slice was closed against misses its budget by 30 ps, even while the
flat hold slack is positive, because the slice kept margin that the budget
did not promise.

The timer keeps no arrival at a hierarchical pin, so the boundary is read at
the slice's own port cell: the first cell pin inside for an input and the
driving pin for an output. The short wire between that cell and the slice pin
therefore counts against the top's share. This is conservative for setup and
lets hold look better by that wire's delay. Port results per instance are in
``build/checks/flat/MODE_CORNER_ports.txt``.

``make budget-table`` writes the port budgets and margins of every slice port
as ``build/checks/budgets.csv`` and ``build/checks/budgets.rst``.
``check-budget-doc`` compares the committed doc/budgets.rst with the built
table, except for the line that names the runs and the commit, and fails on
any other difference. ``make handoff`` runs it, and ``make budget-doc`` writes
the committed file. Its bad input is a copy of a table with one margin raised
by 5 ps (``tests/checks/budgets_doc_changed.rst``).

Static drop across the levels
-----------------------------

Each level's analysis sees only part of the supply path. The slice's feeds the
slice at its M5 pin straps and leaves out their resistance, and the top's draws
each slice's whole current from one row of those straps. ``check-ir`` adds each
rail's drop from the two sign-off reports and an estimate of the drop along a
slice strap, with the slice current spread evenly over its length and fed at
every crossing of the top's M6 of the same net. A span of length L between two
crossings then drops j r L^2 / 8, and an end fed from one side j r L^2 / 2,
where j is the current per um of strap and r its resistance per um. The sum is
conservative, because the top's figure already carries a lumped share of the
straps. The limit is the specification's 3% a rail.

Clock insertion and skew
------------------------

Every flop and SRAM clock pin on ``clk`` is a sink, and clock gates count as
part of the tree. Arrivals are late arrivals with the 5% derate, counted from
the ``clk`` port. Skew is the spread of these arrivals over every sink of both
levels, which bounds the skew between any two registers that a path joins.
Each slice instance gets a report (``build/checks/clock/CORNER/u_sliceN.rpt``)
with its clock pin arrival, its latest, mean and earliest sink and the ten
latest sinks. The slice clock pin arrival is read at the slice's first clock
cell, as for the budgets.

Scan shift
----------

The netlists are written from the final databases without taps and fillers
and simulated with the kit's cell models in the four-state simulator, with
``test_mode`` and ``scan_en`` high, resets released and both clocks at 10 ns.
Every flop starts unknown. The testbench (``tb/scan_shift_tb.sv``) applies a
random bit to every ``scan_in`` at each edge and expects the first known bit at
each ``scan_out`` after exactly the chain's length, and every later bit equal
to the bit sent that many edges before. ASAP7's scan flop has only an
inverting output, so the expected bit is inverted once for each flop and for
each inverter on the top's scan wires. At the top, each port that reaches a
slice is traced through buffers to the slice chain that it feeds.

Reset check on the netlists
---------------------------

``check-reset-x-netlist`` runs the four-state reset testbench
(``tb/reset_x_tb.sv``) on the routed design in place of the RTL. The top and
slice netlists are written from the databases that the other checks read,
without taps and fillers, and the slice netlist serves all four instances.
The cells are the kit's behavioural models and the memories those of
``tb/models``. The netlists carry no delays, so the cells' specify blocks are
turned off. No RTL module is read, but the testbench takes its widths and
register offsets from the RTL package, which holds only constants
(``RESET_X_NETLIST_PACKAGE`` names another copy). The package, memory models
and testbench come from the patched copy while ``eco/`` holds patches.

The testbench holds ``scan_en``, ``test_mode`` and every ``scan_in`` low, as
in mission mode, so the reset synchronizers are in use and the scan flops take
their functional inputs. Every flop and memory word starts unknown. Both
resets are asserted from time 0 for their minimum lengths ("Salado-MV
interface", section "Resets"), and the testbench then reads ``MAX_DEPTH``,
writes one schema type and sends one message, whose verdict must be a pass.
The check fails on an unknown control output in the 600 cycles after both
resets, on unknown response or read data while its valid is high, and on a
missing or wrong verdict. It also fails when the top netlist does not place
the slice as ``u_slice0`` to ``u_slice3`` or defines the slice module itself.

An ECO's netlists are checked by pointing the check at the ECO's databases::

   make check-reset-x-netlist CHECK_SLICE=build/eco/verifier_slice \
     CHECK_TOP=build/eco/salado_mv CHECK_TOP_STAGE=final

Floorplan of the top
--------------------

``scripts/check_top_floorplan.py`` holds a placed or routed top and the top's
settings (``flow/top/settings.tcl``) to the floorplan and scan targets of
"Salado-MV specification" (sections "Floorplan" and "Scan"). It
reads the DEF, the chain list that the flow wrote beside it, the slice
abstract and the west-edge order of ``flow/top/west_pins.txt``, and prints one
line for each item below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - holds when
   * - placed
     - every instance is placed
   * - outline
     - the die's width over its height is 1.40 within 0.05
   * - slice orientation
     - the four slices stand in two columns, the west one in R0 and the east
       one in MY, so that every slice faces the spine with its pins
   * - channels
     - the plain channel between the north and the south slice of each
       column is at most 12 um wide and holds no cell, and the settings allow
       no more than 12 um
   * - copy placement
     - the four 256x64 copies stand at one x on the spine's center line
       (within 1 um), each beside the slice of its index and facing it (R0
       toward the west column, MY toward the east)
   * - keep-outs
     - no cell lies within the settings' keep-out of a slice (2.16 um) or a
       copy's halo (1.08 um across, 0.54 um up)
   * - pin sides
     - ``msg_*`` and ``vrd_*`` lie on the west edge on M4, every other signal
       pin (AXI4-Lite, scan, clocks, resets, ``test_mode``) on the north edge
       on M5, and ``clk`` and ``axi_clk`` over the spine
   * - west order
     - the west pins run from north to south exactly as listed
   * - routing layers
     - the settings route signals, clocks and the router no higher than M7,
       and no signal wire or pin lies above M7
   * - scan chains
     - each chain runs from its ``scan_in`` to its ``scan_out`` through
       buffers alone, with exactly its listed length and only flops of its
       clock (``clk`` chains 0 to 2, ``axi_clk`` chain 3), no synchronizer
       flop is in a chain, and every scan flop other than a spare is in one

The check fails as a whole, with one ``FAIL  inputs`` line, when a file or a
setting is missing, when the COMPONENTS, PINS or NETS section holds another
number of items than it declares, or when a placement, pin shape or chain
line cannot be parsed.

It runs in three places. ``make top-check`` reads the top's
``6_detail_place.def``. In CI, the part ``top-floorplan`` follows
``early-top`` in the first stream and reads the top that ``ci-early-top``
placed on the placed slice's abstract, with both self tests below. In
``make signoff``, ``check-top-floorplan`` reads ``CHECK_TOP_DEF``, the
chain list in ``CHECK_TOP`` and ``CHECK_SLICE_LEF``, which with
``ECO_CHECK_VARS`` are the ECO top's ``final.def``, the chain list copied
from the base and the ECO slice's abstract. A metal-only ECO moves no cell
and no pin (the sign-off command's frozen check and ``check-spares`` hold
that), so this DEF holds release 2.0's placement as well as the ECO's routed
wires, which the routing-layer item reads. ``TOP_FLOORPLAN_DEF``,
``TOP_FLOORPLAN_CHAINS`` and ``TOP_FLOORPLAN_SLICE_LEF`` name other inputs.

``selftest-top-floorplan`` plants each fault below in a copy of the DEF,
chain list or settings that the check reads and passes only when every fault
fails its item, which must pass on the clean inputs.
``selftest-top-floorplan-inputs`` does the same with four inputs that the
check cannot read, each of which must end in ``FAIL  inputs``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - fault
     - item that fails
   * - ``u_slice1`` turned to R0
     - slice orientation
   * - ``s_axil_awvalid`` on the south edge, and ``scan_in[0]`` on the south
       edge
     - pin sides
   * - ``msg_valid`` and ``msg_ready`` swapped
     - west order
   * - copy 0 moved 2 um east, and copy 1 turned to R0
     - copy placement
   * - ``u_slice0`` moved 6 um north (a 14.64 um channel), and the settings'
       channel limit raised to 20 um
     - channels
   * - the die 20% wider
     - outline
   * - a buffer 1 um west of ``u_slice2``
     - keep-outs
   * - two flops swapped in chain 1
     - scan chains
   * - the settings routing up to M8
     - routing layers
   * - no DEF, ``u_slice0`` placed with one coordinate, a COMPONENTS count one
       above its items, and chain 1 listed without its length
     - inputs

We ran the check and both self tests on two tops: the top that
``make ci-early-top`` placed at 4 threads on the placed slice's abstract, and
release 2.0's routed top after its timing ECO as ``make signoff`` rebuilds it,
whose ``12_eco.def`` equals run R13's (``runs/release-2.0.sha256``). Every
item passed on both, and every planted fault and bad input failed the check.
In ``make signoff`` of both release 2.2 builds it passed every item on the
ECO tops of runs R15 and R16, whose placement is R13's
(``runs/checks-S21-R15.txt``, ``runs/checks-S22-R16.txt``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - top placed by CI
     - R13 rebuilt, routed
   * - instances
     - 12,122
     - 336,904 with fill
   * - outline
     - 351.000 x 250.560 um, 1.40:1
     - the same
   * - channels
     - 8.64 um in both columns, no cells
     - the same
   * - pins
     - 346 west in the handed-off order, 190 north
     - the same
   * - layers
     - pins on M4 and M5, no wires yet
     - wires on M1 to M7
   * - scan chains
     - 1,750 flops in 4 chains of 272 to 493
     - the same
   * - time of the check, of both self tests
     - 0.5 s, 14 s
     - 9.7 s, 2 min 39 s

Release 2.0 results
-------------------

The figures of release 2.0 come from ``make signoff`` on the release build
(build commit ``966528e``, slice run S19, top run R13), whose verdict lines
are in ``runs/checks-S19-R13.txt``; the record "Base revision 2.0" explains
them. Every own check passed, and every self test failed its check on the bad
input as it must. In the first build of release 2.0 (build commit
``3d21375``, runs S18 and R12, ``runs/checks-S18-R12.txt``)
``check-clock-slice`` failed with a latest sink of 280.0 ps against release
2.0's goal of 280 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - check
     - figure
     - verdict
   * - ``check-flat``
     - setup +36.9 ps (func SS), hold +8.1 ps (func FF); worst port budget
       margin +7.4 ps
     - pass
   * - ``check-clock``
     - skew 26.4 ps at SS and 40.3 ps at FF over 16,360 sinks; latest 464.8 ps;
       latest slice clock pin 195.4 ps
     - pass
   * - ``check-clock-slice``
     - latest 273.7 ps, spread 24.1 ps over 3,719 sinks at SS
     - pass
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 chains of 464 to 465 flops; 36 chains of 272 to 493 flops
     - pass
   * - ``check-reset-x``
     - no control output unknown after reset
     - pass
   * - ``check-slvt``
     - 1.1% of the slice, 1.5% assembled
     - pass
   * - ``check-utilization``
     - 53.1% at the floorplan, 55.8% at first placement, 58.0% final
     - pass
   * - ``check-channels``
     - widest plain channel 8.64 um
     - pass
   * - ``check-ir``
     - VDD 1.33%, VSS 0.99% across the levels
     - pass
   * - ``check-power``
     - 29.41 mW a slice, 136.05 mW for the block, at TT on the workload
     - pass
   * - ``check-spares``
     - 60 groups in the slice, every cell within 16.4 um; 54 at the top,
       within 15.4 um
     - pass
   * - ``lockstep``
     - 12 of 12 runs the same as release 1.2, apart from the responses to
       0x01C
     - pass

Earlier releases
----------------

Release 1.1
~~~~~~~~~~~

The figures below come from ``make signoff`` on the build of release 1.1
(slice run S16, top run R11 after its timing ECO), the databases that the
sign-off command read. The clock checks then held the specification's 100 ps
and 300 ps, and the port comparison ran against release 1.0.1.
``runs/checks-S16-R11.txt`` holds the verdict lines of that run.

.. list-table::
   :header-rows: 1
   :widths: 22 56 10

   * - check
     - figure
     - verdict
   * - flat timing
     - setup WNS +42.6 ps (func SS), hold WNS +10.0 ps (func FF); at the
       top's ports at least +10.5 ps of hold (``s_axil_wdata[12]``, FF)
     - pass
   * - port budgets
     - every budget of the four instances holds, worst margin +7.1 ps
       (``u_slice3``, ``sch_rsp_data[2]``, func FF)
     - pass
   * - clock insertion
     - latest 493.1 ps (a schema copy), skew 88.5 ps over 16,000 sinks,
       latest slice clock pin 192.8 ps (SS); skew 66.7 ps at FF
     - pass
   * - slice clock insertion
     - latest 291.4 ps from the slice clock pin, skew 72.7 ps (SS)
     - pass
   * - scan shift, slice
     - 8 chains, 3,627 flops, 453 to 454 a chain
     - pass
   * - scan shift, top
     - 36 chains, 16,226 flops, 256 to 488 a chain
     - pass
   * - reset x
     - no control output unknown after both resets
     - pass
   * - SLVT share
     - slice 1.0% (256 of 25,781), assembled 1.2% (1,418 of 113,648)
     - pass
   * - slice utilization
     - 53.0% at the floorplan, 55.7% at the first placement, 58.3% final
     - pass
   * - channel widths
     - both plain channels 8.640 um, with no cells in them
     - pass
   * - IR across the levels
     - VDD 0.32% + 0.99% + 0.005% = 1.32%, VSS 0.22% + 0.55% + 0.004% =
       0.77% (slice, top, slice straps)
     - pass
   * - self test
     - every check failed on its bad input, and the alike case passed
     - pass
   * - port comparison with release 1.0.1
     - 11 of 11 runs with every output equal in every cycle
     - pass

Flat timing by mode and corner (ps):

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - worst budget margin
   * - func
     - SS
     - +42.6
     - +28.5
     - +43.7
   * - func
     - FF
     - +386.9
     - +10.0
     - +7.1
   * - shift
     - SS
     - +1,485.2
     - +24.7
     - +43.7
   * - shift
     - FF
     - +1,703.5
     - +10.0
     - +7.1

Worst slack at the top's own ports, setup / hold (ps), counted from the
registers that a session of the top alone takes at each corner:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - group
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - stream inputs
     - 212.8 / 30.1
     - 412.9 / 12.1
     - 5506.8 / 30.1
     - 5706.9 / 12.1
   * - stream outputs
     - 203.3 / 154.0
     - 408.8 / 76.1
     - 5497.3 / 154.0
     - 5702.8 / 76.1
   * - AXI
     - 661.2 / 36.5
     - 829.2 / 10.5
     - 1485.2 / 36.5
     - 1703.5 / 10.5
   * - scan
     - 175.8 / 49.9
     - 386.9 / 12.3
     - 5469.8 / 49.9
     - 5680.9 / 12.3
   * - resets
     - 998.9 / none
     - 1079.8 / none
     - 1485.2 / 24.7
     - 1703.5 / 12.3

Clock arrivals at SS by instance (ps). These are late arrivals with the 5%
derate. The port delays count from the mean midway between the early and the
late arrival, which is why the top's mean here, 460.0 ps, lies above the
430.5 ps that ``port_reference.csv`` gives at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - group
     - clock pin
     - earliest
     - mean
     - latest
     - inside
   * - ``salado_mv`` own
     -
     - 448.2
     - 460.0
     - 493.1
     -
   * - ``u_slice0``
     - 192.8
     - 407.6
     - 461.7
     - 480.3
     - 287.4
   * - ``u_slice1``
     - 191.2
     - 405.7
     - 459.8
     - 478.3
     - 287.1
   * - ``u_slice2``
     - 191.8
     - 406.4
     - 460.5
     - 479.1
     - 287.3
   * - ``u_slice3``
     - 190.3
     - 404.6
     - 458.7
     - 477.2
     - 286.9

The thinnest margin is a slice budget, +7.1 ps of hold at a ``u_slice3`` input
at FF (+8.9 ps in release 1.0.1). Both levels' clock trees were built anew in
release 1.1: the slice's port registers sit on a branch of their own, about
16 ps before the slice's mean at SS, and the top's registers are balanced to
the slices' true mean, about 22 ps later than before. We did not trace the
1.8 ps of the budget margin to either. The latest sink is a schema copy's clock pin, as in release 1.0.1, now
later by 33 ps: the top's registers moved 22 ps later, and the copy's own
clock gate, which stands where its buffer stood, is slower than the buffer
(record "Power recovery").

Release 1.2
~~~~~~~~~~~

In release 1.2 ``make signoff`` built release 1.1 from its frozen sources and
then release 1.2 as an ECO on it, and ran the checks for each
(``CHECK_RELEASE=1.1`` and ``1.2``). With ``CHECK_RELEASE=1.2`` the checks
read the slice ECO's database and views and the top re-timed with them. The
limits were the same, and the lists differed in four checks:

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - target
     - reads
     - limit
     - seen to fail on
   * - ``check-rebuild`` (1.1 only)
     - the slice's final DEF and the top's routed DEF after its ECO, and
       ``runs/release-1.1.sha256``
     - each file's sha256 equals that of release 1.1, so that the ECO starts
       from release 1.1's databases
     - a checksum list whose entry for the top is changed in its last digit
   * - ``check-power`` (1.2 only)
     - our own power estimate of each level's final database on the
       ``test=workload`` run of the patched bench at TT, the top with each
       slice at the slice's own estimate
     - the ``power_mw`` goal of the level's release 1.2 configuration (32 and
       150 mW)
     - a top estimate raised to 150.01 mW
   * - ``check-top-frozen`` (1.2 only)
     - the top's final DEF and R11's checksum in ``runs/release-1.1.sha256``
     - the DEF equals R11's, which stands in for sign-off's frozen check on
       an unchanged top (``signoff/pending``, ``tool:`` rows)
     - R11's checksum with its last digit changed
   * - ``lockstep`` (1.2)
     - the RTL of release 1.1 and the patched RTL, each run of release 1.1's
       ``tb/runs.txt`` in Verilator with every port of the top traced at
       each ``clk`` edge
     - every output equal in every cycle of every run
     - a patched copy whose ``RRESP`` rises while ``RVALID`` is low, and
       damaged traces

With ``CHECK_RELEASE=1.2`` the self test ran only the tests whose inputs the
ECO changed (scan, scan at the top, reset x, IR, power, the top's checksum
and the port comparison). The others read the same fixtures as in release 1.1.

The figures of release 1.2 below come from ``make signoff`` on the release
1.2 build (slice run S17, top run R11 re-timed with S17's views).
``runs/checks-S17-R11.txt`` holds the verdict lines of that run.

.. list-table::
   :header-rows: 1
   :widths: 22 56 10

   * - check
     - figure
     - verdict
   * - flat timing
     - setup WNS +31.1 ps (func SS), hold WNS +10.0 ps (func FF); at the
       top's ports at least +10.5 ps of hold (``s_axil_wdata[12]``, FF)
     - pass
   * - port budgets
     - every budget of the four instances holds, worst margin +6.6 ps
       (``u_slice3``, ``sch_rsp_data[2]``, func FF)
     - pass
   * - clock insertion
     - latest 493.1 ps (a schema copy), skew 88.5 ps over 16,136 sinks,
       latest slice clock pin 192.8 ps (SS); skew 67.4 ps at FF
     - pass
   * - slice clock insertion
     - latest 293.5 ps from the slice clock pin, skew 74.8 ps (SS); the
       plan's rule that the ECO must not widen the spread is missed
       (``signoff/pending``, row ``slice-clock-spread``)
     - pass
   * - scan shift, slice
     - 8 chains, 3,661 flops, 453 to 462 a chain
     - pass
   * - scan shift, top
     - 36 chains, 16,362 flops, 256 to 488 a chain
     - pass
   * - reset x
     - no control output unknown after both resets, on the patched RTL
     - pass
   * - SLVT share
     - slice 2.0% (539 of 26,394), assembled 2.2% (2,550 of 116,100)
     - pass
   * - slice utilization
     - 53.0% at the floorplan, 55.7% at the first placement, 58.7% final
     - pass
   * - channel widths
     - both plain channels 8.640 um
     - pass
   * - IR across the levels
     - VDD 0.32% + 1.00% + 0.005% = 1.32%, VSS 0.22% + 0.55% + 0.004% =
       0.78%
     - pass
   * - power estimate
     - slice 29.52 mW, block 136.22 mW on the workload at TT
     - pass
   * - top unchanged
     - the top's final DEF equals R11's (sha256 ``726b16b5...``)
     - pass
   * - self test
     - every check of the release 1.2 list failed on its bad input
     - pass
   * - port comparison with release 1.1
     - 11 of 11 runs with every output equal in every cycle
     - pass
