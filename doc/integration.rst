Salado-MV integration notes
===========================

Salado-MV is a hard block of 351.00 x 250.56 um in ASAP7 that checks
offset-format messages for one 200G host port. The chip places two copies, each
beside the RPC engine that it serves. The ingress and verdict streams meet that
engine on the block's west edge. The AXI4-Lite slave, the clocks, the resets
and the test pins are on the north edge, and the supplies come in from above on
M9. The behavior at these pins, the register map and the effect of each reset
are specified in "Salado-MV interface".

The views described here are those of release 2.0, which ``make handoff``
writes. They hold the top of run R13 around the slice of run S19, both built
from the sources with no ECO. Release 2.0 adds the ``MAX_ITEMS`` register
(section "Programming") and spare cells at both levels (section "Spare
cells"), and it is 4.32 um wider than release 1.2 (346.68 um). The west-edge pins keep their positions
and order, and the north-edge pins move about 2.16 um east with the spine, so
the chip must take release 2.0's abstract. The README gives the status against
every target, and the record "Base revision 2.0" the figures of runs S19 and
R13. The views of an earlier release are built from that release's build
commit, which the README's release table names.

Placement and orientation
-------------------------

The block is placed in R0, with the west edge facing the RPC engine. Where the
engine lies to the east, MY is used instead. Both keep the north edge at the
north and the west-edge order from north to south, so the engine sees the same
order either way. MX and R180 reverse that order and are not used.

Inside, the block uses the grid of 0.432 um across and 2.16 um up on which its
own rows, sites and M4 and M5 tracks meet. Its pins land on the chip's M4 and
M5 tracks when the lower-left corner of the placed block lies on that grid
and the chip's tracks start at the die origin with the kit's offsets, as the
block's own do. The width, 351.00 um, is not a whole number of 0.432 um steps,
so in MY it is again the placed lower-left corner, not the block's own origin,
that must lie on the grid. A placer that snaps macros to tracks must place the
block exactly there, or it hides an offset of 0.216 um. The read-back places
one copy in each orientation this way and finds every pin on a track.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - layer
     - use inside the block
   * - M1 to M5
     - the slices' signals, clock and rails (slice supply pins on M5)
   * - M2 to M7
     - the top's signals and clock tree, with the ingress bus crossing the
       west slices on M6
   * - M6 to M9
     - the top's power grid, with M8 and M9 carrying power only

The abstract (``salado_mv.lef``) obstructs every layer from M1 to M9 over the
whole outline. The chip must route around the block and reach it only at its
pins, and it places no cells inside it. The pins are 0.192 um deep from the
edge. Chip wires reach the west pins on M4 and the north pins on M5.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 10 18

   * - edge
     - ports
     - pins
     - layer, pitch
   * - west
     - ``msg_valid``, ``msg_ready``, ``msg_first``, ``msg_last``,
       ``msg_tag[15:0]``, ``msg_length[13:0]``, ``msg_root_type[5:0]``,
       ``msg_data[255:0]``
     - 296
     - M4, 0.672 um
   * - west
     - ``vrd_valid``, ``vrd_ready``, ``vrd_data[47:0]``
     - 50
     - M4, 0.672 um
   * - north
     - ``s_axil_*`` (12-bit address, 32-bit data)
     - 112
     - M5, 0.192 um
   * - north, over the spine
     - ``clk``, ``axi_clk``, ``rst_n``, ``s_axil_aresetn``
     - 4
     - M5
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 74
     - M5, 0.192 um
   * - top
     - ``VDD`` and ``VSS``, straps of 1.6 um on M9, each rail every 10.8 um
     - 2
     - M9

The west edge follows the RPC engine's pin order. The hand-off file
``west_pins.csv`` gives every ``msg_*`` and ``vrd_*`` pin with its position,
layer and pitch, and it is the reference for the engine team. Its rows run from
north to south, and every pin is spaced 0.672 um from the one above it, so pin
``n`` (counting ``msg_valid`` as 1) lies at y = 241.164 - 0.672 (n - 1) um from
the block's south-west corner. The groups lie as follows, with every bus in
ascending bit order. The rows were read from run R11, and release 2.0 keeps
the die height, the pin script and the order, so they hold for it as well.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 23 23

   * - pins, north to south
     - direction
     - rows
     - first y (um)
     - last y (um)
   * - ``msg_valid``
     - in
     - 1
     - 241.164
     -
   * - ``msg_ready``
     - out
     - 2
     - 240.492
     -
   * - ``msg_first``
     - in
     - 3
     - 239.820
     -
   * - ``msg_last``
     - in
     - 4
     - 239.148
     -
   * - ``msg_tag[0:15]``
     - in
     - 5 to 20
     - 238.476
     - 228.396
   * - ``msg_length[0:13]``
     - in
     - 21 to 34
     - 227.724
     - 218.988
   * - ``msg_root_type[0:5]``
     - in
     - 35 to 40
     - 218.316
     - 214.956
   * - ``msg_data[0:255]``
     - in
     - 41 to 296
     - 214.284
     - 42.924
   * - ``vrd_valid``
     - out
     - 297
     - 42.252
     -
   * - ``vrd_ready``
     - in
     - 298
     - 41.580
     -
   * - ``vrd_data[0:47]``
     - out
     - 299 to 346
     - 40.908
     - 9.324

``make handoff`` writes the file from the routed DEF and checks it at once
against the DEF, the hand-off abstract and the intended order in
``flow/top/west_pins.txt``. It fails, and leaves no file, if a pin is missing,
moved, out of order, on another layer or off its pitch.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - what the chip delivers
   * - ``clk``
     - 850 MHz
     - the core clock from the chip's clock spine
   * - ``axi_clk``
     - 425 MHz
     - the same source divided by 2, with its rising edges in phase with
       ``clk`` at our pins
   * - both in shift
     - 100 MHz
     - the tester's shift clock on both pins, in phase

The chip's clock spine clocks the neighboring blocks' registers 600 ps after
the edge at our ``clk`` pin. We hold our own insertion delay, from the ``clk``
pin to the latest flop or SRAM clock pin of either level, to 600 ps at the slow
corner, so our registers are clocked no later than the neighbors'. Release
2.0 rebuilt both clock trees against a goal of 65 ps of skew across both
levels at SS, inside the specification's 100 ps ("Salado-MV specification",
section "Clock goals of release 2.0"). In release 2.0 (runs S19 and R13) the
latest sink, a register in a walker of ``u_slice0``, is at 464.8 ps at SS and
the latest at FF at 296.6 ps, and the skew across both levels is 26.4 ps at
SS and 40.3 ps at FF (record "Base revision 2.0"). In release 1.2 (run R11)
the latest sink, a schema copy's clock pin, was at 493.1 ps at SS and 313.9 ps
at FF, and the skew was 88.5 ps at SS. The
Liberty views count every arc from the ``clk`` pin, so the chip's timing sees
our insertion delay without any added latency.

For example, the engine's registers are clocked about 200 ps later than ours
at SS. A ``msg_data`` bit launched by the engine therefore has about 200 ps
less than the 470 ps outside budget for its clock-to-output and wire, and a
``vrd_data`` bit that we launch gains the same. Hold at the engine's inputs
loses it, so the engine team must check hold on ``msg_ready``, ``vrd_valid``
and ``vrd_data`` with our fast view.

Paths between ``clk`` and ``axi_clk`` are timed as synchronous, and our
``axi_clk`` tree is matched to the core tree within 50 ps. Any offset between
the two pins at our boundary adds directly to the skew of those paths, so the
chip's clock plan must balance the two pins as one pair.

Port timing
-----------

The budgets below count from the mean clock arrival at the top level's own
registers, at each corner. The slices' registers are not counted, because the
ports meet the top's registers and the slices' registers are clocked some
30 ps later. ``port_reference.csv`` gives that mean for every mode, clock and
corner, with the register that lies nearest it. The hand-off constraint files
name those registers by ``-reference_pin`` and give the means in their first
lines. In release 2.0 (run R13) the mean of ``clk`` lies 424.2 ps after the
``clk`` pin at SS and 253.3 ps at FF, and that of ``axi_clk`` 425.9 ps and
251.1 ps after its own pin (430.5, 258.0, 447.1 and 260.6 ps in release 1.2,
run R11). The outside share is what the
engine or the fabric and the wire between may use, counted from that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - ports
     - clock
     - outside, max and min
     - inside the block
   * - ``msg_*`` inputs, ``vrd_ready``
     - ``clk``
     - 470 ps, 0
     - 706 ps
   * - ``msg_ready``, ``vrd_valid``, ``vrd_data``
     - ``clk``
     - 470 ps, 0
     - 706 ps
   * - ``s_axil_*``
     - ``axi_clk``
     - 1.29 ns, 0
     - 1.062 ns
   * - every port in shift mode
     - both
     - 4.0 ns, 0
     - 6.0 ns

The chip times our block through its Liberty views, whose arcs count from our
clock pins, and should clock the outside registers of each interface at the
mean, or count the difference against the outside share. The views' setup and
hold arcs carry our 5% on-chip derate, but their clock-to-output arcs carry
none, so the chip's timer must derate our block's delay arcs as it derates its
own cells (0.95 early, 1.05 late). ``make handoff`` compares every arc with
flat timing of both levels at the pins, with the committed driving cell and
load, on every build. On the views of release 1.2 (run R11) every derated arc
agreed within 2.9 ps, and the largest differences per group were as follows,
in ps, view minus flat. A negative setup, hold or latest clock-to-output
difference, or a positive earliest one, is optimistic for the chip. On
release 2.0's views (run R13) every derated clock-to-output arc agrees within
1.4 ps and every setup and hold arc within 3.5 ps (``msg_*`` inputs at FF, 3.5 ps
optimistic against 394.4 ps of slack), and without the derate the
clock-to-output arcs are up to 40.0 ps optimistic (stream outputs at SS); the
full table is in ``runs/handoff-R13-S19.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 14 21 21

   * - group
     - corner
     - setup
     - hold
     - clock-to-output, as written
     - clock-to-output, derated
   * - stream inputs
     - SS / FF
     - +2.0 / -1.9
     - -1.8 / +1.7
     -
     -
   * - stream outputs
     - SS / FF
     -
     -
     - -42.8 / -24.7
     - +0.7 / +0.5
   * - AXI
     - SS / FF
     - +1.0 / +0.5
     - +2.3 / +0.9
     - -39.1 / -21.9
     - +0.8 / +0.4
   * - scan
     - SS / FF
     - -1.9 / -2.9
     - +1.7 / +2.6
     - -42.1 / -24.7
     - +1.7 / +0.9

No port's optimistic difference exceeds its slack, so the views were not
changed. The figures are the worst differences in size. The earliest
clock-to-output arcs, not shown, are optimistic by as much as the latest ones
are, up to 42.2 ps, until they are derated.

Our own timing counts from the reference register instead of the mean, with
that register's derated arrival and the clock path that it shares with each
port register, as sign-off does. The flow repairs the ports against that count
with a hold margin of 10 ps. ``make handoff-readback`` times two copies of the
block from the views as a chip would, counting from the mean. In release 1.2
(run R11) it read 15 to 28 ps more hold on the inputs than our own count, and
up to 12 ps less hold and 19 ps less setup on the outputs, where the worst hold
was still 74.9 ps (``vrd_data[2]`` at FF). The reports in ``reports/`` count
from the same registers as our own timing.

The block buffers its ports in a strip along the west edge. The ingress bus
then runs about 140 um over a slice on M6 with no cells between, which the
inside share includes.

Resets
------

Both reset pins are active low and may be driven asynchronously, at any time
and in either order. Each is synchronized inside on assertion and on release.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - pin
     - minimum length
     - main effect
   * - ``rst_n``
     - 16 ``clk`` cycles (18.8 ns)
     - messages in flight are discarded, registers and schema kept
   * - ``s_axil_aresetn``
     - 8 ``axi_clk`` cycles (18.8 ns)
     - registers return to reset values, messages in flight continue

A single pulse of at least 18.8 ns on both pins meets both minimums. While
either reset is active, ``msg_ready`` and the AXI readies are low, and they
rise again a few cycles after the later reset ends, as "Salado-MV interface",
section "Resets", gives to the edge. ``BVALID`` and ``RVALID`` are low whenever
``s_axil_aresetn`` is low, falling with the pin through one gate each. The
Liberty views carry these two combinational arcs from the pin, and the
functional constraints that we hand off set the path false, because the pin's
fall has no clock relation and the fabric is in reset with it. The chip's
constraints should do the same. In ``test_mode`` the reset pins act on the
logic directly, without the synchronizers, so the tester controls reset.

Programming
-----------

After the AXI reset every table type is invalid, and a message sent before its
types are loaded gets a ``TYPE`` verdict. Software sets ``PAUSE``, waits for
``STATUS.IDLE``, writes each type's four schema rows with the last row last,
sets the limits if needed and clears ``PAUSE``. The register map and the full
sequence are in "Salado-MV interface".

Three limits are latched with each message's first beat.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - register
     - address
     - reset
     - limit
   * - ``MAX_DEPTH``
     - 0x008
     - 32
     - nesting depth, values above 32 act as 32
   * - ``MAX_TABLES``
     - 0x00C
     - 4,095
     - tables opened per message
   * - ``MAX_ITEMS``
     - 0x01C
     - 0
     - items of a walk, 1 to 65,535 in bits 15:0 (bits 31:16 read as zero),
       with 0 turning the limit off

A limit write takes effect for the messages whose first beat is accepted after
the ``clk`` edge at which the write's ``BVALID`` rises, whether ``BREADY`` is
high or not. A message in flight keeps the limits that it was latched with,
so software can change them between messages without a pause. The AXI reset
returns all three to their reset values. With ``MAX_ITEMS`` at 16,384 the block
behaves at its ports as release 1.2 did, in every cycle, except for an access
to 0x01C or 0x028, where release 1.2 answered ``SLVERR`` and read zero, and for
``BVALID`` and ``RVALID`` as an AXI reset begins ("Salado-MV interface",
section "Changes from release 2.1").

``REVISION`` at 0x028 reads 0x0000_0202 in release 2.2, the major release in
bits 15:8 and the minor in bits 7:0. Software reads it before it relies on the
reset value of ``MAX_ITEMS`` or on 0 there turning the limit off, and decides
on the data alone. Bits 15:0 at 0x0201 or more mean that 0 turns the limit off.
At 0x0202 ``MAX_ITEMS`` resets to 0, and at 0x0201 (release 2.1) to 16,384.
Every release before 2.1 answers ``SLVERR`` there and reads zero. A processor
that takes an error response on a load as a bus fault would stop the driver on
exactly the releases that the read is meant to find. The chip must therefore
return an error response on this read to software without a fault, or give
software a path to ``REVISION`` that ignores ``RRESP``. This is a limit of the
design, which has no register that every release answers with ``OKAY`` and can
add none in a metal-only change.

Walk limit
~~~~~~~~~~

A walk may take ``MAX_ITEMS`` items. An item is an offset that the walk
follows to a table, string, vector or union value, or an element of a vector
of tables or strings ("Salado-MV interface", section "Walk order"). The item
after the bound fails with ``WALK_LIMIT`` (0x0D) at the position of its
offset. A message whose walk takes no item is never stopped. ``MAX_ITEMS`` at
0, its reset value, turns the limit off, and a walk then ends only on its
other checks, with its length bounded by ``MAX_TABLES`` and the buffer. In
release 2.0, 0 made the first item of a walk fail.

With the limit off, one message with shared offsets can hold a walker for up
to about 1.6 s at the reset value of ``MAX_TABLES``, and eight such messages
stop the port for that long ("Salado-MV specification", section "Walk limit
off"). Software that does not trust its traffic therefore writes a bound, or
lowers ``MAX_TABLES``. Note that a bound refuses well-formed messages. A
message whose shared offsets lead the walk through the same strings or vectors
again and again fails once it passes ``MAX_ITEMS`` items, even though every
offset in it is valid. For example, at a bound of 16,384 a root table whose 16
fields all point at one vector of 1,024 strings takes 16 x 1,025 = 16,400
items and fails, while the same message with 1,023 strings takes exactly
16,384 and passes. At 65,535 a walk can hold its walker for about 739,700
cycles (0.87 ms), an estimate that no run has checked. An AXI reset sets
``MAX_ITEMS`` back to 0, so a bound is written again after one. Software
written for release 2.0 or 2.1 that relied on their reset value of 16,384 must
write that bound itself.

Software written for release 2.0 must take care with 0. There it refused every
message that reaches an item, and from release 2.1 it turns the limit off, so
such software gets long walks instead of refusals, and no value refuses every
item any more (``MAX_TABLES`` at 0 still refuses every message that reaches its
root table). Only bits 15:0 of ``MAX_ITEMS`` are kept, so a driver that
computes a bound clamps it to 65,535, because 0x0001_0000 would turn the limit
off. A walk latched at 0 can be ended only by a core reset, which discards
every message in flight on all eight walkers. Writing a bound does not reach
it, and an AXI reset leaves it running.

Scan
----

The block has 36 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. Chains 0 to 3 belong to the top, and chain 3 holds only the
``axi_clk`` registers. Chain ``k`` of slice ``u_sliceS`` runs from
``scan_in[4+8S+k]`` to ``scan_out[4+8S+k]``. The hand-off lists every chain
with its length and flops (``scan_chains_salado_mv.txt`` and
``scan_chains_verifier_slice.txt``). Every ASAP7 scan flop has only an inverted
output, so a bit is inverted at every stage. In functional use ``scan_en`` and
``test_mode`` must be tied low.

Power
-----

The supply pins are the M9 straps, which the chip grid feeds from above. The
static drop inside the block is held to 3% of the supply per rail, and the
drops of the two levels add, so the limit is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - share of the 3% per rail
     - at 0.7 V
   * - top grid, from the M9 straps to the slice pins and the top's cells
     - 2.0%
     - 14 mV
   * - slice grid, from its M5 pins to its cells and SRAMs
     - 1.0%
     - 7 mV

In release 2.0 (runs S19 and R13) the slice reads 0.32% (VDD) and 0.40%
(VSS) and the top 1.01% and 0.58%, at most 1.33% on VDD and 0.99% on VSS
across the levels with the drop along the slice straps. In release 1.2 (runs S17 and R11) the slice read 0.32% (VDD) and 0.22%
(VSS) and the top 1.00% and 0.55%, so the block dropped at most 1.32% of the
supply on VDD and 0.78% on VSS, with the drop along the slice straps included.
These follow the workload's power, which release 1.1 cut by a quarter.

The chip's own drop down to the M9 straps comes on top of these. For IR
analysis the 28 SRAMs are taken as active at 82 mW in all, an estimate from
typical-only views. The power of the logic comes from the sign-off power check
on the sustained workload.

Spare cells
-----------

This section is for the chip's ECO planning. Both levels of release 2.0 carry
groups of spare cells, so that a later functional fix inside the block can be
made as a metal-only ECO, which leaves the base layers as they are. Each group
stands in one row and holds 13 cells: two inverters, a buffer, two NAND2, two
NOR2, an AOI21, an OAI21, an XOR2, a scan flop and a tie cell of each
polarity. Each slice holds 60 groups, and the top holds groups in its port
strip and along the spine. Every standard cell of either level stands within
20 um of a complete group, and "Salado-MV specification", section "Spare
cells", gives the placement and the ties.

The spares are inside the block, whose abstract obstructs every layer, so a fix
inside the block is made on our routed databases and handed over as new views
with the same outline and pins. The chip's own spares cannot reach in. The
four slice instances share one layout, so a slice fix changes all four alike.
A few limits matter for planning:

* Every spare input is tied to a tie cell of its group and every output is
  open. The cells carry dont_touch, so the flow's repairs leave them alone.
* A spare flop has its clock, scan input and scan enable tied low. A fix that
  uses one connects its clock to the nearest leaf net of the tree and leaves
  it out of the scan chains, so that flop is not covered by scan test.
* The groups in the port strip have no clock leaf within reach, so a fix that
  needs a flop takes it from the spine.
* The flow's ECO stage places new cells in free sites, as release 1.2's ECO
  did, and so changes the base layers. A metal-only change must be mapped
  onto the spares instead, which none of our scripts does yet.
* Our spare check fails on a layout in which a spare was used, moved or
  rewired, so the first metal-only ECO must give it the list of the spares
  that it used.

Release 2.0 has no ECO, so no spare has been used.

Hand-off views
--------------

``make handoff`` builds every view below into ``build/handoff`` (or the folder
given as ``HANDOFF``) from the top's database after its timing ECO and the
slice's final database. It writes nothing outside ``build/``. On a fresh
checkout ``make signoff`` builds both databases and the own-check reports that
the hand-off reads (``check-clock``, ``check-flat``), and ``make handoff``
follows with no other target between. It builds the partition budget table
from the flat check itself, and stops if a report is missing or older than the
databases. It never reruns a layout stage. The committed copy of the budget
table, doc/budgets.rst, must hold the same figures, and ``make handoff``
fails if it does not. ``make budget-doc`` writes that committed file.

Once the views stand, ``make handoff`` reads them back as a chip would
(``make handoff-readback``): two copies placed from the abstract in R0 and MY
on a small chip floorplan, the interface timed from the Liberty views at SS and
FF in both modes, both levels read flat with every loaded net annotated, and
the merged GDS read with every cell defined but the SRAMs. It then compares
the Liberty arcs with flat timing (``make handoff-arcs``) and shows the pin
table check, the read-back and the comparison failing on views with planted
faults. The reports stay under ``work/``. On the build of release 1.2, from
an empty hand-off folder right after ``make signoff`` in a clean checkout,
``make handoff`` took 3 min 2 s at the default thread count, 144 s of it for
the read-back, the comparison and the self tests.

Every text view names in its first lines the runs and the commit that made it.
``MANIFEST.txt`` lists every file with its SHA-256 checksum, under the same
line, and it is the record for the GDS. ``HANDOFF_TOP_RUN`` and
``HANDOFF_SLICE_RUN`` carry the run names of the run table, and they must be
changed with the databases.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - file
     - content
     - figures
   * - ``salado_mv.gds``
     - the top layout with the four slice layouts merged in. The fakeram
       macros have no layout in the kit and stay empty cells.
     - exact
   * - ``verifier_slice.lef``
     - the slice abstract that the top was assembled with
     - exact
   * - ``salado_mv.lef``
     - the abstract for chip placement and routing
     - exact
   * - ``salado_mv_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty views at SS (0.63 V, 100 C), TT and FF, each from a session of
       its own corner, in the functional mode, without port driving cells
     - estimate
   * - ``salado_mv.v``, ``verifier_slice.v``
     - netlists of both levels after routing
     - exact
   * - ``salado_mv.spef``, ``verifier_slice.spef``
     - parasitics of both levels. ASAP7 has one set of extraction rules, so
       each file serves SS, TT and FF alike, and the slice file is read once
       for each instance by its path.
     - see below
   * - ``salado_mv.func.sdc``, ``salado_mv.shift.sdc``
     - constraints of each mode as the timer reads them on the final
       database at SS, with every budget resolved
     - exact
   * - ``port_reference.csv``
     - the mean clock arrival that the port delays count from, by mode,
       clock and corner, with the register nearest it and that register's
       early and late arrival
     - estimate
   * - ``west_pins.csv``
     - the west-edge pin order, checked against the database
     - exact
   * - ``budgets.csv``
     - every slice port's budget in each mode and its margin at each
       placement
     - estimate
   * - ``scan_chains_*.txt``
     - chain lists of both levels
     - exact
   * - ``reports/u_sliceN/``, ``reports/salado_mv/``
     - per slice instance and for the top's own logic: flat timing of both
       levels (setup at SS, hold at SS and FF, each mode), core clock
       insertion at SS and FF, and the port budget margins
     - estimate
   * - ``reports/summary.txt``
     - the worst slack and clock figures of every instance in one table
     - estimate

The SRAM arcs come from typical-only fakeram views with a 10% derate, so every
timing figure that passes through an SRAM is an estimate. This covers the
Liberty views and the flat timing, clock and budget reports. The top's Liberty
view and its abstract rest on the slice's own views, and the top's parasitics
were extracted with the slice as an abstract, so coupling from the top's wires
to the slice's own metal is not in them. Only the flat reports, which read both
levels' netlists and parasitics, see the slice as laid out.

The committed constraint files in ``constraints/`` take their budgets from a
procedure of the sign-off command (``at_mean_arrival``), so they need that
command on the machine. The hand-off constraint files need nothing but the
block's netlist or database. Their port delays are tied to one of our
registers by ``-reference_pin``, the one nearest the mean at SS, and
``port_reference.csv`` names the register of each other corner.

Each view can be rebuilt alone, for example ``make
build/handoff/west_pins.csv``. ``make handoff-pins-check PINS_TABLE=FILE``
checks another copy of the pin table, and ``make handoff-selftest`` plants five
faults in copies of it and sees the check fail on each.
