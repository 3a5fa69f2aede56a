Power recovery
==============

Release 1.0.1 signed off at 38.0 mW a slice (run S13) and 176.8 mW for the
block (run R9), at TT on the activity of the whole ``test=workload`` run
(7,367 cycles at 1.176 ns). Release 1.1 brings the block to 135.8 mW and the
slice to 29.4 mW on the same run, window and corner, with the specification's
fixed SRAM figures unchanged. This record gives the analysis, the changes, the
layouts on the way and the figures before and after. Every power figure rests
on the typical-only fakeram views, so all of them are estimates.

Where the power went
--------------------

``make power-groups`` (scripts/power_groups.py) sums each sign-off run's
instance power by cause and adds the fixed SRAM figures, which reproduces
sign-off's ``power_mw`` to 0.01 mW at both levels. At the top each slice counts
at its own run's figure.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cause (mW)
     - slice S13
     - slice S16
     - top's own R9
     - top's own R11
   * - fixed SRAM figures of the specification
     - 18.000
     - 18.000
     - 10.000
     - 10.000
   * - SRAM views (mostly the clock pin)
     - 11.613
     - 4.997
     - 9.741
     - 2.983
   * - flip-flops
     - 3.376
     - 2.987
     - 1.745
     - 1.755
   * - clock gates
     - 0.004
     - 0.029
     - 0.002
     - 0.018
   * - clock tree buffers
     - 2.208
     - 1.914
     - 0.961
     - 0.955
   * - hold buffers
     - 0.869
     - 0.389
     - 0.045
     - 0.056
   * - other buffers and inverters
     - 1.368
     - 0.678
     - 2.247
     - 2.278
   * - other logic
     - 0.565
     - 0.445
     - 0.040
     - 0.040
   * - four slices
     -
     -
     - 152.011
     - 117.753
   * - total
     - 38.003
     - 29.438
     - 176.792
     - 135.837

The fakeram views charge 1.345 pJ on every edge of the clock pin, enabled or
not, so a macro clocked in every cycle draws 2.29 mW at 850 MHz. In S13 the
slice's six macros were clocked with their walker, whose gate ran in 77.3% and
77.7% of the cycles, and the top's four copies in every cycle. The workload's
activity (the duty of each macro's pins in sign-off's activity file) gave the
access rates below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - macro (S13, R9)
     - enabled
     - written
     - read
     - clocked
     - saving if clocked only when enabled
   * - ``fakeram_256x128``, 4 a slice
     - 42.6%
     - 10.9%
     - 31.8%
     - 77.5%
     - 3.19 mW a slice
   * - ``fakeram_32x46``, 2 a slice
     - 4.1%
     - 2.4%
     - 1.7%
     - 77.5%
     - 3.36 mW a slice
   * - ``fakeram_256x64``, 4 at the top
     - 26.7%
     - 0.2%
     - 26.5%
     - 100%
     - 6.71 mW

The slice's 317 load registers took every beat of the broadcast bus, which
carried a beat in 87% of the cycles, although only a quarter of those were
for the slice's own walkers. Their toggles also reached the write-data pins of
all four buffer macros and the hold buffers in front of them.

The changes
-----------

Each macro got its own clock gate, enabled by its chip enable, which is a
register or a short function of registers (commit 25b7db3). The slice's load
registers got a gate that opens only for a beat that one of its walkers takes.
A check beside each gate of a macro, a walker or the load registers fails a
run when the gated clock rises in a cycle that needs no edge or misses one
that does (commit e6c2f65). Three planted faults that only waste power (the
work stack's and a schema copy's gate tied open, the load gate opened on every
beat) each fail the bench on that check in every sign-off run. Every bench run
still takes 33.0 cycles a message, and ``make lockstep`` finds every output of
the top equal to release 1.0.1's in every cycle of all 11 runs.

Layouts on the way
------------------

Run S14 is the first slice layout with the gates, from commit 7a9dead, and
the flow passes that followed on the same netlist. Its clock tree first put
the macros 115 ps after the flops, because the wrapper's ``ICGx1`` drove the
macro's 25 fF clock pin with a 309 ps slew. An ``ICGx5`` fed from a leaf
buffer's input was still 27 ps late, and fed one level higher it put the
macros among the flops. Sign-off timing then read a scan input 3.8 ps short of
setup where the flow read +5.5 ps. The flow's sessions of several corners took
a reference register 8.5 ps earlier at SS than sign-off's session of one
corner. The slice stages now read each mode once a corner with that corner's
register named, as the top's stages already did. A later pass left the port
registers 21 ps (SS) and 45 ps (FF) before the mean, because one walker's tree
came out 40 ps longer than the other's, and the scan outputs, whose window
between setup at SS and hold at FF was a few ps wide, missed hold by 10 ps in
the flow's own timing.
The port registers now hang behind a root of their own, and the scan outputs
hold 10 ps past the mean edge instead of 40 ps, because they leave at top
ports, which count from the top's registers, and no top register takes them.

Run S15 carried all of that and passed every sign-off check but the record,
which was not written for it, at 29.6 mW (setup +11.9 ps, hold +17.9 ps). Its synthesized cells, 400 fewer than release 1.0.1's, filled
only 52.4% of the old core at the floorplan. Run S16 has a core 1.728 um
narrower (53.0%), and its repair before routing pads hold 12 ps past zero
instead of 20 ps, because on the narrower core four hold buffers on
``scan_out[7]`` cost it 7.5 ps of setup with 15 ps of hold to spare.

Run R10, the top on S16, passed every sign-off check but the record and the
level check, which wants the slice's record, at 135.8 mW with setup +213.0 ps
and hold +9.5 ps, but our flat check found 228 slice input budgets short of hold by up
to 4.8 ps at FF. The top balanced its registers to the middle of the slice
view's earliest and latest clock paths, 16 ps below the slices' mean now that
their port registers sit early. The top now takes the mean from the slice's
own report of every sink, and run R11 comes 1.8 ps before the slices' mean.

Our estimate at the clock tree
------------------------------

``make power-estimate-slice`` and ``power-estimate-top`` run the workload on
a stage's netlist and read its activity into a layout session at TT. On the
final databases of S13 and R9 they agree with sign-off within 0.05%. At the
clock tree stage they read about 0.9 mW low on the slice, which has no hold
buffers yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - database (commit 7c2cef0)
     - our estimate
     - sign-off
     - difference
   * - slice S16 after the clock tree (``7_cts``)
     - 29.03 mW
     - 29.44 mW (final)
     - -1.4%
   * - slice S16 final, with its SPEF
     - 29.43 mW
     - 29.44 mW
     - -0.03%
   * - top after the clock tree, slices at their own ``7_cts`` estimate
     - 133.80 mW
     - 135.84 mW (R11)
     - -1.5%
   * - top after the ECO, slices at their final estimate
     - 135.84 mW
     - 135.84 mW (R11)
     - +0.00%

The estimate was written while the first layouts of this release were built,
so runs S14 to S16 were judged at the clock tree by their clock reports and
timing, not by power, and the figures above were taken on the clock-tree
databases of S16 and R11 after those runs had been routed. They show what the
judgement gives: after the clock tree it came within 1.5% of the routed
sign-off figure. A slice estimate takes about 2.5 minutes, most of it the
workload on the netlist, and a top estimate about 20 seconds.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 (S13, R9)
     - release 1.1 (S16, R11)
   * - slice power, workload at TT
     - 38.0 mW
     - 29.4 mW (-22.5%)
   * - block power, workload at TT
     - 176.8 mW
     - 135.8 mW (-23.2%)
   * - energy per message (33.0 cycles)
     - 1.475 nJ a slice, 6.861 nJ the block
     - 1.142 nJ a slice, 5.272 nJ the block
   * - workload energy (8,663.6 ns)
     - 329.2 nJ a slice, 1,531.7 nJ the block
     - 255.0 nJ a slice, 1,176.8 nJ the block
   * - slice sign-off setup and hold
     - +10.8 ps, +2.9 ps
     - +15.5 ps, +13.6 ps
   * - top sign-off setup and hold
     - +189.8 ps, +9.6 ps
     - +184.9 ps, +10.0 ps
   * - slice cells as placed and routed
     - 27,232
     - 25,781
   * - worst slice port budget margin
     - +8.9 ps
     - +7.1 ps

Margins that shrank
-------------------

- The worst slice port budget margin fell from +8.9 to +7.1 ps
  (``sch_rsp_data[2]`` of ``u_slice3``, hold at FF). Both levels' trees were
  built anew: the slice's port registers now sit about 16 ps before its mean
  at SS, and the top's registers 22 ps later than in R9. We did not trace the
  difference to either.
- The least hold at a top port in flat timing fell from +12.2 to +10.5 ps
  (``s_axil_wdata[12]`` at FF). The top's trees were rebuilt to the slices'
  true mean, about 22 ps later at SS than in R9, which moved the reference of
  every top port.
- The latest sink, a schema copy's clock pin in both releases, moved from
  459.8 to 493.1 ps at SS. The top's registers moved 22 ps later, and each
  copy's gate stands where its buffer stood, at the leaf level, and an
  ``ICGx5`` is slower than that buffer. The top's sign-off setup fell from
  +189.8 to +184.9 ps.
- Clock skew across the hierarchy rose from 47.9 to 88.5 ps at SS, within
  its 100 ps, because the slice's own spread rose from 41.5 to 66.1 ps (the
  port registers sit on a short branch of their own, and the two walkers'
  gated trees differ) and the copies are the latest sinks.

What was not checked
--------------------

The estimate's simulation and sign-off's both leave out glitches. The power
figures cover the workload window of release 1.0.1, which includes the schema
load and the drain at the end; steady traffic alone would read up to about
1.5 mW a slice higher. The checks beside the gates are assertions, which the
mutant runs leave out, so the two surviving mutants that keep a walker's
clock running (slice mutants 6 and 10) still survive there, although the
checks catch both when they are planted by hand.
