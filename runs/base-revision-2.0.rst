Base revision 2.0
=================

Release 2.0 is a base revision. Release 1.2's walk limit is folded into the
sources and made programmable through the ``MAX_ITEMS`` register, spare cell
groups are placed at both levels for later metal-only changes, and the clock
trees of both levels are built anew. There is no ECO and no frozen table.
Release 2.0 was built twice from a clean checkout with ``build/`` empty. The
first build (build commit ``3d21375``, slice run S18, top run R12) signed off
but missed release 2.0's own goal for the slice's latest sink by under
0.05 ps. The second (build commit ``966528e``, runs S19 and R13) takes out, on
the extracted route, the clock pads that land past the latest unpadded sink,
and meets it (section "Second build"). This record gives the register's path
and timing, the spare groups as placed, the clock before and after, power,
and the margins against release 1.1. The figures come from the second build
unless the first or a trial (runs C1 to C15) is named.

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
setup, FF for hold, ps; S19 differs from S18 by one clock pad):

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
   PASS spares salado_mv: 54 complete groups of 13 cells, 73.2 um2, every one of 10264 cells within 15.4 um of a group (limit 20 um)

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
   :widths: 32 17 17 17 17

   * - figure (ps)
     - 1.1 (S16, R11)
     - 1.2 (S17, R11)
     - 2.0 first build (S18, R12)
     - 2.0 (S19, R13)
   * - skew across the hierarchy, SS (goal 65, limit 100)
     - 88.5
     - 88.5
     - 43.8
     - 26.4
   * - skew across the hierarchy, FF
     - n/a
     - n/a
     - 28.9
     - 40.3
   * - ``clk`` to the latest sink (limit 600)
     - 493.1
     - 493.1
     - 480.6
     - 464.8
   * - ``clk`` to the latest slice clock pin (limit 230)
     - 192.8
     - 192.8
     - 193.9
     - 195.4
   * - slice clock pin to its latest sink (goal 280, limit 300)
     - 291.4
     - 293.5
     - 280.0
     - 273.7
   * - slice spread, latest less earliest
     - 72.7
     - 74.8
     - 30.4
     - 24.1

.. code-block:: text

   check-clock        PASS clock insertion: latest 464.8 ps at u_slice0/g_walker[1].u_walker.u_engine.u_vtable.entries[75]$_DFFE_PP_/CLK, skew 26.4 ps over 16360 sinks at SS, latest block clock pin 195.4 ps, within 600 ps and 65 ps
   check-clock        PASS clock insertion: latest 296.6 ps at u_slice2/g_walker[0].u_walker.u_engine.open_type_q[3]$_DFFE_PP_/CLK, skew 40.3 ps over 16360 sinks at FF, latest block clock pin 120.7 ps, within 600 ps and 65 ps
   check-clock-slice  PASS clock insertion: latest 273.7 ps at g_walker[1].u_walker.u_engine.u_vtable.entries[75]$_DFFE_PP_/CLK, skew 24.1 ps over 3719 sinks at SS, within 280 ps and 65 ps

In R12 the top's own registers and copies had a mean arrival of 471.5 ps at
SS, 18 ps after the slices' mean of 453 ps, and a copy port's register was the
latest sink of both levels. In R13 the top's mean is 453.1 ps against the
slices' 452.7 to 455.0 ps, as the specification intends, so the skew across
the hierarchy fell to 26.4 ps. The top's tree scales differently from the
slices' between the corners, and at FF its mean of 269.7 ps now lies 13 to
15 ps before the slices' (282.6 to 285.0 ps), where R12's lay on them. That is
why the skew at FF grew to 40.3 ps, still inside the 65 ps goal, which is set
at SS. Sign-off measured a clock skew of 29.7 ps in the slice and 19.3 ps at
the top, with latencies of 245.0 and 428.6 ps at SS.

Fourteen trials led to the first build (runs C1 to C14). With release 1.2's
scripts the RTL with ``MAX_ITEMS`` and the spares came to 312.0 ps (C2). The
new scripts reached 264.4 ps on that netlist (C7), but 312.5 ps on the
netlist with the one-beat fix (C11), which differs by one multiplexer: there
the builder's tree ran from y 92 um down across the macro row to y 32 um and
back to a leaf at y 27 um, and on global routes the path read 340.6 ps.
Hanging the latest path's buffers from earlier tree nets, or moving them to
the median of their wires, brought it to 280.0 ps (C14, equal to S18).
Without any clock routing rule the slice came 47 ps later (C9 against C7),
which chose the rule of double spacing on every clock net and double width
above the leaves. The result still moves by tens of picoseconds with the
placement, so a later netlist change may miss the goal again.

Second build
------------

In S18 the latest sink, ``g_walker[1].u_walker.u_schema.rows[160]``, hung
behind eight pads of ``BUFx2`` in a chain, about 137 ps of cell delay in front
of a leaf that stands near walker 1's gate. The latest sink with no pad above
it, walker 0's stack macro, came at 269.0 ps. The pads are set on the global
routes of the repair stage, whose estimate times the long wires of the tree
slower than extraction does. From the repair stage to the final database the
arrival at walker 0's stack macro fell from 275.4 to 268.8 ps and at
``open_type_q[3]`` from 273.8 to 266.3 ps, while the padded ``rows[160]``
moved only from 281.9 to 280.0 ps, since a pad's delay barely depends on the
wires.

The route repair stage now reads the extracted route first and, working up
from the sinks, takes out each pad whose branch ends after the latest
unpadded sink, where the branch then ends nearer to it or its earliest sink
stays no earlier than the tree's earliest. The nets that drove those pads are
routed again and the route is extracted anew before the repair on the
extracted route (doc/specification.rst, section "Clock structure of release
2.0"). On S18's placement and tree (trial C15, whose databases up to the
detailed route were equal to S18's) one pad came out:

.. code-block:: text

   pad clk_pad_20 taken out, 20.7 ps
   clock pads: latest unpadded sink 269.0 ps, latest sink 279.9 ps, 1 pads taken out, 273.7 ps expected
   latest sink after the pads: 273.7 ps at g_walker[1].u_walker.u_engine.u_vtable.entries[75]$_DFFE_PP_/CLK

The next latest padded branch, behind ``clk_pad_21`` and ``clk_pad_22`` in
walker 1, ends 4.7 ps past the unpadded latest. Taking out one of its pads of
about 20 ps would have moved the branch's earliest sink before the tree's
earliest, so it stays. S19, built from the clean checkout of ``966528e``,
gave C15's final database to the byte. The slice's final stage read:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - slice, final stage, SS
     - S18
     - S19
   * - latest sink, with the 5% derate
     - 280.0 ps
     - 273.7 ps
   * - spread without derate
     - 27.8 ps
     - 21.6 ps
   * - mean without derate
     - 244.9 ps
     - 244.8 ps
   * - setup / hold, flow
     - +19.5 / +13.0 ps
     - +21.0 / +12.3 ps

The top was then built anew on S19's views as R13. Its tree came out
different from R12's (above), with effects on the margins that the next
section gives.

Timing and margins
------------------

Sign-off figures come from the whole runs of each build, flat timing and
budgets from ``check-flat``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure (ps)
     - 1.1
     - 1.2
     - 2.0 first build
     - 2.0
   * - slice sign-off setup / hold
     - +15.5 / +13.6
     - +12.9 / +13.9
     - +20.5 / +12.8
     - +21.1 / +12.8
   * - top sign-off setup / hold
     - +184.9 / +10.0
     - +184.8 / +10.0
     - +149.4 / +10.1
     - +183.6 / +9.5
   * - flat setup / hold, both modes at SS and FF
     - +42.6 / +10.0
     - +31.1 / +10.0
     - +35.6 / +9.3
     - +36.9 / +8.1
   * - worst slice port budget margin
     - +7.1
     - +6.6
     - +23.5
     - +7.4
   * - least hold at a top port, flat
     - n/a
     - +10.5
     - +10.9 (``s_axil_wdata[11]``, FF)
     - +8.1 (``msg_data[122]``, FF)

The slice's setup is restored and better than in release 1.1. Flat setup is
5.7 ps short of release 1.1's. Its worst path runs inside walker 1 of each
slice, from ``u_engine.cursor_q[2]`` to ``u_engine.kind_q[2]``, as in the
first build: the balancing evens out each branch's latest sink and does not
look at the data paths between branches, and in S18 this pair's clocks were
29 ps apart. Release 1.2's path from ``tag_entry_q[0]`` to ``row_q[7]`` is no
longer among the worst.

The top's sign-off setup is back at +183.6 ps, 1.3 ps under release 1.1's, on
``msg_length[10]`` into ``u_ingress.beat_fault[1]``. In the first build it
was +149.4 ps on ``scan_in[26]`` into the view of ``u_slice2``. That path and
release 1.2's worst (``scan_in[21]`` into ``u_slice2``, +184.9 ps in R11)
have the same form: a top scan input, whose delay counts from the top's
reference register, crosses the top in five buffers to a slice's scan input.
Against R11, R12's reference register arrived 12.1 ps later (476.5 ps, with
the top's tree 18 ps behind the slices' mean), the route took 26.7 ps longer
(295.3 against 268.6 ps) and the view's setup at the pin was 2.1 ps larger.
In R13 the reference register arrives at 457.7 ps and the scan path from
``scan_in[22]`` holds +186.1 ps.

The worst slice port budget margin is +7.4 ps, 0.3 ps above release 1.1's
and 16.1 ps below the first build's. Every one of the worst is a hold margin
at FF on ``sch_rsp_data`` into ``u_slice2`` (``sch_rsp_data[21]``, and
``u_slice3`` at +9.2 ps). Those inputs are launched by the schema copies at
the top, and at FF R13's top tree lies 13 to 15 ps before the slices' mean
where R12's lay on it (section "Clock before and after"), so the copies launch
that much earlier against the slice's capture. At SS the same move gives the
inputs more room: the budget margins there rose from +27.7 to +34.6 ps to
+42.8 to +49.7 ps. Flat hold at the top's ports fell from +10.9 to +8.1 ps,
on ``msg_data[122]`` into ``u_ingress.beat_data[122]`` at FF, a path inside
the top; we did not trace what moved it.

The slice places 26,293 cells and the assembled block 116,139 (3,822 of them
spare cells, so 112,317 of logic), against 26,394 and 116,100 in release 1.2.
SLVT is 1.1% of the slice and 1.5% of the block. Static IR drop is 0.32%
(VDD) and 0.40% (VSS) in the slice and 1.01% and 0.58% at the top, 1.33% and
0.99% across the levels (``check-ir``). Mutants are 86.7% and 85% at the
slice and 90% and 85% at the top, lines 100% and branches 99.6% and 99.7%.

Power
-----

On the workload at TT, sign-off measured 29.43 mW a slice (29.53 mW in
release 1.2) and 136.08 mW for the block (136.20 mW), 1.142 and 5.281 nJ a
message; our own estimate reads 29.41 and 136.05 mW against the goals of 32
and 150 mW. The spares draw leakage only, and the new flops of the register
sit behind the walkers' and load gates, so power is the same as release
1.2's within 0.1 mW a slice. The first build read 29.43 and 136.18 mW.

What failed or went unchecked
-----------------------------

The second build ran in a clean checkout of ``966528e`` with ``build/`` empty,
at eight threads and six sign-off jobs. ``make signoff`` took 1 h 40 min 32 s
and ended "sign-off passed": both levels ``SIGNOFF PASS``
(``runs/signoff-2.0.txt``) and every own check passed
(``runs/checks-S19-R13.txt``):

.. code-block:: text

   verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check-clock-slice    PASS clock insertion: latest 273.7 ps at g_walker[1].u_walker.u_engine.u_vtable.entries[75]$_DFFE_PP_/CLK, skew 24.1 ps over 3719 sinks at SS, within 280 ps and 65 ps

``make budget-doc`` then wrote the budget table of S19 and R13 into the
build's checkout, that file was committed, and ``make handoff`` passed in
2 min 42 s, with the views read back and their arcs compared with flat timing
(``runs/handoff-R13-S19.txt``). The record check of sign-off was not
applicable in these runs, which wrote ``runs/signoff.csv``.
``make signoff-release`` ran once both sign-off runs of ``make signoff`` had
ended, beside its own checks, and took 1 h 14 min 4 s; both levels pass the release bars:

.. code-block:: text

   verifier_slice       SIGNOFF PASS verifier_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   salado_mv            SIGNOFF PASS salado_mv: 31 passed; not applicable: frozen, antenna, rebuilt

The first build (``3d21375``) took 1 h 44 min 25 s for ``make signoff``,
which ended "sign-off FAILED" on ``check-clock-slice`` alone (280.0 ps,
``runs/checks-S18-R12.txt``), and its release bars passed at both levels. Its
release commit ``86e18e1`` is superseded by the second build's.

Not run or not covered: the longest walk at ``MAX_ITEMS`` 65,535 (row
``longest-walk-65535``); a metal-only ECO with the spares, and sign-off's
frozen check with ``base_layers`` on one (the ECO scripts place new cells and
map nothing onto the spares yet); the room around tree cells after the
global-route stage, which no check measures; the top's flat hold at
``msg_data[122]`` (+8.1 ps against +10.9 ps in the first build), which was
not traced. The ECO's clock step limits a leaf to 36 sinks, while the
walkers' leaves now hold up to 64 flops. The pad trim takes pads out only and
never swaps one for a faster pad, so the branch behind ``clk_pad_21`` and
``clk_pad_22`` still ends 4.7 ps past the latest unpadded sink.
