Top IR drop
===========

Run R7 rebuilt the top from its floorplan on a new power grid, on the slice of
run S11 and the top netlist with the U3 change. The grid was chosen with a
static-drop probe of our own before any layout run, judged again at global
route, and then taken through detailed routing and the timing ECO. Sign-off's
``ir`` check on R7's ECO database passes both rails with room to spare.

::

  PASS  drop/VDD: 1.28 % (at most 2), 8.96 mV at u_slice1 (278.244, 189)
  PASS  drop/VSS: 0.72743 % (at most 2), 5.09 mV at u_slice3 (278.244, 61.56)
  note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9

Cause
-----

Run R5 read 3.31% (VDD) and 4.28% (VSS) against the top's 2.0% share. The
analysis draws each slice's 38 mW from one row of its 26 M5 straps of each rail
through the instance centre, and those straps are only 0.12 um wide. With the
top's M6 every 8.64 um on each rail, the current ran up to 3.24 um along the
strap before it met the top grid. The top's own grid from M6 up took about 1%
(record "Top sign-off, whole run"). Widening the slice straps (trial S12) cost
11 ps of setup and left router markers, so this time we left the slice alone
and shortened the path at the top.

Probe
-----

We rebuilt only the power nets on R5's placed database with the grid stage's
own commands and other pitches, and ran OpenROAD's static analysis on it with
each slice at 38 mW, each schema copy at 2.5 mW and 24 mW spread over the top's
cells, fed from the M9 pins, with the same sheet and cut resistances as the
sign-off analysis. On R5's own grid the probe gave 3.31% and 4.27%, which is
sign-off's figure, so the probe was used to compare grids. The probe scripts
lived in a scratch folder and are not part of the flow. Each rail's pitch below
is the distance between straps of the same net.

.. list-table::
   :header-rows: 1

   * - M6 pitch (um)
     - M7 pitch, width (um)
     - M8 and M9 pitch (um)
     - VDD (%)
     - VSS (%)
   * - 8.64 (R5)
     - 10.8, 0.544
     - 21.6
     - 3.31
     - 4.27
   * - 4.32
     - 10.8, 0.544
     - 21.6
     - 2.53
     - 3.19
   * - 2.16
     - 10.8, 0.544
     - 21.6
     - 1.76
     - 2.35
   * - 2.16
     - 10.8, 1.088
     - 21.6
     - 1.57
     - 1.68
   * - 2.16
     - 5.4, 0.544
     - 21.6
     - 1.29
     - 1.53
   * - 2.16
     - 5.4, 0.544
     - 10.8
     - 1.28
     - 0.76
   * - 2.16
     - 10.8, 0.544
     - 10.8
     - 1.71
     - 1.10
   * - 4.32
     - 5.4, 0.544
     - 10.8
     - 1.89
     - 1.79

Because the analysis draws the slice current on one row, its figure depends on
where the M6 straps fall against that row. We therefore moved the M6 straps by
0.54, 1.08 and -1.08 um for the two finest grids. With M8 and M9 at 21.6 um,
VSS rose from 1.53% to as much as 1.91%. With M8 and M9 at 10.8 um, the worst
of the four positions was 1.28% on VDD and 1.12% on VSS, so we took that grid
and kept the committed offsets. M6 straps of 0.16 um in place of 0.288 um left
the M6 to M7 vias unplaced and the grid in pieces, so the width stays.

R7
--

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - router markers
     - VDD (%)
     - VSS (%)
   * - global route
     - +150.0
     - -17.1
     - 0
     - n/a
     - 1.29 (probe)
     - 0.83 (probe)
   * - after the ECO
     - +154.8
     - +10.0
     - n/a
     - 0
     - 1.28 (sign-off)
     - 0.73 (sign-off)

M6 now takes about a third of its tracks for power over the whole core, and M7
about a quarter. Global routing had no overflow and detailed routing no marker,
and setup did not suffer (R5 +137.9 ps, R7 +154.8 ps in the flow's own
figures). Sign-off's timing groups on R7 (``slack``, ``electrical``,
``clocks``, ``constrained``, ``crossings``) passed with setup +207.7 ps and
hold +8.1 ps.

Across the hierarchy
--------------------

The two levels' figures add, because the slice grid hangs from the top grid.
The slice's own analysis feeds it at its M5 pins and so leaves out the straps'
resistance, and the top's analysis draws the whole slice current on one row.
``make check-ir`` adds both levels' sign-off figures and an estimate of the
drop along each slice strap with its current spread evenly over its length,
fed at every crossing of the top's M6 of the same net. With 54.3 mA a slice
over 26 straps, 0.463 ohm a square on M5 and 2.16 um between crossings, that
estimate is 0.04 mV (R5's 8.64 um gave up to 1.5 mV). The sum is conservative,
since the top's figure already carries a lumped share of the same straps.

.. list-table::
   :header-rows: 1

   * - rail
     - slice (S11)
     - top (R7)
     - slice straps
     - sum
     - limit
   * - VDD
     - 0.76%
     - 1.28%
     - 0.006%
     - 2.05%
     - 3%
   * - VSS
     - 0.51%
     - 0.73%
     - 0.006%
     - 1.25%
     - 3%

On R5 the same check reads 4.29% and 4.88% and fails. Its self-test plants a
top report whose VSS drop takes the sum to 3.61%.

Not checked
-----------

The chip's own drop down to the block's M9 straps is not part of either
figure. Dynamic drop and electromigration were not analysed. The SRAM powers
are the specification's estimates, and the slices' 38 mW comes from the slice's
sign-off power run.
