Release 1.1 build
=================

Release 1.1 was built from a clean checkout of its build commit ``4752817``
with an empty ``build/`` folder, by three calls and nothing between them. The
release commit that follows it changes only documents and records.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - call
     - time
     - result
   * - ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8 THREADS=8``
     - 57 min 55 s
     - ``SIGNOFF PASS`` at both levels, every own check passed
   * - ``make handoff``
     - 2 min 38 s
     - every view written, read back and compared, every self test passed
   * - ``make signoff-release SIGNOFF_JOBS=8``
     - 36 min 42 s
     - ``SIGNOFF PASS`` at both levels with the release bars, the record within 2% of ``runs/signoff.csv``

::

  verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release call ran each level again with the release bars:

::

  verifier_slice       SIGNOFF PASS verifier_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  salado_mv            SIGNOFF PASS salado_mv: 31 passed; not applicable: frozen, antenna, rebuilt

The build repeated the development runs: the slice's final DEF and the top's
routed DEF after the ECO have the same checksums as those of runs S16 and R11
in the development tree. The GDS files differ, since they carry the time they
were written. ``--record`` rewrote ``runs/signoff.csv`` with the figures of
release 1.1, so the checkout had that one change when ``make handoff`` ran,
and every view's origin line names ``4752817`` "with uncommitted changes". The
release commit carries that file. The verdict lines of ``make signoff`` are in
``runs/checks-S16-R11.txt`` and the hand-off excerpts in
``runs/handoff-R11.txt``. The whole ``make signoff`` took 58 minutes against
37 for release 1.0.1, because the three planted gate faults and the port
comparison with release 1.0.1 each build and run the testbench again, and four
of our power estimates ran beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (R9 on S13)
     - release 1.1 (R11 on S16)
   * - block power at TT, workload (mW)
     - 176.8
     - 135.8
   * - slice power at TT, workload (mW)
     - 38.0
     - 29.4
   * - slice setup and hold, sign-off (ps)
     - +10.8, +2.9
     - +15.5, +13.6
   * - top setup and hold, sign-off (ps)
     - +189.8, +9.6
     - +184.9, +10.0
   * - flat setup and hold (ps)
     - +37.8, +9.9
     - +42.6, +10.0
   * - flat hold at the top's ports, worst (ps)
     - +12.2 (``msg_data[248]``, FF)
     - +10.5 (``s_axil_wdata[12]``, FF)
   * - worst slice port budget margin (ps)
     - +8.9 (``u_slice2``, FF)
     - +7.1 (``u_slice3``, FF)
   * - ``clk`` insertion, latest sink at SS (ps)
     - 459.8
     - 493.1
   * - core clock skew across the hierarchy at SS (ps)
     - 47.9
     - 88.5
   * - IR drop across the levels, VDD and VSS (%)
     - 2.05, 1.25
     - 1.32, 0.77
   * - cells as routed, all levels
     - 119,269
     - 113,648
   * - slice die, top die (um2)
     - 16,885, 87,730
     - 16,680, 86,864

CI ran on a clean copy of the build commit while the release call ran (11 min
35 s at the default three streams, 10 passed, 0 failed).
