Metal-only ECO 2.2
==================

Release 2.2 mends two defects of release 2.1 in metal alone, at the top. The
slice is release 2.1's metal-only ECO, unchanged. ``BVALID`` and ``RVALID``
are low while ``s_axil_aresetn`` is low, as AMBA AXI4 section A3.1.2 "Reset"
asks of a slave, where release 2.1 left them high up to the second
``axi_clk`` edge that sampled the pin low (finding U3). ``MAX_ITEMS`` resets
to 0, so that after a reset a walk is bounded by ``MAX_DEPTH`` and
``MAX_TABLES`` alone, as the requirements define it, where release 2.1 reset
it to 16,384 and refused well-formed messages that walked more items (finding
Y18). ``REVISION`` reads 0x0000_0202. As in release 2.1, make rebuilds release
2.0's routed databases from the locked sources, holds their DEFs to
``runs/release-2.0.sha256`` and patches them: every cell keeps its master,
place and orientation, fill included, and the new logic is built from the
spare cell groups. The figures below come from the second release build, slice
run S22 and top run R16, unless a run of release 2.1 (S20, R14) is named. The
first build (S21, R15) gave the same layouts and the same figures, but for flat
timing, which it read with the wrong constraints (section "The first build").

The change in RTL and in gates
------------------------------

The RTL patch ``eco/rtl_2.2.patch`` applies after release 2.1's. It ANDs each
valid output with the reset pin, sets ``MAX_ITEMS_RESET`` to 0 and the minor
revision to 2. The pin reaches no register besides its synchronizer: the
synchronized reset still clears the response registers, so both valids rise
again only through the synchronizer, at the edges of release 2.1. The
equivalence run between release 2.0's synthesized top and the patched RTL's
(``make eco-changed-registers-top``) finds five registers and two output
ports:

* ``u_regs.s_axil_rdata[1]``, ``u_regs.s_axil_rdata[9]``, ``u_regs.read_error``
  and ``u_regs.write_error`` (the decode of 0x028, as in release 2.1 but on
  bits 1 and 9 for 0x0202);
* ``u_regs.max_items[14]``, the only bit that was set at reset;
* ``s_axil_bvalid`` and ``s_axil_rvalid``.

The changed-register list names output ports from this release on, and
``scripts/eco_registers.py`` holds the patch to the registers and ports of
that list. The top's patch script is ``flow/top/spare_patch_2.2.tcl``:

* the read and write decodes of 0x028 and their error and read data terms are
  built as in release 2.1, on bits 1 and 9 (32 spares);
* ``max_items[14]`` gets ``d = !(!d_old | reset)``, an INVx1 and a NOR2x1,
  where ``reset`` is the synchronized AXI reset, high while the register file
  resets. Synthesis merged the reset delay register's test-mode bypass into
  the one cell that reads that register's inverted output, and the script
  takes that cell's output;
* each valid port is cut from its driver, and a NAND2x1 of the old output and
  the pin, behind the pin's port buffer, then an INVx1 drive the port.

Release 2.1's top patch stays in the tree as
``flow/top/spare_patch_2.1.tcl``, outside the build; it ran as
``flow/top/spare_patch.tcl`` at release 2.1's build commit ``e11f3b9``.

The pin now reaches the two valid ports through one gate each. Its
functional constraints (``constraints/salado_mv.eco.func.sdc``) add a false
path from the pin to both ports: the pin's fall is asynchronous, the fabric is
in reset with it, and the one-period bound on the pin's wire to its
synchronizer does not apply. The RTL asserts both valids low at every ``clk``
edge while the pin is low and a picosecond after each fall, and the bench
checks the same at the ports of every run.

Spares used
-----------

Each gate takes the nearest free spare of its cell to the mean place of the
cells that drive its inputs and of the register or port driver it joins
(``spares_used.txt`` of the top's ECO folder). The slice uses release 2.1's 10
spares.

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
     - 16 NAND2x1, 13 NOR2x1, 7 INVx1, 2 AOI21x1 (38)
     - groups 34, 37, 40, 43, 44, 47, 48, 49, 51, 52 and 53; 1.2 to 44.7 um

The two NAND2s at the valid ports sit 32.6 and 38.1 um from the mean of the
port driver and the pin's buffer, because the groups near the north edge hold
no free NAND2 closer. ``make check-spares`` with the ECO's lists passes at both
levels: 770 spares are left in each slice and 664 at the top, and every
standard cell is still within 16.4 um (slice) and 15.4 um (top) of a group with
a free cell.

Routing and layers
------------------

As in release 2.1, the touched nets are routed again inside an incremental
global route and by the detailed router on the routed top, with no router
marker. At the top 90 nets have new connections and 90 changed wires, on M1 to
M7 with V1 to V6 (``reports/eco_wires.txt``); V7 to M9 are held, and the
sign-off command's frozen check agrees (``nets_rerouted`` 90). Release 2.1's
top changed the same layers with 77 nets. The slice is release 2.1's, with 60
nets rerouted on M1 to M5.

Timing
------

Sign-off timing on release 2.1 and on release 2.2, ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1
     - release 2.2
     - runs
   * - slice setup / hold
     - +20.9 / +12.8
     - +20.9 / +12.8
     - S20, S22
   * - top setup / hold
     - +183.6 / +9.5
     - +183.6 / +9.7
     - R14, R16
   * - flat setup / hold
     - +36.5 / +8.1
     - +36.5 / +8.1
     - S20 with R14, S22 with R16
   * - worst slice port budget
     - +7.4
     - +7.4
     - S20 with R14, S22 with R16
   * - slice latest sink, spread (SS)
     - 273.7, 24.1
     - 273.7, 24.1
     - S20, S22
   * - skew across the hierarchy, SS / FF
     - 26.4 / 40.3
     - 26.4 / 40.3
     - S20 with R14, S22 with R16
   * - ``clk`` to any sink, to the latest slice pin (SS)
     - 464.9, 195.5
     - 465.0, 195.5
     - S20 with R14, S22 with R16

The top's worst hold, ``u_regs.schema_lo[27]`` to ``u_commit.commit_data[27]``
at FF, gained 0.2 ps as the router moved neighbour wires in the register file.
The path from the reset pin to both valid ports is false in the ECO's
functional constraints. In the shift mode it was already timed through the
test-mode bypass and stays so. The flat figures come from ``check-flat`` in
``make signoff`` of the second build, which reads the constraints that each
level signs off with.

Power and IR drop
-----------------

Power on the workload at TT is 29.41 mW a slice and 136.03 mW for the block
(1.142 and 5.279 nJ a message), against 29.43 and 136.08 mW in release 2.1.
The workload run of release 2.2's bench writes ``MAX_ITEMS`` before its case
set, which was written under a bound of 16,384, and release 2.1's run made no
such write. How the difference splits between that write and the new gates
was not measured. Static IR drop is
0.32% (VDD) and 0.40% (VSS) in the slice and 1.00% and 0.58% at the top, and
across the levels our own check reads 1.33% (VDD) and 0.99% (VSS), as in
release 2.1.

The first build
---------------

Release 2.2 was first built from a clean checkout of build commit ``0157700`` with
``build/`` empty. ``make signoff`` rebuilt release 2.0's layouts of both
levels (their DEFs equal ``runs/release-2.0.sha256``), made the ECO at both
levels, ran both ECO configurations and every own check, and took 2 h 44 min
12 s. Its ECO DEFs equal those of the development build and of the second
build to the byte (``runs/release-2.2.sha256``); the slice's also equals
release 2.1's. Both
levels were signed off:

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 31 passed; not applicable: antenna, rebuilt, record

Every own check passed but one, so ``make signoff`` ended "sign-off FAILED"
(``runs/checks-S21-R15.txt``). ``check-flat`` read the top's constraints of
release 2.0, which the flat script takes by default, and not the ECO's, so the
path from the AXI reset pin to ``BVALID`` and ``RVALID`` was timed against the
pin's one-period bound and the output delay:

.. code-block:: text

   FAIL flat timing: setup WNS -279.3 ps (func SS), hold WNS 8.1 ps (func FF), func and shift at SS and FF; func_SS: setup WNS -279.3 ps, TNS -558.3 ps

Sign-off read the ECO's constraints and passed. After the build the check
takes the constraints of each mode from the level's sign-off (commit
``cb2e82c``), and rerun in a checkout of that commit on the build's own
databases it passed:

.. code-block:: text

   PASS flat timing: setup WNS 36.5 ps (func SS), hold WNS 8.1 ps (func FF), func and shift at SS and FF
   PASS port budgets: every port budget of 4 instances holds, worst margin 7.4 ps

``make handoff`` then failed after 40 s in its checks. The hand-off's
constraints, written by the timer from the ECO's, hold ``set_false_path -from
s_axil_aresetn -to`` both valid ports, and the read-back knew no ``-to``
option, so the functional constraints of the chip could not be written and the
sessions that need them failed with them. The arc comparison, which had not
run, would have failed on the combinational arcs from the pin that the views
now carry. Both were mended after the build (commits ``cb2e82c`` and
``1daa4e0``): the read-back writes the ``-to`` list, and the arc comparison
takes the ECO's constraints and leaves the two listed arcs uncompared, failing
on any other combinational arc and on a listed arc that a view lacks (both seen
on the build's views). ``make handoff`` in that checkout, on the build's
databases and with the build's budget table, passed in 2 min 1 s
(``runs/handoff-R15-S21.txt``). The whole
``make signoff`` and ``make handoff`` were then run again in a second build
(section "The second build").

``make signoff-release``, started beside the own checks once both sign-off runs
had ended, took 2 h 23 min 5 s, and both levels passed the release bars:

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 32 passed; not applicable: antenna, rebuilt

The second build
----------------

Release 2.2 was built again from a clean checkout of build commit ``fa13697``,
which holds both fixes and names the runs S22 and R16, with ``build/`` empty,
so that ``make signoff`` and ``make handoff`` ran whole on one build.
``make signoff`` rebuilt release 2.0's layouts of both levels (their DEFs equal
``runs/release-2.0.sha256``), made the ECO at both levels, ran both ECO
configurations and every own check, and took 2 h 46 min 27 s. Its ECO DEFs
equal the first build's to the byte (``runs/release-2.2.sha256``), and every
figure that the sign-off command recorded (``runs/signoff.csv``) is the first
build's. Both levels were signed off and every own check passed, so ``make
signoff`` ended "sign-off passed" (``runs/checks-S22-R16.txt``):

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 31 passed; not applicable: antenna, rebuilt, record
   check-flat           PASS flat timing: setup WNS 36.5 ps (func SS), hold WNS 8.1 ps (func FF), func and shift at SS and FF
   check-flat           PASS port budgets: every port budget of 4 instances holds, worst margin 7.4 ps

``make handoff``, after ``make budget-doc`` had written the build's budget
table (committed after the build), passed in 2 min 27 s
(``runs/handoff-R16-S22.txt``): the read-back read the false path back, and
the arc comparison compared every arc but the two listed combinational arcs
from the AXI reset pin, which it noted, and flagged no port. Its figures equal
those of the first build's hand-off, the port reference included (424.4 ps at
SS, 253.4 ps at FF).

``make signoff-release``, started beside the own checks once both sign-off runs
had ended, took 1 h 52 min 4 s, and both levels passed the release bars:

.. code-block:: text

   verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
   salado_mv.eco        SIGNOFF PASS salado_mv.eco: 32 passed; not applicable: antenna, rebuilt

What failed or went unchecked
-----------------------------

* In the first build ``make signoff`` ended "sign-off FAILED" on
  ``check-flat``, and ``make handoff`` failed in its read-back (section "The
  first build"); both were mended, and the second build passed both whole.
* Every signal layer of the top changed again, M1 to M7 (row
  ``eco-mask-count``).
* The compares with 0 that the slice's patch masks stay as logic without
  function (finding Z15, row ``eco-redundant-compare``).
* A reset that rises in test mode was not run; the bench's reset windows
  describe a synchronized release. Test mode alone does not show release 2.1's
  defect, since its gate is the raw pin there.
* The sign-off command's mutant check still counts top mutant 109 as a
  survivor; ``make formal-field-late`` proves that it changes no port of the
  walker.
* No fresh review was made of release 2.2's interface changes; they follow
  the AXI rule and the requirements' limits.
