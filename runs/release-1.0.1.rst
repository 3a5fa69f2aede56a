Release 1.0.1 build
===================

Release 1.0.1 was built from a clean checkout of its release commit
``dbd36df`` with an empty ``build/`` folder, by three calls and nothing
between them:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - call
     - time
     - result
   * - ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8``
     - 36 min 53 s
     - ``SIGNOFF PASS`` at both levels, every own check passed
   * - ``make handoff``
     - 2 min 27 s
     - every view written, read back and compared, every self test passed
   * - ``make signoff-release SIGNOFF_JOBS=8``
     - 30 min 35 s
     - ``SIGNOFF PASS`` at both levels with the release bars, the record within 2% of ``runs/signoff.csv``

::

  verifier_slice       SIGNOFF PASS verifier_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  salado_mv            SIGNOFF PASS salado_mv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release call ran each level again with the release bars:

::

  verifier_slice       SIGNOFF PASS verifier_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  salado_mv            SIGNOFF PASS salado_mv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The build repeated the development runs to the byte: the top's routed DEF after
the ECO and the slice's final DEF have the same checksums as those of runs R9
and S13 in the development tree, and ``--record`` left ``runs/signoff.csv``
unchanged, so the checkout stayed clean and every view's origin line names
``dbd36df`` with no uncommitted changes. The verdict lines of ``make signoff``
are in ``runs/checks-S13-R9.txt`` and the hand-off excerpts in
``runs/handoff-R9.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R8 on S13)
     - release 1.0.1 (R9 on S13)
   * - top setup, sign-off (ps)
     - +207.7
     - +189.8
   * - top hold, sign-off (ps)
     - +8.7
     - +9.6
   * - flat setup and hold (ps)
     - +37.8, +0.9
     - +37.8, +9.9
   * - flat hold at the top's ports, worst (ps)
     - +0.9 (``scan_out[0]``, FF)
     - +12.2 (``msg_data[248]``, FF)
   * - worst slice port budget margin (ps)
     - +8.7 (``u_slice2``, FF)
     - +8.9 (``u_slice2``, FF)
   * - ``clk`` insertion, latest sink at SS (ps)
     - 460.8
     - 459.8
   * - core clock skew across the hierarchy at SS (ps)
     - 49.1
     - 47.9
   * - top static drop, VDD and VSS (%)
     - 1.28, 0.73
     - 1.28, 0.73
   * - cells as routed, all levels
     - 118,972
     - 119,269
   * - top power at TT (mW)
     - 176.8
     - 176.8

The top's setup fell by 18 ps because the ECO now pads hold against each
corner's own reference register, which adds buffers on the ingress bus. Every
figure of the slice is that of S13.

CI ran on another clean copy of the release commit while the build ran
(``.ci/run CI_THREADS=2``, 15 min 39 s, 10 passed, 0 failed).
