Base revision 2.0
=================

Release 2.0 is a base revision. Release 1.2's walk limit is folded into the
sources and made programmable through the ``MAX_ITEMS`` register, spare cell
groups are placed at both levels for later metal-only changes, and the clock
trees of both levels are built anew. Both levels are built from a clean
checkout of build commit ``3d21375`` with ``build/`` empty, as slice run S18
and top run R12, and there is no ECO and no frozen table. This record gives
the register's path and timing, the spare groups as placed, the clock before
and after, power, and the margins against release 1.1. The figures come from
the runs of that build unless a trial (runs C1 to C14) is named.

The register
------------

``MAX_ITEMS`` sits at 0x01C in the AXI4-Lite map, 16 bits wide, and resets to
16,384 with the AXI reset (doc/interface.rst, section "Registers"). The
ingress latches it with ``MAX_DEPTH`` and ``MAX_TABLES`` when a message's
first beat is accepted and sends it to every slice on ``beat_max_items``. The
slice registers it in ``slice_ports`` (``load_max_items``), each walker
latches it at the first beat, and the engine loads a 16-bit down count with it
when the walk starts, together with two registered flags for no item left and
one item left (doc/specification.rst, section "Walk limit"). A one-beat
message starts its walk at the edge that latches its bound, so the engine
takes the bound from the load port at that edge (finding Y20, found by the
bench and fixed before the build).

Each slice gains 16 input pins and 84 flops: 16 in ``slice_ports`` and, in
each walker, 16 for the latch, 16 for the count and the two flags in place of
release 1.2's 15-bit count and flag. The slice synthesizes to 19,708 (19,608 for release 1.2's patched sources)
cells. The paths of the register as the flow's final stage times S18 (SS for
setup, FF for hold, ps):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup slack
     - hold slack
   * - ``beat_max_items`` pins to ``load_max_items``
     - +211.7
     - +29.1
   * - down count ``walk_left_q``, worst bit
     - +238.0
     - n/a
   * - flag ``walk_limit_q``, worst walker
     - +329.5
     - n/a
   * - flag ``walk_near_q``, worst walker
     - +323.6
     - n/a

None of these is near the slice's worst path. The top's side, ``max_items``
to ``beat_max_items``, is one register to register path inside the top.

With ``MAX_ITEMS`` at its reset value, every top output equals release 1.2's
in every cycle on all twelve runs of the bench (``make lockstep``), apart from
the responses to 0x01C, which release 1.2 answered with ``SLVERR``.
``test=workload`` stays at 33.0 cycles a message.

Spare cells
-----------

Each group holds 13 cells in one row (two INVx1, BUFx2, two NAND2x1, OAI21x1,
two NOR2x1, AOI21x1, XOR2x2 and the scan flop SDFHx1, with a TIEHI and a
TIELO holding every input), 1.356 um2 in all, and is placed and fixed at the
taps stage on a tile of about 16 um (doc/specification.rst, section "Spare
cells"). ``make check-spares`` on the release build:

.. code-block:: text

   PASS spares verifier_slice: 60 complete groups of 13 cells, 81.4 um2, every one of 25513 cells within 16.4 um of a group (limit 20 um)
   PASS spares salado_mv: 54 complete groups of 13 cells, 73.2 um2, every one of 10322 cells within 15.4 um of a group (limit 20 um)

The check also held every spare to its place at the floorplan, every input
on its group's tie cell, no output loaded and no spare flop on a clock or scan
net. Its self test failed the check on the slice with group 0 removed and
with group 0's flop put on a functional clock and chain. The slice carries
780 spare cells and the top 702, 3,822 in the assembled block. With the spares
the slice is 53.1% used at the floorplan (``check-utilization``: 8,697 um2 of
a 140.40 x 116.64 um core), inside the locked die area at 16,936 um2. The
2.16 um of width that release 2.0 adds to the slice die holds the register's
logic and the spares (doc/specification.rst, section "Slice").

Clock before and after
----------------------

Release 2.0 builds both clock trees anew (doc/specification.rst, section
"Clock structure of release 2.0"). The figures are our own clock checks, late
arrivals with the 5% derate at SS, on the release builds of each release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - 1.1 (S16, R11)
     - 1.2 (S17, R11)
     - 2.0 (S18, R12)
   * - skew across the hierarchy, SS (goal 65, limit 100)
     - 88.5
     - 88.5
     - 43.8
   * - skew across the hierarchy, FF
     - n/a
     - n/a
     - 28.9
   * - ``clk`` to the latest sink (limit 600)
     - 493.1
     - 493.1
     - 480.6
   * - ``clk`` to the latest slice clock pin (limit 230)
     - 192.8
     - 192.8
     - 193.9
   * - slice clock pin to its latest sink (goal 280, limit 300)
     - 291.4
     - 293.5
     - 280.0
   * - slice spread, latest less earliest
     - 72.7
     - 74.8
     - 30.4

.. code-block:: text

   check-clock        PASS clock insertion: latest 480.6 ps at g_schema[1].u_port.type_bit$_DFF_P_/CLK, skew 43.8 ps over 16360 sinks at SS, latest block clock pin 193.9 ps, within 600 ps and 65 ps
   check-clock        PASS clock insertion: latest 295.7 ps at u_slice0/g_walker[0].u_walker.u_engine.open_type_q[3]$_DFFE_PP_/CLK, skew 28.9 ps over 16360 sinks at FF, latest block clock pin 119.7 ps, within 600 ps and 65 ps
   check-clock-slice  FAIL clock insertion: latest 280.0 ps at g_walker[1].u_walker.u_schema.rows[160]$_DFFE_PP_/CLK, skew 30.4 ps over 3719 sinks at SS; latest sink at 280.0 ps (limit 280 ps)

The slice's latest sink misses its goal by less than 0.05 ps, which the
check's one decimal rounds to 280.0; the specification's 300 ps holds. This
is a listed miss (row ``check-clock-slice``). The schema copies are no longer
far behind the registers: the latest sink is a copy port's register at
480.6 ps, 12.5 ps earlier than in release 1.1. Sign-off measured a clock
skew of 27.5 ps in the slice and 19.1 ps at the top, with latencies of 245.1
and 445.8 ps at SS.

Fourteen trials led there (runs C1 to C14). With release 1.2's scripts the
RTL with ``MAX_ITEMS`` and the spares came to 312.0 ps (C2). The new scripts
reached 264.4 ps on that netlist (C7), but 312.5 ps on the netlist with the
one-beat fix (C11), which differs by one multiplexer: there the builder's
tree ran from y 92 um down across the macro row to y 32 um and back to a leaf
at y 27 um, and on global routes the path read 340.6 ps. Hanging the latest
path's buffers from earlier tree nets, or moving them to the median of their
wires, brought it to 280.0 ps (C14, equal to S18). Without any clock routing
rule the slice came 47 ps later (C9 against C7), which chose the rule of
double spacing on every clock net and double width above the leaves. The
result still moves by tens of picoseconds with the placement, so a later
netlist change may miss the goal again.

Timing and margins
------------------

Sign-off figures come from the whole runs of the release build, flat timing
and budgets from ``check-flat``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - 1.1
     - 1.2
     - 2.0
   * - slice sign-off setup / hold
     - +15.5 / +13.6
     - +12.9 / +13.9
     - +20.5 / +12.8
   * - top sign-off setup / hold
     - +184.9 / +10.0
     - +184.8 / +10.0
     - +149.4 / +10.1
   * - flat setup / hold, both modes at SS and FF
     - +42.6 / +10.0
     - +31.1 / +10.0
     - +35.6 / +9.3
   * - worst slice port budget margin
     - +7.1
     - +6.6
     - +23.5
   * - least hold at a top port, flat
     - n/a
     - +10.5
     - +10.9 (``s_axil_wdata[11]``, FF)

The slice's setup and the port budgets are restored and better than in
release 1.1. Flat setup is 7.0 ps short of release 1.1's. Its worst path runs
inside walker 1 of ``u_slice2``, from ``u_engine.cursor_q[2]`` to
``u_engine.kind_q[2]``, launched at 456.0 ps and captured at 387.8 ps plus
38.9 ps of common path credit: the balancing evens out each branch's latest
sink and does not look at the data paths between branches, so this pair is
29 ps apart. Release 1.2's path from ``tag_entry_q[0]`` to ``row_q[7]`` is no
longer among the worst. The top's sign-off setup fell from +184.9 to
+149.4 ps. Its worst path is ``scan_in[26]`` into the slice view of
``u_slice2`` in the functional mode, an arc that follows the slice's new
clock tree; we did not trace it further. Flat hold is 0.7 ps under release
1.1's.

The slice places 26,293 cells and the assembled block 116,197 (3,822 of them
spare cells, so 112,375 of logic), against 26,394 and 116,100 in release 1.2.
SLVT is 1.1% of the slice and 1.6% of the block. Static IR drop is 0.32%
(VDD) and 0.40% (VSS) in the slice and 1.01% and 0.58% at the top, 1.33% and
0.99% across the levels (``check-ir``). Mutants are 86.7% and 85% at the
slice and 90% and 85% at the top, lines 100% and branches 99.6% and 99.7%.

Power
-----

On the workload at TT, sign-off measured 29.43 mW a slice (29.53 mW in
release 1.2) and 136.18 mW for the block (136.20 mW), 1.142 and 5.285 nJ a
message; our own estimate reads 29.41 and 136.15 mW against the goals of 32
and 150 mW. The spares draw leakage only, and the new flops of the register
sit behind the walkers' and load gates, so power is the same as release
1.2's within 0.1 mW a slice.

What failed or went unchecked
-----------------------------

The build ran in a clean checkout of ``3d21375`` with ``build/`` empty, at
eight threads and six sign-off jobs. ``make signoff`` took 1 h 44 min 25 s,
while other work shared the machine. Both levels ended ``SIGNOFF PASS``
(``runs/signoff-2.0.txt``), and every own check passed but one
(``runs/checks-S18-R12.txt``):

.. code-block:: text

   verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check-clock-slice    FAIL clock insertion: latest 280.0 ps at g_walker[1].u_walker.u_schema.rows[160]$_DFFE_PP_/CLK, skew 30.4 ps over 3719 sinks at SS; latest sink at 280.0 ps (limit 280 ps)

So ``make signoff`` ended "sign-off FAILED" on release 2.0's own goal for the
slice's latest sink, which is now a pending row. The first ``make handoff``
stopped at the budget document, because the committed ``doc/budgets.rst``
still held release 1.2's table. ``make budget-doc`` wrote the table of S18 and
R12 in the build's checkout, that file was committed, and ``make handoff``
then passed in 2 min 13 s, with the views read back and their arcs compared
with flat timing (``runs/handoff-R12-S18.txt``). The record check of sign-off
was not applicable in these runs, which wrote ``runs/signoff.csv``.
``make signoff-release`` ran once both sign-off runs of ``make signoff`` had
ended, beside its own checks, and took 1 h 12 min; both levels pass the
release bars:

.. code-block:: text

   verifier_slice       SIGNOFF PASS verifier_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   salado_mv            SIGNOFF PASS salado_mv: 31 passed; not applicable: frozen, antenna, rebuilt

Not run or not covered: the longest walk at ``MAX_ITEMS`` 65,535 (row
``longest-walk-65535``); a metal-only ECO with the spares, and sign-off's
frozen check with ``base_layers`` on one (the ECO scripts place new cells and
map nothing onto the spares yet); the room around tree cells after the
global-route stage, which no check measures; the top's sign-off setup path
from ``scan_in[26]``, which was not traced. The ECO's clock step limits a
leaf to 36 sinks, while the walkers' leaves now hold up to 64 flops.
