Salado-MV design review
=======================

The plan was reviewed in two rounds by reviewers who had no part in it and saw
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets, and reported only faults that they could show with a
failing case. Findings R1 to R13 come from the first round and S1 to S5 from
the second. U1 to U8 come from a third round on the plan as changed by the
first synthesis and placement and by the second round's fixes. V1 to V5 come
from a fourth round on the new top power grid, the gated AXI responses and the
partition budgets. W1 to W4 come from a fifth round on the reference that the
top's port delays count from. P1 to P8 come from a sixth round on the power
recovery of release 1.1, a clock gate per SRAM macro and on the slice's load
registers. X1 to X10 come from a seventh round on the walk limit of release
1.2 and its ECO, in which the reviewer saw the requirements, the change and
the two changed documents only. Y1 to Y19 come from a fresh review of the
release 2.0 specification and interface, given only the requirements and those
documents. Nothing was built or run for it, and each finding below was then
checked against the RTL, the testbench and the flow. Y20 was found during that
check. Where the RTL had to be
seen in a particular cycle, a simulation of the top outside the testbench put
the reset pin or the access at every ``clk`` edge of the window, and those
results are quoted here. The fixes are in "Salado-MV specification" and, where
the ports are concerned, in "Salado-MV interface". A later change to the
architecture goes through the same review. Findings Z1 to Z15, on the
interface change of release 2.1, have a section of their own below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The work stack counted pending fields. Tables of 16 offset fields
       nested three deep leave 16, 31 and then 46 pending items, so a legal
       message overflows the 32 entries at depth 3.
     - high
     - One resumable frame per open table or vector. Occupancy equals the
       nesting depth, which is checked at each push against ``MAX_DEPTH``
       (at most 32).
     - model tests, ``test=directed`` (depth 32 with full fan-out passes,
       33 fails), ``test=limits``
   * - R2
     - Offset arithmetic wrapped at 32 bits. A uoffset of 0xFFFFFFE4 at byte
       0x40 wraps to 0x24 and passes, and a vector of 0x40000001 four-byte
       elements has a wrapped extent of 4 and passes.
     - high
     - A zero uoffset and any offset, length or count with a bit at or above
       bit 13 fail at once. Sums and extents are 15 bits wide with the carry
       as an error.
     - model tests, ``test=directed`` with each wrap case
   * - R3
     - Unwritten schema rows were used. Root type 50 with only types 0 to 9
       loaded reads power-up rows, and the verdict is arbitrary and differs
       between slices.
     - high
     - A 64-bit type-valid register, cleared by the AXI reset and set by
       committing row ``4t+3``, returns its bit with each row. An invalid
       root, table or union member type fails with ``TYPE``.
     - model tests, ``test=directed`` (unloaded root and union member
       types), ``test=axi_reset``
   * - R4
     - A schema commit could split across the copies. Copies 0 and 1 are
       written in cycle c+3, a core reset in that cycle drops the writes to
       copies 2 and 3, and the AXI side has already answered.
     - high
     - One slot, announced to all four slices, writes every copy at the same
       edge. The staged row and its request stay in the AXI domain,
       ``BVALID`` waits for the write, and the AXI readies are low while
       either reset is active.
     - ``test=commit_reset`` (core reset in each cycle of a commit, copies
       compared through all slices), commit assertion in ``schema_port``
   * - R5
     - A pulse from ``clk`` to ``axi_clk`` could be missed. A one-cycle core
       pulse launched between two AXI edges is never sampled, and the B
       response waiting for it never comes.
     - medium
     - Only levels cross from ``clk`` to ``axi_clk``, each held for at least
       one ``axi_clk`` cycle, in a four-phase handshake.
     - ``test=schema_live`` and ``test=commit_reset``, with commits at both
       ``axi_clk`` phases
   * - R6
     - Gated flops with a synchronous reset were not reset. The AXI register
       file's gate opens only on a write, its limit registers stay unknown
       after reset, and the first verdict's code is unknown.
     - medium
     - Each domain's synchronized reset is ORed into every gate enable, and
       the minimum reset lengths cover a gated edge.
     - four-state reset simulation, ``test=both_resets``
   * - R7
     - A core reset in mid-message misframed the tail. After ``rst_n`` alone,
       beat 11 of 32 is taken as a first beat, and a verdict for the old tag
       is computed from the wrong bytes.
     - medium
     - New port ``msg_first``. After a core reset the ingress drops beats
       until one has ``msg_first``, and messages in flight are discarded
       without a verdict.
     - ``test=core_reset`` at each beat position
   * - R8
     - Schema and limit writes in mid-traffic mixed schemas. Rows 20 and 21
       of type 5 commit a few cycles apart, a lookup between them reads both
       fields as scalars, and a buffer that neither schema accepts passes.
     - medium
     - ``PAUSE`` and ``STATUS.IDLE`` let software change the schema between
       messages, and limits are latched per message. Each row is written
       whole, and without a pause a message in flight may see old and new
       rows, as the interface states.
     - ``test=schema_live`` (with and without pause, limits between
       messages)
   * - R9
     - The walk did not fit with one item in flight. A standard message of 8
       tables and 16 strings costs 272 cycles serially against 256
       available, which gives 38 cycles per message.
     - medium
     - The walker overlaps reads, starts the next item while a table's hops
       drain, prefetches the stack and requests schema rows as it opens a
       table. The walk is planned at 200 cycles.
     - ``test=workload`` (``bench_cycles_per_message`` and the 256-cycle
       walk check)
   * - R10
     - Schema lookups took more than six cycles once the port was shared.
       Both walkers of a slice open a table together with four rows each,
       and with a forced idle slot walker B's fourth row returns in cycle 14.
     - high
     - Each walker owns fixed slots in rotation, a row returns in the sixth
       cycle after its slot, and the wait for a slot is at most
       ``WALKERS_PER_SLICE - 1`` cycles. A commit takes a slot only when one
       is pending.
     - six-cycle assertion in ``slice_ports`` on every bench run
   * - R11
     - The insertion cap was checked against means. A 530 ps mean with a
       100 ps skew window puts the latest pin at 580 ps, or 609 ps with the
       5% late derate.
     - medium
     - The latest pin is budgeted at each level, 230 ps in the top and 300
       ps in the slice, 557 ps with the derate. The top's sinks are
       balanced to the slices' mean.
     - our clock insertion report per slice instance
   * - R12
     - The hop-loop fallback took seven cycles. Moving the word select into
       cycle 3 pushed the stack write to cycle 7.
     - low
     - The depth and stack-full check runs beside the add, so the base loop
       takes five cycles and a moved stage still fits in six.
     - slice setup timing at SS, ``test=workload``
   * - R13
     - The three-walker fallback broke the outline and the macro count.
       Three buffer pairs need a 190 um slice core and 40 macros, and the
       top becomes 1.80:1.
     - medium
     - Two walkers per slice stay. A walk over budget is fixed in the
       walker, not by adding walkers.
     - first synthesis (cell count), our floorplan check
   * - S1
     - Negative soffsets. A table at byte 64 whose vtable is at 128 has a
       soffset of 0xFFFFFFC0, which the bit-13 rule of R2 would reject as
       ``OFFSET_RANGE`` although the message is legal.
     - high
     - The soffset is exempt from that rule. Its bits 31:13 must all be
       equal, the subtraction is signed, and the result is checked against
       0 and the length, as in "Salado-MV interface", section "Check
       table".
     - model tests, ``test=directed`` (vtables after their table, soffsets
       with unequal high bits)
   * - S2
     - A commit write could take the slot of a read already sent. A slice
       requests a row, and the commit writes the copy in the cycle in which
       the macro would have read it, so the walker gets no valid row in its
       sixth cycle.
     - high
     - The top raises ``sch_hold`` four cycles before the write, and no slice
       sends a request into that slot.
     - commit assertion in ``schema_port``, ``test=schema_live``,
       ``test=commit_reset``
   * - S3
     - A pause in mid-message blocked ``IDLE``. ``PAUSE`` set at beat 10 of
       32 would close ``msg_ready``, the walker would wait for a tail that
       cannot arrive, and software waiting for ``IDLE`` would hang.
     - high
     - ``PAUSE`` applies at the next message boundary, and a started message
       receives all its beats.
     - ``test=schema_live``, which sets ``PAUSE`` at every beat position
   * - S4
     - An AXI reset alone left a walker occupied. If the ingress also
       dropped beats until ``msg_first`` after an AXI reset, the tail of the
       message being received would be lost, its walker would stay busy, and
       ``IDLE`` would stay low.
     - medium
     - Only a core reset makes the ingress drop beats until ``msg_first``.
       After an AXI reset alone the message resumes at its next beat and
       gets its verdict.
     - ``test=axi_reset`` in mid-message
   * - S5
     - An asynchronous reset assertion reached live handshakes in the other
       domain. An AXI reset clearing ``commit_req`` between two core edges
       can be sampled half-way, and the core side sees a partial handshake
       or a metastable level.
     - high
     - Both resets are synchronized on assertion and release, only
       registered resets cross between the domains, and the ports close
       first.
     - ``test=both_resets``, the sign-off crossing check
   * - U1
     - Two one-beat messages back to back with one walker free. If the
       ready flop were computed from the idle bits alone, the second first
       beat would be accepted with no walker left.
     - high
     - Already handled. The ready flop's next state uses the free set after
       this cycle's take (``available_taken``), and at ``msg_last`` the
       pause applies to the same next state.
     - ``ingress`` assertion ``start_has_walker``, ``test=backpressure``
   * - U2
     - An AXI reset in the middle of a commit. If the core side read the
       staged row from the AXI registers at the write, a reset between
       ``sch_hold`` and the write would commit reset values.
     - high
     - Already handled. ``schema_commit`` copies row and address when it
       raises ``sch_hold``, the type-valid bit is set only at
       ``commit_ack``, and an AXI reset clears every type-valid bit, so
       lookups after it see every type invalid.
     - ``test=axi_reset``, ``test=commit_reset``
   * - U3
     - ``BVALID`` or ``RVALID`` high when ``s_axil_aresetn`` falls stays
       high for up to three ``axi_clk`` cycles, because assertion is
       synchronized (S5).
     - medium
     - Fixed in release 2.2. Each output is the AND of its response
       register, the synchronized AXI reset and the pin itself, so it is low
       whenever the pin is low and falls with it, in functional use and in
       ``test_mode``, as the AXI rule asks. The synchronized reset holds both
       low until the response registers are cleared, so they rise only
       through the synchronizer, at the edges of "Salado-MV interface",
       section "Resets". The pin reaches the two outputs through one gate
       each and no register other than its synchronizer, so S5 still holds.
     - ``test=response_reset`` of release 2.2 (a write and a read held by
       low ``BREADY`` and ``RREADY`` and cut by an AXI reset falling in each
       ``clk`` phase, in functional and in test mode); the AXI monitor's
       check, in every run, that both outputs are low at each ``clk`` edge
       that samples the pin low and just after each fall; assertions
       ``responses_low_in_reset`` and ``responses_low_at_reset_fall`` in the
       top module. ``make eco-sim`` passed all three with the RTL's
       assertions on, and the release build (runs S22 and R16) passed the
       run and the monitor in the sign-off bench of both ECO levels, on the
       RTL and on the synthesized and final netlists
   * - U4
     - The skew limit did not say whether arrivals are derated. With the 5%
       derate on both ends a 100 ps window reads 105 ps, and with late and
       early derate 148 ps.
     - medium
     - Skew is the spread of late arrivals derated alike at every sink,
       which reads about 5% wide, and never a late against an early arrival.
     - our clock insertion report per slice instance
   * - U5
     - The size target was compared at three different stages.
     - low
     - The sizes table gives first synthesis, placement and routing side by
       side, and the target is taken as placed.
     - the run table
   * - U6
     - The listed frame fields added up to more than 46 bits.
     - low
     - The frame stores positions without their alignment bits, and the
       specification gives the bit map of both frame kinds.
     - ``walker_tb``, model tests
   * - U7
     - The AXI reset's overlap was given as 4 cycles where 8 - 4 - 1 = 3.
     - low
     - Corrected. Nothing fails, because the overlap stays positive.
     - ``test=axi_reset`` and ``test=both_resets`` at the minimum lengths
   * - U8
     - Two small contradictions: ``axi_clk`` in shift mode, and a clock
       branch planned through a channel that holds no cells.
     - low
     - The shift mode declares ``axi_clk`` as ``clk`` divided by 1, and the
       fallback branch is a wire with its buffers in the port strip.
     - sign-off ``sdc`` check in shift mode
   * - V1
     - The finer M6 could not bring VSS within 2%. With the current spread
       along a strap, the old 8.64 um spans give only 0.64 mV on the M5, so
       the change was taken to save at most 13 mV of a point load at the
       worst row, which leaves VSS at 2.2% to 2.4%.
     - high
     - Not a fault. The rest of R5's drop lay in the top's M6 to M9 runs as
       well, and the new grid also shortens those (M7 every 5.4 um, M8 and
       M9 every 10.8 um). Sign-off's analysis reads 1.28% and 0.73% on run
       R7, and the sum across the levels is 2.05% and 1.25%. The share of
       the slice straps that the top's figure carries is also in the sum,
       which makes it conservative.
     - sign-off ``ir`` at both levels, ``make check-ir`` (record "Top IR
       drop")
   * - V2
     - The plan named no vertical layer between the horizontal M1 and M2
       rails of the spine and strip, or the copies' M4 pins, and the
       horizontal M6.
     - medium
     - The plan left out the M5 straps that the top grid has. The rails of
       the strip and spine rise to M5 straps every 4.32 um, and each copy
       has M5 straps every 2.16 um across its M4 pins, both joined to M6.
       The specification's power table now says so.
     - sign-off ``grid`` check (every supply pin on a net in one piece)
   * - V3
     - A ready could be high at the edge at which the AXI logic resets, so
       a write would be accepted and never answered.
     - medium
     - Not a fault. The logic resets one ``axi_clk`` edge after the
       synchronizer's output falls (the register after the synchronizer),
       and the readies are registered from that output, so they are low from
       the same edge. A transfer at the edge before is the documented first
       window, and an AXI master drives its valid signals low while its own
       reset is asserted.
     - ``test=axi_reset``, ``test=response_reset``, the AXI monitor
   * - V4
     - The bounds in ``clk`` edges after an AXI reset hold only when the
       first ``clk`` edge that samples the pin is also an ``axi_clk`` edge.
       In the other phase every AXI port changes one ``clk`` edge later.
     - low
     - Closed. "Salado-MV interface", section "Resets", now gives the
       ``clk`` counts of an AXI reset in both phases, for the ports that it
       closes and for ``BVALID`` and ``RVALID``, at the fall and at the rise.
       The bench counts the pin from its first ``clk`` edge, applies the
       bounds of the phase in which it fell or rose, and fails a run in which
       a phase never occurred.
     - ``test=axi_reset`` and ``test=response_reset`` (the pin falls and
       rises in both phases, and each phase meets every bound exactly), the
       window and response rules in every run
   * - V5
     - The planned clock window of 430 to 530 ps reads 105 ps wide with the
       5% derate at every sink.
     - low
     - Already stated in U4. Run R8 measured the derated spread across the
       hierarchy (see the README).
     - our clock insertion report per slice instance
   * - W1
     - The budgets count from our registers' mean clock arrival, while the
       chip's spine lands the neighboring blocks at up to 600 ps. With the
       mean at 490 ps (SS), an engine clocked at 600 ps has about 85 to
       110 ps less than its 470 ps for a ``msg_*`` input, and a ``vrd_*``
       output toward it can change about 100 ps before the engine's hold
       window ends.
     - high
     - Open, for the chip's clock plan. The specification's budgets count
       from the mean, as sign-off times them, and the integration notes now
       give that mean at each corner (``port_reference.csv``) and show what
       a later-clocked engine costs (section "Clocks"). Counting the budgets
       from the neighbors' landing instead would change the specification's
       budgets and needs the chip's figure at each corner.
     - ``make handoff-readback`` (counts from the mean); none for the landing
   * - W2
     - The timer gives a port input delay no common clock path credit, so
       every top input pays the reference register's derate (49 ps at SS in
       the plan's example), and the 15 ps guard on the slice inputs in the
       top's budget file assumes the opposite. On paper a slice input is
       then 8 ps short before any credit.
     - medium
     - Not changed. On run R9 the flat check gives every slice port budget
       a margin of at least +10.7 ps and every top port at least +12.8 ps
       of hold, and the path reports of run R9 show credit on output delays
       (record "Run R9"). The guard's derivation was not redone, and the
       plan's inside shares do not show the derate.
     - ``make check-flat`` (port budgets per instance, top port groups)
   * - W3
     - One named register per clock cannot follow every corner, a later
       delay on a port replaces an earlier one, and the top's budget file
       for the slice pins takes its register from ``at_mean_arrival``.
     - low
     - The first two are not faults, because each corner is read as a mode
       of its own with its own constraints, and the flat check runs one
       corner a session. The third was a fault: in a session of several
       corners the slice-pin budgets counted from another register than the
       top's ports. They now take the named register too (run R9).
     - the flow's lines "port reference of MODE_CORNER", ``make check-flat``
   * - W4
     - The plan puts the top's capture registers up to about 30 ps after the
       slices' mean, while the slice outputs hold 40 ps.
     - low
     - Not a fault. The 40 ps hold keeps 10 ps over the 30 ps spread, and
       the plan says both.
     - ``make check-flat`` (slice output budgets)
   * - P1
     - The plan put each macro's gate where the leaf buffer stood and also
       said it was fed one level above the leaf, which contradict each other,
       and gave no gate delay. An unsized ``ICGx1`` into the 25 fF clock pin
       adds about 105 ps and takes the latest sink past the 600 ps cap.
     - high
     - The plan names the tap (the input of the buffer that drives the
       nearest leaf buffer) and fixes the gates at ``ICGx5``. ``ICGx1`` was
       measured at 135 ps and an ``ICGx5`` on the leaf's input at 27 ps after
       the flops. Fed one level higher the macros sit among the flops (run
       S16).
     - the slice's clock report, macro pins listed with the flops;
       ``make check-clock``
   * - P2
     - The load gate's enable was said to have 40% of the period inside the
       slice, but the gate is clocked next to the clock pin, about 220 ps
       before the mean register arrival that the budget counts from.
     - medium
     - The plan now derives the window, about 215 ps for the pin buffer,
       one AND-OR and the wire, less the gate's setup. The path is timed by
       sign-off like any other.
     - sign-off slack of the slice (run S16)
   * - P3
     - The gated "load registers" were not listed. Gating the beat's valid
       or walker register, which have the reset, would repeat an old beat
       for another slice's beat or after a reset.
     - medium
     - The plan lists the 317 gated flops. The valid and walker registers
       stay on the free clock, the valid with its reset, as the RTL has it.
     - ``test=core_reset``, ``test=backpressure``, the check beside the load
       gate, ``make lockstep``
   * - P4
     - The power figure is the whole workload run, with schema load and
       drain, where the ingress carries a beat in 87% of the cycles against
       97% in steady traffic, so a steady-state figure reads higher. Most of
       the saving rests on the typical-only fakeram views.
     - medium
     - Not changed, because the goal is set on the same run, window and
       corner as release 1.0.1 so that the two compare. The plan states the
       window, an upper bound for steady traffic (about 1.5 mW a slice), and
       that the power figures are estimates.
     - sign-off power on ``test=workload`` at both levels
   * - P5
     - The RTL freeze section still said the slice RTL was unchanged, and
       equivalence within each release cannot show that the outputs equal
       those of release 1.0.1 in every cycle, since the load registers hold
       other values between beats.
     - medium
     - The section is corrected. Every run of the testbench is made on the
       RTL of both releases and every output of the top is compared in every
       cycle.
     - ``make lockstep`` (11 of 11 runs the same, 72,947 cycles in
       ``test=directed``)
   * - P6
     - The size target has no tolerance, and the cells limits allow 220,000
       cells.
     - low
     - The limits are ceilings at twice the estimates, which the plan now
       says. The README compares the design with the estimates.
     - the README's size row, sign-off size check
   * - P7
     - The expected block total and the 1.0.1 top column did not add up
       (142 and 176.7 mW).
     - low
     - Corrected to about 142 mW, with a note on the rounding.
     - sign-off power (run R10)
   * - P8
     - The plan did not say when the gate checks start, and before reset
       the enables are unknown.
     - low
     - A check judges a cycle only when the enable's inputs and
       ``scan_en`` were known at the edge before, and the four-state reset
       check passes with every check in place.
     - ``make check-reset-x``, the planted gate faults in sign-off
   * - X1
     - The count is right only if items are taken one at a time in walk
       order. Two string fields of one schema row taken in one cycle at
       count 16,383 would both see the flag clear, and a parent's string
       field taken while a child table drains would take the child's number.
     - medium
     - The engine takes at most one item a cycle in walk order, and each
       kind's counting cycle is named. An assertion in the engine fails if
       two items count in one cycle.
     - the assertion ``walk_one_item`` in every run of the patched bench,
       the walk run's two string fields taken in consecutive cycles at the
       bound, ``make lockstep`` (11 runs equal to release 1.1 in every cycle)
   * - X2
     - The plan did not say how the flagged item's own later checks are kept
       from replacing ``WALK_LIMIT``. A uoffset of 0x00004000 on item 16,385
       also fails ``OFFSET_RANGE`` at ``F``.
     - medium
     - A flagged item sets no other code, is not handed to the string
       checker and opens nothing, so ``WALK_LIMIT`` stands. Only checks that
       the check table orders ahead of it at the same field still win.
     - the walk run (a string field with uoffset 0x2000 and a table
       element with 0x4000 as item 16,385), and a model test that keeps
       both in the set
   * - X3
     - The patch's synthesis gives plain flops, which cannot be stitched,
       and swapping them after placement widens cells among held neighbors.
     - medium
     - The new flops are swapped for the scan flop before they are placed.
     - the slice ECO's full scan and scan shift checks
   * - X4
     - New flops on a leaf net delay the sinks already there. Fifteen flops
       on the net of the 291.4 ps sink add about 10 fF and could pass
       300 ps.
     - medium
     - At most four new flops on a leaf net, and none on a net with a sink
       within 20 ps of the latest. Insertion and spread are measured again
       after the ECO's routing.
     - the insertion check on the ECO slice
   * - X5
     - The 291.4 ps of the plan and the 270 ps of the power section disagree,
       so the ECO's room is 8.6 ps or about 30 ps by the basis chosen.
     - low
     - The plan states that 291.4 ps is the insertion check's late arrival
       with the 5% derate, and 270 ps a nominal arrival of the slice alone.
     - text only
   * - X6
     - The frozen check listed no exceptions, yet the ECO removes dead gates
       and fillers, cuts scan nets, loads leaf clock nets and resizes cells.
     - medium
     - Every such change is an exception with its reason, and a resized
       cell counts as removed and added.
     - the frozen check of the release 1.2 slice configuration
   * - X7
     - The 500-record example did not say which record fails.
     - low
     - Record index 390 (the 391st), at its second string element
       (``V`` + 8).
     - text only
   * - X8
     - The walk time before release 1.2 mixed items and cycles
       (1.34 x 10^8 items, given as cycles).
     - low
     - The figure is given in items, and the time from the least cost of an
       item (4 cycles), more than 0.6 s.
     - text only
   * - X9
     - The worst-case item was named as an element of an empty vector, which
       has none, and the testbench's limit on walk time had no figure.
     - low
     - The item is a field that points at an empty vector of strings, and
       the walk run fails a walk longer than 234,762 cycles.
     - the walk run's cycle check
   * - X10
     - The ECO's cell goal had no figure.
     - low
     - The estimate from the patch's synthesis is a growth of 412 cells:
       2,418 gates in the cones of the 96 changed and new registers of
       release 1.2, less 2,040 in the cones of the 62 changed registers of
       release 1.1, and 34 new flops. Gate names do not carry over between
       the two netlists, so the ECO may add up to the whole new cones and
       the new flops (2,452 cells) and remove up to the old cones (2,040).
       The goals are those bounds, with 10% over the first for repair:
       ``cells_added`` at most 2,700 and ``cells_removed`` at most 2,040.
       Run S17 added 881 cells and removed 268, a growth of 613: the cones
       brought 642 cells (608 gates and the 34 flops) for the 268 removed,
       the +374 that synthesis gave, and the repairs added 239 buffers (153
       for setup, 59 for hold, 27 for slew and load).
     - the ``cells_added`` goal of the release 1.2 slice configuration
   * - Y1
     - The two documents gave different outcomes for an AXI reset during a
       commit, and the review saw a hazard: if the core side read the staged
       row at the write, a reset that cleared it could write zeros into row 0
       and mark a type valid with it.
     - high
     - The hazard is not in the RTL. ``schema_commit`` copies the row and its
       address when it raises ``sch_hold`` at edge a, and writes only if
       ``commit_req`` is still high at a+2. The AXI side never sees
       ``commit_ack`` with ``commit_req`` high after the reset, so no type is
       marked valid. Both documents now give that one rule (specification,
       section "Schema commit"; interface, section "Resets"). With the pin's
       fall at every ``clk`` edge from one before the ``SCHEMA_HI`` W handshake
       to 23 after it, in both phases, the commit of row 23 was dropped at the
       first two positions and written at the other 23, every copy agreed,
       row 0 never changed and every type-valid bit was clear after the reset.
     - ``test=axi_reset``, with an AXI reset in each of 20 cycles of a
       commit to row 0, then to row 23 and to row 22, in both phases. After
       each cut commit of rows 23 and 22 both type-valid registers must read
       zero, every walker of all four slices must see type 5 invalid, and row
       0 must read back unchanged through every walker. Row 22, read back
       once row 23 is written again, must be old in every copy or new in
       every copy. Row 23 itself cannot be read at the ports without writing
       it again. The run passes on the release 2.0 RTL and fails on the
       planted fault ``late_data``, copies written with the staged data at the
       write (``make bench-planted``).
   * - Y2
     - The counting rule did not say in which cycle each kind of item is
       judged, and "the first one when the vector's count is checked" could be
       read as counting an element of an empty vector of strings.
       ``MAX_ITEMS`` = 2 with an empty vector of strings at field 0 and a
       string at field 1 would then fail.
     - medium
     - The specification's section "Walk limit" now has a table of the item
       kinds as ``walker_engine`` has them: the cycle of judgement, the flag
       and the cycle of the count. Element 0 of a vector of strings counts
       only when the count is at least 1, so the example takes two items and
       passes. The interface says that an empty vector adds no item.
     - the walk run's case "empty vector of strings as item 16384, passes",
       its string-after-string cases at the bound and the assertion
       ``walk_one_item``; its one-beat cases at ``MAX_ITEMS`` 0 and 1 (two
       fields on one empty vector) also depend on Y20
   * - Y3
     - The area plan contradicted itself. It called release 2.0 unsynthesized
       and also gave its utilization, the ``MAX_ITEMS`` logic was planned at
       25 um2 where its flops alone take 31 um2, and the utilization had three
       definitions and two tolerances.
     - medium
     - One definition: macros, synthesized cells, taps and spare cells over
       the core, from the floorplan DEF, 53% within 0.5 points. The slice
       table now shows the plan beside a trial of the release 2.0 flow made
       before the sign-off build (52.6% without spares, 53.1% with them) and
       says why the plan value was low. Loading the down count at the first
       beat would save 32 flops a slice, and release 2.0 keeps the latch,
       because the slice fits at 53.1%.
     - ``make check-utilization`` on the floorplan DEF (sign-off build, not
       yet run for release 2.0)
   * - Y4
     - The top's spare figures were said to come from a slice abstract 4.32 um
       narrower than release 2.0's. The slice grew 2.16 um, and the top die
       4.32 um.
     - low
     - Corrected. The 54 groups and 15.7 um hold for the 346.68 um die of
       that placement only, and the specification says that they are taken
       again on the 351.00 um die.
     - ``make check-spares`` on the release 2.0 top (sign-off build, not yet
       run)
   * - Y5
     - Spare flops with their clock, scan input and scan enable tied low are
       unclocked endpoints that the constraint check must let through, an ECO
       that uses one loads a leaf net after clock-tree sign-off, and that flop
       stays out of the chains. The review proposed each spare flop on its
       nearest leaf and in a chain instead, at about 1.2% of the slice's
       sinks.
     - medium
     - Kept as a decision of the release, for the reason in the
       specification's section "Spare cells": a flop on the tree or in a
       chain costs clock and shift budget for no function. The constraint
       check lets through the tied spare flops' lines and no others. An ECO
       that uses a spare flop must keep to the leaf-net rules of finding X4
       and state the flop's absence from the chains as a deviation from full
       scan.
     - ``make check-spares``; sign-off's timing check of the tied flops is
       seen at the first release 2.0 sign-off build
   * - Y6
     - The port strip was said to hold only port buffers, yet holds a column
       of spare groups, and the strip has no clock, so their flops are far
       beyond the 20 um reach of any leaf.
     - medium
     - Stated as a limit of those groups in sections "Top" and "Spare cells":
       their gates serve fixes in the strip, and a fix that needs a flop puts
       it in the spine.
     - text only
   * - Y7
     - The clock figures did not agree: a 490 ps mean above the latest slice
       sink, 270 ps nominal against 291.4 ps, and goals without a stated
       derate or sink set.
     - medium
     - The 490 ps is marked as the first plan's figure, with the top balanced
       to the measured mean. The 270 ps and 291.4 ps come from different
       reports, the flow's nominal one and our check's derated arrivals, so
       they do not differ by the derate alone. The specification now defines
       both goals: late arrivals with the 5% derate at SS from
       ``check-clock`` and ``check-clock-slice``, the skew over every flop and
       SRAM clock pin of both levels, and the slice goal from the slice clock
       pin to its latest sink. On the release 2.0 build (runs S19 and R13)
       the skew is 26.4 ps at SS and the slice's latest sink 273.7 ps. The
       first build (runs S18 and R12) read 43.8 and 280.0 ps, a miss of under
       0.05 ps, which the pads' trim on the extracted route closed; record
       "Base revision 2.0".
     - ``make check-clock``, ``make check-clock-slice``
   * - Y8
     - "Balanced to the mean but never later" did not say whether the gate or
       the 330 load registers behind it were meant, and the load gate's
       enable window still assumed release 1.1's gate position.
     - medium
     - The rule now applies to the registers' clock pins, so the load gate
       stands earlier. The specification says that the enable's window grows
       with the gate's later clock and is timed by sign-off. As built, the port
       registers hang on the root tree and are padded with the walkers'
       branches, with no target of their own; the slice's sign-off hold is
       +12.8 ps and its worst port budget margin +7.4 ps on S19 with R13, a
       hold margin at FF on ``sch_rsp_data`` (+23.5 ps in the first build;
       record "Base revision 2.0").
     - sign-off slack of the slice (hold on ``beat_*`` at FF, setup at the
       load gate's enable at SS), ``make check-clock-slice``
   * - Y9
     - The walkers' common target arrival had no value or tolerance, and the
       clock routing rule and the room along the trees had no width,
       spacing, layers or area, so nothing could be tested.
     - medium
     - Stated in the specification's sections "Clock structure of release
       2.0" and "Clock routing rule and room" as built. Every clock net gets
       twice the minimum spacing, and the nets above the leaves twice the
       minimum width as well (0.048 um on M4 and M5), on M4 and M5 in the
       slice and M4 to M7 at the top. Without the rule the slice's latest
       sink came 47 ps later (trial C9 against C7). Every tree cell of the
       slice keeps four free sites on each side, about 23 um2 of sites, in
       the tree and repair stages only, since the global-route stage does not
       keep it. The walkers' trees have no fixed target: each branch is padded
       to within 4 ps before its latest sibling and at most 2 ps past it, and
       the latest sink is held to 280 ps. Pads that land past the latest
       unpadded sink on the extracted route are taken out again.
     - ``make check-clock-slice`` and ``make check-clock`` on the release
       build (runs S19 and R13, record "Base revision 2.0"); trials C7 and C9
       for the rule; no check measures the room after the tree and repair
       stages
   * - Y10
     - "A reset reaches the logic two or three cycles after the pin" did not
       match the bounds table. The review also read the AXI register file as
       reset at the edge where an AXI ready can still accept a transfer.
     - medium
     - The RTL already closes the ports on the synchronizer's output and
       resets the logic from a register behind it. The interface now gives
       the edges after the fall. The last handshake is at edge 3 for
       ``msg_ready`` under ``rst_n``, and the top's logic resets at edge 4 and
       the slices' at 5. Under the AXI reset the last AXI handshake is at edge
       5 (phase A) or 6 (phase B) and the register file resets at 7 or 8.
       Under ``rst_n`` the AXI readies depend on the phase after all: the last
       handshake is at edge 3 or 4, inside the bound of 6.
     - ``test=axi_reset`` and ``test=response_reset`` (ports last high at
       edge 5 or 6 in phases A and B, every bound exact), ``test=core_reset``,
       all passing on the release 2.0 RTL; the logic's
       reset edges come from the simulation outside the testbench
   * - Y11
     - The documents did not say whether a limit write applies from
       ``BVALID`` rising or from the B handshake, which limits a first beat
       takes during an AXI reset, or whether a type becomes valid before or
       after its row ``4t+3`` is written.
     - medium
     - The interface now names the edge in each case. A write applies from
       the ``clk`` edge at which ``BVALID`` rises, whatever ``BREADY`` does,
       and ``PAUSE`` lets one more first beat in at the next edge. A first
       beat under an AXI reset takes the old limits, because ``msg_ready``
       closes at edge 5 or 6 and the registers reset at 7 or 8. The type
       becomes valid one ``clk`` edge after its row is written.
     - ``test=schema_live`` (limit writes between messages); the edges come
       from the simulation outside the testbench, with ``BREADY`` held low
   * - Y12
     - The failing offset was said to reach 0x1FFFE, where the largest is
       8,188 + 0xFFFF = 0x11FFB, and the 15-bit rule for sums did not cover
       ``F = T + fo``.
     - low
     - Corrected. ``F`` is the one sum kept in 17 bits, and its checks compare
       the field offset with the room after ``T``, so nothing wraps.
     - ``test=directed`` and model tests ("field offset 0xffff, 17-bit
       failing offset", ``ALIGN`` at 0x10013, and a table at 0x40 with field
       offset 0xfff0, ``BOUNDS`` at 0x10030)
   * - Y13
     - The walk run's limit equals the slowest walk found, with no margin,
       and the ``TABLE_COUNT`` example depended on the order of fields.
     - low
     - The limit is kept at the measured figure, because the run is
       deterministic and the limit is there to show any added cycle. The
       specification now says that it is no bound of the design and that a
       change is judged against the estimate of about 243,300 cycles. The
       example states its layout (strings ahead of the child field, five
       items a table).
     - the walk run
   * - Y14
     - "About 10% over once routed" is 3.3% (113,648 against 110,000), "about
       a quarter" is a fifth, and the documents did not say whether the
       3,822 spare cells count toward the size.
     - low
     - Corrected. Counts taken from the floorplan on include the spares, and
       the synthesis count does not.
     - text only
   * - Y15
     - 351.00 um is not a whole number of 0.432 um steps, and the channel was
       8 um in the text and 8.6 um in the sum.
     - low
     - The top table now follows the floorplan script: slice corners on the
       0.432 um grid, strip 15.336 um, spine 48.384 um, channel 8.64 um, and
       die edges on the 0.054 um site (351.00 um is 6,500 sites). The release
       2.0 top floorplan has not been run, so these figures are derived from
       the script.
     - ``make check-channels`` on the release 2.0 top (sign-off build, not
       yet run)
   * - Y16
     - ``check-spares`` fails when a spare is moved, removed or rewired, so
       the first ECO that uses one would fail it, and ``selftest-spares`` was
       read as a test of a build script.
     - low
     - Fixed in release 2.1. ``check-spares`` takes the ECO's list of used
       and freed spares and reports used, freed and left spares by type, and
       fails on a changed spare that the list lacks or a listed one that did
       not change. The self-tests plant both faults.
     - ``make check-spares`` with the ECO's lists in ``make signoff`` of
       release 2.1 (10 spares used in the slice, 32 at the top), and
       ``selftest-spares``
   * - Y17
     - ``STATUS`` had a reset value of 1, but ``IDLE`` can read 0 right after
       an AXI reset alone during traffic.
     - low
     - ``STATUS`` is marked as live status in the interface's register table.
     - text only
   * - Y18
     - ``WALK_LIMIT`` refuses well-formed messages, where the requirements
       name only depth and table-count limits.
     - low
     - Fixed in release 2.2. ``MAX_ITEMS`` resets to 0, which turns the walk
       limit off, so after an AXI reset a walk has only the depth and
       table-count limits. Software that wants a bound on the time that one
       message can hold a walker (about 1.6 s without one, specification
       section "Walk limit off") writes 1 to 65,535, and only then is a
       well-formed message refused for its items.
     - ``test=walk`` of release 2.2: the message of ``items_off/reset``
       (16,400 items) walked at ``MAX_ITEMS``'s reset value to ``PASS``, and
       the walks of ``items_off/long`` written to 0, past 65,535 items to
       ``PASS``, ``DEPTH`` and ``TABLE_COUNT``; run by ``make eco-sim`` and
       by the sign-off bench of both ECO levels in the release build (runs
       S22 and R16)
   * - Y19
     - A walker's wait for its slot was given as at most
       ``WALKERS_PER_SLICE - 1`` cycles, which a commit taking the slot
       breaks.
     - low
     - The bound is now ``2 x WALKERS_PER_SLICE - 1`` cycles. Commits are at
       least 8 cycles apart, so a wait loses at most one slot.
     - six-cycle assertion in ``slice_ports`` with commits during lookups in
       ``test=schema_live``; the wait itself has no check
   * - Y20
     - A one-beat message is walked with the wrong bound. The walker latches
       ``MAX_ITEMS`` at the first beat, and the engine loads its count from
       that latch when the last beat arrives. For a one-beat message both
       happen at the same edge, so the count starts from the bound of the
       walker's previous message, or from an unknown value after power-up.
       The first one-beat message on each walker after a change of
       ``MAX_ITEMS``, or after power-up, can then get a wrong verdict.
     - high
     - Fixed. The engine takes the bound from ``load_max_items`` at the
       first beat and from the walker's latch after it, so a one-beat
       message starts its count from its own bound.
     - ``test=commit_reset`` failed before the fix at the assertion
       ``walk_flag_at_bound`` ("walk limit flag 1 after 0 of 16384 items")
       on its first one-beat probe after power-up, and passes with it; the
       walk run's one-beat cases at ``MAX_ITEMS`` 0 and 1

Release 2.1 interface change
----------------------------

Release 2.1 changes the interface in two ways: ``MAX_ITEMS`` at 0 turns the
walk limit off, and ``REVISION`` reads the release number at 0x028. A fresh
reviewer, given only the requirements and the changed specification and
interface, reported Z1 to Z15. The design was already frozen as a metal-only
ECO on release 2.0, so each finding was either fixed in the documents or
accepted as a stated limit of the frozen design. Each claim was checked against
the patched RTL and the reference model before a figure changed. Where a port
or a register had to be seen in a particular cycle, a simulation of the top
outside the testbench, on the patched RTL, let each reset pin fall and rise in
both phases with transfers offered throughout, and took a ``MAX_ITEMS`` write
at every ``axi_clk`` edge from the one before an AXI reset's fall to the last
that the ready allows. Its results are quoted here. A finding marked open stays
open in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - Software was told to tell release 2.0 from 2.1 by a ``SLVERR`` on a
       read of 0x028. Many processors take an error response on a load as a
       bus fault, or hide it and give the data alone, so the probe can stop
       the driver on exactly the release that it is meant to find.
     - high
     - Open, as a limit of the frozen design, which can add no register or
       bit that every release answers with ``OKAY``. The interface now
       defines the test on the data alone (bits 15:0 at 0x0201 or more),
       states that every earlier release reads zero there, and requires the
       chip to return the error response on that read to software without a
       fault, or to give software a path to ``REVISION`` that ignores
       ``RRESP``. The integration notes say the same.
     - ``test=limits`` of the release 2.1 bench (``OKAY`` and 0x0000_0201,
       writes of four patterns, a read taken with a write), and of release
       2.0's bench on release 2.0 (``SLVERR``, data zero, also in ``make
       lockstep``); nothing at the block can test the chip's handling of the
       error
   * - Z2
     - A write of 0, which refused every item in release 2.0, now lets a walk
       run with no item bound. No value refuses every item any more, and a
       write of 0x0001_0000 keeps bits 15:0 and turns the limit off. None of
       this was listed as a change.
     - medium
     - Accepted as a stated limit. The interface lists all three in section
       "Changes from release 2.0", tells drivers to clamp a bound to 65,535,
       and names ``MAX_TABLES`` at 0 as the setting that still refuses every
       message that reaches its root table. The integration notes repeat it
       for software written for release 2.0.
     - the model test of a write of 0x0001_0000; ``test=walk`` of the
       release 2.1 bench, where release 2.0's ``max_items/zero`` messages end
       on their own checks at 0; ``test=limits`` reads 0xFFFF_FFFF back as
       0xFFFF; no run yet walks a message after a write of 0x0001_0000
   * - Z3
     - "Every output as in release 1.2 except at 0x01C" is false for release
       2.1, which also answers 0x028, while release 2.1 claims every target
       of release 2.0.
     - medium
     - Fixed. The interface states the comparison with release 1.2 for
       release 2.0 and adds 0x028 for release 2.1. The specification's
       sections "Walk limit" and "Release 2.1 targets" follow it, and release
       2.1 is compared with release 2.0 instead of 1.2.
     - ``make lockstep`` (release 2.1 against 2.0, with accesses to 0x028
       and walks latched at 0 allowed to differ), and release 2.0's own
       comparison with release 1.2
   * - Z4
     - The walk time with the limit off charged 4.0 cycles an element, a
       figure measured on one shape, where the specification's worst case
       for an item that opens no table is 10.1 cycles. At 10.1 cycles a table
       is worth about 330,800 cycles, and ``MAX_TABLES`` at 4,095 allows
       about 1.35 x 10^9 cycles (1.6 s), not 0.63 s.
     - medium
     - Fixed. Both sections now use the costs of section "Walk limit" (29.1
       and 10.1 cycles), every row of the table is marked an estimate, and
       the figure that the choice of a bound rests on is now 1.6 s in the
       specification and the integration notes. The 4.0 cycles stays as the
       measured figure of one shape.
     - none beyond the 66,190 items of ``tests/cases/items_off``; the
       walker bench's widest one-table walk (129,192 cycles) lies inside the
       first row's 330,800; open
   * - Z5
     - The table-count example was a chain of tables, whose depth grows by
       one a table, so table 33 fails ``DEPTH`` after item 160 and none of the
       three outcomes that the example gave can occur.
     - medium
     - Fixed. The example is now a root of 16 vectors of tables, all on one
       vector of 256 elements that point at one table of four string fields,
       at depth 3. Without a bound it fails ``TABLE_COUNT`` at the 4,096th
       table after item 20,487, at a bound of 16,384 ``WALK_LIMIT`` at item
       16,385, and without the strings ``TABLE_COUNT`` after item 4,111.
     - the reference model, which gives all three verdicts and the chain's
       ``DEPTH`` after item 160; no case set holds the example
   * - Z6
     - The reset edge table bounded ``msg_ready`` together with the AXI
       readies at edge 6 under ``rst_n``, which would let a beat in at edge 4
       or 5 after the top's logic is reset at edge 4, and it gave no edge at
       which the logic leaves reset.
     - medium
     - The table was wrong and is fixed. The design meets the rule, since
       ``msg_ready`` takes its last beat at edge 3 of a core reset. The table
       now gives ``msg_ready`` and the AXI readies rows of their own (low
       from 4, and from 4 or 5, under ``rst_n``), the last edge at which the
       logic is held in reset after the rise (3 at the top, 4 in the slices,
       5 or 6 for the AXI register file) and exact reopening edges for every
       column.
     - ``test=axi_reset`` and ``test=response_reset`` hold the AXI reset's
       bounds exactly in both phases; under a core reset the bench holds the
       ports closed only from edge 6 to edge 3 after the rise, so the exact
       core reset bounds and every edge of the logic rest on the simulation
       outside the testbench; open
   * - Z7
     - The limit-off runs had no pass criterion. No cycle figure was given,
       the sets were described only as about 66,000 items, and no test backs
       the claim that a walk at 0 takes the same cycles as under a bound that
       it never reaches.
     - medium
     - Partly fixed. The release 2.1 targets name the sets, whose items,
       verdicts and cycles "Salado-MV verification" gives, and say what the
       walk run checks (each verdict, and more than 65,536 cycles for each
       long walk) and what no run checks. The specification gives the reason
       for equal cycles: the count reaches the engine only through its two
       flags, which stay low at 0.
     - ``test=walk`` of the release 2.1 bench (``items_off/long`` and
       ``items_off/widest``); no run yet holds a walk at 0 to a cycle limit
       or compares it with a bound never reached; open
   * - Z8
     - Compatibility was misstated. ``SLVERR`` was said to mean a release in
       which 0 fails every walk's first item, which is release 2.0 only, and
       a walk with no item does not fail. The first item was said to fail at
       ``F`` or ``E``, where it is always a field. No rule compared revision
       values or said that later releases keep 0 meaning off, and release
       2.1 "can still" turn the bound off.
     - low
     - Fixed. The interface names release 2.0, tells release 1.2 and earlier
       apart by ``MAX_ITEMS`` after an AXI reset, defines the test as bits
       15:0 at 0x0201 or more, and says that later releases keep
       ``REVISION`` at 0x028 and 0 meaning off. ``E`` and "still" are gone.
     - ``test=limits`` of the release 2.1 bench for the value; text
       otherwise
   * - Z9
     - Three different statements of what bounds a walk with the limit off.
     - low
     - Fixed. The interface's section "Check table" states it once (at most
       32,752 items for each table opened, so ``MAX_TABLES`` and the buffer
       bound the length and ``MAX_DEPTH`` only the nesting), and the other
       places refer to it.
     - text only
   * - Z10
     - The specification repeated ``REVISION``'s value, encoding and write
       response and the effect of each reset on 0, and the interface gave
       ``REVISION``'s reset behaviour in three places.
     - low
     - Fixed. The specification keeps the implementation and refers to the
       interface, which gives ``REVISION``'s reset behaviour once, in
       section "Registers".
     - text only
   * - Z11
     - The documents did not say how many address bits the decode of 0x028
       compares, how bits 1:0 of an address are treated, or how the new
       decode of spare cells is timed.
     - low
     - Fixed. Every decode of ``axil_regs`` compares all 12 address bits, so
       0x029 to 0x02B answer ``SLVERR``, as the interface now says. The
       specification's section "Release 2.1 ECO" gives the 12 spares of each
       decode and the 8 that join them to the registers. The decode runs from
       the address registers within one ``axi_clk`` cycle, the ``s_axil_*``
       input paths do not change, and in the sign-off of run R14 the four
       patched registers keep at least 744.6 ps of setup at SS and 50.1 ps
       of hold at FF.
     - sign-off's equivalence of the ECO netlist with the patched RTL and
       its slack on run R14; no run yet accesses 0x029 to 0x02B
   * - Z12
     - ``REVISION`` holds a major and a minor number only, where the team's
       releases have used three levels, and bits 31:16 identify nothing.
     - low
     - Fixed in the interface. Every later release, a metal-only revision
       included, takes a new minor number at least, and bits 31:16 are
       reserved and read zero.
     - text only
   * - Z13
     - A limit write taken in the first window of an AXI reset ends without
       a response, and the documents did not say whether it can reach a
       message.
     - low
     - Fixed, and the answer is not the one that the documents implied. A
       write taken at the first ``axi_clk`` edge of the reset (edge 1 in
       phase A, 2 in phase B) reaches its register at the next ``axi_clk``
       edge without a ``BVALID``, and a first beat taken at the following
       ``clk`` edge (4 or 5), the last that ``msg_ready`` allows, takes the
       written value. A write taken later reaches no message. The interface
       now says so and tells software to treat such a write as not done.
     - the simulation outside the testbench, with the write taken at every
       ``axi_clk`` edge of the window in both phases; no run yet in the
       testbench; open
   * - Z14
     - With the limit off one walk can hold a walker for a long time. A
       written bound does not stop it, an AXI reset leaves it running, and
       only a core reset ends it, which discards every message on all eight
       walkers. The documents did not say so.
     - low
     - Accepted as a stated limit. The specification's section "Walk limit
       off", the interface's section "Where requests meet" and the
       integration notes now state it.
     - no run yet resets the block during a walk latched at 0; open
   * - Z15
     - The ECO leaves the compare of the bound with 0 with no function, and
       the documents did not say whether its cells are listed as freed and
       tied, as the spare check after an ECO and the rule that every cell
       serves the function ask.
     - low
     - Accepted, and the specification corrected. The ECO cuts no cell free.
       It masks the flag's old next state at the walk's start, so the
       compare keeps its load but no longer changes any output, and its
       gates stay as logic with no function, a stated deviation until the
       next base-layer revision. The ECO's list names 10 used spares in the
       slice and 32 at the top, and no freed cell.
     - sign-off's equivalence of each ECO netlist with the patched RTL;
       ``make check-spares`` with the ECO's list; open
