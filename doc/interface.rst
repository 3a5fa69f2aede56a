Salado-MV interface
===================

Salado-MV takes offset-format messages (FlatBuffers-style buffers) on a 256-bit
stream, checks every offset, length and field against a schema, and returns
one 48-bit verdict per message. This document gives everything that is seen at
the ports and registers: the streams, the register map, the message format and
the order of checks that decides the verdict, and what each reset does. The
testbench and the reference model are written from it.

Ports
-----

Every port except the AXI4-Lite group and ``axi_clk`` is timed by ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (1.176 ns)
   * - ``axi_clk``
     - in
     - 1
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI reset, active low
   * - ``msg_valid``, ``msg_ready``
     - in, out
     - 1
     - ingress handshake; a beat moves when both are high at a ``clk`` edge
   * - ``msg_data``
     - in
     - 256
     - beat ``k`` of a message carries bytes ``32k`` to ``32k+31``; byte ``i``
       of the beat is in bits ``8i+7:8i``
   * - ``msg_first``, ``msg_last``
     - in
     - 1
     - first and last beat of a message (both high for a one-beat message)
   * - ``msg_tag``
     - in
     - 16
     - message tag, valid with the first beat
   * - ``msg_length``
     - in
     - 14
     - message length in bytes, valid with the first beat
   * - ``msg_root_type``
     - in
     - 6
     - table type of the root table, valid with the first beat
   * - ``vrd_valid``, ``vrd_ready``
     - out, in
     - 1
     - verdict handshake
   * - ``vrd_data``
     - out
     - 48
     - tag in 47:32, code in 31:24, failing byte offset in 23:0
   * - ``s_axil_*``
     - both
     -
     - AXI4-Lite slave, 12-bit address, 32-bit data, timed by ``axi_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan chains: 0 to 3 at the top (3 is the ``axi_clk`` chain), then eight
       for each slice

Ingress stream
~~~~~~~~~~~~~~

A message is a run of beats from one with ``msg_first`` to one with
``msg_last``. ``msg_tag``, ``msg_length`` and ``msg_root_type`` are read only
with the first beat. ``msg_data`` bytes past ``msg_length`` in the last beat are
ignored. The sender must keep a beat and its sideband stable while
``msg_valid`` is high and ``msg_ready`` is low.

* A beat with ``msg_first`` that arrives while no message is in progress starts
  a message. ``msg_first`` on any later beat of a message is ignored.
* A beat without ``msg_first`` that arrives while no message is in progress is
  accepted and dropped. This is how the ingress resynchronizes after a core
  reset.
* While no message is in progress, ``msg_ready`` is high when, and only when,
  a walker is free, ``PAUSE`` is clear and neither reset is active, as they
  stood one ``clk`` edge before (section "Resets" gives the reset edges). A
  walker is free once its verdict has entered the two-entry queue in front of
  ``vrd_valid``, from the ``clk`` edge after the one at which it enters, and a
  message takes its walker at the edge that accepts its first beat. Once a
  message has started, ``msg_ready`` stays high for its remaining beats, except
  while a reset is active, so a pause never stops a message halfway.
* Each accepted message gets exactly one verdict, unless a core reset discards
  it.

Verdict stream
~~~~~~~~~~~~~~

``vrd_data`` is stable while ``vrd_valid`` is high and ``vrd_ready`` is low.
Verdicts leave in completion order, not in arrival order, and the tag identifies
the message. When walkers finish in the same cycle, the order among them is
free. A held ``vrd_ready`` stalls the walkers that have finished, and
``msg_ready`` falls once no walker is free. No verdict is lost or repeated.

Verdict codes
~~~~~~~~~~~~~

The failing offset is the byte position named in the check table below, and
zero for ``PASS``, ``LENGTH`` and ``FRAMING``. It can lie past ``msg_length``:
a field's position is its table's position plus a 16-bit field offset, up to
8,188 + 0xFFFF = 0x11FFB.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - code
     - name
     - meaning
   * - 0x00
     - ``PASS``
     - every check passed
   * - 0x01
     - ``LENGTH``
     - ``msg_length`` is 0 or above 8192
   * - 0x02
     - ``FRAMING``
     - the number of beats is not ``ceil(msg_length / 32)``
   * - 0x03
     - ``OFFSET_RANGE``
     - an offset, length or count is out of range for an 8 KB buffer
   * - 0x04
     - ``BOUNDS``
     - a read or an extent runs past ``msg_length``, or a vtable lies before
       byte 0
   * - 0x05
     - ``ALIGN``
     - a table, vtable, field, string or vector is misaligned
   * - 0x06
     - ``VTABLE``
     - a vtable size is below 4 or odd, or a table size is below 4
   * - 0x07
     - ``STRING_TERM``
     - a string has no zero byte after its last character
   * - 0x08
     - ``TYPE``
     - a root, table or union member type is not marked valid
   * - 0x09
     - ``UNION``
     - a union value has tag 0 (none) or a tag above its member count
   * - 0x0A
     - ``REQUIRED``
     - a required field is absent
   * - 0x0B
     - ``DEPTH``
     - a table or vector of offsets opens beyond the depth limit
   * - 0x0C
     - ``TABLE_COUNT``
     - a message opens more tables than the table limit
   * - 0x0D
     - ``WALK_LIMIT``
     - the walk takes more items than ``MAX_ITEMS``

Registers
---------

Addresses are byte addresses of 32-bit registers. ``WSTRB`` is ignored, so every
write sets all 32 bits. Unused bits read as zero. All 12 address bits are
decoded, bits 1:0 included, so only the exact address of the table reaches a
register. An address that is not listed (0x029 to 0x02B, for example) reads as
zero, ignores writes, and answers ``SLVERR``. Every listed address answers
``OKAY``. ``AWPROT`` and ``ARPROT`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``PAUSE``: hold ``msg_ready`` low from the next message boundary
   * - 0x004
     - ``STATUS``
     - RO
     - live
     - bit 0 ``IDLE``: no message in progress and every walker free
       (section "Ingress stream"). A read returns ``IDLE`` as it stood two
       ``clk`` edges before the read's handshake, and a state that lasts one
       cycle is never returned. It reads 1 after a core reset, and an AXI
       reset alone leaves it as the traffic has it.
   * - 0x008
     - ``MAX_DEPTH``
     - RW
     - 32
     - bits 5:0, nesting limit; values above 32 act as 32
   * - 0x00C
     - ``MAX_TABLES``
     - RW
     - 4095
     - bits 11:0, limit on tables opened per message
   * - 0x010
     - ``SCHEMA_ROW``
     - RW
     - 0
     - bits 7:0, schema row that the next commit writes; a commit leaves it
       unchanged
   * - 0x014
     - ``SCHEMA_LO``
     - RW
     - 0
     - bits 31:0 of the staged row (fields ``4r`` and ``4r+1``)
   * - 0x018
     - ``SCHEMA_HI``
     - RW
     - 0
     - bits 63:32 of the staged row; a write commits the row
   * - 0x01C
     - ``MAX_ITEMS``
     - RW
     - 0
     - bits 15:0, limit on walk items per message, 1 to 65,535, with 0
       turning the limit off
   * - 0x020
     - ``TYPE_VALID_LO``
     - RW1C
     - 0
     - bit ``t`` marks type ``t`` (0 to 31) valid; writing 1 clears it
   * - 0x024
     - ``TYPE_VALID_HI``
     - RW1C
     - 0
     - the same for types 32 to 63
   * - 0x028
     - ``REVISION``
     - RO
     - 0x0000_0202
     - bits 15:8 major release (2), bits 7:0 minor release (2), bits 31:16
       reserved

A write to ``SCHEMA_HI`` stores the word and then writes the 64-bit row
``{SCHEMA_HI, SCHEMA_LO}`` at ``SCHEMA_ROW`` into all four schema copies in one
core cycle. ``BVALID`` rises only after that write. Committing row ``4t+3``
sets type ``t`` valid, so software writes rows ``4t`` to ``4t+3`` with row
``4t+3`` last. The bit is set one ``clk`` edge after the copies are written, so a
lookup that sees type ``t`` valid also sees the new row ``4t+3``.

``MAX_DEPTH``, ``MAX_TABLES`` and ``MAX_ITEMS`` are latched for each message
when its first beat is accepted, and the message keeps them until its verdict.
A write applies to the messages whose first beat is accepted after the ``clk``
edge at which the write's ``BVALID`` rises, whether ``BREADY`` is high or not,
and never to a message in flight, so software can change the limits between
messages without a pause. A first beat accepted at that edge still takes the
old value.

``MAX_ITEMS`` is the number of items that a walk may take (section "Walk
order"), from 1 to 65,535. At 0 the walk limit is off, and the walk ends only
on its other checks (section "Check table" gives what then bounds its length).
Only bits 15:0 are kept, so a write of 0x0001_0000 also turns the limit off.
Software that computes a bound must therefore clamp it to 65,535. Each message
takes the limit as it stood when its first beat was accepted, off or on, as it
takes the other two limits. The reset value is 0, so after an AXI reset the
limit is off and only ``MAX_DEPTH``, ``MAX_TABLES`` and the buffer bound a
walk. Software that wants an item bound writes it after every AXI reset. With
the limit off, the time for which one message can hold a walker grows with
``MAX_TABLES`` ("Salado-MV specification", section "Walk limit off"), and only
a core reset ends such a walk (section "Where requests meet").

``REVISION`` gives the release of the block as a major and a minor number and
reads 0x0000_0202 in release 2.2. It is a constant. A write answers ``OKAY``
and changes nothing, as a write to ``STATUS`` does, and no reset changes it.
Bits 31:16 are reserved and read as zero. Every later release, a metal-only
revision included, takes a higher number in bits 15:0 (a new minor number at
least), keeps ``REVISION`` at 0x028 and keeps 0 in ``MAX_ITEMS`` meaning "off".

Software reads ``REVISION`` before it relies on the value of ``MAX_ITEMS``
after an AXI reset or writes 0 there meaning "off", and it decides on the read
data alone. Bits 15:0 at 0x0201 or more mean that 0 turns the limit off, and
they give the reset value of ``MAX_ITEMS``:

* 0x0202 (release 2.2): ``MAX_ITEMS`` resets to 0, so the limit is off.
* 0x0201 (release 2.1): ``MAX_ITEMS`` resets to 16,384.
* zero: release 2.0 or earlier. None of them has a register at 0x028, and
  each reads zero there and answers ``SLVERR``.

Many processors take an error response on a load as a bus fault, so the probe
must be made where that response cannot stop the driver. The chip must return
an error response on this read to software without a fault, or software must
read ``REVISION`` through a path that ignores ``RRESP``. On a read of zero the
driver can tell the earlier releases apart by ``MAX_ITEMS`` after an AXI
reset. Release 2.0 reads 16,384 there, and in it 0 makes the first item of a
walk fail and 65,535 is the widest bound. Release 1.2 reads zero and answers
``SLVERR`` at 0x01C, and its walks have a fixed bound of 16,384. Releases
before 1.2 have no walk limit.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one write at a time. ``AWREADY`` and ``WREADY`` rise together,
for one cycle, when both ``AWVALID`` and ``WVALID`` are high and no write
response is outstanding. It takes one read at a time, and ``RVALID`` follows
the accepted read. Reads and writes are independent. ``BVALID`` and ``RVALID``
are first seen high at the second ``axi_clk`` edge after the handshake, and the
``BVALID`` of a ``SCHEMA_HI`` write at the sixth, unless a core reset holds the
commit. A read accepted in the same cycle as a write to the same register
returns the old value. A read accepted after a write and before that write's
``BVALID`` rises returns the old value or the new one, and so does a read of
the ``TYPE_VALID`` bit that a commit of row ``4t+3`` sets. Every ready stays
low while either reset is active, and ``BVALID`` and ``RVALID`` are low while
``s_axil_aresetn`` is low (section "Resets").

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 had no register at 0x01C. An access there answered ``SLVERR``, and
a read returned zero. Release 2.0 answers ``OKAY`` and reads and writes
``MAX_ITEMS`` there. With ``MAX_ITEMS`` at 16,384, release 2.0's reset value,
every output of release 2.0 is the same as in release 1.2 in every cycle,
except the response and the read data of an access to 0x01C. Each later
release differs from the one before it only as the sections below give.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changes the two behaviours below and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - case
     - release 2.0
     - release 2.1
   * - walk latched with ``MAX_ITEMS`` at 0
     - The first item, always a field, fails with ``WALK_LIMIT`` at its
       ``F``. A walk that takes no item ends as in release 2.1.
     - No item fails with ``WALK_LIMIT``, and the walk ends on its other
       checks.
   * - read of 0x028
     - ``SLVERR``, data zero
     - ``OKAY``, data 0x0000_0201
   * - write of 0x028
     - ``SLVERR``, nothing changes
     - ``OKAY``, nothing changes

Software written for release 2.0 must note three differences:

* In release 2.0 a write of 0 made every message that reaches an item fail,
  and it now turns the limit off. Such software gets walks with no item bound
  instead of refusals, with the walk times of "Salado-MV specification",
  section "Walk limit off".
* No value refuses every item any more, because a bound of 1 lets one item
  through. ``MAX_TABLES`` at 0 still refuses every message that reaches its
  root table, with ``TABLE_COUNT``.
* A write of 0x0001_0000 keeps bits 15:0 and turns the limit off, where
  release 2.0 refused every message that reached an item. A driver that
  computes a bound clamps it to 65,535.

When no first beat is accepted with ``MAX_ITEMS`` at 0, every output of
release 2.1 is the same as in release 2.0 in every cycle, except the response
and read data of an access to 0x028. A walk latched at 0 that reaches an item
runs on where release 2.0 ended it, so its verdict differs, and it leaves its
walker busy for longer. From the cycle in which release 2.0 would have sent
its verdict, the verdict stream, the choice of walkers and with them
``msg_ready`` and ``STATUS.IDLE`` can differ as well.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changes the three behaviours below and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - case
     - release 2.1
     - release 2.2
   * - ``MAX_ITEMS`` after an AXI reset
     - 16,384
     - 0, the walk limit off
   * - read of 0x028
     - ``OKAY``, data 0x0000_0201
     - ``OKAY``, data 0x0000_0202
   * - ``BVALID`` and ``RVALID`` when ``s_axil_aresetn`` falls in
       functional use
     - low just after the second ``axi_clk`` edge that samples the pin low
     - low with the pin

At the reset values, release 2.1 refuses a well-formed message whose walk
takes more than 16,384 items with ``WALK_LIMIT``, and release 2.2 walks it to
its own verdict. The example of section "Walk order" with 1,024 elements is
one. Software written for release 2.1 that relies on the reset value writes
16,384 itself on release 2.2.

Every output of release 2.2 is the same as in release 2.1 in every cycle
except in three cases: the read data of 0x028, ``BVALID`` and ``RVALID`` from
the fall of ``s_axil_aresetn`` to the edge at which release 2.1 gates them, and,
between an AXI reset and the next write of ``MAX_ITEMS``, the read data of
0x01C and every walk latched in that time that reaches item 16,385. Such a walk
runs on where release 2.1 ended it, and from the cycle in which release 2.1
would have sent its verdict, the verdict stream, the choice of walkers,
``msg_ready`` and ``STATUS.IDLE`` can differ as well.

Schema
------

The schema holds 64 table types with 16 fields each. Type ``t`` owns rows
``4t`` to ``4t+3``, and field ``i`` of the type is bits ``16k+15:16k`` of row
``4t + i/4``, with ``k = i mod 4``. Each field has a 16-bit descriptor.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 15:13
     - ``kind``
     - 0 none, 1 scalar, 2 table, 3 string, 4 vector of scalars, 5 vector of
       tables, 6 vector of strings, 7 union value
   * - 12
     - ``required``
     - the field must be present
   * - 11:10
     - ``size``
     - log2 of the scalar or vector element size in bytes (1, 2, 4 or 8)
   * - 9:6
     - ``members``
     - union member count (kind 7 only)
   * - 5:0
     - ``type``
     - table type of a table or vector of tables; for a union, the type of
       member 1 (member ``m`` is type ``type + m - 1``)

A union value at field ``i`` takes its tag from field ``i-1``, a one-byte
scalar. A field of kind 0 is not checked even when present, so messages from a
newer schema pass.

Message format
--------------

All numbers are little-endian. ``L`` is ``msg_length``, and a read of ``n``
bytes at ``p`` is inside when ``p + n <= L``. Sums are exact: nothing wraps.

* The root uoffset is the 32-bit word at byte 0, and the root table lies at that
  offset.
* A uoffset is an unsigned 32-bit offset from its own position to a target
  after it.
* A table starts with a signed 32-bit soffset. Its vtable lies at
  ``V = T - soffset``, which can be before or after the table.
* A vtable holds its own size in bytes (16 bits), the table's inline size
  (16 bits), and one 16-bit field offset for each field, counted from the
  table's start. Zero means absent, and fields past the vtable's size are
  absent. Entries past field 15 are ignored.
* A string is a 32-bit length ``n``, ``n`` bytes and a zero byte.
* A vector is a 32-bit count ``n`` and ``n`` elements. Elements of a vector of
  tables or strings are uoffsets, each counted from its own position.

Walk order
~~~~~~~~~~

The walk is depth first. A table's fields are taken in order 0 to 15, a child
table is walked whole before the next field of its parent, and a vector's
elements are taken in order. Within each step the checks are made in the order
of the table below. The verdict reports the first check that fails, and
``PASS`` when none does. Where a message has several faults, only this order
decides which is reported, whatever the hardware overlaps.

The root table has depth 1. A table or a vector of offsets opened from a
table of depth ``d`` has depth ``d+1``, and the tables of such a vector have
depth ``d+2``. Strings and vectors of scalars add no depth. Every opened table
counts toward ``MAX_TABLES``, including a table reached twice.

The walk also counts the offsets that it follows. Every uoffset that leads
from a field to a table, string, vector or union value, and every element of a
vector of tables or strings, is one item of the walk. The root uoffset, scalar
fields and the elements of a vector of scalars are not items. An item is
counted when the walk reaches it, before its uoffset is read, and an offset
that is reached twice counts twice. A walk may take ``M`` items, where ``M`` is
``MAX_ITEMS`` as latched with the message's first beat, and item ``M+1`` fails
with ``WALK_LIMIT`` at the position of its uoffset (``F`` or ``E``). With
``MAX_ITEMS`` at 0 the walk limit is off and no item fails with
``WALK_LIMIT``. A vector of tables or strings with a
count of 0 has no element, so it adds no item beyond the field that points at
it. A message whose walk takes no item,
such as one whose root table holds only scalar fields, is never stopped by
``MAX_ITEMS``.

With ``MAX_ITEMS`` at 3, a root table whose fields 0 to 3 point at valid
strings takes fields 0, 1 and 2 as items 1 to 3 and fails with ``WALK_LIMIT``
at ``F`` of field 3, whatever its uoffset holds.

Take a root table whose 16 fields are vectors of strings, all with uoffsets
to one vector at ``X`` of 1,024 elements, each of which points at one empty
string. Every field is one item and each of its 1,024 elements is another, so
field ``k`` covers items ``1025k + 1`` to ``1025k + 1025``. At the reset value
of 0 the message passes after 16,400 items. With ``MAX_ITEMS`` at 16,384, item
16,385 is element 1,008 of the last field's pass over the vector, and the
message fails with ``WALK_LIMIT`` at ``X + 4036``. With 1,023 elements the walk
follows exactly 16,384 items and passes at that bound.

Check table
~~~~~~~~~~~

``D`` is the effective depth limit (``MAX_DEPTH``, at most 32), ``N`` is
``MAX_TABLES`` and ``M`` is ``MAX_ITEMS``, all latched when the message's first
beat is accepted. With ``MAX_DEPTH`` or ``MAX_TABLES`` at 0, every message that
reaches its root table fails there with ``DEPTH`` or ``TABLE_COUNT``. With
``M`` at 0 neither ``WALK_LIMIT`` row applies.

``MAX_TABLES`` bounds the tables of a walk but not the strings and vector
elements that shared offsets can reach again and again. ``MAX_ITEMS`` bounds
those, and with them the time that one message can hold a walker (see
"Salado-MV specification", section "Walk limit").

With ``MAX_ITEMS`` at 0 a walk takes at most 32,752 items for each table that
it opens, so ``MAX_TABLES`` and the buffer bound its length, and ``MAX_DEPTH``
bounds only its nesting. A table has 16 fields. The buffer holds 2,048 words,
and byte 0 and the vector's count take one each, so a field leads to at most
2,046 elements and 2,047 items counting itself, and 16 x 2,047 = 32,752. At
the reset value of ``MAX_TABLES`` that is at most 4,095 x 32,752 = 1.3 x 10^8
items. Depth gives no bound on length, because shared offsets reach the same
items again at the same depth.

.. list-table::
   :header-rows: 1
   :widths: 14 54 16 16

   * - step
     - check, in order
     - code
     - offset
   * - framing
     - ``L`` is 0 or above 8192
     - ``LENGTH``
     - 0
   * -
     - beats differ from ``ceil(L/32)``
     - ``FRAMING``
     - 0
   * - root
     - 4 bytes at 0 not inside
     - ``BOUNDS``
     - 0
   * -
     - uoffset ``u`` is 0, or any of its bits 31:13 is set
     - ``OFFSET_RANGE``
     - 0
   * -
     - open table at ``u`` with the root type, depth 1
     -
     -
   * - open table at ``T``, type ``t``, depth ``d``
     - ``d > D``
     - ``DEPTH``
     - ``T``
   * -
     - this is table number ``N+1`` or later of the message
     - ``TABLE_COUNT``
     - ``T``
   * -
     - type ``t`` not valid
     - ``TYPE``
     - ``T``
   * -
     - ``T`` not a multiple of 4
     - ``ALIGN``
     - ``T``
   * -
     - 4 bytes at ``T`` not inside
     - ``BOUNDS``
     - ``T``
   * -
     - soffset ``s`` has bits 31:13 not all equal
     - ``OFFSET_RANGE``
     - ``T``
   * -
     - ``V = T - s`` below 0, or 4 bytes at ``V`` not inside
     - ``BOUNDS``
     - ``T``
   * -
     - ``V`` odd
     - ``ALIGN``
     - ``V``
   * -
     - vtable size below 4 or odd
     - ``VTABLE``
     - ``V``
   * -
     - vtable size bytes at ``V`` not inside
     - ``BOUNDS``
     - ``V``
   * -
     - table size below 4
     - ``VTABLE``
     - ``V``
   * -
     - table size bytes at ``T`` not inside
     - ``BOUNDS``
     - ``T``
   * -
     - fields 0 to 15, in order
     -
     -
   * - field ``i`` at ``F = T + fo``
     - absent and ``required`` (kind not 0)
     - ``REQUIRED``
     - ``T``
   * -
     - kind 0, or absent: nothing more
     -
     -
   * -
     - ``F`` not a multiple of the size (scalar: its size, others: 4)
     - ``ALIGN``
     - ``F``
   * -
     - size bytes at ``F`` not inside
     - ``BOUNDS``
     - ``F``
   * -
     - scalar: nothing more
     -
     -
   * -
     - ``M`` is not 0, and this is item ``M + 1`` of the walk
     - ``WALK_LIMIT``
     - ``F``
   * -
     - uoffset ``u`` at ``F`` is 0, or any of its bits 31:13 is set
     - ``OFFSET_RANGE``
     - ``F``
   * -
     - union: the tag is the byte at field ``i-1``, whatever that field's
       kind, or 0 without a read when ``i`` is 0 or field ``i-1`` is absent;
       when read, 1 byte at the tag not inside
     - ``BOUNDS``
     - tag
   * -
     - union: tag 0, tag above ``members``, or ``type + tag - 1`` above 63
     - ``UNION``
     - ``F``
   * -
     - then at ``X = F + u``: table (type ``type``, or the union member), string
       or vector, as below
     -
     -
   * - string at ``X``
     - ``X`` not a multiple of 4
     - ``ALIGN``
     - ``X``
   * -
     - 4 bytes at ``X`` not inside
     - ``BOUNDS``
     - ``X``
   * -
     - length ``n`` has any of bits 31:13 set
     - ``OFFSET_RANGE``
     - ``X``
   * -
     - ``n + 5`` bytes at ``X`` not inside
     - ``BOUNDS``
     - ``X``
   * -
     - byte ``X + 4 + n`` not zero
     - ``STRING_TERM``
     - ``X``
   * - vector at ``X``
     - of tables or strings: ``d + 1 > D``
     - ``DEPTH``
     - ``X``
   * -
     - ``X`` not a multiple of 4
     - ``ALIGN``
     - ``X``
   * -
     - 4 bytes at ``X`` not inside
     - ``BOUNDS``
     - ``X``
   * -
     - count ``n`` has any of bits 31:13 set
     - ``OFFSET_RANGE``
     - ``X``
   * -
     - ``X + 4`` not a multiple of the element size (4 for offsets)
     - ``ALIGN``
     - ``X``
   * -
     - ``n`` times the element size at ``X + 4`` not inside
     - ``BOUNDS``
     - ``X``
   * -
     - of tables or strings: elements ``j = 0`` to ``n-1`` in order
     -
     -
   * - element ``j`` at ``E = X + 4 + 4j``
     - ``M`` is not 0, and this is item ``M + 1`` of the walk
     - ``WALK_LIMIT``
     - ``E``
   * -
     - uoffset ``u`` at ``E`` is 0, or any of its bits 31:13 is set
     - ``OFFSET_RANGE``
     - ``E``
   * -
     - then a table (depth ``d+2``) or a string at ``E + u``
     -
     -

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - schema commit against a lookup of the same row
     - Each row is written whole into all four copies in one cycle, so a
       lookup returns the old row or the new one, never a mix. A message in
       flight can see old rows and new rows of one type.
   * - schema change between messages
     - Set ``PAUSE``, wait for ``IDLE``, write the rows, then clear ``PAUSE``.
       Every message accepted after that sees only the new schema.
   * - ``PAUSE`` written
     - A first beat can still be accepted at the ``clk`` edge after the one at
       which the write's ``BVALID`` rises. From the next edge a message that
       has not started waits until ``PAUSE`` is cleared. ``BREADY`` plays no
       part.
   * - ``PAUSE`` set in the middle of a message
     - The message finishes receiving, then ``msg_ready`` stays low. ``IDLE``
       follows once its verdict is queued.
   * - ``MAX_DEPTH``, ``MAX_TABLES`` or ``MAX_ITEMS`` written
     - Applies to messages whose first beat is accepted after the ``clk`` edge
       at which the write's ``BVALID`` rises. A message in flight, partly
       received or walking, keeps the
       values latched with its first beat, so a walk that has already taken
       more items than the new ``MAX_ITEMS`` runs on to its old bound. A walk
       latched with ``MAX_ITEMS`` at 0 runs to its own verdict when a bound is
       written, and a walk latched with a bound keeps it when 0 is written.
   * - a walk latched with ``MAX_ITEMS`` at 0 has to be stopped
     - Only a core reset ends it. Writing a bound does not reach it, and an
       AXI reset leaves it running with its latched limits. The core reset
       discards every message in flight on all eight walkers, each without a
       verdict.
   * - ``TYPE_VALID`` cleared while a message is walking
     - The bit clears at the ``clk`` edge at which the write's ``BVALID``
       rises. A lookup that reads its copy after that edge sees the type
       invalid, and one that read it before sees it valid, so a message
       walking at that time may see either.
   * - two walkers finishing together
     - Their verdicts leave in either order.
   * - read and write of one register in one cycle
     - The read returns the old value.

Resets
------

Both resets may be asserted and released at any time, in either order. Each is
synchronized to its own clock on assertion and on release. The ports close on
the synchronizer's output and the logic behind them is reset one register
later, so no port takes a transfer at or after the edge at which its logic is
reset. On release the logic leaves reset before the ports open again. The
second table below gives every edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Every message in flight, partly received, walking or with its verdict
       queued, is discarded without a verdict. ``vrd_valid`` and
       ``msg_ready`` are low while the reset is active, from edge 4 of the
       table below. Afterwards the ingress drops beats until one with
       ``msg_first``. Registers and the schema keep their contents, so the
       first message after the reset is latched with the ``MAX_DEPTH``,
       ``MAX_TABLES`` and ``MAX_ITEMS`` written before it, a bound or 0
       alike. A schema commit in progress completes after the
       reset ends, and its ``BVALID`` waits for it. Every AXI ready is low
       while the reset is active.
   * - ``s_axil_aresetn`` alone
     - 8 ``axi_clk`` cycles
     - Every register returns to its reset value, which clears ``PAUSE`` and
       every type-valid bit and sets ``MAX_DEPTH``, ``MAX_TABLES`` and
       ``MAX_ITEMS`` to 32, 4095 and 0. The walk limit is therefore off, and
       software that runs with an item bound writes it again. ``BVALID`` and
       ``RVALID`` are low while the pin is low, and an AXI transfer in
       progress ends without a response. A schema
       commit in progress is either dropped or
       written whole into all four copies, with the row and ``SCHEMA_ROW``
       that it was given, and which one depends on the cycle. It marks no type
       valid, and no other row changes. ``msg_ready`` is low while the reset is
       active. Messages in flight continue with the limits latched at their
       first beat, including a walk limit turned off, a partly received
       message resumes at its next beat, and
       every message gets its verdict. A first beat accepted before
       ``msg_ready`` falls takes the limits that the registers hold at that
       edge, which can include a write that the reset cut off (below), and
       one accepted after it rises again takes the reset values, because the
       registers are reset while it is low. Lookups after the reset see every
       type invalid.
   * - both
     - as above
     - Both effects.

Because both resets are synchronized, the ports follow the pins a few cycles
late. We count ``clk`` edges from the first edge that takes the pin at its new
level, and a port is low at an edge when that edge samples it low. An AXI
ready is counted only at ``axi_clk`` edges, the only edges at which it can
take a transfer. ``axi_clk`` rises at every second ``clk`` edge, so the first
edge is either also an ``axi_clk`` edge (phase A) or lies between two
``axi_clk`` edges (phase B). The fall and the rise each have their own phase.
The AXI synchronizer acts only at ``axi_clk`` edges, so in phase B every AXI
port, and ``msg_ready`` through the AXI reset, changes one ``clk`` edge later
than in phase A. The fall of ``BVALID`` and ``RVALID`` is the one exception,
because they fall with the pin. ``rst_n`` is synchronized on ``clk``, and under
it only the AXI readies depend on the phase. They close at the first ``axi_clk`` edge after
the core synchronizer's output falls, and they reopen through two more
``axi_clk`` registers, which puts phase A one edge later on the rise.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - bound in ``clk`` edges
     - ``rst_n``
     - ``s_axil_aresetn``, phase A
     - ``s_axil_aresetn``, phase B
   * - ``msg_ready`` low from this edge after the fall
     - 4
     - 5
     - 6
   * - ``vrd_valid`` low from this edge after the fall
     - 4
     - unaffected
     - unaffected
   * - every AXI ready low from this edge after the fall
     - 4 in phase A, 5 in phase B
     - 6
     - 7
   * - ``BVALID`` and ``RVALID`` low from this edge after the fall
     - unaffected
     - with the pin
     - with the pin
   * - logic behind the ports reset at this edge after the fall
     - 4 at the top, 5 in the slices
     - 7
     - 8
   * - logic held in reset up to this edge after the rise
     - 3 at the top, 4 in the slices
     - 5
     - 6
   * - ``msg_ready`` low up to this edge after the rise
     - 4
     - 6
     - 7
   * - every AXI ready low up to this edge after the rise
     - 10 in phase A, 9 in phase B
     - 8
     - 9
   * - ``BVALID`` and ``RVALID`` low up to this edge after the rise
     - unaffected
     - 11
     - 12

Under the AXI reset the logic behind the ports is the AXI register file.
``rst_n`` does not reset it, and a schema commit that an AXI transfer starts
under ``rst_n`` waits for the core side. Every bound is exact. A port can take
its last transfer at the last edge that counts before its row of the fall, and
its first transfer at the first edge that counts after its row of the rise,
when nothing else holds it low. When both resets are active, each port follows
the earlier of its two falls and the later of its two rises, each counted from
its own pin. An AXI ready, for example, can still accept a transfer at edge 6
of an AXI reset that falls in phase B, because it was registered at edge 4,
which still saw the synchronizer output high. The register file is reset at
edge 8, so that transfer ends without a response. A transfer that completes in
the first window belongs to the logic about to be reset: a beat is discarded
with its message by a core reset and taken normally by an AXI reset alone, and
an AXI transfer ends without a response under an AXI reset and completes
normally under a core reset alone. A verdict transferred in the first window is
the correct verdict of a message that finished before the reset reached the
walkers, and it counts as delivered. A transfer offered in the first cycle
after release completes normally once the ready rises.

A register write taken at the first ``axi_clk`` edge of an AXI reset (edge 1
in phase A, 2 in phase B) is still written into its register at the next
``axi_clk`` edge, but its ``BVALID`` is already gated and never rises. A first
beat accepted at the ``clk`` edge after that write (edge 4 or 5), the last one
that ``msg_ready`` allows, takes the written value, and no later message does,
because ``msg_ready`` then stays low until the register file has been reset. A
write taken later in the window reaches no message: one taken at edge 3 or 4
is written after ``msg_ready`` has closed, and one taken at edge 5 or 6 is
dropped by the reset. Software therefore treats a write without a response as
not done, and writes the limits again after the reset.

``BVALID`` and ``RVALID`` are low whenever ``s_axil_aresetn`` is low, in
functional use and in ``test_mode``, as "AMBA AXI and ACE Protocol
Specification", section A3.1.2 "Reset", asks of a slave. Each is the AND of its
response register with the pin and with the synchronized reset, so it falls
with the pin, with no clock edge needed. The pin reaches these two outputs
through one gate each and no register other than its synchronizer. A core reset
alone does not touch them.

After an AXI reset both outputs stay low until a transfer accepted after the
reset is answered. The synchronized reset holds them low until the response
registers are cleared, so they rise again only through the synchronizer. Counting ``axi_clk`` edges from the first one that samples the
pin high, a write or a read offered in the first cycle after the reset is
accepted at edge 5 and its valid output is first seen high at edge 7. In
``clk`` edges the output rises just after the edge in the last row of the
table, which is the earliest that either output can rise.

In ``test_mode`` the reset pins act on the logic directly, without
synchronizers.
