Metal-only ECO 2.1
==================

Release 2.1 changes release 2.0 in metal alone. ``MAX_ITEMS`` at 0 turns the
walk limit off, and ``REVISION`` at 0x028 reads 0x0000_0201 ("Salado-MV
interface", section "Registers"). Release 2.0's base layers are held fixed at
both levels: make rebuilds release 2.0's routed databases from the locked
sources, holds their DEFs to ``runs/release-2.0.sha256`` (``make
check-eco-base``), and only then patches them. Every cell keeps its master,
place and orientation, fill included, and the new logic is built from the
spare cell groups of the floorplan. The figures below come from the release
build, slice run S20 and top run R14, unless a run of release 2.0 (S19, R13)
is named.

The change in RTL and in gates
------------------------------

The RTL patch (``eco/rtl_2.1.patch``) changes one line of the walker engine,
where the flag ``walk_limit_q`` loaded ``item_limit == 0`` at a walk's start
and now loads 0, and adds ``REVISION`` to the register file's read and write
decodes. An equivalence run between release 2.0's synthesized netlists and
the patched RTL's finds the registers whose next state changed
(``make eco-changed-registers``, ``make eco-changed-registers-top``):

* slice: ``walk_limit_q`` of each walker engine, 2 registers;
* top: ``u_regs.s_axil_rdata[0]``, ``u_regs.s_axil_rdata[9]``,
  ``u_regs.read_error`` and ``u_regs.write_error``, 4 registers.

The patch scripts (``flow/slice/spare_patch.tcl``, ``flow/top/spare_patch.tcl``)
keep each register's old next state and correct it. The register's data pin
is cut off its net, and spares compute the new next state from that net and
from register outputs found by name:

* slice: ``d = d_old & !start``, where
  ``start = beat_valid & beat_walker[w] & load_last & !load_fault``. A NAND2
  and a NOR2 shared by both walkers give the last beat without a fault, and
  each walker has a NOR2 for its beat, a BUFx2, an INVx1 for ``d_old`` and an
  AOI21 at its flag.
* top: a 12-bit compare of the read address with 0x028 and the pending read
  (13 terms, 12 spares), the same for writes, then an INVx1 and a NOR2 at each
  error flag, and an AOI21 and an INVx1 at each of the two read data bits.
  Where a read of 0x028 is pending, release 2.0's read error would have been
  the synchronized reset itself, so its old next state stands in for the
  reset in the read data terms.

The flow then checks that the registers the script rewired are exactly those
of the equivalence run (``scripts/eco_registers.py``). The changed registers'
old cones stay in place and keep their loads, so no cell is freed (finding
Z15).

The buffer in the slice is a timing fix. Without it the new path from the
port register ``beat_walker_q[0]`` to the flag had +7.3 ps of hold at FF
through two gates, because the walker's gated clock reaches the flag about
33 ps after the port registers' clock. With the buffer the worst hold of the
slice is back at release 2.0's figure.

Spares used
-----------

Each gate takes the nearest free spare of its cell to the mean place of the
cells that drive its inputs and, where given, of the register it feeds. The
distance is from that mean to the spare (``spares_used.txt`` of each level's
ECO folder).

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - level
     - spares by cell
     - groups and distance
   * - slice
     - 3 NOR2x1, 2 AOI21x1, 2 INVx1, 2 BUFx2, 1 NAND2x1 (10)
     - groups 48, 49, 58 and 59; 2.7 to 13.2 um
   * - top
     - 14 NAND2x1, 12 NOR2x1, 4 INVx1, 2 AOI21x1 (32)
     - groups 40, 43, 44, 47, 48, 49, 51, 52 and 53; 1.2 to 44.7 um

The decode trees take two NAND2 and two NOR2 a group, so the last terms of
the write decode reach groups up to 44.7 um away. ``make check-spares`` with
the ECO's lists passes at both levels: 770 spares are left in each slice and
670 at the top, and every standard cell is still within 16.4 um (slice) and
15.4 um (top) of a group with a free cell.

Routing and layers
------------------

The patch scripts run inside an incremental global route. The wires of every
net whose connections changed are taken out, and those nets are routed again
by the global and detailed router on the routed database, with no router
marker and no antenna fault. The router also moves some neighbours. From the
DEFs (``reports/eco_wires.txt`` of each ECO folder, written by
``scripts/eco_wires.py``):

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - level
     - nets with new connections
     - nets with changed wires
     - layers changed
   * - slice
     - 23
     - 60
     - M1, V1 to V4, M2 to M5
   * - top
     - 77
     - 77
     - M1, V1 to V6, M2 to M7

The sign-off command's frozen check agrees: ``nets_rerouted`` is 60 in the
slice and 77 at the top. The layers that a revision of this change pays for
are therefore every signal layer of each level, M1 to M5 in the slice and M1
to M7 at the top. The frozen table holds V5 to M9 in the slice and V7 to M9 at
the top. In the slice one clock net of walker 1's gated tree
(``clknet_6_1_0__04319_``) is among the neighbours moved, which leaves the
tree's cells, places and sinks as they were. Fewer masks would take holding
the other nets' wires while the changed nets are routed, which was not tried
(row ``eco-mask-count``).

Timing
------

Sign-off timing of both levels on release 2.0 and on the ECO, ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 2.1
     - runs
   * - slice setup / hold
     - +21.1 / +12.8
     - +20.9 / +12.8
     - S19, S20
   * - top setup / hold
     - +183.6 / +9.5
     - +183.6 / +9.5
     - R13, R14
   * - flat setup / hold
     - +36.9 / +8.1
     - +36.5 / +8.1
     - S19 with R13, S20 with R14
   * - worst slice port budget
     - +7.4
     - +7.4
     - S19 with R13, S20 with R14
   * - slice latest sink, spread (SS)
     - 273.7, 24.1
     - 273.7, 24.1
     - S19, S20
   * - skew across the hierarchy, SS / FF
     - 26.4 / 40.3
     - 26.4 / 40.3
     - S19 with R13, S20 with R14

The slice's sign-off setup lost 0.2 ps and flat setup 0.4 ps, on the same
path as release 2.0 (``cursor_q[2]`` to ``kind_q[2]`` in walker 1). Its data
arrives 0.6 ps later and its clock 0.1 to 0.2 ps later: the router moved
neighbour wires in walker 1, among them the gated clock net named above. The
new logic has its own margins: at the top the revision paths have at least
744.6 ps of setup at SS and 50.1 ps of hold at FF, and in the slice the flag
paths have over 300 ps of setup.

The worst slice port budget stays +7.4 ps, a hold margin at FF on
``sch_rsp_data`` into ``u_slice2``. It follows where the top's tree lands
against the slices' between the corners, which a metal-only change cannot
move.

Flat hold at the top's ports stays +8.1 ps, on ``msg_data[122]`` into
``u_ingress.beat_data[122]`` at FF (``func_FF.hold.rpt`` of the flat check).
The port's input delay counts from the FF reference register
``u_merge.arrived_entry[1][33]``, whose clock arrives 237.1 ps after the
``clk`` pin. The data takes 58.8 ps through the input buffer (15.8 ps) and one
spine buffer (42.0 ps), while the ingress flop's clock arrives at 275.1 ps,
38.0 ps after the reference, and 8.0 ps of uncertainty and 4.8 ps of hold time
come on top. The margin is therefore set by the top's tree placing the ingress
flops 38 ps after the register that the port budgets count from, against a
short two-buffer input path. The metal-only change touches neither. Release
2.0's first build gave +10.9 ps on this port, and its databases are not kept,
so how the 2.8 ps between the two builds splits between the tree and the
buffers is not known.

Power and IR drop
-----------------

Power on the workload at TT is 29.43 mW a slice and 136.08 mW for the block
(1.142 and 5.281 nJ a message), the same as release 2.0 to the second decimal:
42 spare gates on nets that switch with a message's last beat and with
register accesses add less than 0.01 mW. Static IR drop is 0.32% (VDD) and
0.40% (VSS) in the slice and 1.01% and 0.58% at the top, as in release 2.0
(sign-off runs S20 and R14). Across the levels our own check reads 1.33% (VDD) and 0.99% (VSS).

The build
---------

Release 2.1 was built from a clean checkout of build commit ``e11f3b9`` with
``build/`` empty. ``make signoff`` rebuilt release 2.0's layouts of both
levels (their DEFs equal ``runs/release-2.0.sha256``), made the ECO at both
levels in about two minutes, ran both ECO configurations and every own check,
and took 2 h 37 min. Both levels were signed off:

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 31 passed; not applicable: antenna, rebuilt, record

Every own check passed except one self test, so ``make signoff`` ended
"sign-off FAILED" (``runs/checks-S20-R14.txt``). The spare check's self test
``spares-group`` plants a missing group into the layout that the check reads,
and on the ECO's layout it did not give the check the ECO's list of used
spares: the check failed on the 10 used spares first, and the self test did
not find its expected line among the faults that it printed. The spare check
itself passed with the lists at both levels. The self test now passes the
level's list to every plant, and all six spare self tests then passed on the
ECO databases of a development build whose DEFs equal the release build's to
the byte (``runs/release-2.1.sha256``). The whole sign-off was not run again.
``make handoff`` passed in 2 min 45 s (``runs/handoff-R14-S20.txt``), and
``make signoff-release``, started beside the own checks once both sign-off
runs had ended, took 1 h 46 min 53 s with both levels past the release bars:

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 32 passed; not applicable: antenna, rebuilt

What failed or went unchecked
-----------------------------

* ``make signoff`` ended "sign-off FAILED" on the self test ``spares-group``
  (section "The build"), fixed after the build.

* The first patch of the slice, without the buffer, had +7.3 ps of hold at
  FF on the new path (see above). It was not kept.
* Every signal layer changed at both levels (row ``eco-mask-count``).
* The compares with 0 that the slice's patch masks stay as logic without
  function (finding Z15, row ``eco-redundant-compare``).
* The review of the interface change left findings open, listed in
  ``signoff/pending`` (Z1, Z2, Z4 and Z7, Z6, Z13, Z14).
* ``check-reset-x`` runs the four-state reset bench on ``rtl/``, which is
  release 2.0's RTL. On release 2.1 the four-state reset check is
  ``check-reset-x-netlist``, on both ECO netlists, and the patched RTL's
  four-state runs are ``make eco-sim4-RUN``, which joined after the build.
* The sign-off command's mutant check still counts top mutant 109 as a
  survivor. ``make formal-field-late``, which joined after the build, proves
  by induction on the walker of both releases that the mutant changes no port
  of the walker.
* A few refinements of the bench patch joined after the build: a write of all
  ones to 0x028 among the unmapped-address checks is judged as a write to
  ``REVISION``, and the count of ``REVISION`` accesses with verdicts
  outstanding is reported rather than checked. The whole sign-off was not run
  again on them; CI runs them.
