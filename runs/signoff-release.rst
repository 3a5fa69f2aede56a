Release build
=============

The release build was made from a clean checkout of commit ``e0078d5`` with
an empty ``build/`` folder, by one call of ``make signoff
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8``. It synthesized both levels, took
the slice to GDS and views (run S13) and the top through its timing ECO on
sign-off parasitics (run R8), ran the sign-off command on the slice and then
the top, and ran our own checks. The whole call took 66 minutes on a machine
with little other work. Both levels have ``SIGNOFF PASS``, and every own check
passed.

::

  verifier_slice       SIGNOFF PASS verifier_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  salado_mv            SIGNOFF PASS salado_mv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in these runs because they wrote their figures to
``runs/signoff.csv`` (``--record``). The slice's rows came out equal to those of
run S11, figure by figure, because the clean build repeated S11 exactly (same
cells, slack and area at every stage). The top's stages repeated run R7 up to
the ECO, which here started from sign-off's parasitics of the final database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R5 on S11
     - R8 on S13
   * - top setup, sign-off (ps)
     - +131.2
     - +207.7
   * - top hold, sign-off (ps)
     - +9.6
     - +8.7
   * - top static drop, VDD and VSS (%)
     - 3.31, 4.28
     - 1.28, 0.73
   * - drop across the levels, VDD and VSS (%)
     - 4.29, 4.88
     - 2.05, 1.25
   * - flat setup and hold (ps)
     - +37.8, +8.5
     - +37.8, +0.9
   * - worst slice port budget margin (ps)
     - +0.2 (``u_slice3/rst_n``, SS)
     - +8.7 (``u_slice2``, FF)
   * - ``clk`` insertion, latest sink at SS (ps)
     - 453.0
     - 460.8
   * - core clock skew across the hierarchy at SS (ps)
     - 53.3
     - 49.1
   * - cells as routed, all levels
     - 118,541
     - 118,972
   * - top power at TT (mW)
     - 176.8
     - 176.8

The slice's own figures are those of S11: setup +10.8 ps, hold +2.9 ps, drop
0.76% and 0.51%, 27,232 cells and a die of 16,884.8 um2 inside its goal of
16,500 to 17,000 um2. The top's die of 87,730 um2 meets its goal of at most
88,500 um2. The verdict lines of our own checks are in
``runs/checks-S13-R8.txt`` and the hand-off excerpts in ``runs/handoff-R8.txt``.

Thin margins
------------

The flat hold of +0.9 ps (FF, both modes) is the top output ``scan_out[0]``
from the last flop of a top scan chain, against a minimum output delay of 0. It
was +8.1 ps on run R6 and the port is a scan port that mission mode never
uses, but the margin is thin, and nothing in the top flow guards it beyond the
flow's 10 ps hold margin at its own extraction. The slice's hold of +2.9 ps is
its ``scan_out[6]`` output budget (record "Top flow with the slice port
budgets, R6"), which flat timing at the top reads as 86 ps or more.

Release runs
------------

After the build, ``make handoff`` wrote the hand-off views in 56 s, and ``make
signoff-release`` ran each level again with the release bars. The checkout was
first brought to commit ``40eaddf``, whose changes against ``e0078d5`` touch no
RTL, bench, constraint, flow stage or sign-off file, only the records, the
hand-off's run names and the IR sum's reading of pending items. Both release runs passed, and their ``record``
check found every main figure within 2% of the rows that the build's runs
wrote.

::

  verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took 22 minutes and the top's 28, with eight cores
each and one run at a time.
