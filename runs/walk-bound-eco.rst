Walk bound ECO
==============

Release 1.2 bounds the length of a walk (doc/specification.rst, section "Walk
limit") and is built as a functional ECO on the routed databases of release
1.1: slice run S16 and top run R11. This record gives the patch, the slice
ECO (run S17), what it changed in the layout, the trials on its clock wiring
(runs K1 to K4), and timing, clock and power before and after. The sign-off
figures come from the runs of the release 1.2 build (record "Release 1.2
build"), whose slice layout is S17's to the byte.

The patch
---------

``eco/rtl.patch`` changes two files of the frozen RTL, ``salado_pkg.sv``
(the code ``WALK_LIMIT`` = 0x0D and the bound ``WALK_ITEMS`` = 16,384) and
``walker_engine.sv``: each walker engine gets a 15-bit item count
(``walk_items_q``), a registered flag that the count has reached the bound
(``walk_near_q``) and a register that marks a string field handed to the
string checker (``string_taken_q``), 17 new flops a walker and 34 a slice.
An item taken with the flag set fails with ``WALK_LIMIT`` through the
engine's usual failure path. No slice pin is added or moved, and the top's
RTL does not change. ``eco/tb.patch`` and ``eco/model.patch`` carry the
bench's walk run and the model's verdicts (doc/verification.rst, section
"Release 1.2"). The patches apply without fuzz to copies of the release 1.1
sources under ``build/eco/src``.

The patched slice synthesizes to 19,608 cells against 19,234 in release 1.1,
with the script and settings of release 1.1. The equivalence checker between
the patched RTL and release 1.1's netlist finds 62 changed registers, to which
the 34 new flops add up to 96 (``build/eco/changed_registers.txt``).

The slice ECO, run S17
----------------------

``make eco-slice`` runs one scripted stage on a copy of S16's routed database
(flow/eco.mk, flow/slice/eco_*.tcl, scripts/eco_cones.py). It took 8 minutes
at four threads in the development tree and in both release builds, which
wrote the same final DEF (sha256 ``beffa753...``, ``runs/release-1.2.sha256``).

#. The cones of the 96 registers are copied from the patched netlist
   (``eco_cones.tcl``), 268 cells of S16 that fed only the changed registers
   are removed, and the new flops are swapped for the scan flop.
#. 650 new cells are placed in free sites near their logic with every cell of
   S16 locked, 0.8 um from their spots at the median and 9.5 um at most.
#. The 34 new flops join their walker's scan chains between inner flops,
   0.3 to 14.7 um from a neighbor. The chains now hold 453 to 462 flops.
#. Each new flop hangs on a leaf of its walker's gated tree: the nearest leaf
   at which its expected arrival stays 3 ps before S16's latest sink
   (291.4 ps), at most four new flops a leaf (10 leaves in all).
#. The touched nets are routed incrementally with no design rule marker, the
   extracted route is repaired for setup, hold, slew and load with the cells
   of release 1.1 held against resizing, and the block is filled, extracted,
   streamed and given its abstract and three Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - S17
     - note
   * - cells added
     - 881
     - 608 cone gates, 34 flops, 153 setup buffers, 59 hold buffers, 27
       slew and load buffers
   * - cells removed
     - 268
     - gates and repair buffers of S16 that fed only the changed registers
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     -
   * - nets added, removed
     - 881, 268
     -
   * - nets rerouted
     - 2,367 of 26,865 kept
     - our count (scripts/eco_changes.py); sign-off's ``nets_rerouted`` of
       3,516 counts the added and removed nets too
   * - cells in the slice
     - 26,394
     - 25,781 in S16
   * - SLVT cells
     - 539 (2.0%)
     - 256 (1.0%) in S16
   * - utilization, final
     - 58.7%
     - 58.3% in S16
   * - flops in the scan chains
     - 3,661 in 8 chains of 453 to 462
     - 3,627 in chains of 453 to 454 in S16

The net growth, 613 cells, is the 374 that synthesis gave plus 239 repair
buffers (finding X10 in doc/design_review.rst).

Release 1.1 carries no spare cells, so this ECO adds cells and changes the
base layers, not only the metal. A metal-only ECO would need spare cells
designed into a base revision; that stays an open item in the README.

The frozen check
----------------

Sign-off's frozen check compares each level's final layout with release
1.1's. At the slice it keeps ports, pins, pin order, outline, placement and
the clock tree, with the 34 new flops and the 268 removed cells listed as
exceptions in ``signoff/verifier_slice.eco.toml``. At the top, whose layout is
R11's own since its re-timing called for no repair, it keeps every item, the
wires of every layer included.

In the release 1.2 build, sign-off's frozen check at the slice passed all
seven items: ports, pins, pin order, outline, placement and clock tree show 0
changes beyond the exceptions (268 removed cells for placement, 34 new sinks
for the clock tree), and no exception matches nothing. Its figures are
``cells_added`` 881, ``cells_removed`` 268, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 3,516, against the goals of at most
2,700, 2,040 and 0.

At the top the command stops the check with "frozen.start is the final layout
itself": the top's final DEF is R11's own, byte for byte, and the goals
``cells_added`` and ``cells_moved`` then have no figure. These are listed as
``tool:`` rows in ``signoff/pending``, and our check ``check-top-frozen``
stands in: it passes when the final DEF's sha256 equals the one recorded for
R11 in ``runs/release-1.1.sha256``, and fails on a changed checksum.

Clock
-----

None of the new flops is the slice's latest sink (the latest new one arrives
at 286.0 ps at SS), yet the latest sink moved from 291.4 to 293.5 ps and the
slice's spread widened from 72.7 to 74.8 ps (``make check-clock-slice``),
against the plan's rule that it must not widen. The earliest sink stayed at
218.8 ps. The whole of walker 0's gated tree arrives about 2 ps later. A
trace of the latest sink's clock path at SS in both databases shows each net
of that path 0.2 to 1.1 fF heavier, although none of them gained a sink:

.. list-table::
   :header-rows: 1

   * - net driven by
     - S16 (fF)
     - S17 (fF)
     - arrival at its output, S16 / S17 (ps)
   * - ``clkbuf_0__04232_``
     - 21.0
     - 21.2
     - 1236.5 / 1236.5
   * - ``clkbuf_1_0_0__04232_``
     - 13.6
     - 14.0
     - 1291.7 / 1292.0
   * - ``clkbuf_2_0_0__04232_``
     - 5.8
     - 6.0
     - 1312.9 / 1313.4
   * - ``clkbuf_3_0_0__04232_``
     - 4.0
     - 4.0
     - 1329.9 / 1330.5
   * - ``clkbuf_4_1_0__04232_``
     - 7.1
     - 7.4
     - 1344.4 / 1345.2
   * - ``clkbuf_5_1_0__04232_``
     - 23.0
     - 23.2
     - 1368.3 / 1369.3
   * - ``clkbuf_6_5__f__04232_``
     - 27.7
     - 28.5
     - 1395.2 / 1396.5
   * - ``clkbuf_leaf_37__04232_``
     - 17.0
     - 18.1
     - 1422.8 / 1424.7

The extra load is the coupling of new and rerouted signal wires that now run
beside these clock wires in walker 0's engine, where most new cells sit, and
the trunk net ``clknet_1_0_0__04232_``, which the incremental global route
took up around its overflow and the router laid anew (34 segments before, 40
after). Of the 194 clock nets, 12 changed: the 10 leaves that took new flops,
that trunk, and one leaf whose wires the router moved.

Four trials, each on a copy of S17's inputs in a scratch copy of the stage
scripts (not kept), sought to keep the spread:

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - run
     - change
     - latest sink (ps)
     - spread (ps)
   * - K1
     - both walkers' gated trees (158 nets) taken up after the route repair
       and routed again ahead of every other net, other clock nets marked
       dont_touch
     - 307.1
     - 88.4
   * - K2
     - every clock net that takes no new flop marked dont_touch during the
       ECO route
     - stopped: the trunk net was rerouted as in S17
     -
   * - K3
     - the ECO's nets routed ahead of the others and without timing, which
       keeps them off their neighbors
     - 295.9 (ECO route)
     - 77.1
   * - K4
     - double spacing on the 178 clock nets that had no routing rule, before
       the ECO route
     - 295.4
     - 76.6

Each rerouted clock net came out longer than S16's, which the router had laid
on an emptier block, and spacing rules given to routed nets moved the clock
nets rather than their new neighbors. S17 is the best of the five. The spread
stays a miss in ``signoff/pending`` (row ``slice-clock-spread``): the fix is
for a base revision, with room left along the walkers' trees. Skew across the
hierarchy and the top's latest sink do not move, since the top's schema
copies set both (88.5 and 493.1 ps, SS).

Timing
------

Sign-off figures from the release 1.1 and release 1.2 builds, and our own
checks of the same databases (``make signoff``). Before is S16 with R11, after
is S17 with R11.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - before
     - after
     - limit
   * - slice setup, sign-off (worst of SS, TT, FF, both modes)
     - +15.5 ps
     - +12.9 ps
     - 0
   * - slice hold, sign-off
     - +13.6 ps
     - +13.9 ps
     - 0
   * - top setup and hold, sign-off
     - +184.9, +10.0 ps
     - +184.8, +10.0 ps
     - 0
   * - flat setup, both levels (func SS)
     - +42.6 ps
     - +31.1 ps
     - 0
   * - flat hold, both levels (func FF)
     - +10.0 ps
     - +10.0 ps
     - 0
   * - worst slice port budget margin
     - +7.1 ps
     - +6.6 ps
     - 0
   * - slice clock latency and skew, sign-off (SS)
     - 254.3, 69.2 ps
     - 255.2, 71.0 ps
     -
   * - slice latest sink and spread, ``check-clock-slice`` (SS)
     - 291.4, 72.7 ps
     - 293.5, 74.8 ps
     - 300 ps; spread not to widen
   * - core clock latest sink and skew across the hierarchy (SS)
     - 493.1, 88.5 ps
     - 493.1, 88.5 ps
     - 600, 100 ps
   * - slice port skew, sign-off (SS)
     - 50.9 ps
     - 51.8 ps
     - 58.8 ps

Three margins shrank, each with a cause that a trace on both databases
showed:

* The slice's sign-off setup, +15.5 to +12.9 ps, is a scan input's path in
  mission mode, where the scan ports keep the stream ports' share of the
  period: ``scan_in[0]`` to the first flop of chain 0 in walker 1. The ECO's
  hold repair put a buffer (``hold7952``, 21 ps at SS) on that path, whose
  flop sits on a leaf that took four new flops and arrives 2.4 ps later.
* Flat setup, +42.6 to +31.1 ps, is a path inside walker 1 from
  ``tag_entry_q[0]`` to ``u_read_port.row_q[7]``, of cells that the ECO kept.
  The net of the full adder ``_21742_`` (sum output, fanout 4) was rerouted
  when one of its loads moved to a new cone, and its wire grew from 2.9 to
  4.3 fF, which cost 31 ps on that weak output. The ECO's repairs hold the
  cells of release 1.1 against resizing, so they could not upsize it.
* The worst port budget margin, +7.1 to +6.6 ps (``u_slice3``,
  ``sch_rsp_data[2]``, hold at FF), follows the slice's mean clock arrival,
  which the later walker 0 tree moved about 1 ps later.

The margins that the ECO's repair made, such as the slice's hold, grew
slightly.

Power
-----

Sign-off's power on the ``test=workload`` run of release 1.0.1, at TT, with
the same window:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - goal
   * - slice power (mW)
     - 29.438
     - 29.528
     - at most 32
   * - block power (mW)
     - 135.837
     - 136.196
     - at most 150
   * - energy per message, slice and block (nJ)
     - 1.142, 5.272
     - 1.146, 5.286
     -
   * - slice static IR drop, VDD and VSS
     - 0.32%, 0.22%
     - 0.32%, 0.22%
     - 1%
   * - top static IR drop, VDD and VSS
     - 0.99%, 0.55%
     - 1.00%, 0.55%
     - 2%

The slice's power rose 0.09 mW: 0.04 mW of internal power in the new flops
and cones, 0.05 mW of switching on 3.4% more wire (286,388 against 276,974
um) and 0.004 mW of leakage. Of the whole, the clock tree's share rose 0.02
mW. The block's rose 0.36 mW, four slices' worth.
