Release 1.2 build
=================

Release 1.2 was built from a clean checkout of its build commit ``8f2eb78``
with an empty ``build/`` folder, by three calls and nothing between them. The
release commit that follows it changes only documents and records.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - call
     - time
     - result
   * - ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8 THREADS=8
       SIGNOFF_ECO_BESIDE=1 SIGNOFF_ECO_THREADS=4``
     - 1 h 59 min 34 s
     - release 1.1: ``SIGNOFF PASS`` at both levels and every own check passed; release 1.2: ``SIGNOFF PASS`` at the slice, ``SIGNOFF OPEN`` at the top, every own check passed
   * - ``make handoff``
     - 3 min 2 s
     - every view of release 1.2 written, read back and compared, every self test passed
   * - ``make signoff-release SIGNOFF_JOBS=8``
     - 51 min 13 s
     - ``SIGNOFF PASS`` at the slice with the release bars and the record within its bounds of ``runs/signoff.csv``; ``SIGNOFF FAIL`` at the top on the frozen check and its two goals, which the release bars do not let stay open

``make signoff`` first rebuilt release 1.1 from its frozen sources and signed
it off again:

::

  verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, record

It built release 1.2 beside release 1.1's sign-off (the slice ECO and the
top's re-timing at four threads, 540 s), and then ran the sign-off command
and our own checks on it:

::

  eco-build            PASS release 1.2 built in 540 s
  verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  salado_mv.eco        SIGNOFF OPEN salado_mv.eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record
  check-top-frozen     PASS top frozen: build/eco/salado_mv/final.def equals R11's routed DEF (sha256 726b16b5e34a93db59198cc9472cdd8d2afed6f2972ea15ef208d97b47ffcd3b), so no top cell, wire or pin changed

The top of release 1.2 ends ``SIGNOFF OPEN``: every check passed but the
frozen check, which the command refuses on a top that is R11's layout byte
for byte ("frozen.start is the final layout itself"), and the goals
``cells_added`` and ``cells_moved``, which then have no figure. These are
``tool:`` rows in ``signoff/pending``, and ``check-top-frozen`` stands in.
So ``make signoff`` ends "release 1.1: passed, release 1.2: FAILED", and
the release bars, which allow nothing open, fail the top too:

::

  verifier_slice.eco   SIGNOFF PASS verifier_slice.eco: 31 passed; not applicable: antenna, rebuilt, levels
  salado_mv.eco        SIGNOFF FAIL salado_mv.eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt

The build repeated the development runs: release 1.1's slice final DEF and
the top's routed DEF have the checksums of ``runs/release-1.1.sha256``
(``check-rebuild``), and the slice ECO's final DEF and the top's final DEF
have those of runs S17 and R11 in the development tree
(``runs/release-1.2.sha256``). The GDS files differ, since they carry the
time they were written.

A first release build from ``60d8a2e`` ended with the same verdicts except
at the top of release 1.2, where the gate-level check failed every run from
seed 2 and from all ones on the walker's assertion ``walk_stops_at_limit``,
which fired before the top's reset reached the slice. The assertions now wait
for four reset cycles, which changes no synthesized cell, and the same check
passed on that build's databases before this build started
(doc/verification.rst, section "Release 1.2: walk limit").

``--record`` rewrote ``runs/signoff.csv`` with the figures of the four runs,
so the checkout had that one change when ``make handoff`` ran, and every
view's origin line names ``8f2eb78`` "with uncommitted changes". The release
commit carries that file. The verdict lines of ``make signoff`` are in
``runs/checks-S17-R11.txt``, the sign-off check lines of release 1.2 in
``runs/signoff-eco.txt`` and the hand-off excerpts in
``runs/handoff-R11-S17.txt``.

CI ran on a clean copy of the build commit while ``make signoff`` ran (15 min
2 s at three streams of three threads, 11 passed, 0 failed).

The figures before and after the ECO are in the record "Walk bound ECO".
