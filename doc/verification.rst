Salado-MV verification
======================

The top-level testbench drives ``salado_mv`` from its ports alone, as the RPC
engine and the fabric would, and judges every verdict, every handshake and
every register read against "Salado-MV interface". It was written from that
document and from the reference model, not from the RTL. The expected verdict
of each message comes from the reference model (``model/salado_model.py``),
which ``model/gen_cases.py`` runs over the case sets that it writes into
``tests/cases`` (``make cases``). The slice has no testbench of its own at
this level. It is signed off where it stands, as the four instances
``dut.u_slice0`` to ``dut.u_slice3`` of the same bench.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - job
   * - ``tb/salado_tb.sv``
     - clocks and resets, register tasks, and the twelve runs
   * - ``tb/message_driver.sv``
     - ingress stream, with optional gaps, stray ``msg_first`` bits, sideband
       noise after the first beat and junk past ``msg_length``
   * - ``tb/verdict_scoreboard.sv``
     - follows both streams, drives ``vrd_ready``, judges each verdict by its
       tag and checks the stream rules and the reset windows of
       ``msg_ready`` and ``vrd_valid``
   * - ``tb/axil_master.sv``
     - AXI4-Lite master and monitor of the slave's rules and reset windows
   * - ``tb/salado_bench_pkg.sv``
     - reset lengths and windows, and the reset follower used by both
       monitors
   * - ``tb/case_loader.sv``, ``tb/case_set.sv``, ``tb/bench_message.sv``
     - case files, schema rows, limits and expected verdicts
   * - ``tb/bench_random.sv``
     - one generator for every simulator, so both draw the same stimulus
   * - ``tb/reset_x_tb.sv``
     - separate four-state check that no control output is unknown after
       both resets (``make sim-x``)
   * - ``tb/walker_tb.sv``
     - one walker on every case set that holds a single configuration, in
       both simulators, after a lint of the walker's RTL (``make
       walker-test``)
   * - ``tests/lockstep/``
     - port trace and comparison of two releases, cycle by cycle (``make
       lockstep``)

Every input changes at the falling edge of ``clk`` and is sampled at the
rising edge. ``axi_clk`` rises together with every second rising edge of
``clk``.

How results are judged
~~~~~~~~~~~~~~~~~~~~~~

A message is registered with its tag before it is offered, and the scoreboard
expects exactly one verdict for it, with the code and offset that the model
gives. Tags are unique among messages in flight, so a verdict that arrives out
of order is still matched. A message that is accepted while the schema or the
limits change may give the verdict of either configuration. Without a pause a
message in flight may see old and new rows together, and then any legal code
passes for it. After an AXI reset a message in flight may report ``TYPE``,
because every type is invalid from then on. Every other verdict must be exact.

A core reset discards every message in flight. The scoreboard marks the
message being received as discarded at the first edge of the reset, and every
other message once the reset has had time to reach the walkers. A verdict
that still leaves in the first edges of the reset is judged like any other,
and a verdict for a discarded message fails the run.

Reset windows
~~~~~~~~~~~~~

Both monitors follow the reset pins at every ``clk`` edge and count each pin
from the first ``clk`` edge that takes it at its new level. For
``s_axil_aresetn`` they note whether that edge is also an ``axi_clk`` edge
(phase A) or not (phase B), once for the fall and once for the rise, and use
the bounds of that phase from "Salado-MV interface", section "Resets".
``msg_ready`` and every AXI ready must be low over the window given there, with
the release counted from the pin that rose later, and ``vrd_valid`` must be low
over the same window of a core reset. Transfers in the first window are counted
and must behave as the interface states: beats and AXI transfers are dropped
with the logic that a reset clears and complete normally where it does not.

For an AXI reset the window is exact in both phases. In ``test=axi_reset`` a
write and a read offered in the first cycle of the reset are taken at the last
edge of the first window, and ``msg_ready`` rises at the first edge allowed
after every release. The run fails unless the ports reach both ends of the
window in each phase. The window of a core reset keeps a margin. In scratch
copies of the earlier bench, which counted the AXI pin from its first
``axi_clk`` edge, ``test=axi_reset`` failed on ``msg_ready`` high at edge 4 of an
AXI reset when transfers were allowed only up to edge 3, and
``test=core_reset`` failed on ``msg_ready`` high at edge 5 after release when
the ports were held closed up to edge 5.

The AXI monitor also holds ``BVALID`` and ``RVALID`` to their own rule at every
``clk`` edge of every run. Both must be low from the edge that the interface
gives for the phase of the fall, and after the release up to the edge given for
the phase of the rise. After the reset the monitor's transfer count, which the
reset empties, fails any response that has no accepted transfer behind it. The
bench records, for each phase, the last edge at which either output was high
in a reset and the first edge at which one was high after release, and
``test=response_reset`` fails unless both meet their bounds exactly. We saw the
rule fail on ``test=response_reset`` as follows. On the RTL before the fix of
U3, either output was high at edges 4 to 7 of a reset, with 37 errors. With the
gate moved one cycle later in a scratch copy (the delayed reset in place of the
synchronizer output), the run failed at edge 4, and so did the assertion
``responses_low_in_reset``. ``+response_edges=N`` sets the last edge allowed
high in phase A, and phase B one later. With ``+response_edges=2`` the run
fails on the design as it stands (62 errors), because both outputs are still
high at edge 3 in phase A and edge 4 in phase B. With ``+response_edges=4`` it
fails because no output reaches the looser bound. The design meets the rule
with no edge to spare.

``+swap_phases`` gives each phase of the AXI reset the other's bounds, and it
is kept as the bad input of the phase rules. Both AXI reset runs fail with it
on the design as it stands, ``axi_reset`` with 31 errors and ``response_reset``
with 168. The errors of ``axi_reset`` cover all four rules: ``msg_ready`` high
at edge 7 after a release in phase A, an AXI ready high at edge 6 of a fall in
phase B, and ``BVALID`` high at edge 4 of a fall in phase B and at edge 12
after a release in phase A. Each of the two runs also fails when the pin never
falls or never rises in one of the phases. With every release held to phase B
in a scratch copy of the bench, both runs failed in the four-state simulator on
``s_axil_aresetn fell 14 and rose 0 times in phase A`` (66 falls in
``response_reset``).

Runs
----

Each run is one line of ``tb/runs.txt``. ``make sim`` runs them all in
Verilator, ``make sim-RUN`` runs one, and ``make sim4-RUN`` runs one in the
four-state simulator. The times are those of ``make sim`` on the bench before
``response_reset`` was added, 1.9 s for all ten runs. With it, ``make sim``
took 2.5 s for all eleven on a shared machine, and the sign-off bench check
measured 1.5 s of simulation. Every run passed in the four-state simulator,
``backpressure`` again after the case of U1 was added to it (``make
sim4-backpressure``) and the other nine on the bench before that. After the
fix of U3, ``response_reset``, ``axi_reset``, ``both_resets``, ``core_reset``
and ``limits`` passed there again, and so did ``make sim-x``. With both phases
of the AXI reset in ``axi_reset`` and ``response_reset``, ``make sim`` took
2.0 to 2.1 s for all eleven runs, against 1.5 s just before that change on the
same shared machine, where repeated runs of either bench vary by about 0.3 s.
``axi_reset`` went from 10,816 to 13,996 cycles and ``response_reset`` from
4,199 to 8,375. All eleven runs and ``make sim-x`` passed in the four-state
simulator on the changed bench.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - run
     - what it covers
     - s
     - result
   * - ``directed``
     - 828 messages of the directed set, which reach every code and every
       check of the check table, including each field's own required and
       extent checks on every walker
     - 0.5
     - pass
   * - ``random``
     - 500 random messages with gaps, stray ``msg_first`` bits, sideband
       noise, junk past the length, random ``vrd_ready`` and random
       ``AWPROT``, ``ARPROT`` and ``WSTRB``
     - 0.2
     - pass
   * - ``workload``
     - 200 standard messages back to back, the throughput figure and the
       256-cycle walk budget
     - 0.2
     - pass
   * - ``backpressure``
     - two one-beat messages back to back with one walker free, then
       ``vrd_ready`` held until ``msg_ready`` falls and released fully or in
       part, 500 messages
     - 0.3
     - pass
   * - ``schema_live``
     - schema changes in mid-traffic with and without ``PAUSE``, commits
       against live lookups, the pause sweep, limit writes between messages
       and in mid-traffic
     - 0.2
     - pass
   * - ``commit_reset``
     - a core reset in each of 20 cycles of a schema commit, each followed
       by a message on every walker
     - < 0.1
     - pass
   * - ``core_reset``
     - a core reset after each beat of a 32-beat message with walks and
       waiting verdicts in flight, a message offered during the reset and
       an access in the first cycle after it
     - 0.3
     - pass
   * - ``axi_reset``
     - an AXI reset alone at four beat positions of a message, falling in
       each phase at every position, with accesses during the reset, at the
       last edge of its first window and in the first cycle after it, and an
       AXI reset in each of 20 cycles of a commit to row 0, then of one to
       row 23 and of one to row 22, rising in both phases in each part
     - 0.2
     - pass
   * - ``both_resets``
     - both resets together, core first and AXI first, in each of 20 cycles
       of a commit
     - 0.1
     - pass
   * - ``response_reset``
     - an AXI reset falling at each of 23 ``clk`` cycles of a write, of a
       read and of both, from before the address is taken to after the
       response, with ``BREADY`` and ``RREADY`` held low for four edges of
       the response, rising once in each phase, then a write and a read
       offered in the first cycle after each reset
     - 0.1
     - pass
   * - ``limits``
     - reset values, read-back of every writable bit, unmapped addresses, a
       read and a write of one register in one cycle, the limits set,
       ``MAX_DEPTH`` above 32 and ``TYPE_VALID`` cleared and set again
     - < 0.1
     - pass

Each message is accepted only when a walker is free for it. ``backpressure``
tests this where it is tightest, with two one-beat messages back to back while
exactly one walker is free. With ``vrd_ready`` low, one-beat messages of the
random set are offered until ``msg_ready`` has been low for 48 cycles, so every
walker and the verdict queue are full. The next message is queued behind the
one being offered, so that its beat follows in the cycle after the first is
taken. The bench then takes exactly one verdict. The first message must be
accepted within 2000 cycles, and the second must not be accepted in the 200
cycles that follow, in which no verdict leaves. Then every verdict is released,
and both messages must return the verdicts that the model gives. In the runs
below the first message was taken 4 cycles after the verdict left. With
``+one_free_credits=2`` two verdicts leave, two walkers come free, and the case
fails as it should (``accepted with no walker free``).

The workload prints ``FIGURE cycles_per_message 33.0``. Over the last 167
of its 200 messages the first beats are 33.0 cycles apart, against the
specification's 36, and the longest walk takes 203 cycles from the last beat
to the verdict, against a budget of 256.

``response_reset`` places the AXI reset against a single transfer. Each
position starts with ``SCHEMA_ROW`` at 0x5A and a write of ``SCHEMA_ROW``, a
read of it, or both, offered together. The pin falls 2 to 24 ``clk`` cycles
later, so the sweep runs from before the address is taken, through the
response held by a low ``BREADY`` or ``RREADY``, to a few cycles after the
response is taken. Odd delays fall in phase A and even ones in phase B, and
each position is run twice, rising once in each phase. The run prints how many
resets found ``BVALID`` or ``RVALID`` high and waiting at the first edge, and
fails if either count is 0 or if no output was seen high up to the last edge
allowed in each phase, so a sweep that missed the case would show. In the run
of the final RTL, 32 of the 138 resets found ``BVALID`` waiting and 32 found
``RVALID`` waiting. The pin fell 66 times in phase A and 72 in phase B and rose
69 times in each. After each reset a write of ``SCHEMA_LO`` and a read of
``SCHEMA_ROW`` are offered in the first cycle. Both must complete with
``OKAY``, the read must return the reset value 0, and ``SCHEMA_LO`` must then
read back the written value. The write was accepted at the fifth ``axi_clk``
edge after release and answered at the seventh, in both phases.

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - finding
     - run and what it checks
   * - R1
     - ``directed`` (depth 32 with full fan-out passes, depth 33 fails) and
       ``limits``
   * - R2
     - ``directed``, with every wrap case of the finding
   * - R3
     - ``directed`` (unloaded root and union member types) and
       ``axi_reset`` (every type invalid after the reset, also after a cut
       commit of the row that marks a type valid)
   * - R4
     - ``commit_reset`` and ``both_resets`` (a reset in each cycle of a
       commit, then the row read back through every walker of all four
       slices), ``axi_reset`` (the row reaches every copy or none, no other
       row changes, and a response means it was written)
   * - R5
     - ``commit_reset`` and ``schema_live``, with commits after core resets
       released at both phases of ``axi_clk``
   * - R6
     - ``make sim-x`` and ``both_resets``
   * - R7
     - ``core_reset``, with a reset after each beat
   * - R8
     - ``schema_live``
   * - R9
     - ``workload``
   * - R10
     - the six-cycle assertions of ``slice_ports``, which are checked in
       every RTL run
   * - R11, R12, R13
     - not covered by the testbench. These are clock, timing and floorplan
       findings, covered by the checks of "Salado-MV own sign-off checks".

The second review's cases are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - run and what it checks
   * - S1
     - ``directed``. A table at byte 64 with its vtable at 128 (soffset
       0xFFFFFFC0), vtables placed after their tables and shared vtables
       after their tables pass. An soffset of 0xFFFFE000 has equal high bits
       and fails only on ``BOUNDS``, and five soffsets with unequal bits 31:13
       fail on ``OFFSET_RANGE``.
   * - S2
     - ``schema_live``. The lookup slots restart with the core reset, so the
       run releases a core reset at each phase of ``axi_clk`` and then
       commits rows of an unused type back to back, about 75 commits during
       200 messages, while the walkers look up their own rows. Every verdict
       must be exact, so a commit that took a lookup's slot would show. The
       same runs carry live schema changes, and ``commit_reset`` carries
       commits against a core reset.
   * - S3
     - ``schema_live``. The pause sweep writes ``PAUSE`` at each of the 13
       positions of a 12-beat message (before it, after each beat, and after
       the last). Each time the message finishes, ``IDLE`` is reached, and no
       message is accepted from the cycle after ``BVALID`` until ``PAUSE`` is
       cleared.
   * - S4
     - ``axi_reset``. An AXI reset alone after beats 0, 1, 16 and 31 of a
       32-beat message. The message resumes at its next beat and returns its
       verdict, and ``msg_ready`` stays high for its other beats.
   * - S5
     - ``both_resets`` and the reset windows of every run. Transfers in the
       first edges of a reset are counted and accounted for: in
       ``core_reset`` 93 beats and 12 verdicts, in ``commit_reset`` 4 AXI
       transfers that completed normally, and in ``axi_reset`` 4 AXI
       transfers that ended without a response.

Of the third review's cases, U1 (two one-beat messages back to back with one
walker free) is the opening case of ``backpressure`` described above. Outside
the mutant runs the ingress assertion ``start_has_walker`` checks the same
rule in every run. U3 (a valid output high into an AXI reset) is covered by
``response_reset`` and by the monitor's response rule in every run, and
outside the mutant runs by the top-level assertion ``responses_low_in_reset``.
Of the fourth review's cases, V4 (the ``clk`` counts of an AXI reset in phase
B) is covered by ``axi_reset`` and ``response_reset``, which make the pin fall
and rise in both phases, count each case and fail if one never occurs. Their
summary lines give the counts, and ``+swap_phases`` is the bad input.

Sign-off results
----------------

The sign-off command ran ``bench``, ``mutants`` and ``coverage`` at both
levels, each with ``--only`` and its own output folder under
``build/signoff``, named in the table. The top's rows come from the bench and
RTL with the fix of U3 and the run ``response_reset``. The slice is judged
through its four instances in the same bench, and its configuration still
names the ten earlier runs. Its bench row comes from the changed bench and
RTL, and its mutant and coverage rows from the bench before that change.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 38 14

   * - level
     - check
     - run
     - figure
     - result
   * - ``salado_mv``
     - bench
     - ``u3.bench``
     - 11 of 11 runs, ``bench_cycles_per_message`` 33, 1.5 s of simulation
     - pass
   * - ``verifier_slice``
     - bench
     - ``u3.slice.bench``
     - 10 of 10 runs through its four instances
     - pass
   * - ``salado_mv``
     - mutants
     - ``u3.mutants``
     - 27 of 30 over all modules (90 %), 16 of 20 in control logic (80 %,
       one other proved equivalent), the same draw and survivors as
       ``mutants2.top``
     - pass
   * - ``verifier_slice``
     - mutants
     - ``mutants3.slice``
     - 26 of 30 over all modules (86.7 %, three others proved equivalent, one
       set aside), 17 of 20 in control logic (85 %)
     - pass
   * - ``salado_mv``
     - coverage
     - ``u3.coverage``
     - lines 100 % (1134 of 1134), branches 99.6 % (559 of 561)
     - pass
   * - ``verifier_slice``
     - coverage
     - ``coverage2.slice``
     - lines 100 % (818 of 818), branches 99.5 % (420 of 422)
     - pass

No mutant of the top's draw falls on the new gate of ``BVALID`` and
``RVALID``. Its two likely faults, the gate missing (the RTL before the fix)
and the gate a cycle late, were tried by hand as described under "Reset
windows", and both fail ``response_reset``.

Earlier runs showed what the bench lacked. The first mutant run at the top
left a commit that wrote outside its slot alive (``schema_commit``), because
a live schema change accepts any legal code for messages in flight. The
commit storm of ``schema_live`` now catches it. The first slice run left a
missing required check on field 3 and a wrong extent check for 2-byte fields
alive, because the directed set had required and extent faults only in the
first fields. The per-field cases of ``directed`` now catch both.

``walker_schema`` writes each schema row into its own constant slice of the
row store. Before that change the RTL as Yosys wrote it indexed the store at
a negative offset, which Verilator read as zero, so the module was kept out
of the mutant draw. It is drawn again now. The slice run ``mutants2.slice``
(bench without the case of U1) passed with no mutant on and drew four
mutants there, of which three were caught, and ``mutants2.top`` drew three,
of which two were caught. The survivors are listed below.

Release 1.1: clock gates
------------------------

Release 1.1 adds a clock gate per SRAM macro and one on each slice's load
registers, and the testbench stayed exactly as it was. Three things show that
the function did not change and that each gate does what the plan says.

Every run of the testbench passes on the new RTL at 33.0 cycles a message, in
Verilator and in the four-state simulator (``make sim``, ``make sim4-RUN``),
and the four-state reset check passes. ``make lockstep`` runs every run of
``tb/runs.txt`` on the RTL of release 1.0.1 (``dbd36df``) and on the current
RTL, both from a zero start, with a module bound to ``salado_mv`` that writes
every port at each rising ``clk`` edge. All 11 runs give the same outputs in
every cycle (72,947 cycles in ``directed``, 7,367 in ``workload``). Its
self-test plants an ``RRESP`` bit that rises while ``RVALID`` is low, which the
testbench passes and the comparison names. Runs from random start states and
the scan ports were not compared.

Each gate of a macro, a walker or the load registers has a check beside it in
the RTL. An edge of the gated clock flips a bit, and at the next ``clk`` edge
the check requires the bit to have flipped exactly when the enable was high at
the edge before, or ``scan_en`` was. The enable is written a second time in
the check, so a wrong enable is caught even where it only wastes power. The
check is an immediate assertion, because one simulator sampled a concurrent
one after the edge. The same dozen lines stand beside each of the five kinds
of gate rather than in one module, because sign-off's design check counts a
simulation-only block that instantiates a checker and holds no assertion of
its own as code that one tool reads and another does not. Three planted faults stand in both sign-off
configurations, and each fails the bench on its check.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - planted fault
     - change
     - caught by
   * - ``stack_clock_always_on``
     - the work stack's gate tied open
     - ``clock_follows_access`` in ``work_stack``
   * - ``load_clock_every_beat``
     - the load gate opened on every beat of the bus
     - ``load_clock_follows_beats`` in ``slice_ports``
   * - ``schema_clock_always_on``
     - a schema copy's gate tied open
     - ``clock_follows_access`` in ``schema_ram``

By hand we also opened a buffer macro's gate for writes only, and tied a
walker gate's test pin high. Both failed the workload run on their checks.

The mutant scores are those of release 1.0.1 (slice 86.7% and 85%, top 90%
and 80%), and the slice's seven survivors are the same. Two of them (6 and 10) keep a walker's clock running in
every cycle. The check beside the walker's gate catches both when they are
planted by hand, but a mutant run carries no assertions, so they still
survive there, and the sign-off command did not set them aside.

Misses and limits
-----------------

Both mutant scores meet their bars. The survivors below change nothing that
"Salado-MV interface" fixes at the ports, or we found no message that shows
them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - mutant
     - change, and why no run catches it
   * - slice
     - 6
     - The reset term of walker 1's clock-gate enable is dropped. The gate is
       open whenever the walker holds a message, so the change can show only
       from a random start state. It was caught from none of the 27 random
       starts that we tried, and we have not found a start state that shows
       it.
   * - slice
     - 7
     - The rows in flight keep the other walker's gate open instead of the
       walker's own. A finished walker may then stop with its last rows on
       the way, but the first beat of its next message clears them, so no
       verdict changes.
   * - slice
     - 10
     - Walker 0's gate has ``SE`` stuck at 1, so it is always open. Only the
       clock activity changes.
   * - slice
     - 11
     - The slice's verdict arbiter keeps the last walker first. Only the
       order of two verdicts that finish together changes, and the
       interface leaves it free.
   * - slice
     - 91
     - control draw. A table is popped at depth 1, where no frame lies below
       and the pop has nothing to take.
   * - slice
     - 102
     - control draw. ``walker_schema`` never ends its fetch, so the walker
       keeps reading its current type's rows in its own slots. The rows it
       reads again are the same, and the next table's fetch starts afresh.
   * - slice
     - 108
     - control draw. The engine counts cycles without a vtable row instead
       of the rows, so it could take the table sizes before the second row
       lands. No message of the case sets shows it. We expect it to show
       only where a vtable row read waits behind another read.
   * - top
     - 3
     - Dispatch's round-robin mask has one bit inverted, which changes only
       which idle walker takes a message. The interface leaves that free.
   * - top
     - 10
     - The reset term of a walker's gate enable is stuck at 1, so the gate
       is always open. Only the clock activity changes.
   * - top
     - 14
     - ``type_known`` of ``walker_schema`` is set instead of cleared when a
       table's fetch starts. A type check would then read the last type's
       valid bit, but in every message we tried the first row of the new
       type has arrived before the engine checks it, because the table's
       offset and vtable reads take longer than the six-cycle lookup.
   * - top
     - 94
     - control draw. The same change as slice mutant 91.
   * - top
     - 106, 108, 110
     - control draw. Two registers of the engine load in more cycles than
       they need, and one error flag of the string checker is set a cycle
       late when its read has to wait. Directed cases with faulty strings
       ahead of a child table and bad lengths at the end of a vector of
       strings were added for 110 and did not catch it.

Two branches stay uncovered at each level. The ``test_mode`` arm of
``reset_delay`` is taken only in scan, which the functional runs never enter.
The scan shift testbench (``tb/scan_shift_tb.sv``) runs that mode on the
netlist, and its coverage is not counted here. The saturation arm of the
engine's table count cannot be reached, because the 4096th table fails on
``TABLE_COUNT`` before the count would move. The bypass of ``reset_sync`` is a
kit cell, so it has no branch to count.

The RTL assertions wait for a first reset, so every run passes from a start
of zeros (the sign-off bench check) and of all ones (the repeat runs of the
mutant check). From random starts (``+verilator+rand+reset+2``) we tried
``commit_reset`` with 29 seeds on the bench binary of ``mutants2.slice``. Two
of them (11 and 24) fail at 3 ns on the assertion ``idle_held`` of
``dispatch``, and they pass with ``+verilator+noassert``. The likely cause is
a synchronizer that starts at 0 and then takes a 1, which gives the core reset
one low edge before the pin's own low arrives and ends the assertions' wait
too early. Slice mutant 6 was caught from none of the 27 random starts that
pass, so the bench has no run from a random start yet. The netlist runs of
the ``gatesim`` check carry no assertions. ``gatesim`` itself
was not run for this document, and neither was a whole sign-off run.

The six-cycle rule of R10 is checked by RTL assertions only. The mutated
module carries no assertions in a mutant run, so there a late row shows only
through a wrong verdict.

Release 1.2: walk limit
-----------------------

Release 1.2 ends every walk after ``WALK_ITEMS`` = 16,384 items, as "Salado-MV
interface", section "Walk order", defines them. This section records release
1.2, which ran on patched copies of the sources through make targets that
release 2.0 has replaced (section "Release 2.0: MAX_ITEMS"). The rtl/, tb/ and model/ of
release 1.1 stay as they are, and the release 1.2 bench, model and case
generator are their copies with the patches of eco/ applied (``make
eco-sources``). The reference model counts an item just before it reads the
item's uoffset and fails item 16,385 with ``WALK_LIMIT`` at ``F`` or ``E``, in
the place that the check table gives. Its own tests add hand-computed cases for
both new rows of the check table, the example of the interface (1,024 elements
fail at ``X + 4036``, 1,023 pass with exactly 16,384 items), the items that do
not count (the root uoffset, scalar fields and the elements of a vector of
scalars), offsets reached twice, and the order of the new check against its
neighbours in the field and element steps. ``make eco-model-test`` ran its 84
tests, and all passed.

Walk sets
~~~~~~~~~

The patched generator writes two sets into ``tests/cases/walk_limit`` (``make
eco-cases``). ``bound`` holds 25 messages under the reset limits, and
``limits`` holds five under ``MAX_DEPTH`` 3 and ``MAX_TABLES`` 100. Both use
one schema of 17 types. The generator writes the sets of release 1.1 too, and
the target stops unless each comes out byte for byte as it stands in
``tests/cases``.

The walk sets have a folder of their own because the generator test and the
walker bench of release 1.1 take every ``*.hex`` file directly in
``tests/cases``. In the folder they are out of reach of both, so ``make
model-test`` of release 1.1 still passes in the release 1.2 tree (63 tests).
The patched model test checks that the generator reproduces the walk sets and
that no walk file lies beside the sets of release 1.1.

Most messages share one vector of 1,210 empty strings among 13 fields and a
second vector among the items left, so that field 14 or 15 can be made item
16,384 or 16,385 at will. Expected offsets come from the layout, and the
generator stops where the model disagrees. The walk run takes the first ten
messages of ``bound`` by position, and a model test holds them to that order.

The walk run
~~~~~~~~~~~~

The bench may have twelve runs, and release 1.1 uses eleven, so every walk
case is in one run, ``walk``. It takes about 312,000 cycles. Most messages
need about 65,500 cycles each, so the run keeps all eight walkers busy and
sends a message as soon as a walker is free. It goes through four parts in
this order.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - part
     - messages
     - what it shows
   * - core reset
     - The interface's example of 1,024 elements on each of the eight
       walkers, which would end on item 16,385 after 65,520 cycles. A core
       reset follows 32,000 cycles after the last beat.
     - Every walk is discarded without a verdict ("Salado-MV interface",
       section "Resets").
   * - first round after the reset
     - One message per walker in the order of dispatch: the slowest walk
       found, the interface's example with 1,023 elements, a string field as
       item 16,384, a short walk, a union field as item 16,384, a table with
       two string fields ending on item 16,384, 640 table elements ending on
       item 16,384, and a second short walk.
     - Every walker counts from zero after the reset, because each of these
       walks passes only if it does. The slowest walk gives the walk time at
       the bound.
   * - both walkers of one slice
     - Two messages back to back on the two walkers of slice 3, each ending
       on item 16,385.
     - Both walks reach the bound in the same cycle and end with
       ``WALK_LIMIT`` at the stated offset (see below).
   * - the rest of both sets
     - Item 16,385 as a string, vector, table and union field, as a table
       element, as the first element of a vector of strings and as the second
       of two string fields taken in consecutive cycles. Faults at item 16,384
       and in the checks ahead of the limit. ``limits`` with ``MAX_DEPTH`` and
       ``MAX_TABLES`` against the bound.
     - Each row of the check table that release 1.2 adds, at the stated
       offset, and that an earlier failure in walk order wins (see below).

Item 16,385 fails with ``WALK_LIMIT`` at ``F`` or ``E`` even where its own
check would fail next, because the limit comes before those checks. The run
has a string field with the uoffset 0x2000 and a table element with 0x4000 as
item 16,385 (finding X2 of "Salado-MV design review"), as well as a vector
whose count is 0x2000 and a union whose tag is 0. A model test checks that the
set keeps an out-of-range uoffset on a field and on an element there.

A failure earlier in walk order wins over the bound. The run covers a string
element at item 16,384 without a terminator while the engine has already taken
the string field of item 16,385, a uoffset of 0 in table element 16,384 with
element 16,385 behind it, a field past the length or misaligned at item 16,385,
a vector of strings at item 16,384 whose elements run past the length, and a
union tag of 0 and a uoffset of 0 at item 16,384. In ``limits``, 100 tables and
16,384 items pass, ``TABLE_COUNT`` at table 101 and ``DEPTH`` at item 16,384
win, and ``WALK_LIMIT`` wins where item 16,385 comes before table 101 or before
the table at depth 4.

The run prints the walk time of every message, from its last beat to its
verdict, and fails if one takes more than ``+walk_cycles_max``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - target
     - simulator
     - s
     - result
   * - ``make eco-sim`` (all 12 runs)
     - Verilator
     - 5.0 to 7.0
     - pass
   * - ``walk`` in those runs
     - Verilator
     - 3.3 to 4.5
     - pass
   * - ``make eco-sim4-walk``
     - four-state simulator
     - 2 to 5
     - pass
   * - sign-off bench check, release 1.2 top (all 12 runs)
     - Verilator
     - 5.2
     - pass

The times of ``make eco-sim`` come from four of its runs on a shared machine,
summed over the runs, and the eleven runs of release 1.1 took 1.7 to 2.5 s of
them. The sign-off check reports its own simulation time. ``walk`` also passed
from random start values (``SIM_START=2``, seeds 2 and 5), in 3.9 and 3.4 s.

Walk time at the bound
~~~~~~~~~~~~~~~~~~~~~~

We timed each kind of item alone, from the last beat to the verdict, on
messages of about 16,000 items. The costs below are per item, including the
share of the table that holds it. They come from sets that were run once
through the bench and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - items
     - cycles
     - cycles per item
   * - 16,384 elements of a vector of empty strings (the interface's example)
     - 65,520
     - 4.0
   * - 4,080 tables of 16 scalars, each reached by an element
     - 65,610
     - 16.0
   * - 960 tables of 16 empty vectors of scalars
     - 150,090
     - 9.2
   * - 960 tables of 16 empty vectors of strings
     - 165,449
     - 10.1
   * - 3,584 union members of 16 scalars
     - 117,707
     - 29.1

The length of a string and the place of a vtable changed nothing. Tables cost
the most per item, but ``MAX_TABLES`` allows only 4,095, and vectors cost the
most of the items that open no table. The slowest walk that we found mixes
both. Its root has 16 fields on one vector of 33 parent tables, each parent
holds six unions, and each union's member has twelve scalars and then four
empty vectors of strings, which gives exactly 16,384 items in 3,697 tables and
468 bytes. Vectors placed after the scalars cost more than placed before them,
and six unions a parent beat five, seven and eight. The figure is the longest
of about 60 shapes that we tried, not a proven bound.

This walk takes 234,761 or 234,762 cycles, depending on where its last beat
falls against the walker's schema request slots. Sent alone eight times with
0 to 7 beats of padding, it took 234,761 cycles three times and 234,762 five
times. ``walk`` prints ``FIGURE walk_cycles_at_bound 234762``, 14.3 cycles an
item or 276 us at 850 MHz, and the run list sets ``+walk_cycles_max`` to that
figure.

Both walkers of one slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch picks round-robin over the slices and then the walkers ("Salado-MV
specification", section "Verdicts"), and the RTL starts again from walker 0 of
slice 0 after a core reset. The first round after the reset therefore puts its
two short walks, the fourth and the eighth message, on both walkers of slice 3.
Once both have ended, the next two messages go to those two walkers, back to
back.

The first of the pair has ten table elements ahead of 15 fields over a vector
of 1,100 strings and takes 65,659 cycles from its last beat to its verdict.
The second is the interface's example, which takes 65,520 or 65,521 cycles,
padded to 139 beats, so that its walk starts 139 cycles after the first one's.
Both then take item 16,385 in the same cycle. We saw this with a display of
the engine's stop in a copy of the patched RTL that is not kept, where both
engines of ``u_slice3`` stopped in one cycle, about 33 cycles before the
verdicts left. The verdicts of ``walk`` left in cycles 106,404 and 106,405,
because the slice's arbiter takes one verdict a cycle.

The bench cannot see which walker holds a message, nor the cycle in which a
walk reaches its bound. It checks that the second message is taken before the
first one's verdict and that the two verdicts leave at most one cycle apart.
With the second message held back by two cycles (``+walk_pair_gap=2``) they
left three cycles apart and the run failed. A walk that reaches the bound one
cycle after the other one would still pass this check.

Port comparison with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message that ends before its 16,385th item must keep the verdict and the
cycles of release 1.1. ``make eco-lockstep-walk`` runs ``walk`` with
``+walk_bounded_only`` on the RTL of release 1.1 and on the patched RTL, with
the port trace of the lockstep check. That leaves out the pair and the nine
other messages that end on ``WALK_LIMIT``. The eight reset walks stay in,
because the reset ends them long before their bound. Both runs checked 19
verdicts and discarded the eight reset walks, and the two traces were the same
in all 269,957 cycles. The runs of release 1.1 are compared by ``make
lockstep``.

Bad designs
~~~~~~~~~~~

``make eco-bench-faults`` runs ``walk`` on bad designs and bad inputs, and it
failed on each of them.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - bad design or input
     - first error
   * - RTL of release 1.1
     - the second of the pair, ``WALK_LIMIT`` at 0x1030 expected, ``PASS``
       seen
   * - sets written with the verdicts of a bound of 16,383
       (``gen_cases.py --walk-items``)
     - the interface's example with 1,023 elements, ``WALK_LIMIT`` expected,
       ``PASS`` seen
   * - sets written for a bound of 16,385
     - the first of the pair, ``WALK_LIMIT`` expected at 0xF98, seen at
       0xF94
   * - ``+walk_cycles_max=234761``
     - the slowest walk took 234,762 cycles
   * - ``+walk_reset_cycles=100000``, after the walks have ended
     - a reset walk was not discarded
   * - ``+walk_pair_gap=2``
     - the pair's verdicts left three cycles apart
   * - ``+walk_bounded_only`` on sets written for a bound of 20,000
     - no message ends on ``WALK_LIMIT``, after wrong verdicts of the
       patched RTL

``make eco-bench-planted`` moves the bound's literal in a copy of the patched
RTL one up and one down, without regard to where it stands. ``walk`` failed on
both plants, with the RTL's assertions on and off. With them on, both fail at
the start on the assertion ``walk_limit_is_top_bit``. With them off, the bound
at 16,385 widens the count and the flag moves to item 32,768, so the pair
passes where it should end on ``WALK_LIMIT``.

The plant of 16,383 needed a better test. It leaves the count's width and its
top bit as they are, so the bound stays at 16,384 with one exception. A string
field taken in the cycle after another string field, before that one is
counted, is checked against a flag that marks 16,383 counted items, and the
plant moves that flag to 16,382. The five walk runs that came before the merged
run had no message that took two string fields in consecutive cycles at the
bound, and the plant passed them all with the assertions off. The sets now hold
a table with two string fields as items 16,383 and 16,384, and the same table
one item later. With the plant, the first failed with ``WALK_LIMIT`` at its
second field instead of passing, and the second passed where ``WALK_LIMIT`` was
expected.

Limits of the walk run
~~~~~~~~~~~~~~~~~~~~~~

Which walker takes a message follows from the order of dispatch in the
specification, and the bench does not observe it. The pair's check cannot
tell a bound reached in the same cycle from one a cycle apart. The timing of a
``WALK_LIMIT`` verdict is otherwise judged only against ``+walk_cycles_max``,
because the interface fixes no cycle for it. Each walker also clears its count
when a message starts, so a core reset that failed to clear it would not show
at the ports.

``make walker-test`` of release 1.1 does not take the walk sets (its sets are
``directed``, ``limits``, ``mixed_schema``, ``random`` and ``standard``). It
stops at its lint step in the release 1.1 tree itself, because ``msg_buffer``
instantiates ``clock_gate``, which is not in the walker bench's file list, so
it was not run further. CI ran the sign-off checks ``lock``, ``design``,
``bench``, ``mutants`` and ``coverage`` of both release 1.2 configurations
with the merged bench in a clean checkout, and all passed: mutants 86.7% of
all logic and 85% of control at the slice, 90% and 85% at the top, and 100% of
lines with 99.6% and 99.7% of branches.

The release 1.2 build ran sign-off's gate-level check with the merged bench:
every run, the walk run included, on the synthesized and the routed netlists
from random starts (three seeds and all ones). At the slice all passed. At the
top the first release build failed every run from seed 2 and from all ones,
on the walker's own assertion ``walk_stops_at_limit``: with a random start the
top's reset reaches a slice some cycles late, and the count may hold any
value until then. The assertions of the walk limit now wait for four cycles of
reset, as the block's other assertions do (a change under ``ifndef
SYNTHESIS`` only: the synthesized slice is the same to the byte), and the
top's gate-level check then passed on the same databases. The release build
record gives the run that counts.

Release 2.0: MAX_ITEMS
----------------------

Release 2.0 turns the walk bound into the register ``MAX_ITEMS`` at 0x01C
("Salado-MV interface", section "Registers"). Its 16 bits reset to 16,384, the
bound of release 1.2, and each message takes the value that the register held
when its first beat was accepted, as it takes ``MAX_DEPTH`` and
``MAX_TABLES``. With 0 the first item of a walk fails, and 65,535 is the
largest bound. Release 1.2 answered 0x01C as an unmapped address.

The rtl/, tb/ and model/ of this release carry the walk limit directly, so the
checks that release 1.2 ran on patched copies now run on the sources: ``make
model-test``, ``make cases``, ``make sim``, ``make bench-faults`` and ``make
bench-planted``. The comparison of the walk run with release 1.1 and its
``+walk_bounded_only`` are gone, because ``make lockstep`` now compares every
run with release 1.2, whose bound is the same.

Reference model
~~~~~~~~~~~~~~~

``Registers`` in the model holds the three limit registers with their widths
and reset values, answers an address outside the map with ``SLVERR``, and
``latch()`` gives the values that a message takes at its first beat.
``verify()`` takes ``max_items`` beside ``max_depth`` and ``max_tables``. A case
set that needs a bound of its own carries it as a fifth header word, under the
first word 0x53414C32 in place of 0x53414C31. Every earlier case file is
unchanged, and a set of the first format runs at the reset value.

``make model-test`` ran the 102 tests of ``model/test_model.py``, and all
passed. The new ones cover the register's reset value, width and latching, the
bounds 0 and 1 on the hand-built message, walks of 65,535 and 65,536 items, a
bound written with more than 16 bits, the new sets against the model and
against the generator, and a model with the bound fixed at 16,384, which must
fail the new sets.

Case sets
~~~~~~~~~

The generator writes six sets into ``tests/cases/max_items`` (``make
cases``), all on one schema of eight types.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - set
     - ``MAX_ITEMS``
     - messages
     - contents
   * - ``zero``
     - 0
     - 13
     - walks without an item, which pass, each kind of field as item 1, a
       one-beat message, and the checks that come before the limit
       (alignment, root offset, type and length)
   * - ``one``
     - 1
     - 6
     - walks of one item, which pass, and a table field, a table element, a
       string element and the field of a one-beat message as item 2
   * - ``largest``
     - 65,535
     - 2
     - 65,535 items, which pass, and 65,536, which fail at the last element
   * - ``traffic``, ``traffic.b``
     - 16,384 and 1
     - 60 each
     - the same messages, a quarter of them one beat long, of which 53 change
       their verdict with the bound
   * - ``pair``
     - 40
     - 4
     - a walk of table elements and one of string elements, each ending on
       item 41, a one-beat filler, and a walk of exactly 40 items

The largest walk has root fields 0 to 14 on one table whose 16 fields share a
vector of 255 empty strings, and field 15 on a second table of that type whose
last field holds the vector that sets the count. That gives 17 + 255 x 256 +
238 = 65,535 items in 17 tables and 2.3 KB.

Runs
~~~~

The bench keeps its twelve runs, the most that sign-off's bench check takes,
so the new cases go into runs that exist. ``walk`` runs the parts of release
1.2 first, at the reset value, and then those below. The other runs check the
register itself.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what release 2.0 adds
   * - ``limits``
     - ``MAX_ITEMS`` in the reset values, the read-back of 0xFFFFFFFF,
       0xA5A5A5A5, 0x5A5A5A5A and 0 as their low 16 bits, and ``MAX_ITEMS``
       unchanged by writes to unmapped addresses. 0x030 stands in the list
       of unmapped addresses where 0x01C stood.
   * - ``axi_reset``
     - ``MAX_ITEMS`` written to 65,535 before each AXI reset and read back
       at 16,384 after it, and the commits cut by an AXI reset of finding Y1,
       described below
   * - ``both_resets``
     - the same around each pair of resets, and the AXI reset released in
       both ``clk`` phases: it falls in each phase at alternate delays and
       rises in each phase at alternate pairs of delays, 30 times each. The
       run fails unless both phases occur for the fall and for the rise.
   * - ``walk``
     - the pair of one slice, the largest bound on two walkers, the bounds 0
       and 1, and a write in mid-traffic, described below

``+release_1_2`` leaves all of these out and only reads ``MAX_ITEMS``, for the
port comparison, and ``+no_max_items`` expects that read to find an unmapped
address, as release 1.2 answers it.

On rtl/ at ``41cbe6a`` ``make sim`` passed all twelve runs in Verilator in
9.0 s, of which ``walk`` took 6.7 s for 580,795 cycles, and ``workload``
printed ``FIGURE cycles_per_message 33.0``. Every run also passed in the
four-state simulator (``make sim4-RUN``).

Walks of one slice reaching the bound
+++++++++++++++++++++++++++++++++++++

Release 1.2's walk run could not tell a bound reached by both walkers of a
slice in the same cycle from one a cycle apart, and judged a ``WALK_LIMIT``
verdict's time only against ``+walk_cycles_max``. With the bound at 40 the
walks are short, so ``walk`` now times each one alone and then in a pair.

Every schedule starts with a core reset, so that dispatch, the schema slots and
the verdict arbiters start alike, and counts cycles from the reset's release.
The slow walk (table elements) goes first and lands on walker 0 of slice 0,
three fillers take walker 0 of slices 1 to 3, and the fast walk (string
elements), queued at a chosen cycle, lands on walker 1 of slice 0. A walk's
verdict leaves a fixed number of cycles after the walk reaches its bound, so
two walks alone whose verdicts leave in the same cycle reach the bound in the
same cycle. The bench finds the cycle at which to queue the fast walk by
running it alone until its verdict leaves in the cycle wanted. In a pair, only
two verdicts that are ready in the same cycle meet at the slice's arbiter,
which holds one of them for exactly one cycle, so each pair is judged by the
cycle of each verdict against the same walk alone.
The cycles below come from ``walk`` on ``41cbe6a`` and count from the
reset's release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fast walk's bound
     - verdicts in the pair (slow, fast)
     - alone
   * - in the same cycle
     - 671, 672
     - 671, 671
   * - one cycle later
     - 671, 672
     - 671, 672
   * - one cycle earlier
     - 671, 670
     - 671, 670
   * - both cut by a core reset, then the slow walk and one of exactly 40
       items
     - 671, 655 (pass)
     - 671

With ``+walk_pair_shift=1`` the fast walk is queued one cycle later for the
pair in the same cycle, its verdict alone leaves in cycle 672, and the run
fails (``bench-faults``). The last row shows that a walk from a core reset in
the middle of both walks takes exactly the cycles of a walk from a clean
start, and that the walker's count starts from the full bound. The count is
loaded from the bound at each walk's start, so a reset that failed to clear it
would still not show at the ports, and no run can show it.

Bounds 0, 1 and 65,535
++++++++++++++++++++++

``MAX_ITEMS`` is written to 65,535 and the two messages of ``largest`` go to
two walkers, which they hold for about 261,500 cycles. While they walk, the
register is written to 0 for the set ``zero``, to 1 for ``one``, and to 16,384
for the write in mid-traffic below, and both long walks must still end with
the verdicts of 65,535: a pass after 261,532 cycles and ``WALK_LIMIT`` at the
last element after 261,531. ``+walk_cycles_max`` judges only walks sent with
the bound at 16,384 or below.

Write in mid-traffic
++++++++++++++++++++

Messages of ``traffic`` are sent back to back on six walkers. After 20 have
been accepted, ``MAX_ITEMS`` is written from 16,384 to 1. A message accepted
before the write must give its verdict under 16,384, one accepted after the
write response its verdict under 1, and one accepted between the two may give
either. The run counts the messages in flight at the write whose verdicts
differ between the bounds, and those accepted after it, and fails if either
count is 0. In ``walk`` on ``41cbe6a`` 5 walks in flight kept the old bound and 35
later ones took the new. The interface fixes the edge between the two bounds
exactly (the ``clk`` edge at which the write's ``BVALID`` rises), but the bench
takes either verdict for a first beat accepted while the write is under way,
so a bound that changed a few cycles early or late within that window would
pass.

The one-beat fault
~~~~~~~~~~~~~~~~~~

The new runs failed on the RTL of commit ``6a5effd``, the first with
``MAX_ITEMS``. A message of one beat starts its walk at the same clock edge at
which the walker latches the message's bound, so the engine loaded its count
from the bound of the walker's previous message, or from an unknown value
after power-up. In ``walk`` three one-beat messages got the verdict of the
previous bound, with the assertions off:

.. code-block:: text

   BENCH ERROR cycle 319306: tag 0xa55c (max_items/zero #3, ...): expected code 0x0d offset 0x18, seen code 0x00 offset 0x0
   BENCH ERROR cycle 319362: tag 0x0ff0 (max_items/one #2, ...): expected code 0x0d offset 0x14, seen code 0x0d offset 0x10
   BENCH ERROR cycle 319455: tag 0x6371 (max_items/traffic #3, ...): expected code 0x00 offset 0x0 before, code 0x0d offset 0x14 after, seen code 0x0d offset 0x14

With the assertions on, the engine's own check ``walk_flag_at_bound`` stopped
``backpressure``, ``commit_reset`` and ``both_resets`` at their first
one-beat message on a fresh walker (``walk limit flag 1 after 0 of 16384
items``), and the four-state walker bench stopped the set ``zero`` on the same
check with the flag unknown. At the reset value the verdicts of release 1.2's
runs did not change, because every message of those runs takes the same
bound, but the runs failed on the check. Commit ``41cbe6a`` hands the engine
``load_max_items`` in the cycle of a first beat (finding Y20 of "Salado-MV
design review"). The runs below that name it, and the runs on a scratch copy
under ``build/`` that carried the same change before it, passed.

Commits cut by an AXI reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Salado-MV interface" (section "Resets") and "Salado-MV specification"
(section "Schema commit") give one rule for an AXI reset during a commit. The
commit is dropped, or written whole into all four copies with the row and
``SCHEMA_ROW`` that it was given. It marks no type valid, no other row changes,
and lookups after the reset see every type invalid. The first commit part of
``axi_reset`` cuts commits to row 0 only and rewrites row 3 after the reset, so
it checked neither another row nor the type-valid bits after a cut commit
(finding Y1 of "Salado-MV design review").

After release 2.0 (release commit ``19ebb61``, whose sign-off ran the first
part alone), a second part of ``axi_reset`` cuts commits to row 23, the row that marks
type 5 valid, and then to row 22, each at the same 20 positions and in the same
phases as the first part. Types 0 and 5 are valid before each cut. After each
reset the run checks the following:

* Both ``TYPE_VALID`` registers read zero, and a probe of type 5 gets
  ``TYPE`` on every walker of all four slices.
* Once row 3 is written again, a probe of type 0 gets row 0's verdict on
  every walker. Row 0 is set before each cut so that the cut row written
  there would change that verdict.
* For row 22, once row 23 is written again with its old value, a probe of
  type 5 gets the verdict of the old row or of the new one, the same on every
  walker. The two rows give ``REQUIRED`` and ``ALIGN`` by turns, and a row of
  zeros would pass, so a row written with anything but the data it was given
  shows. A write response means the new row. A commit dropped at a later
  position than one that was written also fails, because a later reset
  reaches ``commit_req`` later.

Row 23 itself cannot be read back at the ports. Type 5 becomes valid again
only through a commit of row 23, which overwrites it, and the bench may not
look inside the design. Row 22 stands in for it, since both commits take the
same path. Rows other than row 0 and those of type 5 are not read back after
the cut.

On ``c15f5c1`` the run passes in Verilator and in the four-state simulator
(``make sim4-axi_reset``, 32,281 cycles), and in the sign-off bench check of
``make ci-bench-top``. Row 22 was dropped at the first three positions and
written at the other 17, and 10 of the 40 cut commits were answered. The figures below are from ``make sim-axi_reset`` on ``966528e``
and on ``c15f5c1``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``axi_reset``
     - ``966528e``
     - ``c15f5c1``
   * - cycles
     - 14,060
     - 32,141
   * - verdicts checked
     - 276
     - 1,376
   * - AXI resets falling in phase A and in phase B
     - 14 and 14
     - 34 and 34
   * - time
     - 0.1 s
     - 0.3 s

The new checks were seen to fail on planted faults, with the assertions off.
Plant ``late_data`` of ``make bench-planted`` has the copies write the staged
data from the AXI registers at the write, in place of the copy taken at edge a.
An AXI reset 3 or 4 cycles into a commit of row 22 then left zeros in every
copy, which every walker saw pass (22 errors, the first below). The bench of
``966528e`` passes ``axi_reset`` on the same plant, because its commits to row
0 take a row of zeros as one of their two values.

.. code-block:: text

   BENCH ERROR cycle 23593: tag 0x136b (cut row probe, file tag 0x0000, root type 5): expected code 0x0a offset 0x4 before, code 0x05 offset 0xc after, seen code 0x00 offset 0x0

Two plants made by hand in scratch copies also failed the run. With only
copies 2 and 3 taking the staged data, the first part found the copies
disagreeing 3 cycles into a commit of row 0, and the second saw zeros in row
22 (13 errors). With the AXI reset leaving type 5's valid bit set, the second
part failed after every cut commit on ``register 0x020 reads 0x00000020,
expected 0x00000000`` and on probes of type 5 that passed where ``TYPE`` was
expected (480 errors). The first part, which never makes type 5 valid, passed
that plant. Three more plants changed nothing at the ports, and the run passed
them: the copies taking the row address from ``SCHEMA_ROW`` at the write,
copies 2 and 3 writing only while ``commit_req`` is high, and the acknowledge
marking the type without the request while ``SCHEMA_ROW`` survives the reset.
The copies take the address and the write enable at edge a+3, before a reset
at that edge reaches them, and an AXI reset lasts longer than a commit, so a
late acknowledge meets the register file still in reset.

``make lockstep`` on ``603c3f0``, the same bench with only its documents
after ``c15f5c1``, found all 12 runs the same on release 1.2 and release 2.0,
``axi_reset`` included, and so did it on ``bbd329a``, where both commit parts
share one task for the cut write. The whole sign-off was not run again on this bench, so
release 2.0's mutant, coverage and netlist simulation figures are those of
the first part alone.

Port comparison with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``MAX_ITEMS`` at its reset value, release 2.0 must show at every top
output what release 1.2 shows, in every cycle, apart from the response to an
access of 0x01C. ``make lockstep`` takes release 1.2 from the history, as the
rtl/ of its build commit ``8f2eb78`` with that commit's ``eco/rtl.patch``
applied, into ``build/``, and it stops with a plain message when the clone
lacks that commit. It builds the bench of release 2.0 on both releases with the
port trace bound to ``salado_mv``, and runs every run of ``tb/runs.txt`` on
both from a start of zeros, with ``+release_1_2`` on both and ``+no_max_items``
on release 1.2. The comparison (``compare_traces.py --allow-address 0x01C``)
follows the AXI handshakes in the trace. It lets ``BRESP``, ``RRESP`` and
``RDATA`` differ only while they carry, or still hold, the response to an
access of 0x01C, names those responses in its report, and fails on any other
difference.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - run
     - rtl/ at ``41cbe6a``
     - rtl/ at ``6a5effd``
   * - ``directed``
     - same 72,947 cycles
     - same
   * - ``random``
     - same 18,024 cycles
     - same
   * - ``workload``
     - same 7,367 cycles
     - same
   * - ``backpressure``
     - same 20,700 cycles
     - release 2.0 stops on ``walk_flag_at_bound``
   * - ``schema_live``
     - same 15,365 cycles
     - same
   * - ``commit_reset``
     - same 3,209 cycles
     - release 2.0 stops on ``walk_flag_at_bound``
   * - ``core_reset``
     - same 15,365 cycles
     - same
   * - ``axi_reset``
     - same 13,996 cycles except 8 reads of 0x01C (64 cycles of ``RRESP``
       or ``RDATA``)
     - the same
   * - ``both_resets``
     - same 16,636 cycles except 60 reads of 0x01C (480 cycles)
     - release 2.0 stops on ``walk_flag_at_bound``
   * - ``response_reset``
     - same 8,375 cycles
     - same
   * - ``limits``
     - same 4,297 cycles except 2 reads of 0x01C (16 cycles)
     - the same
   * - ``walk``
     - same 311,820 cycles
     - same

On ``41cbe6a`` the comparison ends ``PASS port comparison: 12 of 12 runs the
same``, and on ``6a5effd`` it ended ``FAIL port comparison: 9 of 12 runs the
same``. Release 1.2 answers every read of 0x01C with ``SLVERR`` and zero data and
release 2.0 with ``OKAY`` and 0x4000. ``make selftest-lockstep`` plants an
``RRESP`` bit that rises while ``RVALID`` is low in a copy of the current RTL,
which the comparison must refuse although an access of 0x01C is allowed to
differ, and it must refuse a missing release 1.2 commit and six damaged trace
folders.

Bad inputs and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-faults`` runs the bench with the RTL's assertions off on bad
inputs and on release 1.2, and each must fail with the line given. All eight
failed as they must on rtl/ at ``41cbe6a``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input or design
     - first error
   * - ``walk`` on release 1.2
     - ``write to 0x01c answered 10, expected OKAY``
   * - walk sets written for a bound of 16,383
       (``gen_cases.py --walk-items``)
     - the interface's example with 1,023 elements, ``WALK_LIMIT``
       expected, ``PASS`` seen
   * - walk sets written for a bound of 16,385
     - the first of release 1.2's pair, ``WALK_LIMIT`` expected at 0xF98,
       seen at 0xF94
   * - ``+walk_cycles_max=234761``
     - the slowest walk took 234,762 cycles
   * - ``+walk_reset_cycles=100000``
     - a reset walk was not discarded
   * - ``+walk_pair_gap=2``
     - release 1.2's pair left three cycles apart
   * - ``+walk_pair_shift=1``
     - ``the fast walk queued at 462 ends at cycle 672, so the bounds are
       not reached together``
   * - ``limits`` with ``+no_max_items``
     - ``read of 0x01c, unmapped in release 1.2: AXI_DONE, response 00,
       data 0x00004000``

``make bench-planted`` plants one fault at a time into a copy of the RTL and
runs ``limits``, ``walk`` and ``axi_reset`` with the assertions off. Each plant
must fail at least one of them. ``PLANT_BASE`` can name another copy of the RTL
to plant into. While the one-beat fault was open, every plant into rtl/ would
have failed ``walk`` through that fault alone, so the first three went into the
scratch copy. They failed there, and again on rtl/ at ``41cbe6a``, with the
errors below. ``late_data`` came with the cut commits of ``axi_reset`` and
failed it on ``c15f5c1`` (``make bench-planted PLANTS=late_data``), passing
``limits`` and ``walk``. The first three were not run again with ``axi_reset``
in the list.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - plant
     - change
     - first error
   * - ``reset_value``
     - ``MAX_ITEMS_RESET`` 16,383
     - ``limits``: ``MAX_ITEMS`` reads 0x3FFF after the first reset.
       ``walk``: the interface's example with 1,023 elements ends on
       ``WALK_LIMIT``
   * - ``zero_unflagged``
     - a bound of 0 does not set the limit flag at the walk's start
     - ``walk``: the string field of ``zero`` passes as item 1
   * - ``near_late``
     - the flag of one item left set with two left
     - ``walk``: the table of two string fields ending on item 16,384
       fails on its second field
   * - ``late_data``
     - the copies write the staged data from the AXI registers, not the
       copy taken at edge a
     - ``axi_reset``: row 22 left as zeros by an AXI reset 3 or 4 cycles
       into its commit, ``PASS`` seen where ``REQUIRED`` or ``ALIGN`` was
       expected

In a scratch copy of the bench that releases every AXI reset of
``both_resets`` in phase B, as release 1.2 did, the run failed with
``s_axil_aresetn fell 30 and rose 0 times in phase A, expected both``.

Walker bench
~~~~~~~~~~~~

``make walker-test`` runs again. Its lint stopped in releases 1.1 and 1.2,
because ``msg_buffer`` instantiates ``clock_gate``, which the walker bench's
file list lacked. The list now has ``clock_gate`` and the ICG's model. The lint
reads the RTL as synthesis does (``-DSYNTHESIS``), because the checks beside
the clock gates are written for simulation and draw warnings of their own (an
initial value on a checked register, two clocks on one vector). It keeps one
waiver, in ``tb/walker_lint.vlt``: ``sch_rsp_valid`` reaches only the checks of
``walker_schema``. Without the waiver the lint stops on that signal. The bench
drives ``scan_en`` low and the walker's ``load_max_items``, reads case files of
both formats, and also takes the six sets of ``max_items``, each of which
holds a single bound. The walk sets stay with the top-level bench.

On rtl/ at ``6a5effd`` the lint and the two-state runs of all eleven sets
passed, plain, with stalls and with core resets. The four-state runs stopped on
the set ``zero`` at ``walk_flag_at_bound`` with the flag unknown, at its first
one-beat message, which is the fault described above. On ``41cbe6a`` the whole
``make walker-test`` passed, 44 runs of the eleven sets in both simulators.

Sign-off results
~~~~~~~~~~~~~~~~

The sign-off command ran ``bench``, ``mutants`` and ``coverage`` with ``-j 3``,
each run with its own output folder under ``build/signoff``. The first slice
run met the one-beat fault. While it was open, both configurations were also
run on the scratch copy, through copies of the configuration and the design
description under ``build/`` whose RTL paths name the copy. Those runs gave
the figures of the runs on ``41cbe6a`` exactly, and only the slice's is
listed.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - level
     - RTL
     - run
     - result
   * - ``verifier_slice``
     - rtl/ at ``6a5effd``
     - ``bench.slice``
     - ``SIGNOFF FAIL``: bench 11 of 15 items (``backpressure``,
       ``commit_reset``, ``both_resets`` and ``walk`` stop on
       ``walk_flag_at_bound``), and coverage and mutants cannot judge,
       because ``walk`` fails with no mutant on
   * - ``verifier_slice``
     - rtl/ at ``41cbe6a``
     - ``bench.slice.41cbe6a``
     - 12 of 12 runs through the four instances, 6.5 s of simulation;
       lines 100 % (946 of 946), branches 99.6 % (454 of 456); mutants
       86.7 % (26 of 30, 3 others proved equivalent, 1 set aside) and 85 %
       of control (17 of 20)
   * - ``salado_mv``
     - rtl/ at ``41cbe6a``
     - ``bench.top``
     - 12 of 12 runs, ``bench_cycles_per_message`` 33, 8.2 s of
       simulation; lines 100 % (1268 of 1268), branches 99.7 % (595 of
       597); mutants 90 % (27 of 30) and 85 % of control (17 of 20, 1 other
       proved equivalent)
   * - ``verifier_slice``
     - scratch copy
     - ``bench.slice.fixed``
     - the same figures, draw and survivors as ``bench.slice.41cbe6a``

The scores equal those of release 1.2 (slice 86.7 % and 85 %, top 90 % and
85 %), and both levels miss the same two branches as before: the
``test_mode`` arm of ``reset_delay`` and the saturation arm of the engine's
table count. One mutant of the top's draw fell on the new down count (25,
bit 15 of the decremented count stuck at 1), and ``walk`` caught it. The
survivors at the slice are 6, 7, 10, 11, 91, 102 and 109, and at
the top 3, 10, 14, 94, 107 and 109. Slice mutants 6 to 102 and top mutants 3
to 94 are those of release 1.2 (section "Misses and limits"). Slice mutant 11
still survives although the pair now makes two verdicts meet at the slice's
arbiter, because the interface leaves their order free and the bench takes
either. The walker engine's text changed, so its other mutants were drawn
afresh:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - mutant
     - change, and what we know
   * - slice
     - 109
     - control draw. The engine counts cycles without a vtable row instead
       of the rows, the same change as mutant 108 of release 1.2, which no
       message of the case sets shows.
   * - top
     - 107
     - control draw. ``string_entry_q`` loads in every cycle instead of only
       when a string field is taken. It is read in the cycle after the take,
       when it still holds the taken entry, and we have not found a message
       in which a later read sees a different one.
   * - top
     - 109
     - control draw. ``field_q`` loads in every cycle except the one that
       takes a field, so it takes the field's index one cycle late. In the
       cycles before a take, the search already points at the field that is
       taken, so ``field_q`` holds the right index except where the search
       result changes in the cycle of the take, as when a row of the schema
       arrives in that cycle. Planted into every walker of a scratch copy,
       it passed ``directed``, ``random``, ``schema_live``, ``backpressure``
       and ``limits``. We have not found a message that shows it, so it
       stays a miss.

Limits of the release 2.0 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count of a walker is loaded from the bound at the start of each walk, so
a core reset that failed to clear it would not show at the ports, and the
runs cannot show it. What they show is that a walk started after a core
reset in the middle of a walk takes exactly the cycles of a clean start and
gets the whole bound. The longest walk at 65,535 items that the specification
estimates (about 739,700 cycles) was not run. The largest bound runs on walks
of empty strings, about 4 cycles an item, to keep the bench within its time,
and ``+walk_cycles_max`` judges only walks at the reset value or below. The
bench still cannot see which walker takes a message, and the pair relies on
the order of dispatch that the specification gives. Top mutant 109 survives
without a test that catches it. The netlist runs of sign-off's ``gatesim``
check and the whole sign-off were not run for this document.

Release 2.1: model and case sets
--------------------------------

Release 2.1 turns the walk limit off at ``MAX_ITEMS`` 0 and adds ``REVISION``
at 0x028 ("Salado-MV interface", section "Changes from release 2.0"). The
model, the generator and the model tests of release 2.0 stay as they are in
``model/``, and release 2.1's are their copies with ``eco/model_2.1.patch``
applied (``make eco-sources``).

Reference model
~~~~~~~~~~~~~~~

``item_limit()`` gives no limit for a bound whose 16 bits are 0, and the walk
still counts its items so that the tests can read how far a walk went.
``Registers`` answers 0x028 with ``OKAY`` and 0x0000_0201 and takes a write
there with ``OKAY`` and no change. ``make model-test-eco`` ran the 119 tests of
the patched ``test_model.py`` against the case files of the checkout, and all
passed. ``make model-test`` of release 2.0 still passes its 102 tests in the
same tree, because no file that it reads has changed.

The patched tests replace the one that had 0 fail the first item. The new ones
cover 0 on the hand-built message and on the interface's example (16,400 items,
``PASS``), ``MAX_DEPTH`` and ``MAX_TABLES`` still ending a walk at 0, a write
of 0x0001_0000 turning the limit off, 0 latched at the first beat in both
directions, ``REVISION`` read, written and reset, each new set against the
model and against the generator, and a model with release 2.0's rule, which
must fail the new sets where 0 is involved and pass ``max_items/zero``. With
that rule planted in a copy of the patched model, and 0x028 taken off its
list of addresses, 15 of the 119 tests failed.

Case sets
~~~~~~~~~

The patched generator writes six sets into ``tests/cases/items_off`` (``make
eco-cases``). It writes every earlier set as well, and the target stops unless
each comes out byte for byte as it stands in ``tests/cases``. With one word of
``max_items/one.msgs.hex`` changed, it stopped on that file.
``max_items/zero`` keeps the verdicts of release 2.0, and the patched
generator no longer writes it. Every set has ``MAX_DEPTH`` 32.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - set
     - ``MAX_ITEMS``
     - messages
     - contents
   * - ``zero``
     - 0
     - 13
     - the messages of ``max_items/zero`` with their tags, and their release
       2.1 verdicts: nine pass, and four end on the checks of their own
       (alignment, root offset, type and length)
   * - ``long``
     - 0
     - 3
     - walks past item 65,536 that pass (66,064 items), fail ``DEPTH`` at
       the 33rd level of a chain (66,047 items) and fail ``TABLE_COUNT`` at
       table 4,096 (66,190 items)
   * - ``widest``
     - 0
     - 1
     - with ``MAX_TABLES`` 1, one table whose 16 fields share a vector of
       2,018 empty strings, the widest that fits 8 KB (32,304 items, passes)
   * - ``traffic``, ``traffic.b``, ``traffic.c``
     - 1, 0 and 4
     - 60 each
     - the messages of ``max_items/traffic``, of which 53 change their
       verdict from 1 to 0 and 30 from 0 to 4, for 0 written in mid-traffic
       and a bound written back after it

The long walks share one table of 16 fields on one vector of empty strings,
reached from 14 to 16 root fields, with the vector's length chosen so that each
walk ends just past 66,000 items. The ``DEPTH`` walk then opens a chain of 32
tables, and the ``TABLE_COUNT`` walk a vector of 46 shared tables, each with a
vector of 88 elements on one empty table. ``long`` and ``widest`` use schema
types 8 to 14 and ``zero`` and the traffic sets the types 0 to 7 of
``max_items``, so the rows of one can be committed while walks on the other
are still running.

We ran each set by hand through the walker's own testbench
(``tb/walker_tb.sv``) on the release 2.1 RTL, as ``make walker-test`` runs the
sets of release 2.0, and every verdict matched, alone, with 25% stalls and with
a core reset in every fifth message. Alone the long walks took 263,639, 263,847
and 313,984 cycles from the last beat to the verdict, and ``widest`` 129,192.
On the release 2.0 RTL the same bench failed 7 of the 13 messages of ``zero``,
all of ``long`` and ``widest`` and 54 of the 60 of ``traffic.b``, and passed
``traffic`` and ``traffic.c``, whose bounds of 1 and 4 work as before. On the
release 2.1 RTL ``max_items/zero`` fails 7 of its 13 messages, so a run of
``make walker-test`` on release 2.1 takes ``items_off/zero`` in its place.

No walk of more than about 66,000 items has been run with the limit off, so
the longer walk times of "Salado-MV specification", section "Walk limit off",
are estimates.

Release 2.1: testbench
----------------------

The testbench of release 2.1 is the bench of release 2.0 with
``eco/tb_2.1.patch`` applied, in the copy under ``build/eco/src`` that ``make
eco-sources`` writes, and it runs on the RTL copy that ``eco/rtl_2.1.patch``
changes. ``tb/`` and ``tb/runs.txt`` stay as release 2.0 left them. The twelve
runs keep their names and plusargs. The sign-off command's bench takes twelve
runs at most, so the parts that release 2.1 needs join the runs that already
deal with their subject instead of becoming runs of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - part
     - what it checks
   * - ``limits``
     - ``REVISION`` after the first reset
     - a read in the first cycle after both resets end gives 0x0000_0201 and
       ``OKAY``
   * - ``limits``
     - 0x028 among the unmapped addresses
     - the same write of ones and the same read as in release 2.0, now
       answered ``OKAY`` with the revision, and no register changed
   * - ``limits``
     - ``REVISION`` in mid-traffic
     - while the ``limits`` set is sent, writes of ones and zeros in turn, each
       followed by a read, 57 pairs of which 56 had verdicts outstanding; a
       write that reached a limit register would change the verdicts
   * - ``limits``
     - writes to ``REVISION``
     - four patterns, then a write and a read taken in the same cycle; the read
       gives the revision and every other register reads as before
   * - ``core_reset``
     - ``REVISION`` after a core reset
     - a write of zeros and a read offered in the first cycle after the
       release; both answer ``OKAY`` and every register keeps its value
   * - ``axi_reset``
     - ``REVISION`` after an AXI reset
     - a write of ones and a read offered in the first cycle after the
       release, rising in each phase; every register comes back at its reset
       value
   * - ``walk``
     - ``max_items/zero`` at 0
     - the same 13 messages, one every 200 cycles, with the verdicts of
       ``items_off/zero``; the spacing keeps later cycles alike in both
       releases for the port comparison
   * - ``walk``
     - 0 written in mid-traffic
     - ``items_off/traffic`` under 1 and then 0: 5 walks in flight kept the
       bound of 1, and 34 later ones walked to their own verdicts
   * - ``walk``
     - a bound written after 0
     - ``items_off/traffic.b`` under 0 and then 4: 4 walks in flight kept the
       limit off, and 21 later ones took the bound of 4
   * - ``walk``
     - walks at 0 past 65,535 items
     - ``items_off/long`` beside the two walks at 65,535, which keep their
       bound: ``PASS``, ``DEPTH`` and ``TABLE_COUNT`` after 263,647, 263,855
       and 313,992 cycles, then ``items_off/widest`` under ``MAX_TABLES`` 1
       in 129,200 cycles; ``MAX_ITEMS`` and ``MAX_TABLES`` are written back
       while they walk, and each long walk must take more than 65,536 cycles

``+release_2_0`` keeps to the stimulus of release 2.0's runs and leaves out the
parts above, except the two that only change what is expected (0x028 in the
list of unmapped addresses and ``max_items/zero``). ``+expect_2_0`` also
expects release 2.0's answers there, ``SLVERR`` with zero at 0x028 and
``WALK_LIMIT`` at the first item at 0. The port comparison uses both.

Runs
~~~~

``make eco-sim`` ran every run on the release 2.1 RTL from a start of zeros,
with the seeds of ``tb/runs.txt``, and all passed. ``make eco-sim4-RUN`` ran
each of them in the four-state simulator as well, and all passed there too.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - run
     - cycles, 2.1
     - cycles, 2.0
     - verdicts, 2.1
     - seconds, 2.1
     - seconds, 2.0
   * - ``directed``
     - 72,947
     - 72,947
     - 828
     - 0.75
     - 0.45
   * - ``random``
     - 18,024
     - 18,024
     - 500
     - 0.30
     - 0.31
   * - ``workload``
     - 7,367
     - 7,367
     - 200
     - 0.10
     - 0.14
   * - ``backpressure``
     - 20,700
     - 20,700
     - 512
     - 0.25
     - 0.29
   * - ``schema_live``
     - 15,365
     - 15,365
     - 1,225
     - 0.21
     - 0.21
   * - ``commit_reset``
     - 3,209
     - 3,209
     - 220
     - 0.03
     - 0.03
   * - ``core_reset``
     - 15,555
     - 15,365
     - 44
     - 0.18
     - 0.11
   * - ``axi_reset``
     - 32,379
     - 32,141
     - 1,376
     - 0.28
     - 0.19
   * - ``both_resets``
     - 17,116
     - 17,116
     - 150
     - 0.13
     - 0.09
   * - ``response_reset``
     - 8,375
     - 8,375
     - 0
     - 0.04
     - 0.06
   * - ``limits``
     - 4,691
     - 4,369
     - 81
     - 0.06
     - 0.04
   * - ``walk``
     - 640,040
     - 580,795
     - 282
     - 5.58
     - 4.72

The seconds are the simulator's own wall time. ``test=workload`` still gives
33.0 cycles a message, and the walk at the reset bound 234,762 cycles. The
walk run grows by about 59,000 cycles, because the long walks at 0 end after
the walks at 65,535, and stays under its watchdog of 1,000,000 cycles.

Port comparison with release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 ``make lockstep`` compared release 2.1 with release 2.0 (the
comparison with release 1.2 is ``make lockstep-1.2``), and from release 2.2 it
compares the patched copy of that release instead (section "Release 2.2:
testbench"). Release 2.0 is ``rtl/`` as it
stands, equal to its build commit ``966528e``, and release 2.1 is the patched
copy. Both run the release 2.1 bench with ``+release_2_0`` from a start of
zeros, and release 2.0 adds ``+expect_2_0``. The comparison lets two things
differ, and nothing else. The responses to an access of 0x028 may differ,
because release 2.1 maps ``REVISION`` there. The verdict of a message whose
first beat was taken while ``MAX_ITEMS`` held 0, or while a write of 0 waited
for its response, may differ in its data and in the cycle in which it leaves,
because 0 turns the walk limit off. The comparison finds those messages from
the traced writes and first beats and lists each verdict that differs. All
twelve runs compared, with these differences:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - cycles
     - differences
   * - ``limits``
     - 4,369
     - the write of ones to 0x028 and the read after it (``BRESP`` and
       ``RRESP`` with ``RDATA`` in 16 cycles each, as the response pins hold
       their values until the next response)
   * - ``walk``
     - 580,795
     - the verdicts of 7 of the 13 messages latched at 0, each ``WALK_LIMIT``
       in release 2.0 and ``PASS`` in release 2.1, 5 to 35 cycles later (14
       cycles of ``vrd_valid`` and ``vrd_data``); the other 6 end on checks
       ahead of their first item and are the same in both
   * - the other ten
     - 3,209 to 72,947
     - none

``make selftest-lockstep`` shows the comparison failing where it must: on the
planted ``RRESP`` bit of release 2.1's RTL, on a flipped bit of the first
verdict of ``walk`` (which no bound of 0 covers), on ``walk`` without the
allowance for bounds of 0, on ``limits`` without the allowance for 0x028, and
on six damaged trace folders. Release 2.1 against itself compares the same,
and release 2.0 against 2.1 passes on ``limits`` and ``walk`` with both
allowances.

Bad inputs and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-faults`` runs the release 2.1 bench where it must fail, with
the RTL's assertions off, and each run failed with the line given.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - design and input
     - run
     - first line of the failure
   * - release 2.0's RTL
     - ``limits``
     - ``REVISION`` read in the first cycle after the first reset answers
       ``SLVERR`` with 0
   * - release 2.0's RTL
     - ``core_reset``
     - the write to ``REVISION`` after a core reset answers ``SLVERR``
   * - release 2.0's RTL
     - ``axi_reset``
     - the write to ``REVISION`` after an AXI reset answers ``SLVERR``
   * - release 2.0's RTL
     - ``walk``
     - ``max_items/zero`` #2 gives ``WALK_LIMIT`` where ``PASS`` is expected
   * - ``+expect_2_0``
     - ``limits``
     - the write to 0x028 answers ``OKAY``
   * - ``+expect_2_0``
     - ``walk``
     - ``max_items/zero`` #2 passes where ``WALK_LIMIT`` is expected
   * - ``+off_bound=65535``
     - ``walk``
     - ``items_off/long`` #0 ends on ``WALK_LIMIT``, so it walks more than
       65,535 items
   * - ``+off_bound=1``
     - ``walk``
     - the long walks take too few cycles for more than 65,535 items
   * - ``+zero_spacing=8``
     - ``walk``
     - a message at 0 has no verdict within 8 cycles
   * - ``items_off/zero`` replaced
     - ``walk``
     - ``max_items/zero`` and ``items_off/zero`` do not hold the same
       messages
   * - ``items_off/traffic`` on the schema of ``long``
     - ``walk``
     - the traffic sets and ``max_items/traffic`` have different schemas
   * - ``items_off/traffic.b`` at a bound of 1
     - ``walk``
     - the set that must be at 0 holds ``MAX_ITEMS`` 1
   * - ``long`` and ``widest`` on the types of ``max_items``
     - ``walk``
     - the long walks do not have types of their own

``make eco-bench-planted`` planted two faults in copies of the release 2.1 RTL.
With ``REVISION``'s minor number set to 0, ``limits`` and ``core_reset`` failed
on a read of 0x0000_0200. With a write to ``REVISION`` also taken by
``MAX_ITEMS``, ``limits`` failed on ``MAX_ITEMS`` after the write of ones to
0x028, and ``core_reset`` on the register compare after its write of zeros.

Top mutant 109
~~~~~~~~~~~~~~

The sign-off command's mutant check on release 2.0 (``--only mutants``, run
``mutants.2.0``) drew the same mutant as before: ``take_field`` inverted as
the load condition of ``field_q`` in one walker (``rtl/walker_engine.sv``,
line 957). ``field_q`` then takes the field search's result in every cycle
except the one that takes a field. No run can catch it, and we proved that no
port can show it.

The engine reads ``field_q`` only in ``S_TAG``, ``S_VECTOR_CHECK`` and
``S_STRINGS``, after a field that opens no table has been taken. From the take
on, the cursor stands on that field, and the field's vtable entry and its
schema row cannot change until the engine leaves those states: no vtable row
is in flight then, and a schema row comes back once in each fetch, in rising
group order, so no row lands again on the group of a field that was taken.
The search therefore keeps pointing at the taken field, and the mutant's
register, loaded one cycle late, holds the same index wherever it is read.

``make formal-field-late`` proves this by induction with the open formal tools
on the ``walker`` module of each release, with the macros' read data free in
every cycle. ``tests/formal/field_late_check.sv`` holds a copy of the mutant's
register beside the engine and asserts that both agree in every state that
reads ``field_q``, with the invariants above as further assertions. It assumes
what the slice's ports guarantee: a walker gets a first beat only while it
holds no message, and beats only between a first beat and the last one, which
starts the walk. The proof passed on release 2.0 and on release 2.1 at depth
4, and the cover of each of the three states was reached from reset (steps
15, 18 and 19), so no assumption cuts them off. Note that the script turns
every undefined bit into a free input on purpose: left as undefined values,
the macros' data may be fixed by the tools, and the vector states were then
out of reach. ``make selftest-formal-field-late`` plants a cursor that
moves one field past the taken one, and a bounded run from reset then fails
``field_agrees`` at step 15.

The proof covers one walker and takes the slice's hand-over of messages as
given. The mutant check of the sign-off command still counts the mutant as a
survivor, since it does not read this proof.

Sign-off checks
~~~~~~~~~~~~~~~

The sign-off command ran ``design``, ``bench``, ``coverage`` and ``mutants``
of the top with ``-j 3`` on a scratch copy of ``signoff/salado_mv.toml`` and of
the design description under ``build/``, whose RTL, bench and macro models name
the copies in ``build/eco/src`` and whose runs are those of ``tb/runs.txt``.
All four passed (run ``eco.2.1``): 12 of 12 runs with 6.2 s of simulation and
``bench_cycles_per_message`` 33, lines 100 % (1,269 of 1,269), branches 99.7 %
(596 of 598, the same two as in release 2.0), mutants 90 % (27 of 30) and 85 %
of control (17 of 20, one other proved equivalent). The survivors are the same
as in release 2.0 (3, 10, 14, 94, 107 and 109), with 109 on line 958 of the patched
engine. The same check on release 2.0 (run ``mutants.2.0``) gave the same
draw.

Not run
~~~~~~~

The configurations of the ECO itself, the netlist runs of ``gatesim`` and the
rest of sign-off were not run for this section. The random start states of
``+verilator+rand+reset+2`` were not tried on the release 2.1 bench.

Release 2.2
-----------

Release 2.2 is a second metal-only change on release 2.0. ``BVALID`` and
``RVALID`` are gated by the ``s_axil_aresetn`` pin itself, so both are low
whenever the pin is low, in functional and in test mode, and they still rise
only through the synchronizer. ``MAX_ITEMS`` resets to 0, which leaves the walk
limit off until software writes a bound, and ``REVISION`` reads 0x0000_0202
("Salado-MV interface", sections "Registers" and "Resets"). The model and the
bench of release 2.2 are release 2.1's with ``eco/model_2.2.patch`` and
``eco/tb_2.2.patch`` applied on top, in the copy that ``make eco-sources``
writes. ``tb/runs.txt`` keeps its twelve runs, so the new checks joined the
runs that deal with their subject.

Model and case sets
~~~~~~~~~~~~~~~~~~~

``Registers`` resets ``MAX_ITEMS`` to 0 and answers 0x028 with 0x0000_0202.
``WALK_ITEMS`` stays at 16,384, because it is the bound under which every set
without a ``MAX_ITEMS`` word was written, and ``max_items/traffic`` names it
rather than the reset value, so that the generator still writes that set byte
for byte. ``make model-test-eco`` ran the 126 tests of the patched model, and
all passed. The new ones cover the reset value and a reset after a write, the
byte layout of the message below, its verdict at the reset value and under
16,384, and both new sets against the model and the generator. With release
2.1's reset value and revision planted in a copy of the patched model, 7 of the
126 failed. ``make model-test`` of release 2.0 still passes its 102 tests.

The patched generator writes two more sets into ``tests/cases/items_off``,
which ``make eco-cases`` writes again with the rest of that folder. Every other
set came out byte for byte as before. Both sets hold the same schema (type 0
with fields 0 to 15 all vectors of strings, type 0 valid) and the same
message of 4,213 bytes in 132 beats.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bytes
     - contents
   * - 0
     - root uoffset 40
   * - 4 to 39
     - vtable of size 36 for a table of 68 bytes, field ``i`` at offset
       ``4 + 4i``
   * - 40 to 107
     - root table, soffset 36, each of its 16 fields a uoffset to byte 108
   * - 108 to 4,207
     - vector of 1,024 elements, each a uoffset to byte 4,208
   * - 4,208 to 4,212
     - empty string, its length 0 and its zero byte

The walk takes 16 x 1,025 = 16,400 items. ``reset`` holds ``MAX_ITEMS`` 0 and
expects ``PASS``. ``reset.b`` holds 16,384 and expects ``WALK_LIMIT`` at 0x1030,
the element that is item 16,385, which is what releases 2.0 and 2.1 give.

Testbench
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - run
     - part
     - what it checks
   * - every run
     - ``BVALID`` and ``RVALID`` in an AXI reset
     - the AXI monitor fails either output high at any ``clk`` edge that
       samples the pin low, in both phases, and 1 ps after every fall of the
       pin; a response counts as waiting when it was held at the last edge
       before the fall
   * - ``response_reset``, ``axi_reset``
     - the exact rule
     - the last edge with either output high in a reset must be 0 in each
       phase, and some reset of each phase must have found one high just
       before its fall (32 in each phase in ``response_reset``, 3 in
       ``axi_reset``)
   * - ``response_reset``
     - responses cut by a reset
     - a write of 9 to ``MAX_DEPTH`` and a read of ``REVISION`` are accepted
       with ``BREADY`` and ``RREADY`` held low, and both valids rise; two
       ``axi_clk`` cycles later the pin falls between two ``clk`` edges
       (phase B, and once more a ``clk`` cycle later in phase A) and stays
       low for 18 ``clk`` cycles; both valids must be low at each of the 9
       ``axi_clk`` edges that sample it low, both transfers end without a
       response, and ``MAX_DEPTH`` and ``REVISION`` read 32 and 0x0000_0202
       after it
   * - ``response_reset``
     - the same in test mode
     - as above with ``test_mode`` high and ``scan_en`` low from before the
       fall; ``test_mode`` falls 12 ``clk`` cycles into the reset, once the
       synchronizer holds the low pin, so the release is functional
   * - ``walk``
     - ``MAX_ITEMS`` at its reset value
     - first thing after both resets, only the schema of
       ``items_off/reset`` is written; its message must pass (65,584 cycles
       from the last beat), and the run goes on 72,000 cycles after it was
       queued
   * - ``limits``, ``axi_reset``, ``both_resets``
     - register reads after a reset
     - ``MAX_ITEMS`` reads 0
   * - ``limits``, ``core_reset``, ``axi_reset``, ``response_reset``
     - ``REVISION``
     - every read gives 0x0000_0202
   * - every run that loads a set
     - sets written under 16,384
     - a set without a ``MAX_ITEMS`` word has 16,384 written before its
       messages, one write more than in release 2.1 (8 cycles), so the walk
       sets still end at that bound

The valids in test mode are checked only in the cut responses, because the
reset windows that the monitors hold the ports to describe the synchronized
release, and in test mode the ports reopen with the pin. A reset that rises in
test mode was not run.

``+release_2_0`` leaves out the cut responses, as it leaves out the parts of
release 2.1, but keeps the walk at the reset value and the writes of 16,384, so
that both releases of the port comparison take the same stimulus.
``+expect_2_0`` then expects ``WALK_LIMIT`` at 0x1030 for that walk
(``items_off/reset.b``), 16,384 in ``MAX_ITEMS`` after a reset, and both valids
high up to edge 3 of a reset in phase A and edge 4 in phase B, as release 2.0
gives them.

Runs
~~~~

``make eco-sim`` ran every run on the release 2.2 RTL from a start of zeros,
with the RTL's assertions on, and all twelve passed. ``make eco-sim4-RUN`` ran
each of them in the four-state simulator, and all twelve passed there too
(``walk`` in 6.4 s, the others in 0.2 to 1.2 s).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - cycles, 2.2
     - cycles, 2.1
   * - ``directed``
     - 72,955
     - 72,947
   * - ``random``
     - 18,032
     - 18,024
   * - ``workload``
     - 7,375
     - 7,367
   * - ``backpressure``
     - 20,708
     - 20,700
   * - ``schema_live``
     - 15,373
     - 15,365
   * - ``commit_reset``
     - 3,209
     - 3,209
   * - ``core_reset``
     - 15,563
     - 15,555
   * - ``axi_reset``
     - 32,451
     - 32,379
   * - ``both_resets``
     - 17,116
     - 17,116
   * - ``response_reset``
     - 8,591
     - 8,375
   * - ``limits``
     - 4,691
     - 4,691
   * - ``walk``
     - 712,192
     - 640,040

``test=workload`` still gives 33.0 cycles a message and the walk at 16,384
items 234,762 cycles. ``walk`` stays under its watchdog of 1,000,000 cycles.

Release 2.1 against the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-2.1`` builds the release 2.2 bench and model on release
2.1's RTL (every patch of ``eco/`` but ``rtl_2.2.patch``, in a copy under
``build/eco/release_2.1``) and runs it with the RTL's assertions off. Each run
must fail with the line given, and each did.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - line
   * - ``response_reset``
     - ``write of 9 to MAX_DEPTH and read of REVISION held by low BREADY and
       RREADY, AXI reset falling in PHASE_B, functional mode: BVALID 1,
       RVALID 1 at axi_clk edge 1 of the reset``
   * - ``response_reset``
     - ``BVALID 1, RVALID 0 just after s_axil_aresetn fell``
   * - ``response_reset``
     - ``BVALID 1, RVALID 0 at edge 1 of an AXI reset in phase B, expected low
       from edge 1``
   * - ``walk``
     - ``items_off/reset #0 ...: expected code 0x00 offset 0x0, seen code
       0x0d offset 0x1030``
   * - ``limits``
     - ``REVISION read ... data 0x00000201, expected 0x00000202``
   * - ``limits``
     - ``after the first reset: MAX_ITEMS read ... data 0x00004000, expected
       0x00000000``

On release 2.1 the valids were high at 2 of the 9 ``axi_clk`` edges of each
functional cut, in both phases, and ``response_reset`` ended with 144 errors.
The two cuts in test mode passed there, because in test mode the
synchronizer's output that gates release 2.1's valids is the pin itself.

Port comparison with release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` compares release 2.2 with release 2.0 in the way described
for release 2.1, with two more allowances and one widened. The read data of
``MAX_ITEMS`` may differ for a read taken before the first write after an AXI
reset, because the register resets to 16,384 in release 2.0 and to 0 in 2.2. A
message latched while only release 2.2 holds 0 there walks without a limit,
so its verdict may differ, but only once release 2.0 has ended that walk with
``WALK_LIMIT``. ``BVALID`` and ``RVALID`` may be low in release 2.2 where they
are high in release 2.0, in a cycle that samples the pin low. All twelve runs
compared.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - cycles
     - differences
   * - ``axi_reset``
     - 32,213
     - 8 reads of ``MAX_ITEMS`` after a reset (64 cycles of ``RDATA``), and
       both valids low in 25 cycles of a reset
   * - ``both_resets``
     - 17,116
     - 60 reads of ``MAX_ITEMS`` after a reset (480 cycles), both valids low
       in 14 cycles
   * - ``response_reset``
     - 8,375
     - both valids low in 210 cycles of a reset
   * - ``limits``
     - 4,369
     - the write of ones to 0x028 and the read after it, and 1 read of
       ``MAX_ITEMS`` after the first reset
   * - ``walk``
     - 652,947
     - the walk at the reset value, ``WALK_LIMIT`` at 0x1030 in release 2.0 at
       cycle 65,818 and ``PASS`` in 2.2 at 65,882, and as in release 2.1 the 7
       messages of ``max_items/zero`` that pass in 2.2
   * - the other seven
     - 3,209 to 72,955
     - none

``make selftest-lockstep`` passed. Besides its earlier cases, it refuses
``walk`` and ``limits`` without the allowance for the reset values,
``response_reset`` without the one for the valids, and ``walk`` with release
2.0's verdict of the walk at the reset value changed from ``WALK_LIMIT`` to
another code. Its flipped verdict is now the second of ``walk``, because the
first is that walk. The planted ``RRESP`` patch lost its leading context, so
that it applies to both releases, and ``make selftest-lockstep-1.2`` still
passed with it.

Bad inputs and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All fifteen runs of ``make eco-bench-faults`` failed on their lines, the
thirteen of release 2.1 and two new ones on ``response_reset``: with
``+response_edges=1`` the last edge high is 0 where 1 is expected, and with
``+expect_2_0`` it is 0 where release 2.0's 3 is expected. ``make
eco-bench-planted`` now plants release 2.1's minor number 1 into
``REVISION``, and ``limits`` and ``core_reset`` fail on a read of 0x0000_0201.
With a write to ``REVISION`` also taken by ``MAX_ITEMS``, ``limits`` fails on
``MAX_ITEMS`` reading 0xFFFF where 0 is expected and ``core_reset`` on
``MAX_ITEMS`` reading 0 where it read 0x4000 before.

Release build
~~~~~~~~~~~~~

The release build (build commit ``fa13697``, runs S22 and R16, record
"Metal-only ECO 2.2") ran the sign-off command on ``verifier_slice.eco`` and
``salado_mv.eco``, whose design descriptions name the RTL, bench and model in
``build/eco/src`` and the twelve runs of ``tb/runs.txt``. Both passed whole,
30 and 31 checks, and passed again with the release bars. The parts that
concern the bench:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - check
     - ``verifier_slice.eco`` (S22)
     - ``salado_mv.eco`` (R16)
   * - ``bench``
     - 12 of 12 runs passed, the slice taken as ``dut.u_slice0``
     - 12 of 12 runs passed; 33 cycles a message, the walk at 16,384 items
       in 234,762 cycles
   * - ``coverage``
     - lines 100 % (946 of 946), branches 99.8 % (455 of 456)
     - lines 100 % (1,265 of 1,265), branches 99.8 % (595 of 596)
   * - ``gatesim``
     - the 12 runs on the synthesized and on the final netlist, each from
       the command's three seeded start states and from all ones: 24 of 24
     - the same: 24 of 24
   * - ``mutants``
     - 86.7 % (26 of 30, 3 others proved equivalent, 1 set aside), control
       85 % (17 of 20)
     - 90 % (27 of 30), control 85 % (17 of 20, 1 other proved equivalent);
       the survivors 3, 10, 14, 94, 107 and 109, as in release 2.1

The branch missed at both levels is the ``else`` on line 712 of the patched
``walker_engine.sv``. ``make signoff`` of the same build also ran ``make
lockstep`` (12 of 12 runs compared) and the reset checks of the patched
copies, and all passed.

Not run
~~~~~~~

The walker bench (``make walker-test``) reads the sources of release 2.0 and
was not run on the release 2.2 copy, whose walker files differ from release
2.1's only in the package's ``REVISION_MINOR`` and ``MAX_ITEMS_RESET``. The
RTL runs of release 2.2 were not tried from the random start states of
``+verilator+rand+reset+2``; the sign-off's netlist runs start from the states
named above.
