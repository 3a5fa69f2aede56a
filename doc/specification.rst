Salado-MV specification
=======================

Salado-MV checks offset-format messages (FlatBuffers-style buffers) on their
way from the RPC engine to software. A message arrives as 256-bit beats with a
tag, a byte length and a root type. The top hands it to an idle walker in one
of four identical verifier slices. The walker follows every offset from the
root, checks each one against the buffer and the schema, and sends back one
48-bit verdict per message. The chip carries two copies of the block, one
beside the RPC engine of each 200G host port. We build it in ASAP7 with a core
clock of 850 MHz (1.176 ns).

Everything that is seen at the ports and registers (the streams, the register
map, the message format, the order of checks and the effect of each reset) is
given in "Salado-MV interface" and is not repeated here.

Names
-----

These names are fixed, because the sign-off limits and the flow scripts use
them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top level and its module
     - ``salado_mv``
   * - hardened partition and its module
     - ``verifier_slice``, instances ``u_slice0`` to ``u_slice3``
   * - core clock
     - ``clk``, 1.176 ns
   * - AXI clock
     - ``axi_clk``, 2.352 ns, generated from ``clk`` divided by 2
   * - modes
     - ``func``, and ``shift`` for scan shift with both clocks at 10 ns
       (in shift the clock generator feeds both ports from the tester clock,
       so ``axi_clk`` is declared as ``clk`` divided by 1)
   * - resets
     - ``rst_n`` (core domain) and ``s_axil_aresetn`` (AXI domain), both
       active low
   * - sizing parameter
     - ``WALKERS_PER_SLICE`` in ``salado_pkg``, planned 2, allowed 1 to 3

Data flow
---------

A message enters on the west edge and passes a port buffer in a narrow strip
along that edge. It then crosses the west column of slices on M6 and reaches
the spine, where the ingress registers each beat once. From that register the
beat is broadcast to all four slices with a one-hot select of the chosen
walker, and only that walker writes it. The walker stores beat ``k`` at row
``k`` of its buffer, and a 1 KB message fills rows 0 to 31. When the walk ends,
the verdict goes through the slice's arbiter back to the spine, where
``verdict_merge`` queues it for the ``vrd_*`` port on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - job
   * - ``ingress``
     - top
     - beat register, length and framing checks, broadcast of each beat with
       the walker select, sideband and limits
   * - ``dispatch``
     - top
     - idle-walker table, round-robin choice over slices and then walkers
   * - ``schema_port`` (x4)
     - top
     - one schema copy (``fakeram_256x64`` in a ``schema_ram`` wrapper) per
       slice, lookups in the slice's slots, commit writes, type-valid bit with
       each row
   * - ``axil_regs``
     - top
     - AXI4-Lite slave and register file in the ``axi_clk`` domain, staged
       schema row, commit request, the constant ``REVISION``
   * - ``schema_commit``
     - top
     - core side of the commit handshake, ``sch_hold`` and the write into all
       four copies
   * - ``verdict_merge``
     - top
     - verdict FIFO per slice, round-robin into the output FIFO and
       ``vrd_*``, release of walkers
   * - ``reset_sync`` (x2)
     - top
     - two-flop reset synchronizer per domain, bypassed in ``test_mode``
   * - ``clock_gate``
     - both
     - wrapper of the kit's ICG with ``scan_en`` on its test enable
   * - ``slice_ports``
     - slice
     - register at every slice port, schema slot counter and response
       routing, verdict arbiter
   * - ``walker`` (x ``WALKERS_PER_SLICE``)
     - slice
     - the verifier
   * - ``msg_buffer``
     - slice
     - two ``fakeram_256x128`` written side by side, bits 127:0 in
       ``u_ram_lo`` and 255:128 in ``u_ram_hi`` at the same address
   * - ``work_stack``
     - slice
     - one ``fakeram_32x46``, one frame per open table or vector

The walker
----------

Loading
~~~~~~~

A walker takes a beat when ``beat_valid`` is high and its bit of
``beat_walker`` is set. With the first beat it latches the tag, the length, the
root type and the three limits (``MAX_DEPTH``, ``MAX_TABLES`` and
``MAX_ITEMS``), and it writes beat ``k`` at row ``k`` counting from that beat.
Beats past the 256th still arrive but are not written, since the buffer holds
8 KB. The ingress sends its fault code with the last beat. A ``LENGTH`` or ``FRAMING`` fault ends the
message with that code and offset 0, and no walk starts.

Walk
~~~~

The walk starts from the root uoffset at byte 0 and runs depth first in the
order of "Salado-MV interface", section "Walk order". The work stack holds one
frame per open table or vector. Its occupancy therefore equals the nesting
depth, and the depth limit is checked when a frame is pushed. Tables start on
4-byte and vtables on 2-byte boundaries, so positions are stored without their
low bits, and a 46-bit frame holds either kind:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - field
     - table frame
     - vector frame
   * - kind (1 for a vector of tables)
     - 45
     - 45
   * - position, bits 12:2
     - 44:34
     - 44:34
   * - vtable position, bits 12:1
     - 33:22
     -
   * - table type or element type
     - 21:16
     - 11:6
   * - field cursor
     - 15:12
     -
   * - element count and index
     -
     - 33:23 and 22:12
   * - depth
     - 5:0
     - 5:0

Bits 11:6 of a table frame are zero. The depth is kept in the frame so that a
pop restores it without counting. Because the top frame is kept in registers, a
pop on the common path needs no macro read. The next frame is prefetched from the macro as soon as the register copy
is consumed.

A table costs a read of its soffset, a read of its vtable and the reads of its
inline fields. The walker requests the type's schema rows as it opens the
table, and the lookup then runs under the soffset and vtable reads. Scalar
fields are checked for alignment and extent, up to four per cycle from a
buffered row. Strings are checked for their length and zero terminator, vectors
for count times element size, and unions for their tag against the member
count.

No sum may wrap. An offset, length or count with a bit set at or above bit 13
cannot lie inside an 8 KB buffer, and it fails as ``OFFSET_RANGE`` before any
add. Sums and extents are then computed in 15 bits with the carry as an error.
The soffset is signed and is the one exception to the bit-13 rule. Its bits
31:13 must all be equal, the subtraction ``V = T - s`` is signed, and ``V`` is
checked against 0 and the length. For example, a table at byte 64 with a
soffset of 0xFFFFFFC0 (-64) has its vtable at byte 128, after the table, and
passes.

A field's position ``F = T + fo`` is the one sum kept in 17 bits. The field
offset ``fo`` is a 16-bit vtable entry, which the bit-13 rule does not cover,
so ``F`` reaches up to 8,188 + 0xFFFF = 0x11FFB. The field's ``ALIGN`` and
``BOUNDS`` checks compare ``fo`` with the room left after ``T`` rather than
testing the sum, so nothing wraps, and a failure reports ``F`` whole (a table
at 0x40 with ``fo`` = 0xFFF0 fails ``BOUNDS`` at 0x10030).

Overlapped reads and the first failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker keeps several buffer reads in flight and starts the next item while
the current table's hops drain. A later item can then fail before an earlier
one has finished. The verdict must still name the first failure in walk order,
and a failure is therefore held until all items ahead of it have passed. A
failure of an earlier item replaces it. The code and offset then match
"Salado-MV interface", section "Check table", however the reads overlapped.

Walk limit
~~~~~~~~~~

``MAX_ITEMS`` bounds the number of items in a walk, the offsets that
"Salado-MV interface", section "Walk order", counts. Without a bound a message
with shared offsets can hold a walker for up to about 1.6 s (section "Walk
limit off"), and eight such messages in a row stop the block's 200G port for
that long. The register resets to 0, which leaves the bound off, and software
that does not trust its traffic turns it on by writing 1 to 65,535.

Each walker latches ``MAX_ITEMS`` with the message's first beat, and its
engine loads a 16-bit down count with it when the walk starts. The engine takes
items one at a time in walk order, with at most one a cycle, because it visits
the fields of a table in order and opens a child table before it moves to the
parent's next field. The string checker and the scalar checks run beside the
engine but take no item.

Two flags beside the count are registers: ``walk_limit`` is set when no item is
left and ``walk_near`` when one is left. At the walk's start ``walk_limit`` is
cleared and ``walk_near`` is loaded from the latched bound (equal to 1). At
each counted item ``walk_near`` is loaded from the count (equal to 2), and
``walk_limit`` is set if the count was 1 and then stays set. Each item is
judged against a flag, so no compare against the register or the count sits
on its path. The table gives, for each kind of item, the cycle in which it is
judged, the flag it reads and the cycle in which the count moves.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - item
     - judged in the cycle that
     - flag
     - count moves
   * - field of kind table, union value or any vector
     - receives its uoffset word, after ``ALIGN`` and ``BOUNDS`` at ``F``
       have passed
     - ``walk_limit``
     - in the same cycle
   * - field of kind string
     - takes it from the field search, to hand it to the string checker
     - ``walk_limit``, or ``walk_near`` after a string field in the cycle
       before
     - in the next cycle
   * - element of a vector of tables
     - receives its uoffset word
     - ``walk_limit``
     - in the same cycle
   * - element 0 of a vector of strings, only when its count ``n`` is at
       least 1
     - checks the vector's extent, and only when that check passes
     - ``walk_limit``
     - in the same cycle
   * - element ``j + 1`` of a vector of strings, for ``j + 1 < n``
     - hands element ``j`` to the string checker
     - ``walk_limit``
     - in the same cycle

A string field is the only item whose count moves a cycle after it is judged,
which keeps the field search off the count. A second string field taken in
that cycle would see ``walk_limit`` before the first one's count has moved, so
it reads ``walk_near`` instead, as though the count had already moved. A vector
of strings with a count of 0 has no element and adds no item, so the field
that points at it is its only item. For example, with ``MAX_ITEMS`` at 2, a
root table whose field 0 points at an empty vector of strings and whose field
1 points at a string takes two items and passes. An assertion in the engine
fails if two items count in one cycle.

An item taken with ``walk_limit`` set fails with ``WALK_LIMIT`` at ``F`` or
``E``, whatever its uoffset holds. It sets no other code, is not handed to the
string checker and opens nothing, so no check of the same item can replace the
code, and the limit wins over an ``OFFSET_RANGE`` of the same item. The failure
enters the engine's usual failure path, so it is held behind every earlier item
still in flight, and a failure of an earlier item in walk order replaces it, as
in "Overlapped reads and the first failure". Checks that the check table orders
ahead of the item at the same field (``ALIGN`` and ``BOUNDS`` at ``F``) still
win.

The count adds no cycle to any item and no logic to the hop loop's add or
compare, nor to the schema lookup. A message under the bound therefore gets
the verdict that it would get with no bound, in the same cycle, and with
``MAX_ITEMS`` at 16,384 the block behaves as release 1.2 did, apart from the
differences that "Salado-MV interface", section "Changes from release 1.2",
and the sections after it give. A message that would fail late without a
bound, after more than ``MAX_ITEMS`` items, fails earlier with
``WALK_LIMIT``.

For example, take a root table whose 16 fields are vectors of tables, all
pointing at one vector of 256 elements, and let every element point at one
table that holds four string fields. The tables sit at depth 3, so at its reset
value ``MAX_DEPTH`` plays no part. Each root field takes 1 + 256 x 5 = 1,281
items and opens 256 tables. Without an item bound, as after an AXI reset,
element 254 of field 15 is item 20,487 and opens the 4,096th table, which fails
``TABLE_COUNT``. At a bound of 16,384, element 202 of field 12 is item 16,384,
and the first string field of the table that it opens is item 16,385, so the
message fails with ``WALK_LIMIT`` at that field's ``F`` instead. If the shared
table holds no strings, the 4,096th table opens at item 4,111 and
``TABLE_COUNT`` stands. The message takes about 1.2 KB, and the reference model
gives these verdicts.

For traffic that is not trusted we suggest 16,384, the fixed bound of release
1.2, which follows from the buffer. Every offset that a walk follows is a
4-byte word at a multiple of 4, and byte 0 holds the root uoffset, so a walk
that follows no word twice follows at most 2,047 items. Real messages share
strings and tables, and we allow each word to be followed eight times on
average. Rounding 8 x 2,047 up to 2^14 gives 16,384.

The bound also sets the longest walk. An item that opens a table costs the
most, because the table's 16 field slots are checked behind it, and we measured
at most 29.1 cycles for such an item (a union member of 16 scalars). Other
items cost at most 10.1 cycles (a field that points at an empty vector of
strings). ``MAX_TABLES`` allows 4,095 tables, so at most 4,095 items of a walk
open a table, and a walk of ``M`` items takes at most about

.. math::

   4095 \times 29.1 + (M - 4095) \times 10.1 \text{ cycles} \quad (M \ge 4095)

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``MAX_ITEMS``
     - longest walk, cycles
     - at 850 MHz
   * - 16,384
     - 119,165 + 124,119, about 243,300
     - 286 us
   * - 65,535 (largest value)
     - 119,165 + 620,544, about 739,700
     - 870 us

Below 4,095 every item may open a table, and a walk takes at most about
29.1 x ``M`` cycles. These are estimates from per-item costs measured on the
testbench, not a proof. At a bound of 16,384 the slowest walk that we found
reaches 234,762 cycles (276 us) at exactly 16,384 items, one cycle more or less
by where its last beat falls, and the testbench's walk run fails if a walk of
its messages takes more than 234,762 cycles. The run is deterministic, so its
figure moves only when the design or the run's messages change. Its limit sits
at the measured figure with no margin so that any added cycle is seen, and it
is not a bound of the design. A change that moves it is judged against the
estimate above, about 243,300 cycles. "Salado-MV verification", section
"Walk time at the bound", gives the shapes and their costs. No walk at 65,535
items has been run, so its figure rests on the per-item costs alone. Software
that raises ``MAX_ITEMS`` to 65,535 accepts that one message can hold a walker
for up to about 870 us, and eight such messages the whole block.

The bound is a policy that software sets. The requirements name only the depth
and table-count limits, so after an AXI reset, with ``MAX_ITEMS`` at 0, a walk
has those limits alone and no well-formed message is refused for its items. A
core reset alone keeps whatever software wrote. Once software writes a bound, a
well-formed message that shares more than that is refused, which software
accepts in exchange for a bound on the time that one message can hold a walker.
For example, 500 record tables that each point at one shared vector of 40
strings make 21,001 items from 1,041 offset words. At a bound of 16,384 they
fail with ``WALK_LIMIT`` in the pass over the vector made for record index 390
(the 391st), at its second string element (``E`` = ``V`` + 8, with ``V`` the
vector's position). With ``MAX_ITEMS`` at 21,001 or more, or at 0, the same
message passes. A bound taken from ``MAX_TABLES`` was not chosen, because
software lowers ``MAX_TABLES`` for untrusted traffic and a message with few
tables but many strings would then fail. The bound reaches every slice on an
input of its own, ``beat_max_items``, beside the other two limits (section
"Slice and top protocol").

Walk limit off
~~~~~~~~~~~~~~

With ``MAX_ITEMS`` at 0 the walk limit is off, and a walk has only the depth
and table-count limits that the requirements define. Nothing new is latched or
carried for this. The bound of 0 travels on ``beat_max_items`` like any other,
and the engine loads its count with 0 at the walk's start. The count moves
only while it is above 0, and ``walk_limit`` is set only by an item counted at
1, so neither flag ever rises. The count reaches the rest of the engine only
through the two flags, so every item is then taken as with a bound that is
never reached, in the same cycles, and the walk ends on its own checks.
Release 2.0 loaded ``walk_limit`` with "bound equal to 0" at the start, so its
first item failed. Loading it low instead is the whole change in the slice,
and a bound of 1 to 65,535 behaves as in release 2.0 because that load was low
for those bounds already.

A message takes 0 as it takes any bound. 0 is the value after an AXI reset, and
a core reset keeps whatever was written ("Salado-MV interface", sections
"Registers" and "Resets"). One consequence needs care. Nothing but its own
checks and a core reset ends a walk latched at 0. A bound written later does
not reach it, and an AXI reset leaves it running, because walks in flight keep
their latched limits. A core reset ends it together with every other message in
flight on all eight walkers, so software that has to stop one long walk loses
the others too.

"Salado-MV interface", section "Check table", shows that with the limit off a
walk takes at most 32,752 items for each table that it opens, 16 fields with
up to 2,046 elements behind each. For the time we use the per-item costs of
section "Walk limit": 29.1 cycles for an item that opens a table and 10.1
cycles for any other. An element of a vector of empty strings took 4.0 cycles
in our runs, but only on strings shared in one layout, and no run tried
distinct strings, a length and its terminator in different buffer rows, or a
string checker kept busy. We have no worst case for an element on its own, so
the bound charges it 10.1 cycles like any other item. A table's own reads and
its 16 fields add 29.1 + 16 x 10.1 = 191 cycles, so each table that
``MAX_TABLES`` allows is worth at most about 16 x 2,046 x 10.1 + 191 = 330,800
cycles. Every row below is an estimate from these costs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 30 20

   * - ``MAX_TABLES``
     - items at most
     - longest walk, cycles (estimate)
     - at 850 MHz
   * - 1
     - 32,752
     - about 330,800
     - 389 us
   * - 8
     - 262,016
     - about 2.65 x 10^6
     - 3.1 ms
   * - 4,095 (reset value)
     - 1.3 x 10^8
     - about 1.35 x 10^9
     - 1.6 s

Shared offsets make these walks from small messages. A root table whose 16
fields all point at one vector of 2,018 empty strings fills 8 KB and takes
32,304 items. The walker alone (``tb/walker_tb.sv`` on the release 2.1 RTL)
takes 129,192 cycles for it, 4.0 cycles an item, well inside the first row.
Three shared tables come close to the last row. A root whose fields 0 to 14
point at one table, whose fields 0 to 14 point at a second, whose 16 fields
point at a third, opens 3,841 tables. With field 15 of the first two and every
field of the third on one vector of 1,940 empty strings, that message takes
8,189 bytes and 1.1 x 10^8 items. At 10.1 cycles an item that is about
1.1 x 10^9 cycles (1.3 s), and at the 4.0 cycles of the widest walk about
4.5 x 10^8 cycles (0.53 s). The longest walks that we have run with the limit
off have about 66,000 items (the sets of ``tests/cases/items_off``), so the
larger figures rest on the per-item costs alone.

At the reset values of all three limits, one message can hold a walker for up
to about 1.6 s, and eight such messages the whole block. Software that leaves
the limit off for traffic that it does not fully trust therefore lowers
``MAX_TABLES`` to bound the time. Software that needs a bound on time and also
messages with many tables writes a bound to ``MAX_ITEMS`` instead.

Hop loop
~~~~~~~~

A hop runs from reading an offset word to pushing its validated target, and it
may take six cycles. We plan five.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - buffer address register to both macros
   * - 2
     - macro read (218 ps, or 240 ps with the 10% derate on a typical-only
       view, both estimates), 32-bit word select, range test of the upper
       bits, register
   * - 3
     - 15-bit add of position and offset, register, with the depth and
       stack-full check beside it
   * - 4
     - extent compare against the message length, alignment check, register
   * - 5
     - push of the frame to the stack macro

The sixth cycle is spare for a stage that has to move. Because the depth check
runs beside the add, moving the word select into cycle 3 still ends the loop in
cycle 6.

Schema lookups
~~~~~~~~~~~~~~

The walkers of a slice own request slots in turn. ``slice_ports`` runs a
free-running slot counter from 0 to ``WALKERS_PER_SLICE - 1`` (reset by
``rst_n``) and keeps a registered copy ``sch_hold_q`` of the ``sch_hold``
input. Walker ``w`` gets ``sch_slot`` in the cycle where the counter equals
``w`` and ``sch_hold_q`` is low. Only in that cycle may it drive ``sch_req``
with ``sch_row = 4 * type + r``, from its own registers. The row then reaches
the walker in the sixth cycle, counting the slot as the first.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - cycle
     - edge at its end
     - work
   * - 1
     - 1
     - walker drives the request, ``slice_ports`` registers it into
       ``sch_req_valid`` and ``sch_req_row``
   * - 2
     - 2
     - across the boundary into the register in ``schema_port``
   * - 3
     - 3
     - address to the ``fakeram_256x64``, which captures it
   * - 4
     - 4
     - macro read, output register holds the row and
       ``type_valid[row[7:2]]``
   * - 5
     - 5
     - across the boundary into ``sch_rsp_data`` and ``sch_rsp_type_valid``
       in ``slice_ports``
   * - 6
     -
     - walker sees ``sch_rsp_valid`` with the row and must take it

``slice_ports`` routes the response with a delay line of (valid, walker)
written in cycle 1. The row is not held. A walker waits at most
``WALKERS_PER_SLICE - 1`` cycles for its slot, or ``2 x WALKERS_PER_SLICE - 1``
cycles (3 with two walkers) when a commit takes that slot. Commits are at
least 8 cycles apart, so a wait loses at most one slot to them. A table type spans four rows.
With two walkers, walker 1 opening a table in cycle 10 (a slot of walker 0)
requests its rows in cycles 11, 13, 15 and 17 and receives them in cycles 16,
18, 20 and 22. An assertion in ``slice_ports`` checks that each response
arrives in the sixth cycle at the walker that asked.

Schema commit
-------------

Software writes a row as two 32-bit words. ``axil_regs`` keeps the staged row
``{SCHEMA_HI, SCHEMA_LO}`` and its address ``SCHEMA_ROW`` in the ``axi_clk``
domain. The write of ``SCHEMA_HI`` raises the level ``commit_req``. The core
side, on seeing ``commit_req`` high and ``commit_ack`` low, reserves one lookup
slot in all four slices and writes the row into all four copies at the same
edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - a
     - the top registers ``sch_hold`` high for one cycle
   * - a+1
     - each ``slice_ports`` registers ``sch_hold_q``, and no walker gets
       ``sch_slot`` in the following cycle
   * - a+2
     - no request enters ``sch_req_valid`` in any slice
   * - a+3
     - no request enters a ``schema_port`` register
   * - a+4
     - the row is written into all four ``fakeram_256x64`` copies, in the
       slot that a request would have used
   * - later
     - ``commit_ack`` rises, the AXI side drops ``commit_req``, and the core
       side then drops ``commit_ack``

The two levels form a four-phase handshake, and each level is held for at least
one ``axi_clk`` cycle. No pulse crosses from ``clk`` to ``axi_clk``, because a
one-cycle core pulse can fall between two AXI edges. ``BVALID`` waits for
``commit_ack``, and a B response therefore means that the row is in all four
copies. Commits are at least 8 core cycles apart. Committing row ``4t+3`` sets
``type_valid[t]`` in the AXI domain. An assertion in ``schema_port`` checks
that a commit write never meets a read.

A core reset during a commit clears the core side while ``commit_req`` stays
high, so the commit starts again after the reset and writes the same row a
second time, which does no harm.

An AXI reset clears ``commit_req`` together with the staged row,
``SCHEMA_ROW`` and every type-valid bit. ``schema_commit`` copies the row and
its address at edge a, when it raises ``sch_hold``, and it writes the copies at
a+4 only if ``commit_req`` is still high at a+2. ``commit_req`` rises at an
``axi_clk`` edge and edge a follows it, so a is never an ``axi_clk`` edge. An
AXI reset that clears ``commit_req`` at a+1 or earlier therefore drops the
commit, and one at a+3 or later lets it write the copied row at the copied
address. In both cases no other row changes. The AXI side never sees
``commit_ack`` with ``commit_req`` high, so the commit marks no type valid, and
lookups after the reset see every type invalid.

Pause and idle
--------------

``PAUSE`` holds ``msg_ready`` low from the next message boundary, and
``STATUS.IDLE`` is high when no message is in progress at the ingress and all
walkers are free. A walker counts as free once its verdict has moved into the
output FIFO of ``verdict_merge``, so ``IDLE`` can be high while verdicts still
wait for ``vrd_ready``. Software changes the schema by setting ``PAUSE``,
waiting for ``IDLE``, writing the rows and clearing ``PAUSE``.

A pause never stops a message halfway. If it did, the walker holding the first
beats would wait for a tail that cannot arrive, and ``IDLE`` would never rise.
Limits are latched with each message's first beat, so a limit write between
messages needs no pause.

Revision register
-----------------

``REVISION`` at 0x028 holds the release number that "Salado-MV interface",
section "Registers", defines, with its rule for later releases. Software reads
it to learn the reset value of ``MAX_ITEMS`` and whether 0 there means "off".

The register has no flop. ``salado_pkg`` builds the value from
``REVISION_MAJOR`` and ``REVISION_MINOR``, and ``axil_regs`` lists 0x028 in
both of its address decodes, which compare all 12 address bits. In gates the
value is its two set bits (bits 9 and 1). The read decode of 0x028 is ORed
into the next state of those two bits of the read data register, and the other
30 bits read zero there as they do at an address that is not listed. The read
decode also joins ``read_listed``, which sets the read response, and the write
decode of 0x028 joins ``write_listed``, which sets the write response.

We build the value this way so that a later metal-only revision can change
it. Each bit of the value is one OR term between the decode and one read data
flop, so a revision rewires those terms with spare cells. A bit that becomes 1
gets the decode through a spare gate into its flop's input, and a bit that
becomes 0 loses its term, and the freed gate has its inputs tied as a spare.
Release 2.2's value, 0x0000_0202, moves the term of release 2.1's value from
bit 0 to bit 1. Neither the decode nor any flop changes, and the spare groups
hold the inverters, NAND2 and NOR2 that such an OR needs (section "Spare
cells").
Because every revision takes a new minor number, a metal fix never needs a
third level, and bits 31:16 keep no term.

The value has no state, so neither reset acts on it. The read data register
that carries it is cleared by the AXI reset like the rest of ``axil_regs``.

Slice and top protocol
----------------------

The slice's ports are listed below for two walkers. Each is registered on both
sides of the boundary. The top drives each input from a register and
``slice_ports`` registers it again before use. A crossing is then one wire with
buffers, and the slice logic sees each input one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - group
     - ports
     - dir
     - pins
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - 2
   * - beat
     - ``beat_valid``, ``beat_walker``, ``beat_data``, ``beat_first``,
       ``beat_last``, ``beat_tag``, ``beat_length``, ``beat_root_type``,
       ``beat_max_depth``, ``beat_max_tables``, ``beat_max_items``,
       ``beat_fault``
     - in
     - 333
   * - schema
     - ``sch_req_valid``, ``sch_req_row``
     - out
     - 9
   * -
     - ``sch_hold``, ``sch_rsp_data``, ``sch_rsp_type_valid``
     - in
     - 66
   * - verdict
     - ``vrd_valid``, ``vrd_walker``, ``vrd_data``
     - out
     - 50
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 10
   * -
     - ``scan_out[7:0]``
     - out
     - 8

Beats
~~~~~

The ingress registers each accepted beat once in the spine, together with the
per-slice walker select from ``dispatch``, the sideband and the limits, and
drives the same beat to all four slices. ``beat_fault`` is valid with
``beat_last``. It carries ``FAULT_LENGTH`` when ``msg_length`` is 0 or above
8192 and ``FAULT_FRAMING`` when the beat count differs from
``ceil(length/32)``. Where both apply, ``LENGTH`` wins. ``slice_ports`` gives
walker ``w`` a ``load_valid`` of ``beat_valid & beat_walker[w]`` and passes the
rest through.

``beat_max_items`` (16 bits) carries ``MAX_ITEMS`` as the ingress latched it
with the message's first beat, beside ``beat_max_depth`` and
``beat_max_tables``. Like them it leaves a register in the spine, is registered
again in ``slice_ports`` (``load_max_items``) and takes the same budget as
every other slice port. Each walker latches it at the first beat.

Verdicts
~~~~~~~~

A walker holds ``vrd_valid`` and ``vrd_data`` until the round-robin arbiter in
``slice_ports`` gives it ``vrd_ready``. The chosen verdict leaves the slice as
a one-cycle pulse on ``vrd_valid`` with ``vrd_walker`` and ``vrd_data``, and no
ready crosses the boundary. ``verdict_merge`` registers it into a FIFO of
``WALKERS_PER_SLICE`` entries for that slice. The FIFO cannot overflow, because
a walker has at most one verdict outstanding. The four FIFOs are taken in
round-robin into a small output FIFO that drives ``vrd_valid`` and ``vrd_data``
from flops. When a verdict enters the output FIFO, its walker is reported free
to ``dispatch``.

``dispatch`` keeps one idle bit per walker, picks round-robin over the slices
and then the walkers, marks the walker busy at the first beat, and tells the
ingress whether any walker is free. A held ``vrd_ready`` fills the output FIFO,
walkers stay busy, and ``msg_ready`` falls when none is left.

Throughput
----------

The standard message is 1 KB (32 beats) with 24 offsets and 96 scalar fields,
spread over 8 tables and 16 strings (the root uoffset, 7 table fields and 16
string fields, 12 scalars of 1 to 8 bytes in each table, four tables deep).
The target is one such message every 36 cycles, 42.4 ns at 850 MHz, which is
8192 bits in 42.4 ns or 193 Gb/s.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - cycles
   * - ingress limit for a 1 KB message (one beat a cycle)
     - 32
   * - target interval
     - 36
   * - time per message for each of 8 walkers (8 x 36)
     - 288
   * - loading
     - 32
   * - walk and verdict budget (288 - 32)
     - 256
   * - planned walk
     - 200

With one item in flight a standard message costs about 272 cycles, which would
give 38 cycles per message. That is why the walker overlaps its items. At the
planned 200 cycles a walker spends 232 cycles per message, eight walkers could
take one message every 29 cycles, and the ingress limit of 32 binds instead.
The sustained workload of the testbench (``test=workload``) measures the
interval as the figure ``bench_cycles_per_message``, which must not exceed 36,
and checks each walk against the 256-cycle budget.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 14 20 14

   * - level
     - first plan
     - first synthesis (Y1)
     - placed (S4, T3)
     - macros
     - macro area
   * - ``verifier_slice``
     - 24,000
     - 19,614
     - 21,539
     - 4 x ``fakeram_256x128``, 2 x ``fakeram_32x46``
     - 5,754 um2
   * - ``salado_mv`` own logic
     - 14,000
     - 4,849
     - 6,052
     - 4 x ``fakeram_256x64``
     - 2,809 um2
   * - assembled
     - 110,000
     - 83,305
     - 92,208
     - 28
     - 25,825 um2

The first plan counted four slices and the top (4 x 24,000 + 14,000 cells and
4 x 6 + 4 macros). The measured columns are the synthesis tool's logic cells
(run Y1 in "First synthesis and the walker count") and the cells at detailed
placement with scan, before the clock tree (runs S4 and T3). The top's own
logic is far below its estimate because the spine holds little besides the
beat register, the dispatch table, the merge queues and the AXI registers. The
clock tree, timing repair and hold buffers (about 50 ps at every fakeram input)
add about a fifth to the slice, so the block as placed and routed comes to
about 114,000 cells and 28 macros (4 x 25,781 in run S16 and 10,524 at the
top in run R11; 119,269 in release 1.0.1). The run table gives the figure of each
routed run. Release 2.0 adds the ``MAX_ITEMS`` logic and the spare cells,
which section "Floorplan" sizes by area. The spares are 3,822 cells, 780 a
slice (60 groups of 13) and 702 at the top (54 groups), about 3% of the block.
They are placed at the floorplan as ordinary instances, so every cell count of
release 2.0 taken from a floorplan or later includes them, and the synthesis
count does not.

The sign-off configuration holds a cells limit of 48,000 a slice and 28,000 at
the top. These are ceilings at twice the estimates, set so that synthesis
settings alone cannot fail the size, and not the estimates themselves. The
README's size row compares the design with the estimates.

``WALKERS_PER_SLICE`` may be set from 1 to 3 to bring the design nearest to
110,000 cells and 28 macros as placed, with throughput scaling with it. In
practice only 2 fits both ends. One walker per slice leaves 4 x 36 - 32 = 112
cycles for a walk, well below the planned 200. Three walkers per slice need 40
macros and a slice core of about 190 um, which makes the top about 1.80:1.
Two walkers come to about 16% under the planned cell count at placement and
about 3% over it once routed (113,648), with exactly the planned macros, so
``WALKERS_PER_SLICE`` stays 2. Nothing is padded or cut.

Floorplan
---------

ASAP7 macros block M1 to M4, and the fakeram pins sit on M4 along one vertical
edge. Horizontal buses therefore run in logic rows and never across a macro,
and each macro faces its pins toward the logic that drives it. Macros stay in
R0 or MY so that their pins stay on track.

Slice
~~~~~

Slice utilization is the area of the macros, the synthesized cells, the taps
and the spare cells over the core, read from the floorplan DEF with its taps
and spares, before scan swap and placement. The core is sized so that it comes
to 53%, within 0.5 points. It was sized before release 2.0 was synthesized,
from release 1.1's synthesis and plan values for what release 2.0 brings. The
last column is the release build's floorplan (run S19, ``check-utilization``,
equal to the first build's S18); a trial of the flow before those builds gave
the same 53.1%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - plan (um2)
     - release 2.0, run S19 (um2)
   * - 4 x ``fakeram_256x128`` (16.72 x 84 um)
     - 5,618
     - 5,618
   * - 2 x ``fakeram_32x46`` (6.08 x 11.2 um)
     - 136
     - 136
   * - synthesized cells and taps
     - 2,797 (release 1.1) and about 25 for the ``MAX_ITEMS`` logic
     - 2,862 (52.6% without the spares)
   * - spare cells (section "Spare cells")
     - at most about 100
     - 81.4
   * - total
     - at most about 8,676
     - 8,697 (53.1%)
   * - core of 140.40 x 116.64 um
     - 16,376
     - 16,376
   * - 53% of that core
     - 8,679
     -

The plan value for the ``MAX_ITEMS`` logic was low. Release 1.1 had no walk
limit, so release 2.0 adds all of it. Its flops alone are at least 84 a slice
(16 in ``slice_ports`` and, in each walker, 16 for the latched bound, 16 for
the count and the two flags), 31 um2 at 0.365 um2 each, and the trial's cells
and taps came to 65 um2 over release 1.1. The spare cells took less than
their share, and the slice still comes to 53.1%.

Each step of the top's 0.432 um grid in the slice's width adds 0.432 x 116.64
= 50.4 um2 of core, which holds 26.7 um2 at 53%. Release 1.1's core of 138.24
um held its cells at 53.0%, and the ``MAX_ITEMS`` logic with about 100 um2 of
spare cells needs about 125 um2 more, or five steps. The core therefore grows
by 2.16 um to 140.40 um, and the die to 142.56 x 118.8 um (16,936 um2, inside
the limit of 16,500 to 17,000 um2). With release 1.1's cells alone this core
would be 52.2% full.

The shape follows from the macros. Each walker's two buffer macros stand as a
pair with their pins facing each other across a channel of about 20 um, which
holds the word-select and write-data registers. A pair is 16.72 + 20 + 16.72 =
53.4 um wide. The two pairs sit side by side at the west end, 0.216 um apart
(107.1 um), and the
port registers and arbiters take the east 30 um next to the pins, 137 um in
all. The 84 um macros with a logic row of about 15 um above and below take 114
um. The core of 140.40 x 116.64 um leaves about 3 um beyond both figures. Its
width has followed the cells. Release 1.0.1 had a core of 139.97 um, sized for
about 2,900 um2 of cells. Release 1.1 synthesized to 400 cells fewer, which
left 52.4% at the floorplan, so its core was narrowed by 1.728 um to 138.24 um,
and release 2.0 widens it by 2.16 um as derived above. The logic rows carry
the east-west buses from the port registers to each pair's channel. The stack
macros stand in the logic rows, walker 0's in the north row and walker 1's in
the south row, each over or under its walker's low buffer macro with its pins
in line with the channel's west wall, so that the channel opens straight into the row. Rows
stop 3.24 um short of a stack's pin side. The gap between the pairs keeps one
macro's M4 supply pins 0.072 um from the other's obstruction, as the wide-metal
rule needs. Both placements come from run S11 ("Slice back end: macro
spacing and the stack in the channel mouth"), where a stack centred under the
channel mouth and pairs that touched had left about 1,600 router markers.

All slice pins are on the east edge in the slice's own frame, the edge that
faces the spine. There are 478 signal pins, 16 more than in release 1.2 for
``beat_max_items``. At a pitch of 0.192 um (every fourth M4 track) they take
91.6 um, and with a gap of 1.92 um between each two of the four groups 97.3 um
of the 118.8 um edge. Rows in strips narrower than 14 um beside a macro
get no taps from the stock tap insertion, and a script of ours places them to
keep each cell within 30 um of a tap.

Top
~~~

From west to east the top holds a 15 um port strip, the west column
(``u_slice0`` north, ``u_slice2`` south, both R0), a 48 um spine, and the east
column (``u_slice1`` north, ``u_slice3`` south, both MY so that their pins also
face the spine). The plain channel between the north and south slice of a
column is 8.64 um, 8 um rounded up to the 2.16 um grid, within the limit of 12
um, and it holds no standard cells. The port strip holds the port buffers and
one column of spare cell groups (section "Spare cells").

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - direction
     - um
   * - across: 1.08 + 15.336 + 142.56 + 48.384 + 142.56 + 1.08
     - 351.00
   * - down: 2.16 + 118.8 + 8.64 + 118.8 + 2.16
     - 250.56
   * - die
     - 351.00 x 250.56 (1.40:1)

The slices' corners stand on the 0.432 um grid across (steps 38, 368, 480 and
810) and on the 2.16 um grid up, so their pins land on tracks. The port strip
and the spine are widened to 15.336 and 48.384 um to reach that grid. The die
edges only need the 0.054 um site and the 0.27 um row, so the width of 351.00
um is 6,500 sites but not a whole number of 0.432 um steps.

Each column is 2.16 um wider than in release 1.2, so the die is 4.32 um wider
than the 346.68 um of that release. Its area of 87,947 um2 stays under the
limit of 88,500 um2.

The four schema copies (16.72 x 42 um each) stand in a column on the spine's
center line, each facing the slice it serves. The copies for ``u_slice0`` and
``u_slice1`` form the north pair and the other two the south pair. Together
they take 168 um of the 250 um height, and the band of about 80 um between the
pairs holds the schema commit logic, which talks to all four copies. The first
plan put ``dispatch``, ``verdict_merge`` and the AXI registers there too, but
fencing them in cost about 25% of wire length and turned +24.8 ps of placed
slack into -9.0 ps (run T2 in "Top placement: the spine band"). The RPC
engine's pin order puts ``msg_valid`` and ``msg_ready`` at the north end of the
west edge and the verdict pins at its south end, so those units are left free
to sit near their pins. Beside a
copy the spine leaves (48 - 16.72) / 2 = 15.6 um on each side for the beat
register, the schema registers and the clock trunk. The top's own logic takes
about 1,500 um2 of cell area after routing (the run table), a sixth of the
spine's 9,200 um2 of free area.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - edge
     - ports
     - pins
     - length (um)
   * - west
     - ingress ``msg_*`` and verdict ``vrd_*``, in the RPC engine's order
     - 346
     - 250
   * - north
     - AXI4-Lite ``s_axil_*``, ``clk`` and ``axi_clk`` over the spine,
       ``rst_n``, ``s_axil_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 190
     - 351

The west-edge order from north to south is handed off as the file
``flow/top/west_pins.txt``.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later functional fix can
be made as a metal-only ECO that keeps the base layers. Each group stands in
one row, 5.02 um long, and holds 13 cells of 1.356 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - member
     - cell
     - area (um2)
     - inputs tied to
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_L``
     - 0.044 each
     - TIELO
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 0.073
     - TIELO
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - 0.087 each
     - TIEHI
   * - ``oai``
     - ``OAI21x1_ASAP7_75t_L``
     - 0.117
     - TIEHI
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - 0.087 each
     - TIELO
   * - ``aoi``
     - ``AOI21x1_ASAP7_75t_L``
     - 0.117
     - TIELO
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_L``
     - 0.160
     - TIELO
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 0.365
     - TIELO (``D``, ``SI``, ``SE`` and ``CLK``)
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 0.044 each
     - (the group's ties)

The mix covers the usual repairs. Inverters and the buffer fix a polarity or
split a load, NAND2 and NOR2 gate a signal, and the AOI21 and OAI21 build an
and-or term. The library has no MUX2, so a 2:1 select is made from three
NAND2 and an inverter, taken from two groups.
The XOR2 serves a compare or a parity bit, and the flop adds one bit of state.
The flop is ``SDFHx1``, the scan flop that the flow swaps in for every
register, so a spare flop has the footprint and timing of the design's own.
Every cell is one that the flow's libraries allow. The x1 sizes are the
smallest allowed, since the xp sizes are barred. ``XOR2x2`` is used rather
than ``XOR2x1`` because in this library it is both stronger and 0.054 um
narrower.

Ties and outputs
~~~~~~~~~~~~~~~~

Every spare input is tied through a tie cell of its own group rather than to a
supply rail. A tie is then an ordinary signal wire in the lower metal, which
the ECO cuts and routes again, and no gate input sits on a rail. The inputs of
the NAND2 and OAI21 go to TIEHI and all others to TIELO, so both tie nets have
loads (7 and 16 inputs). Spare outputs drive nothing. Each spare and both tie
nets carry dont_touch, which keeps repair, buffer removal and the tie fanout
repair away from them.

The spare flop has its clock, scan input and scan enable tied low, so it is
outside the clock tree and the scan chains. A flop on the tree would load it
and take a share of the 280 ps and 65 ps clock goals for no function, and one
in a chain would change the chain lengths and the shift patterns. An ECO that
takes a spare flop therefore connects its clock to the nearest leaf net of the
tree and leaves it out of scan, so that flop is not tested by the chains. The
timer reports the tied flops as unclocked registers, and the flow's
constraint check lets through those lines and no others.

Placement
~~~~~~~~~

The groups are placed at the floorplan, right after the taps and before the
power grid, so they count toward the slice's 53% from the start. The script
cuts the core into tiles of about 16 um on a side and gives each tile that
holds rows one group. The group goes on the free stretch of a row nearest the
tile's centre, clear of macros and their halos, taps, blockages and any cell
already placed. The groups are fixed and named ``spare_N_MEMBER``, so
placement, repair, the clock tree, scan stitching and filler insertion leave
them where they are, and the floorplan and scan checks count them apart.

In a tile that is all rows the group stands at the centre, and no point of
the tile is farther than half its width plus half its height from it. A slice
tile is 15.60 x 14.58 um, so that is 7.80 + 7.29 = 15.1 um. A tile cut by a
macro halo puts its group off centre, and the farthest row site from any group
then comes to 17.2 um in the slice and 15.7 um at the top. The limit is 20 um,
measured between cell centres along x plus y. At the platform's wire estimate
(32.3 ohm and 0.173 fF a micron), 20 um of wire is 0.65 kohm and 3.5 fF,
about the input load of six INVx1, so a spare at the limit costs an ECO net
little.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - tiles with rows
     - groups
     - cell area (um2)
     - farthest row site (um)
   * - ``verifier_slice``
     - 60 of 72
     - 60
     - 81.4
     - 17.2
   * - ``salado_mv``
     - 54 of 352
     - 54
     - 73.2
     - 15.7

At the top only the port strip and the spine have rows. One column of groups
therefore stands in the strip beside the port buffers and three in the spine,
where the middle column is short because the schema copies take its centre.
The strip has no clock (section "Clocks"), and the nearest leaf of the tree is
across the west column, far beyond the 20 um reach. The flop of a strip group
therefore cannot be used, which is a limit of those groups. Their gates serve
fixes in the strip, and a fix that needs a flop puts it in the spine. The top's
figures come from a placement with release 1.2's slice abstract, which is 2.16
um narrower than release 2.0's, on a top die 4.32 um narrower (346.68 um). They
hold for that die only and are taken again on the 351.00 um die.

The spare area is sized to the room left at the floorplan. In the trial of
section "Slice" the synthesized cells and taps filled 52.6% of the slice core,
and the 81.4 um2 of spares brought it to 53.1%, inside 53% +- 0.5 points and
under the 100 um2 left for them. The pitch is the finest that fits. At 15 um
the slice takes 68 groups (92.2 um2, 53.2%), and at 14 um 79 groups (107.1
um2), over the room. A coarser pitch of 18 um saves area but leaves tiles
beside the macros without a group.

Checks
~~~~~~

``make check-spares`` reads the final DEF of each level and prints the count
of each spare cell and the farthest cell from a group. It fails when a group
lacks a member or has a wrong cell, when a spare input is not on its group's
tie cell of the planned level, when a spare output or a tie net reaches a cell
outside its group, when a spare flop has its clock, scan input or scan enable
on another net or appears in a scan chain, when a spare has moved, gone or
appeared since the floorplan, or when a standard cell other than spares, taps,
tie cells and fillers stands farther than 20 um from a complete group.
``make selftest-spares`` shows it failing on the slice with group 0 removed and
with that group's flop put on a functional clock net and scan chain.

After a metal-only ECO the check takes the ECO's list of the spares that it
used and the logic cells that it freed and tied. A spare that changed must
then be on the list, a listed spare must have changed, and a freed cell must
have every input tied ("Salado-MV own sign-off checks", section "Spares used
by an ECO").

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - level
     - grid
     - supply pins
   * - ``verifier_slice``
     - M1 and M2 rails, M5 straps over the whole slice, joined to the
       macros' M4 supply pins
     - the M5 straps
   * - ``salado_mv``
     - M1 and M2 rails in the strip and spine, rising to M5 straps every
       4.32 um, M5 straps every 2.16 um across the copies' M4 pins, M6 straps
       over everything, joined to the slices' M5 pins by a macro grid, then
       M7, M8 and M9
       (each rail every 2.16 um on M6, 5.4 um on M7, 10.8 um on M8 and M9)
     - the M9 straps

M8 and M9 carry only power at the top, and the chip grid feeds the M9 straps
from above. The drops of the two levels add, because the slice grid hangs from
the end of the top grid. We share the 3% static limit as 1.0% inside the slice
and 2.0% in the top grid. The top grid carries the current of all four slices
as well as its own, and it gets the larger share.

Each slice draws about 54 mA through its 26 M5 straps of each rail, which are
only 0.12 um wide. The top's M6 crosses them every 2.16 um on each rail, so no
strap carries its current further than about 1 um before it reaches the top
grid. With the current spread along a strap, the drop on the M5 between two
crossings is about 0.04 mV. The first top grid, with M6 every 8.64 um, left
spans four times as long, and the sign-off analysis, which draws each slice's
current from one row of its straps, read 3.31% and 4.28% there (run record
"Top IR drop").

For IR analysis all SRAMs are taken as active with the specification's figures.
These are estimates, since the fakeram views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - macro
     - mW each
     - count
     - total
   * - ``fakeram_256x128``
     - 4.0
     - 16
     - 64 mW (16 mW per slice)
   * - ``fakeram_32x46``
     - 1.0
     - 8
     - 8 mW (2 mW per slice)
   * - ``fakeram_256x64``
     - 2.5
     - 4
     - 10 mW (top)
   * - all SRAMs
     -
     - 28
     - 82 mW

The logic's power comes from the sign-off power check on the sustained
workload's activity, and the drop per rail and level from the sign-off IR
check.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off takes power at TT on the activity of the whole ``test=workload`` run
(7,367 cycles). Each macro counts at the figure of the table above plus the
internal power of its view, and at the top each slice counts at its own run's
figure. In release 1.0.1 (runs S13 and R9) a slice drew 38.0 mW and the block
176.8 mW, of which 82 mW are the fixed SRAM figures. The fakeram views charge
1.345 pJ on each edge of the clock pin, whether the macro is enabled or not,
so a macro clocked in every cycle draws 2.29 mW more at 850 MHz. That was the
largest part that the design could change.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - group (release 1.0.1)
     - slice, mW
     - top's own, mW
   * - fixed SRAM figures
     - 18.0
     - 10.0
   * - SRAM views, mostly the clock pin
     - 11.6
     - 9.7
   * - flip-flops
     - 3.4
     - 1.7
   * - clock tree
     - 2.1
     - 0.8
   * - other buffers and inverters
     - 2.3
     - 2.4
   * - other logic
     - 0.6
     - 0.1

The workload's activity shows how often each macro is used. A message buffer
is read or written in 42.6% of the cycles, a work stack in 4.1%, and a schema
copy in 26.7%. The buffers and stacks were clocked with their walker, whose
gate runs in 77.4% of the cycles because the walkers are busy most of the
time, and the copies in every cycle. The slice's load registers took every
beat of the broadcast bus, which carries a beat in 87% of the cycles, while
only a quarter of those are for the slice's own walkers.

Release 1.1 clocks each macro only in the cycles in which it is accessed, and
the load registers only for a beat that one of the slice's walkers takes. The
saving of a gated macro is 2.69 pJ for each cycle that it is no longer
clocked.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - change
     - clocked before
     - clocked after
     - expected saving
   * - gate per message buffer macro (4 a slice)
     - 77.4%
     - 42.6%
     - 3.2 mW a slice
   * - gate per work stack macro (2 a slice)
     - 77.4%
     - 4.1%
     - 3.4 mW a slice
   * - gate on the load registers (314 flops a slice)
     - 100%
     - 22%
     - about 0.5 mW a slice, from the flops' clock pins and the buffer
       macros' write-data pins, which no longer follow other slices' beats
   * - gate per schema copy (4 at the top)
     - 100%
     - 26.7%
     - 6.7 mW at the top

This brings a slice from 38.0 to about 30.9 mW and the block from 176.8 to
about 142 mW, against goals of 32 mW and 150 mW. Sign-off measured 29.4 mW a
slice (run S16) and 135.8 mW for the block (run R11), lower than expected
because the load gate and fewer hold buffers saved more than the estimate of
0.5 mW a slice. The fixed SRAM figures of the
specification stay exactly as they are. The table's rows are rounded, so its
top column sums to 24.7 mW where the run gives 24.8.

The window is the one of release 1.0.1, the whole workload run, so that the
two releases compare directly. It includes the schema load at the start and
the drain at the end, and the ingress carries a beat in 87% of its cycles
where steady traffic at 33 cycles a message carries one in 97%. A figure taken
over steady traffic alone would read up to about 11% higher on the part that
the design can change, or about 1.5 mW a slice. About 33 mW of the saving
rests on the clock-pin energy of the typical-only fakeram views, so the power
figures are estimates.

The costs are small but touch the clock tree. Each macro's gate stands beside
the macro's clock pin, where the buffer that fed the macro before stood. Its
clock is taken from the input of the buffer that drives the nearest leaf
buffer, two buffer levels above the flops around it, because a gate is slower
than a buffer. The wrapper's ``ICGx1`` took 135 ps into a macro's 25 fF clock
pin at SS with a slew of 309 ps, so the flow always sizes these gates to
``ICGx5``. Fed from the leaf buffer's input, an ``ICGx5`` still put the macros
27 ps after the flops around them. Fed one level higher, it puts them
among the flops, at 242 to 270 ps from the slice clock pin against 204 to
270 ps for the flops (slice run S16, final, SS, nominal), about where the
buffer put them before. The hold repair at the macro
inputs at FF therefore stays as it was, the hop loop's read keeps its cycle,
and the slice's latest sink stays inside its 300 ps budget. Our clock report
lists the macro pins with the flops.

The load registers are ``load_data``, ``load_first``, ``load_last``,
``load_tag``, ``load_length``, ``load_root_type``, ``load_max_depth``,
``load_max_tables``, ``load_max_items`` and ``load_fault`` (330 flops in
release 2.0). The beat's valid and walker registers (3 flops) stay on the free
clock, the valid with its reset, so a beat for another slice or a reset clears
``load_valid`` exactly as before. In release 1.1 the load registers' gate and
the port registers on the free clock hung behind a root buffer of their own
beside the slice's clock pin, and a chain of delay buffers behind that root
brought them toward the mean register arrival, but never past it, because a
scan output keeps only 20% of the period inside the slice. Release 2.0 moves
them onto the main tree (section "Clock structure of release 2.0").

A macro gate's enable is the macro's chip enable, which is a register or a
short function of registers. The gate's clock arrives two buffer levels (about
40 ps) before the flops' clock, which the enable's short path easily absorbs
at SS. The load gate's enable is the beat's valid and walker inputs, which
arrive 706 ps after the slice's mean register arrival (about 250 ps). The gate
stands next to the clock pin, where its clock arrives about 30 ps after the
pin, so the enable has about 1,176 + 30 - 35 - 250 - 706, or 215 ps, for the
pin buffer, one AND-OR and the wire, less the gate's setup. That was release
1.1's placement of the gate. In release 2.0 the gate hangs on the main tree
(section "Clock structure of release 2.0"), its clock arrives later, and the
window grows by the difference, which sign-off times like any path. In shift mode every
gate's test pin is held high by ``scan_en``, so scan shifts through every
chain as before. The 32 new gates (7 a slice, 4 at the top) add about
10 um2 of cells. Other levers
were left alone: the walkers' flops already sit behind their gate, and the
ingress bus still reaches all four slices, since a copy per slice would cost
about 1,000 flops at the top.

Clocks
------

The ``axi_clk`` is made by the chip's clock generator from the same source as
``clk`` and reaches our boundary in phase with it. We take it as a second port
rather than dividing inside, so that the fabric and our registers share one
phase without a phase signal. The constraints declare it as a clock generated
from the ``clk`` port divided by 2. Paths between the domains are therefore
timed as synchronous, and the tightest pair of launch and capture edges is one
core period apart. The two reset pins are the only asynchronous inputs.

The ``clk`` port lands at the north edge above the spine. The top tree runs
down the spine to the four slice clock pins, the four copies and the spine's
registers. The port strip has no registers and gets no clock. Because the
chip's clock spine lands the neighboring blocks at 600 ps, our insertion delay
from the ``clk`` port to any flop or SRAM clock pin must stay at or below 600
ps. We budget the latest pin at each level at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - path
     - ps
   * - ``clk`` port to the latest slice clock pin
     - 230
   * - slice clock pin to its latest sink
     - 300
   * - latest sink, without derate
     - 530
   * - latest sink with the 5% late derate
     - 557
   * - margin to the 600 ps cap
     - 43

Budgeting means would not do. A mean of 530 ps with a 100 ps skew window puts
the latest pin at 580 ps, which is 609 ps after the derate. The slice's share
includes the clock pins of its six macros, and it stays an estimate until the
tree is built on real loads.

The first plan put the slices' mean register arrival at about 490 ps. The
built trees bring it earlier, and the top's own registers and copies are
balanced to the slices' measured mean, which our clock check reports for each
instance. Skew across both levels then stays within 100 ps. SRAM clock gates hang on the register tree and not on a
separate macro tree, so each macro is clocked with the registers around it. The
``axi_clk`` tree is small, and its insertion is matched to the core tree's mean
arrival at the spine within 50 ps. Crossings between the domains then need
neither large hold repair nor setup margin.

Insertion and skew across the hierarchy are measured by a script of ours, which
reports the maximum, mean and minimum arrival for each slice instance from flat
timing at SS. Skew is the spread of the late arrivals with the 5% derate at
every sink, so it reads about 5% wider than the tree's own spread (105 ps for a
window of 430 to 530 ps). Late derate on one end with early derate on the
other would read 148 ps for the same window, which is a path-based figure and
no measure of the tree, so it is not used. No figure exists until the clock tree is built.

Clock structure of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 builds both trees anew with a revised structure. In release 1.1
the skew across the hierarchy reached 88.5 ps of its 100 ps and the slice's
latest sink 291.4 ps of its 300 ps (SS, runs S16 with R11), and release 1.2's
ECO moved the latest sink to 293.5 ps (run S17). The skew was the distance
between two groups of sinks. The latest were the top's schema copies at 493.1
ps, whose clock gates stood at the leaf level, where a gate is slower than the
buffer it replaced. The earliest were the slice's port registers at 404.6 ps,
which hung behind a root buffer of their own with a chain of delay buffers
that brought them toward the mean but never past it. Inside the slice the two
walkers' gated trees arrived unequally.

The slice's tree stage works in this order:

#. The walkers' gates and the load registers' gate are placed 5 um from the
   slice clock pin, and each macro's gate is taken off its walker's clock for
   the time being.
#. The branches behind the gates are built first, with leaves of up to 64
   flops. Leaves of 32 flops took one more buffer level, which cost 32 ps of
   insertion.
#. The root tree is built over the gates and the port registers, which hang on
   it directly, with leaves of up to 32 flops. The root branch and the delay
   chain of release 1.1 are gone.
#. Each macro's gate is fed one level above the leaf buffer nearest its macro,
   as in release 1.1 (section "Power on the workload").
#. The routing rule and the room around tree cells are set (below), before
   the tree is timed, because the placement estimate times a wide net faster.
#. Three passes even out the tree on the timer's own late arrivals, which are
   the arrivals that our clock checks read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pass
     - what it changes
   * - far sinks
     - A sink that arrives more than 8 ps after the median of its leaf moves
       to the nearest leaf buffer of the same gated branch.
   * - latest path
     - On the path to the latest sink, a buffer that drives a single clock
       cell within 25 um is bypassed, and every other buffer is hung from an
       earlier net of the same branch within 40 um or moved to the median of
       its driver and loads. Each clock cell on the path is then tried one
       size up. A change is kept only where the latest sink comes earlier and
       no other sink comes later than it was, and a buffer left driving
       nothing is removed.
   * - pads
     - Level by level from the root, a branch whose latest sink comes more
       than 4 ps before that of its latest sibling gets a delay buffer (a pad)
       at its input. A pad may take the branch at most 2 ps past that
       sibling. Where no pad fits, the branch's first buffer is made smaller.

The latest-path pass was added for trees that zig-zag across the macro row.
In run C11 one path of the tree went from y = 92 um down to y = 32 um and back
to a leaf at y = 27 um, and the latest sink came at 312.5 ps.

The repair stage takes the pads out and runs the three passes again on a trial
global route, because the placement estimate times the far corner of the core
about 15 ps fast against the routed slice. On a tree that is already even no
single path can bring the latest sink earlier, which is why the pads come out
first. Two rounds are made, each from a fresh global route, since an
incremental route can lay a touched net anew and move its branch by tens of
picoseconds. Only the first round works on the latest path.

The pads are set on global routes, which time the tree's long wires slower
than extraction does, while a pad's delay is nearly all cell delay. On the
extracted route a padded branch therefore lands later than the branch that it
was matched to: in release 2.0's first build (run S18) the latest sink stood
behind eight pads, 11 ps after the latest sink with no pad above it, and read
280.0 ps against the goal of 280 ps. The route repair stage therefore reads
the extracted route first and, working up from the sinks, takes out each pad
whose branch ends after the latest sink with no pad above it, where the
branch then ends nearer to that sink, or where the branch's earliest sink
still comes no earlier than the tree's earliest sink. The nets that drove the
pads are routed again and the route is extracted anew before the repair on
the extracted route. On the placement and routes of S18 this took out one pad
of 20.7 ps and brought the latest sink from 279.9 to 273.7 ps, the unpadded
latest sink being 269.0 ps (run C15).

The walkers' gated trees have no fixed target arrival. Their branches meet in
the root tree, so at each level the pad pass brings the earlier branch to
within 4 ps before the later one and at most 2 ps past it, and the same holds
at every level below the gates. The load registers' gated tree and the port
registers are evened out with them by the same passes. The plan's rule that
the port registers never come later than the mean is therefore dropped. The
slice's outputs, the scan outputs with their 20% of the period inside the
slice among them, are held by the slice's sign-off timing and by flat timing
of both levels instead.

At the top, the slices' clock pins stay on the trunk down the spine. Each
schema copy's gate stands beside the copy's clock pin and is now fed one level
above the nearest leaf buffer of the ``clk`` register tree, as the slice feeds
its macro gates. Fed beside a leaf buffer, the gate and the copy's clock pin
took about 20 ps more than a leaf buffer and its flops, which made the copies
the latest sinks of both levels. The top's ``clk`` register tree is then
evened out by the pad pass above, before its delay chain moves the whole tree
to the slices' mean register arrival, so the top's registers and copies add no
spread of their own. The ``axi_clk`` tree follows the ``clk`` registers' mean
as before. The top takes the same routing rule, with the trunk to the slices
among the wide nets, and keeps no room around its tree cells.

Clock routing rule and room
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock net of both levels carries one of two routing rules. Clock nets
route on M4 and M5 in the slice and on M4 to M7 at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - rule
     - nets
     - width
     - spacing
   * - ``clock_trunk``
     - every clock net that drives another buffer of the tree, and at the top
       the trunk to the slice clock pins
     - twice the minimum (0.048 um on M4 and M5, 0.064 um on M6 and M7)
     - twice the minimum (the same)
   * - ``clock_leaf``
     - every other clock net, which drives only sinks and clock gates
     - the minimum
     - twice the minimum

The spacing keeps wires that arrive later, from repairs or a metal-only ECO,
no closer to a clock net than its own neighbors are when the tree is built. In
release 1.2 new and rerouted wires beside walker 0's clock nets moved its
whole tree about 2 ps later (record "Walk bound ECO"). The width halves the
resistance of the long M4 and M5 runs to the far corner of the core. We chose
the rule by building the same netlist with the same scripts with and without
it:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - slice, SS
     - with the rule (C7)
     - without a rule (C9)
   * - latest sink from the slice clock pin
     - 264.4 ps
     - 311.8 ps
   * - coupling capacitance on the clock nets
     - 195.2 fF (17.1%)
     - 244.5 fF (19.7%)

The percentages are the coupling's share of the clock nets' capacitance, and
the rule was worth 47 ps on the latest sink.

In the slice, every cell of the tree (buffers, pads and gates) keeps four free
sites, 0.216 um, on each side while it is placed, so that later cells leave
its pins and the tracks beside it open. With about 200 tree cells that holds
about 23 um2 of sites free, or 0.14% of the core. It is placement padding and
not cells, and it is set after the floorplan, so it does not count toward the
53% at the floorplan. The padding holds only in the tree and repair stages.
The global-route stage repairs and legalizes without it, and its cells may
stand next to a tree cell. In a trial of the new scripts 17 of 200 tree cells
had a neighbor closer than 0.2 um at the final stage, against 120 of 221 with
the scripts of release 1.2.

Clock goals of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The goals below are our own checks, set inside the limits of section
"Targets" and the budgets above.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - quantity, at SS
     - release 2.0 goal
     - release 1.1
     - release 1.2
     - limit or budget
   * - skew across the hierarchy
     - at most 65 ps
     - 88.5 ps
     - 88.5 ps
     - 100 ps
   * - slice clock pin to its latest sink
     - at most 280 ps
     - 291.4 ps
     - 293.5 ps
     - 300 ps
   * - ``clk`` port to the latest slice clock pin
     - at most 230 ps
     - 192.8 ps
     - 192.8 ps
     - 230 ps
   * - ``clk`` port to any sink
     - at most 600 ps
     - 493.1 ps
     - 493.1 ps
     - 600 ps

The figures of release 1.1 come from runs S16 and R11, and those of release
1.2 from runs S17 and R11. The figures of release 2.0 come from the release
build, slice run S19 and top run R13, and are given in the record "Base
revision 2.0": 26.4 ps of skew, 273.7 ps to the slice's latest sink, 195.4 ps
to the latest slice clock pin and 464.8 ps to any sink. The first build of
release 2.0 (runs S18 and R12) missed the slice goal with 280.0 ps.

Both goals are judged on late arrivals with the 5% derate at SS, counted from
the ``clk`` port, by our own clock checks, and never on a nominal figure of the
flow's reports. The skew goal covers every flop and SRAM clock pin that ``clk``
reaches at both levels: the top's registers and schema copies and every sink
of the four slice instances. Clock gates are part of the tree and not sinks,
and the spare flops, whose clocks are tied, are not reached. The skew is the
latest of those arrivals less the earliest, in flat timing of both levels
(``make check-clock``). The slice goal is the latest sink's arrival less the
slice clock pin's, for each slice instance in the same flat timing, and for the
slice alone on its own parasitics (``make check-clock-slice``). The flat check
holds the same goals at FF as well.

The trials before the release build gave these figures. The slice scripts of
release 2.0 on the current RTL, from a clean build, put the latest sink at
280.0 ps with the derate, and at 259.8, 244.9 and 232.0 ps latest, mean and
earliest on the flow's nominal report (run C14, setup +19.5 ps and hold +13.0
ps on the flow's own timing, no router marker). The top scripts, run with the
views of an earlier slice (run C8, with the views of run C7), gave a skew across the hierarchy of
29.7 ps at SS and 36.6 ps at FF, the latest sink at 451.0 ps and the latest
slice clock pin at 190.6 ps. The copies came at 437 to 447 ps against 498 to
500 ps before, flat timing held +55.8 ps of setup and +10.2 ps of hold, and
every port budget held by +8.8 ps or more. No trial joined the final scripts
of both levels, which the release build is the first to do.

The tree's result depends on the placement as much as on the scripts, so a
figure of one build says little about the next. The same scripts put the
latest sink at 264.4 ps on one netlist (run C7) and at 312.5 ps on one that
differs by a single multiplexer, the fix of finding Y20 (run C11). The
scripts of release 1.2 moved from 266.5 ps (run C1) to 312.0 ps (run C2) when
``MAX_ITEMS`` and the spare groups came in. The latest-path pass brought C11's
netlist to 282.9 ps (run C13) and a clean build to 280.0 ps (run C14), which
missed the 280 ps goal by under 0.05 ps. Taking out the pads that land past
the latest unpadded sink on the extracted route brought the same placement
to 273.7 ps (run C15, then S19). Every change of the netlist or the
placement therefore needs the clock checks again. A build that misses a goal
of this section but stays within the specification's limit fails our check,
and the miss is listed with its figure like any other.

Clock gating and resets
-----------------------

Clock gates use the kit's ``ICGx1_ASAP7_75t_L`` in the ``clock_gate`` wrapper,
with ``scan_en`` on its test enable. The flow may size a gate up. Each SRAM has
a gate of its own, so that the macro's clock pin is charged only when the macro
is used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate
     - enable
   * - one per walker
     - walker busy, a beat for this walker, a lookup in flight, or reset
   * - one per message buffer macro, two a walker
     - the buffer's chip enable (a beat written or a row read)
   * - one per work stack macro
     - the stack's chip enable (a push or a refill read)
   * - slice load registers
     - a beat for one of the slice's walkers
   * - one per schema copy
     - the copy's chip enable (a lookup read or a commit write)
   * - ingress beat register
     - accepted beat, or reset
   * - AXI register file
     - register write, or reset

Each domain's synchronized reset is ORed into each gate enable of that domain
where registers with a reset sit behind the gate. Without it a gated register
with a synchronous reset could miss its reset, and the AXI register file,
whose gate opens only on a write, would come out of reset unknown. The macros
and the load registers have no reset, so their gates have no reset term.

Each gate of a walker, a macro or the load registers has a check beside it in
the RTL, which the simulators run and synthesis leaves out. It fails a run when
the gated clock rises in a cycle that needs no edge, or misses one that needs
it, with every edge needed while ``scan_en`` is high. Its enable is written a
second time in the check, so a fault in the gate's enable is seen even where
it only wastes power. A check judges a cycle only when the enable's inputs and
``scan_en`` were known at the edge before, so it starts with the first known
cycle after power-up, which is before reset ends, and the four-state reset
check passes with every check in place.

Each reset pin goes through its own ``reset_sync``, two flops that synchronize
both assertion and release, with no asynchronous reset. All other flops have a
synchronous reset or none. In ``test_mode`` the synchronizer output is bypassed
by the pin, and the tester controls reset directly. The core reset reaches the
slices as ``rst_n`` and is registered again by ``slice_ports``. Each domain
sees the other's reset only through a register. The AXI reset pin also gates
``BVALID`` and ``RVALID`` directly, one AND gate each, so that both are low
whenever the pin is low. It reaches no register other than its synchronizer. ``msg_ready`` is a flop that is
low while either synchronized reset is active, and so are the AXI readies. The
ports close on each synchronizer's output, and the logic behind them resets
from a register behind it (``reset_delay``), one cycle later in its own clock,
so the ports close first. No handshake in one domain sees an asynchronous edge
from the other.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk``
cycles for ``s_axil_aresetn``. Both come to 18.8 ns. The table counts the
cycles from the pin to the last register that acts on each reset. After the
synchronizer the reset takes two branches side by side, one through the slice
and one into the other domain, and the longest chain is the synchronizer plus
the longer branch.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - stage
     - ``rst_n`` (clk)
     - AXI reset (axi_clk)
   * - synchronizer, two flops and a late first sample
     - 3
     - 3
   * - slice boundary register in ``slice_ports``
     - 1
     -
   * - gated edge with the reset in the enable
     - 1
     - 1
   * - registered copy in the other domain and the ready flop behind it
     - 4
     - 1
   * - longest chain (3 + 4 for ``rst_n``, 3 + 1 for the AXI reset)
     - 7
     - 4

Release runs through the same chain as assertion. Each register therefore sees
a reset window as long as the synchronized one, within one cycle of the pin's
length. Each stage needs at most one ``axi_clk`` period of that window to act
(a gated edge, or one sample by the other domain). With 16 cycles against a
chain of 7, the latest stage enters the core reset at least 16 - 7 - 1 = 8
cycles before the earliest one leaves it, and the AXI reset gives at least
8 - 4 - 1 = 3 ``axi_clk`` cycles of such overlap. The whole block is therefore in reset at once for a while, and
no stage leaves reset while another has yet to enter it. The testbench applies
both resets at exactly these lengths, alone and together.

Scan
----

Scan chains are inserted in the layout flow. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement.
Each slice has eight chains and the top four, all brought to top ports, for 36
in all. Top chain 3 holds only the ``axi_clk`` registers. Slice ``s`` chain
``k`` runs from ``scan_in[4+8s+k]`` to ``scan_out[4+8s+k]``. A slice's roughly
5,000 flops give chains of about 600 to 650 flops, which shift in about 6.5 us
at 100 MHz. ``scan_en`` gets a buffer tree. The reset synchronizer flops stay
out of the chains, since ``test_mode`` bypasses them, and no chain may end on a
synchronizer's first stage. In the RTL ``scan_out`` is tied low and ``scan_in``
only passes to the slices.

Timing budgets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - mode
     - setting
     - clocks
   * - ``func``
     - ``scan_en`` and ``test_mode`` low
     - 1.176 ns and 2.352 ns
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high
     - both 10 ns

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 26 24

   * - ports
     - mode
     - clock
     - outside, max and min
     - left inside
   * - ``msg_*``, ``vrd_*``
     - func
     - ``clk``
     - 470 ps, 0
     - 706 ps
   * - ``s_axil_*``
     - func
     - ``axi_clk``
     - 1.29 ns, 0
     - 1.062 ns
   * - every block port
     - shift
     - both
     - 4.0 ns, 0
     - 6.0 ns
   * - slice inputs and outputs
     - both
     - ``clk``
     - 60% of the period, 0 for inputs and -40 ps for outputs
     - 40% (470 ps in func)
   * - slice ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 80% of the period, 0 and -10 ps
     - 20% (235 ps)

Delays count from the mean clock arrival at the registers of their own level:
the top's ports from the top's registers, without the slices', and the slice's
ports from the slice's registers. At each corner that is the register nearest
the mean, as sign-off's ``at_mean_arrival`` takes it in a session of that
corner alone. Setup uncertainty is
35 ps and hold uncertainty 8 ps in both modes, with a 5% OCV derate on cells
and nets and 10% on the typical-only fakeram views. Setup and hold are signed
off at SS (0.63 V, 100 C), TT and FF, where SS binds setup and FF binds hold.

One slice constraint file carries the partition budgets for all four instances.
Because each slice port but the scan ports is registered on both sides, the
60% outside covers one top wire with buffers. The scan ports run from a top
port to the first flop of a chain with no top register between, so in func
mode the top's 470 ps and its wire to the south slices need 80%, and the
slice keeps 20% for a port buffer and the flop. The top's capture registers
are clocked up to about 30 ps after the slices' mean arrival, so every slice
output that a top register takes holds its value 40 ps past the mean edge. A
scan output is taken by no top register. It leaves at a top port, whose delays
count from the mean of the top's own registers, which the top's tree brings to
the slices' mean within 10 ps, so a scan output holds 10 ps past the mean edge
in both modes. With 40 ps as well, a chain's last flop had a window of a few ps
between setup at SS and hold at FF, and on the layouts of run S14 the hold
buffers left ``scan_out[3]`` 8 ps short of setup. Flat timing of both levels with extracted parasitics
confirms the budgets for all four placements. The plan needs no multicycle or
false path. The reset pins' paths to their first synchronizer flop are bounded
with a maximum delay rather than cut.

LVT is the main flavor, and SLVT is used only where timing needs it, up to 28%
of cells.

Targets
-------

The last column names the check that gives each figure. The README gives the
measured figures of the latest release against these targets.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - target
     - limit
     - measured by
   * - setup and hold at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
     - no negative slack
     - sign-off slack at each level, and our flat timing across both
       levels at both corners
   * - sustained throughput
     - 36 cycles per standard message
     - ``bench_cycles_per_message`` from ``test=workload``
   * - SLVT share
     - at most 28% of cells
     - our count on the final netlist
   * - slice utilization at the floorplan (macros, synthesized cells, taps
       and spare cells over the core, section "Slice")
     - 53%, within 0.5 points
     - our utilization check on the floorplan DEF
   * - plain channels between slices
     - at most 12 um
     - our floorplan check
   * - core clock insertion, ``clk`` port to any flop or SRAM clock pin
     - at most 600 ps
     - our insertion report per slice instance
   * - core clock skew across the hierarchy
     - at most 100 ps
     - our insertion report per slice instance
   * - static IR drop per rail
     - 3% (1.0% slice, 2.0% top)
     - sign-off IR check at each level
   * - size
     - about 110,000 cells and 28 macros as placed
     - the run table's cell counts, sign-off size check
   * - power on the sustained workload at TT (release 1.1)
     - at most 150 mW for the block, 32 mW a slice
     - sign-off power at each level

Release 2.0 targets
~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps every target above and adds its own. The figures of the
release build (runs S19 and R13) are given in the record "Base revision 2.0".
The other layout figures of release 2.0 in this document are plan values or
come from trials made before that build.

* ``MAX_ITEMS`` at address 0x01C as "Salado-MV interface" gives it. With the
  register at its reset value, every output of the block equals release
  1.2's in every cycle, except the response and read data of an access to
  0x01C. The cycle-by-cycle comparison of the testbench's twelve runs on both
  releases (``make lockstep``) shows it on the release build.
* Both levels built from the RTL with no ECO and signed off, each with
  ``SIGNOFF PASS``.
* The slice die at 142.56 x 118.8 um (16,936 um2, limit 16,500 to 17,000 um2)
  and 53% at the floorplan within 0.5 points, and the top die at 351.00 x 250.56 um (87,947
  um2, limit 88,500 um2).
* Spare cells at both levels as section "Spare cells" gives them, within the
  slice's room of about 100 um2 of cell area.
* The clock goals of section "Clock goals of release 2.0".
* The longest walk within the testbench's walk run at the reset value
  (234,762 cycles), and at most about 739,700 cycles at 65,535 items, an
  estimate that no run checks (section "Walk limit").

Release 2.1 targets
~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps every target of release 2.0 at the same bar, the workload's
33.0 cycles a message included, and adds these. The one exception is the
comparison with release 1.2, which release 2.1 meets with accesses to 0x028
excepted as well. It is not run on release 2.1, which is compared with release
2.0 instead.

* ``MAX_ITEMS`` at 0 and ``REVISION`` as "Salado-MV interface" gives them.
  Every output equals release 2.0's in every cycle except where section
  "Changes from release 2.0" of that document allows it, on every run of
  release 2.0 (``make lockstep``).
* Walks at ``MAX_ITEMS`` 0 that pass 65,535 items and end with their own
  verdicts (``PASS``, ``DEPTH`` and ``TABLE_COUNT``), the sets of
  ``tests/cases/items_off`` whose items, verdicts and cycles "Salado-MV
  verification", section "Release 2.1: model and case sets", gives. The
  testbench's walk run checks each verdict, and that each long walk took more
  than 65,536 cycles, as a walk of more items must at one item a cycle at most.
  Unlike the walk run at the reset value, it holds no walk at 0 to a measured
  cycle figure, and no run compares a walk at 0 with the same walk under a
  bound that it never reaches. Every walk time with the limit off beyond about
  66,000 items is the estimate of section "Walk limit off", which no run
  checks.
* A metal-only change at both levels: no cell added, removed, moved or
  resized, the new logic made of spare cells alone, and every layer that the
  change leaves alone listed as frozen against release 2.0's rebuilt routed
  databases.

Release 2.2 targets
~~~~~~~~~~~~~~~~~~~

Release 2.2 keeps every target of release 2.1 at the same bar and adds these:

* ``BVALID`` and ``RVALID`` are low while ``s_axil_aresetn`` is low, in
  functional and in test mode, and rise at the edges of release 2.1 after the
  pin rises. The testbench checks both at every ``clk`` edge that samples the
  pin low and just after every fall of the pin, in every run.
* A well-formed message within ``MAX_DEPTH`` and ``MAX_TABLES`` passes with
  every register at its reset value, the example of 16,400 items of
  "Salado-MV interface", section "Walk order", among them.
* Every output equals release 2.0's in every cycle on every run, except where
  sections "Changes from release 2.0" and "Changes from release 2.1" of that
  document allow it (``make lockstep``).
* A metal-only change at the top against release 2.0's rebuilt routed top, as
  in release 2.1. The slice is release 2.1's.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - risk
     - fallback
   * - The 256-to-32 word select right after the buffer read misses cycle 2.
     - It moves into cycle 3, and the spare cycle keeps the hop loop within
       six.
   * - The ingress bus crosses the west slice on M6 for about 140 um with no
       room for buffers, and its slew or delay misses.
     - The port strip gets registers, with a skid entry so that the
       ready loop keeps its one-cycle lookahead. Their clock branch is a
       wire over the channel between ``u_slice0`` and ``u_slice2``, with
       its buffers in the port strip, so the channel still holds no cells.
   * - The slice's insertion delay, with 6 macros and about 5,000 flops,
       exceeds 300 ps.
     - The top's share shrinks, and the spine trunk moves to M7.
   * - The walk of a standard message exceeds 256 cycles.
     - It is measured on the first RTL, before the floorplan is frozen, and
       the walker is reworked. A third walker per slice is no fallback,
       because it breaks both the macro count and the outline.
   * - A schema lookup crosses the partition boundary twice within six
       cycles.
     - Both crossings are registered on both sides, and flat timing checks
       them for all four placements.

RTL freeze
----------

The RTL is frozen at commit ``1963e73``, the last change that the first full
pass through layout and sign-off called for. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason.

The top's AXI response path changed after the freeze, in commit ``e93675e``,
for design review finding U3. ``BVALID`` and ``RVALID`` were gated by the
synchronized AXI reset, and only ``axil_regs`` and the top module changed. The
slice RTL (``verifier_slice`` and every module under it) is unchanged, so the
slice's sign-off still applies. The top's layout runs up to R6 were made
before this change, and runs R7 and R8 carry it.

That held until release 1.1, which changed the RTL for power, with the
reports of runs S13 and R9 as its reason: a clock gate per SRAM macro and on
the slice's load registers, and a check beside each gate of a walker, a macro
or the load registers. The slice therefore has new runs, and its sign-off,
flat timing and insertion reports were made again. The locked testbench passes
every run at 33.0 cycles a message, and equivalence holds between each level's
RTL and its netlists. Equivalence between the two releases cannot be run,
because the macros' clock pins differ, so each run of the testbench is also
made on the RTL of both releases and every output of the top is compared in
every cycle (``make lockstep``).

Release 1.2 changed the walker by a patch and reached the layout as an ECO
(section "Walk limit ECO"). Release 2.0 is a new base revision. Its RTL
carries the walk limit directly, with the bound in the ``MAX_ITEMS`` register,
and both levels are built anew from it, so no patch and no ECO stand between
the sources and the layouts. Releases 1.1 and 1.2 remain in the history at
their release commits. Release 2.0's RTL freeze follows the same rule as the
first one.

Release 2.1 changes the RTL again for two functions, ``MAX_ITEMS`` at 0 and
``REVISION``, and reaches the layout as a metal-only ECO (section "Release 2.1
ECO"). The sources stay as release 2.0 built them, so make still rebuilds
release 2.0's layouts as the ECO's base.

Release 2.2 is a second metal-only ECO on release 2.0, with its RTL change as
a patch on release 2.1's. It changes the top alone: ``BVALID`` and ``RVALID``
are ANDed with the AXI reset pin (design review finding U3), ``MAX_ITEMS``
resets to 0 (finding Y18), and ``REVISION`` reads 0x0000_0202. The slice is as
in release 2.1.

Walk limit ECO
--------------

Release 1.2 was delivered as a functional ECO on the routed databases of
release 1.1 (runs S16 and R11). Its RTL, model and testbench changes were
patches applied to copies of the frozen sources, one scripted stage on the
routed slice added 881 cells and removed 268 (run S17), and the top was timed
again on the ECO slice's views. Release 1.1 carried no spare cells, so that ECO
changed the base layers. Release 2.0 folds the walk limit into the sources,
makes its bound the ``MAX_ITEMS`` register and builds both levels anew, with
spare cells at both levels (section "Spare cells").

Release 2.1 ECO
---------------

Release 2.1 makes both changes as a metal-only ECO on release 2.0's routed
databases (runs S19 and R13), as a block team does once the base layers have
gone to masks. Every cell keeps its master and its place, fill included, and
the logic is made from the spare cells of section "Spare cells" alone. The RTL,
the reference model and the testbench change by patches in ``eco/`` that make
applies to a copy of the frozen sources, and the new case sets are files of
their own in ``tests/cases/items_off``.

Both levels change. In the slice only each walker's ``walk_limit`` flag
changes. Its load at the walk's start becomes a constant low, and the ECO makes
this by masking the flag's old next state at the walk's start with an inverter
and an AOI21. A NOR2 of the beat's valid and walker bits feeds it through a
buffer (for hold), and a NAND2 and a NOR2 shared by both walkers give the last
beat without a fault, 10 spares in all. No cell is cut free. The compare of the
16-bit bound with 0 therefore keeps its load, but it no longer changes the
flag, so its gates, where the compare with 1 does not share them, stay in each
walker as logic that serves no function. This is a deviation from the rule
that every cell serves the function, and it stands until the next base-layer
revision. Cutting the gates off and tying their inputs would take more metal
for no function, so the ECO's list for the spare check names no freed cell.

At the top the read data, read response and write response registers of
``axil_regs`` change, for the decode of 0x028 (section "Revision register").
Each decode compares the 12 address bits and the pending bit in a tree of 12
NAND2 and NOR2 spares, and 8 more spares set bits 0 and 9 of the read data and
clear the two error bits, 32 in all. The decodes run from the address
registers to the read data and response registers within one ``axi_clk``
cycle of 2.352 ns. The ``s_axil_*`` input paths end at the address registers
and do not change. In the sign-off of run R14 the four patched registers keep
at least 744.6 ps of setup at SS and 50.1 ps of hold at FF.

Neither change needs a flop. The slice's pins and the top's ports stay as they
are.

Release 2.2 ECO
---------------

Release 2.2 patches release 2.0's routed top once more, with release 2.1's
change and its own, and takes release 2.1's slice as it is. The changed
registers and ports that an equivalence run between release 2.0's netlist and
the patched RTL finds are the four of release 2.1 (on read data bits 1 and 9
for 0x0202), bit 14 of ``max_items``, the only bit set at reset, and the
output ports ``s_axil_bvalid`` and ``s_axil_rvalid``.

The two decodes of 0x028 are built as in release 2.1 (32 spares). The old next
state of ``max_items[14]`` is inverted and NORed with the synchronized AXI
reset, so that the bit clears while the register file resets (2 spares). Each
valid port is taken off its driver and driven by an inverter after a NAND2 of
the old output and the reset pin (4 spares). The pin enters the NAND2s behind
the buffer that the flow put at its port, so the port still meets a buffer
first, and it reaches no register besides its synchronizer. The path from the
pin to both ports has no clock relation, since the pin falls asynchronously
and the fabric is in reset with it, so the ECO's functional constraints set it
false. The RTL and the testbench assert both valids low while the pin is low.
No flop is needed, and the top's ports stay as they are.

