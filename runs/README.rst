Run records
===========

Every layout run of either level has a row here. Slack is the flow's own
figure at SS with 5% OCV and the clock uncertainty in, from the stage's
database (placement parasitics before routing, extracted ones after it). Hold
is the worst hold slack of the stage at its own corner set. Each stage also
appends a line to ``runs.txt`` in its build folder, which is where these
figures were read. A run that decided something has a short record of its own,
named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - Y1
     - both
     - first full RTL
     - synthesis
     - +8 / +234
     - 0
     - not timed
     - n/a
     - n/a
     - 8,374 / 3,552
     - "First synthesis and the walker count"
   * - S1
     - slice
     - first RTL
     - detailed placement
     - +45.7
     - 0
     - not timed
     - 90
     - n/a
     - not kept
     - "Slice placement: congestion at the east strip"
   * - S2
     - slice
     - first RTL
     - detailed placement
     - +144.9
     - 0
     - not timed
     - 0
     - n/a
     - not kept
     - "Slice placement: congestion at the east strip"
   * - S3
     - slice
     - walker complete
     - detailed placement
     - +59.4
     - 0
     - not timed
     - 0
     - n/a
     - not kept
     - "Slice placement: congestion at the east strip"
   * - S4
     - slice
     - top shell complete
     - detailed placement
     - -34.7
     - -63.1
     - +11.1
     - 0
     - n/a
     - 3,179
     - "Slice placement: congestion at the east strip"
   * - T1
     - top
     - top shell complete
     - detailed placement
     - +24.8
     - 0
     - not timed
     - 0.044%
     - n/a
     - slices as macros
     - "Top placement: the spine band"
   * - T2
     - top
     - top shell complete
     - detailed placement
     - -9.0
     - -54.2
     - not timed
     - 0.047%
     - n/a
     - slices as macros
     - "Top placement: the spine band"
   * - T3
     - top
     - top shell complete
     - detailed placement
     - +20.9
     - 0
     - not timed
     - 0.045%
     - n/a
     - slices as macros
     - "Top placement: the spine band"
   * - S5
     - slice
     - top shell complete
     - detailed route
     - +125.4
     - 0
     - +16.3
     - 0
     - 1,676
     - 3,719
     - "Slice back end: macro spacing and the stack in the channel mouth"
   * - S6
     - slice
     - as S5, pair gap
     - global route, failed
     - +123.6
     - 0
     - +20.0
     - 1,918 edges
     - not routed
     - 3,530
     - as S5
   * - S7, S8
     - slice
     - as S5
     - final, GDS, views
     - +123.2
     - 0
     - +18.0
     - 0
     - 0
     - 3,642
     - as S5
   * - S9
     - slice
     - as S5, slice budgets changed
     - final
     - -35.2
     - -130.5
     - +3.6
     - 0
     - 0
     - 3,652
     - as S5
   * - S10
     - slice
     - as S9
     - final
     - -2.7
     - -7.2
     - -0.6
     - 0
     - 0
     - 3,702
     - as S5
   * - S11
     - slice
     - assertions gated, row store by constant slices
     - final, GDS, views, sign-off
     - +5.1 (sign-off +10.8)
     - 0
     - -7.3 (sign-off +2.9)
     - 0
     - 0
     - 3,681
     - as S5
   * - S12
     - slice
     - S11 with 0.504 um M5 straps, trial
     - final
     - -6.2
     - -10.6
     - -1.0
     - 0
     - 26
     - 3,634
     - as S5
   * - E1
     - top
     - placed slice abstract
     - final
     - +263.8
     - 0
     - +8.4
     - 0
     - 0
     - 1,268
     - "Top from the clock trees to GDS"
   * - E2
     - top
     - as E1, trial slice views
     - final
     - +92.3
     - 0
     - +8.4
     - 0
     - 0
     - 1,621
     - as E1
   * - E3
     - top
     - as E2
     - timing ECO
     - +143.8
     - 0
     - +10.1
     - 0
     - 0
     - 1,356
     - as E1
   * - R1, R2
     - top
     - slice views of S8
     - timing ECO, sign-off
     - +143.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 1,314
     - as E1
   * - R3
     - top
     - slice views of S11
     - final
     - +174.6
     - 0
     - +2.1
     - 0
     - 0
     - 1,320
     - as E1
   * - R4
     - top
     - as R3, slice budget padding in the ECO
     - timing ECO, whole sign-off
     - +192.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 1,332
     - "Top sign-off, whole run"
   * - R5
     - top
     - frozen RTL (kit-cell reset bypass), slice views of S11
     - timing ECO, whole sign-off
     - +131.2 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 1,364
     - "Top sign-off, whole run"
   * - R6
     - top
     - as R5, slice budgets in the top flow
     - timing ECO, sign-off slack, clocks and electrical
     - +144.9 (sign-off +167.4)
     - 0
     - +10.0 (sign-off +8.0)
     - 0
     - 0
     - 1,371
     - "Top flow with the slice port budgets, R6"
   * - R7
     - top
     - U3 response gating, new power grid
     - timing ECO, sign-off ir, slack, clocks and electrical
     - +154.8 (sign-off +207.7)
     - 0
     - +10.0 (sign-off +8.1)
     - 0
     - 0
     - 1,356
     - "Top IR drop"
   * - S13
     - slice
     - as S11, clean checkout
     - final, GDS, views, whole sign-off
     - +5.1 (sign-off +10.8)
     - 0
     - -7.3 (sign-off +2.9)
     - 0
     - 0
     - 3,681
     - "Release build"
   * - R8
     - top
     - as R7, clean checkout, slice S13
     - timing ECO, whole sign-off
     - +155.2 (sign-off +207.7)
     - 0
     - +8.7 (sign-off +8.7)
     - 0
     - 0
     - 1,357
     - "Release build"
   * - R9
     - top
     - as R8, each corner's port reference, slice S13
     - timing ECO, whole sign-off
     - +121.4 (sign-off +189.8)
     - 0
     - +9.9 (sign-off +9.6)
     - 0
     - 0
     - 1,377
     - "Run R9: one reference for the top's port delays", "Release 1.0.1
       build"
   * - S14
     - slice
     - release 1.1 RTL with a gate per macro and on the load registers,
       several flow passes on the way to S15
     - final; sign-off timing only
     - +4.7 (sign-off -3.8, ``scan_in[3]``)
     - 0
     - -12.3
     - 0
     - 0
     - 3,625
     - "Power recovery"
   * - S15
     - slice
     - as S14, each corner's port reference, port registers on their own
       root, scan outputs holding 10 ps
     - final, GDS, views, whole sign-off
     - +4.5 (sign-off +11.9)
     - 0
     - +18.1 (sign-off +17.9)
     - 0
     - 0
     - 3,625
     - "Power recovery"
   * - S16
     - slice
     - as S15, core 1.728 um narrower (53.0%), hold repaired 12 ps past
       zero before routing
     - final, GDS, views, whole sign-off
     - +7.6 (sign-off +15.5)
     - 0
     - +13.8 (sign-off +13.6)
     - 0
     - 0
     - 3,569
     - "Power recovery", "Release 1.1 build"
   * - R10
     - top
     - release 1.1 RTL, a gate per schema copy, slice S16
     - timing ECO, whole sign-off
     - +113.1 (sign-off +213.0)
     - 0
     - +8.1 (sign-off +9.5)
     - 0
     - 0
     - 1,409
     - "Power recovery"
   * - R11
     - top
     - as R10, registers balanced to the slices' mean from the slice's sink
       report
     - timing ECO, whole sign-off
     - +108.9 (sign-off +184.9)
     - 0
     - +10.0 (sign-off +10.0)
     - 0
     - 0
     - 1,412
     - "Power recovery", "Release 1.1 build", and as the top of release 1.2
       "Release 1.2 build"
   * - S17
     - slice
     - release 1.2: the walk-limit ECO on S16's routed database (881 cells
       added, 268 removed, none moved)
     - final, GDS, views, whole sign-off
     - -22.5 at a port (sign-off +12.9)
     - -28.0
     - +14.0 (sign-off +13.9)
     - n/a
     - 0
     - 3,631
     - "Walk bound ECO", "Release 1.2 build"
   * - K1
     - slice
     - trial on S17 after its route repair: both walkers' gated clock trees
       (158 nets) taken up and routed first, the other clock nets marked
       dont_touch; latest sink 307.1 ps
     - detailed route, extraction
     - not comparable
     - n/a
     - +23.2
     - n/a
     - 0
     - n/a
     - "Walk bound ECO"
   * - K2
     - slice
     - trial of the ECO stage with every clock net that takes no new flop
       marked dont_touch; walker 0's trunk net was rerouted as in S17
     - ECO route, then stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - "Walk bound ECO"
   * - K3
     - slice
     - trial of the ECO stage with the ECO's nets routed first and without
       timing; latest sink 295.9 ps
     - ECO route, extraction, then stopped
     - -49.3 before repair (S17 -22.8)
     - -263.1
     - +10.7
     - n/a
     - 0
     - 3,622
     - "Walk bound ECO"
   * - K4
     - slice
     - trial of the ECO stage with double spacing on the 178 clock nets that
       had no routing rule; latest sink 295.4 ps, spread 76.6 ps
     - final
     - -21.4 at a port
     - -34.4
     - +14.0
     - n/a
     - 0
     - 3,628
     - "Walk bound ECO"
   * - C1
     - slice
     - release 2.0 RTL before MAX_ITEMS, clock scripts of release 1.2; latest sink 266.5 ps, spread 74.8 ps
     - final
     - -4.9
     - n/a
     - +13.9
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C2
     - slice
     - MAX_ITEMS and spare groups (6a5effd), clock scripts of release 1.2; latest sink 312.0 ps, spread 59.6 ps
     - final
     - -21.2
     - -45.0
     - +1.9
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C3
     - slice
     - as C2, trials of the tree stage alone: the builder's own repair (no change), gated leaves of 64, pads on the timer's arrivals, longer buffer distance, larger buffers; latest 285.4 to 296.6 ps on the placement estimate
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - "Base revision 2.0"
   * - C4
     - slice
     - as C2, new tree script: port registers on the root tree, leaves of 64, pads, sizing, clock routing rule, room around tree cells; latest sink 300.3 ps
     - final
     - +5.9
     - n/a
     - +7.5
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C5
     - slice
     - as C4, rule set before the pads, single-load repeaters taken out of the latest path; latest sink 299.2 ps
     - final
     - +13.3
     - n/a
     - +8.9
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C6
     - slice
     - as C5, the tree evened out again on a trial global route in the repair stage; latest sink 268.7 ps
     - final
     - +10.0
     - n/a
     - +13.5
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C7
     - slice
     - as C6, far sinks of a leaf moved to a nearer leaf, two global-route rounds (968bc3e); latest sink 264.4 ps, spread 26.9 ps
     - final
     - +23.9
     - 0
     - +11.5
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C8
     - top
     - copies' gates one level above the leaf, the register tree evened out, clock routing rule (b423301), with C7's views; skew across the hierarchy 29.7 ps at SS
     - timing ECO
     - +160.0
     - 0
     - +10.0
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C9
     - slice
     - as C7 without any clock routing rule; latest sink 311.8 ps, clock net coupling 244.5 fF against 195.2 fF
     - final
     - +2.4
     - n/a
     - +12.3
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C10
     - both
     - C2's netlist, clock scripts of release 1.2 at both levels; skew across the hierarchy 62.4 ps, slice latest 308.0 ps in flat timing
     - timing ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C11
     - slice
     - the scripts of C7 on the RTL with the one-beat fix (41cbe6a); latest sink 312.5 ps, the tree zig-zags across the macro row
     - final
     - -16.6
     - -28.4
     - +7.5
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C12
     - both
     - C11's netlist, slice clock scripts of release 1.2, top scripts of C8; latest sink 284.4 ps, skew across the hierarchy 62.1 ps, flat +104.6 / +2.7 ps
     - timing ECO
     - +7.7
     - 0
     - +13.2
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C13
     - slice
     - as C11, buffers of the latest path hung from earlier tree nets (trial read a stale tree stage); latest sink 282.9 ps, 2 router markers
     - final
     - +18.6
     - n/a
     - +12.1
     - n/a
     - 2
     - n/a
     - "Base revision 2.0"
   * - C14
     - slice
     - as C13 from a clean build, a buffer left driving nothing removed, tree stages depending on the balancing script (dab970b); latest sink 280.0 ps, spread 27.8 ps
     - final
     - +19.5
     - 0
     - +13.0
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - C15
     - slice
     - S18's netlist, placement and tree; on the extracted route the pads
       that end past the latest unpadded sink are taken out before the route
       repair (one pad of 20.7 ps); latest sink 273.7 ps, spread 21.6 ps
       without derate
     - final
     - +21.0
     - 0
     - +12.3
     - n/a
     - 0
     - n/a
     - "Base revision 2.0"
   * - S18
     - slice
     - release 2.0 from the sources: MAX_ITEMS, spare groups, the revised
       clock tree, build commit 3d21375; equal to C14
     - final, GDS, views, whole sign-off
     - +19.5 (sign-off +20.5)
     - 0
     - +13.0 (sign-off +12.8)
     - 0
     - 0
     - 3,656
     - "Base revision 2.0"
   * - R12
     - top
     - release 2.0 from the sources with S18's views: spare groups, the
       schema copies' gates one level higher
     - timing ECO, whole sign-off
     - +93.1 (sign-off +149.4)
     - 0
     - +8.8 (sign-off +10.1)
     - 0
     - 0
     - 1,503
     - "Base revision 2.0"
   * - S19
     - slice
     - release 2.0 rebuilt from the sources: S18's scripts with the pads
       trimmed on the extracted route, build commit 966528e; equal to C15
     - final, GDS, views, whole sign-off
     - +21.0 (sign-off +21.1)
     - 0
     - +12.3 (sign-off +12.8)
     - 0
     - 0
     - 3,656
     - "Base revision 2.0"
   * - R13
     - top
     - release 2.0 rebuilt from the sources with S19's views, build commit
       966528e
     - timing ECO, whole sign-off
     - +98.9 (sign-off +183.6)
     - 0
     - +6.6 (sign-off +9.5)
     - 0
     - 0
     - 1,494
     - "Base revision 2.0"
   * - S20
     - slice
     - release 2.1, metal-only ECO on S19 rebuilt: MAX_ITEMS at 0 turns the
       walk limit off; 10 spares wired in, no cell added, moved or resized
     - ECO route, final, GDS, views, whole sign-off
     - +20.1 (sign-off +20.9)
     - 0
     - +13.0 (sign-off +12.8)
     - n/a
     - 0
     - 3,656
     - "Metal-only ECO 2.1"
   * - R14
     - top
     - release 2.1, metal-only ECO on R13 rebuilt with S20's views: REVISION
       at 0x028; 32 spares wired in, no cell added, moved or resized
     - ECO route, whole sign-off
     - +98.3 (sign-off +183.6)
     - 0
     - +8.1 (sign-off +9.5)
     - n/a
     - 0
     - 1,494
     - "Metal-only ECO 2.1"
   * - S21
     - slice
     - release 2.2, S20's metal-only ECO on S19 rebuilt; the slice's RTL is
       the same as in release 2.1
     - ECO route, final, GDS, views, whole sign-off
     - +20.1 (sign-off +20.9)
     - 0
     - +13.0 (sign-off +12.8)
     - n/a
     - 0
     - 3,656
     - "Metal-only ECO 2.2"
   * - R15
     - top
     - release 2.2, metal-only ECO on R13 rebuilt with S21's views: REVISION
       reads 0x0000_0202, MAX_ITEMS resets to 0, BVALID and RVALID gated by
       the AXI reset pin; 38 spares wired in, no cell added, moved or resized
     - ECO route, whole sign-off
     - +99.3 (sign-off +183.6)
     - 0
     - +8.1 (sign-off +9.7)
     - n/a
     - 0
     - 1,494
     - "Metal-only ECO 2.2"
   * - S22
     - slice
     - release 2.2, second build from a clean checkout with build/ empty:
       S21's sources and flow with the fixes to the flat timing check and the
       hand-off; its DEF equals S21's
     - ECO route, final, GDS, views, whole sign-off
     - +20.1 (sign-off +20.9)
     - 0
     - +13.0 (sign-off +12.8)
     - n/a
     - 0
     - 3,656
     - "Metal-only ECO 2.2"
   * - R16
     - top
     - release 2.2, second build from a clean checkout with build/ empty:
       R15's ECO on R13 rebuilt, with S22's views; its DEF equals R15's
     - ECO route, whole sign-off, hand-off
     - +99.3 (sign-off +183.6)
     - 0
     - +8.1 (sign-off +9.7)
     - n/a
     - 0
     - 1,494
     - "Metal-only ECO 2.2"

Area is the standard-cell area without taps, fill and macros, from the stage's
database. Where a row gives a sign-off figure, it is the sign-off command's own
on that database, with its own extraction and one corner a session. Runs E1 to
E3 were trials of the top's scripts on early slice views and do not count as
results, and runs K1 to K4 were trials of the slice ECO's clock wiring in a
scratch copy of its scripts, which are not kept; the record "Walk bound ECO"
says what each changed. Their WNS is the flow's own, read at the stage named. Runs C1 to C15 were
trials of the release 2.0 clock tree in scratch copies, with the latest sink
and spread from the slice's clock check at SS (late arrivals with the 5%
derate) or, for C3, from the tree stage's placement estimate. Runs S1 to S3 kept their cell counts but not their area. Run S4 was
repeated from a clean build (same netlist and scripts) and gave the same
figures to the tenth of a picosecond.
