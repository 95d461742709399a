Nancy-DAM interface
===================

Nancy-DAM receives carrier packets on a 512-bit flit stream, splits them into
submessages, looks up each submessage's tag, checks it against its window and
issues one write request per submessage. Flagged submessages, and every
submessage to a window set to count all, count towards a per-window completion
counter, and threshold crossings, tag misses and bounds
faults leave as completion events (apart from faults on a quiet window).
Software loads the tables over AHB-Lite.

This page gives everything that is seen at the ports and in the registers.
The pipeline that implements it is described in the plan (Nancy-DAM design
plan).

Clocks and resets
-----------------

The core runs on ``clk`` (1.0 GHz, or 1.1 GHz in the speed grade) and the
AHB-Lite slave on ``hclk`` (400 MHz). The two clocks are asynchronous. Each
domain has its own active-low reset, which is synchronized inside the block
and may be asserted and released at any time, independently of the other.

The clocks have no fixed ratio or phase. The function is specified for a
``clk`` period of 1.0 ns or 0.909 ns with ``hclk`` at 2.5 ns, at any phase
between the two. It depends on the ratio at three points. Status bit 1 is
set by sampling the core's reset level on ``hclk``, so the shortest core reset
(8 ``clk`` cycles) must last longer than one ``hclk`` cycle. The fabric side
raises a table request no sooner than two ``hclk`` cycles after a core reset
ends, and the core refuses a request that is high at the first ``clk`` edge
after its reset ends, so two ``hclk`` cycles must last longer than one ``clk``
cycle. The bound of 24 ``clk`` cycles under "Ordering against traffic" allows
for one table access in that time, which the handshake ensures at these
settings. The testbench runs the function at three settings:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ``hclk``
     - Ratio
     - Runs
   * - 1.0 ns
     - 2.5 ns
     - 2.5
     - every run of the released revisions but one
   * - 1.0 ns
     - 2.531 ns
     - 2.531
     - the third random run; its edges drift through every phase of ``clk``
   * - 0.909 ns
     - 2.5 ns
     - 2.75
     - every run of the speed grade

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low; hold it low for at least 8 ``clk`` cycles
   * - ``hclk``
     - in
     - 1
     - fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low; hold it low for at least 4 ``hclk`` cycles

The core is in reset from the second ``clk`` edge after ``rst_n`` falls until
the second ``clk`` edge after it rises. The fabric side is in reset likewise
on ``hclk``. The minimum pulse widths make every core reset visible in status
bit 1 unless a fabric reset comes between (see "Resets of one domain").

Carrier port (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``car_valid``
     - in
     - 1
     - a flit is offered
   * - ``car_ready``
     - out
     - 1
     - the flit is accepted on a ``clk`` edge where both are high
   * - ``car_data``
     - in
     - 512
     - eight 8-byte words; word *w* in bits 64w+63 to 64w, byte 0 in bits 7:0
   * - ``car_sop``
     - in
     - 1
     - first flit of a carrier
   * - ``car_eop``
     - in
     - 1
     - last flit of a carrier
   * - ``car_bytes``
     - in
     - 7
     - valid bytes in a ``car_eop`` flit (8 to 64, a multiple of 8)

``car_ready`` is driven from a register and does not depend on ``car_valid``
in the same cycle. It is low while the core is in reset, while the block's
two-flit input buffer is full, and at a carrier boundary while receive enable
(control bit 0) is clear. A carrier boundary is the time after reset and after
each accepted ``car_eop`` flit until the next flit is accepted. A flit without
``car_eop`` always holds 64 bytes and its ``car_bytes`` is ignored. The valid
words of a ``car_eop`` flit are words 0 to ``car_bytes``/8 - 1.

Submessages
~~~~~~~~~~~

A carrier is a sequence of 8-byte-aligned submessages, each an 8-byte header
followed by its payload words. A submessage may start in one flit and end in
the next. The first submessage starts at word 0 of the ``car_sop`` flit.

.. list-table:: Submessage header (one 64-bit word)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - match tag
   * - 29:24
     - payload length in bytes, 0 to 56
   * - 30
     - completion flag
   * - 31
     - reserved, ignored
   * - 63:32
     - byte offset in the window

The payload takes ceil(length/8) words. The next header follows the last
payload word. A length of 57 to 63 is a bounds fault, and the walk then steps
over seven payload words, as if the length were 56.

Malformed carriers
~~~~~~~~~~~~~~~~~~

The block never loses its place in the stream and never merges two carriers.

- After a core reset and after each ``car_eop`` flit, flits are dropped until
  a ``car_sop`` flit arrives. Each dropped flit is accepted, and counted in
  the status register when it leaves the two-flit input buffer.
- A ``car_sop`` flit while a submessage is still open from the previous flit
  ends that submessage as a bounds fault, and the new carrier starts at word 0.
- A submessage that runs past the last valid word of a ``car_eop`` flit is a
  bounds fault.
- A ``car_eop`` flit whose ``car_bytes`` is not a multiple of 8 from 8 to 64
  holds no valid words. An open submessage ends as a bounds fault, and the
  flit itself is counted as dropped.

A bounds fault of this kind carries the tag and offset of the header as
received, and window index 0.

Write-request port (east)
-------------------------

The port has ``LANES`` lanes (parameter ``LANES``, 1 or 2, built with 2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wr_valid``
     - out
     - LANES
     - lane *l* holds a write request
   * - ``wr_ready``
     - in
     - 1
     - accepts every valid lane of the cycle together
   * - ``wr_addr``
     - out
     - 45 x LANES
     - byte address, 8-byte aligned; lane *l* in bits 45l+44 to 45l
   * - ``wr_data``
     - out
     - 448 x LANES
     - payload; lane *l* in bits 448l+447 to 448l, payload word 0 lowest
   * - ``wr_mask``
     - out
     - 7 x LANES
     - bit *j* set for each payload word *j* to write

A request is offered with its lanes together and held, unchanged, until
``wr_ready`` is high on a ``clk`` edge. Lane 0 always holds the older
submessage. Requests leave in carrier order. A lane whose submessage has no
write (length 0, a tag miss or a bounds fault) is not valid, so a cycle may
offer lane 1 alone. ``wr_mask`` has bit *j* set for *j* < ceil(length/8).
Payload words whose mask bit is clear, and every field of a lane that is not
valid, carry no defined value.

The address is the window's base address plus the header's offset, modulo
2\ :sup:`45`.

Completion port (north)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - an event is offered, and held until it is taken or the core is reset
   * - ``cpl_ready``
     - in
     - 1
     - the event is taken on a ``clk`` edge where both are high
   * - ``cpl_event``
     - out
     - 64
     - the event, unchanged while ``cpl_valid`` is high

.. list-table:: Completion event
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - tag of the submessage
   * - 31:24
     - window index (0 for a tag miss and for a malformed carrier)
   * - 61:32
     - threshold crossing: bits 29:0 of the count after the update;
       tag miss and bounds fault: bits 31:2 of the offset
   * - 63:62
     - event type: 1 threshold crossing, 2 tag miss, 3 bounds fault

Events leave in carrier order. A submessage's event enters the event queue
when its write request is accepted, or when its pair leaves the east port
registers if it has no write, so a crossing event always follows the writes
that it counts. The queue holds 16 events. ``wr_valid`` rises only when the
queue has room for every event of that pair, so a stalled north port stops the
east port and no event is ever dropped.

Submessage outcome
------------------

Each submessage is judged by the first row of this table that applies.

.. list-table:: Submessage outcome
   :header-rows: 1

   * - Row
     - Condition
     - Event
     - Write request
     - Counts
   * - 1
     - Malformed carrier (see above)
     - bounds fault
     - no
     - no
   * - 2
     - No way of the tag's set holds a valid entry with the tag
     - tag miss
     - no
     - no
   * - 3
     - The window entry is not valid, has no write permission, the length is
       over 56, offset bits 2:0 are not zero, or offset + length exceeds the
       window size
     - bounds fault, or none if window entry bit 55 (quiet window) is set
     - no
     - no
   * - 4
     - Good, with the completion flag set
     - crossing, if the count reaches the threshold
     - if the length is above 0
     - yes
   * - 5
     - Good, flag clear, window entry bit 54 (count every submessage) set
     - crossing, if the count reaches the threshold
     - if the length is above 0
     - yes
   * - 6
     - Good, flag clear, window entry bit 54 clear
     - none
     - if the length is above 0
     - no

The window
size is compared in bytes (size field times 4096) against offset + length,
computed without overflow.

Counting and threshold crossings
--------------------------------

Each good submessage that counts adds one to its window's count, modulo
2\ :sup:`32`. A threshold crossing event is raised by the increment that makes
the count equal to the threshold. A threshold of 0 never crosses, a count that
has wrapped can cross again, and a rewrite of the count or threshold raises no
event of its own. Two counting submessages to one window in one pair are
counted in carrier order: lane 0 first, then lane 1, and the crossing (if any)
is the event of the submessage whose increment reached the threshold.

Counter updates are exact under every interleaving of traffic and table
writes. In particular, back-to-back counting submessages to one window, a
submessage that waits while an earlier one to the same window is written back,
and a counter or threshold write just ahead of counting traffic are all counted
as if processed one at a time in carrier order.

AHB-Lite slave (south)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 16
     - byte address
   * - ``htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``hwrite``
     - in
     - 1
     - write transfer
   * - ``hsize``
     - in
     - 3
     - 2 for 32 bits, 3 for 64 bits
   * - ``hready``
     - in
     - 1
     - the bus's ready, high when the previous data phase ends
   * - ``hwdata``
     - in
     - 64
     - write data, in the data phase
   * - ``hrdata``
     - out
     - 64
     - read data
   * - ``hreadyout``
     - out
     - 1
     - the slave's ready
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

Every beat carries its own address, so the burst, protection and lock signals
are not used. Data lanes follow AHB byte lanes on the 64-bit bus: a 32-bit
transfer at an address with bit 2 set uses bits 63:32. A transfer is taken
when ``hsel``, ``htrans[1]`` and ``hready`` are high. IDLE and BUSY transfers
get a zero-wait OKAY response.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Contents
   * - 0x0000 to 0x1FFF
     - 32 bits
     - tag table entry at address {set[8:0], way[1:0], 2'b00}
   * - 0x2000 to 0x27FF
     - 64 bits
     - window table entry *i* at 0x2000 + 8i
   * - 0x2800 to 0x2FFF
     - 64 or 32 bits
     - counter entry *i* at 0x2800 + 8i; a 32-bit access at +0 is the count
       and at +4 the threshold
   * - 0x3000
     - 32 or 64 bits
     - control
   * - 0x3004
     - 32 bits (or the upper half of a 64-bit access at 0x3000)
     - status

Any other address, any other size, and an address not aligned to the size end
with a two-cycle ERROR response and have no effect.

The tables are undefined after power-up and keep their contents across both
resets. Before you set receive enable, write every tag entry (valid clear where
unused) and the window and counter entries of every window that a valid tag
entry names.

.. list-table:: Tag entry
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - window index
   * - 22:8
     - tag bits 23:9
   * - 30:23
     - reserved, stored as written
   * - 31
     - valid

The set is tag bits 8:0. When more than one way holds the tag, the lowest way
wins. Software keeps the tags of a set distinct.

Deeper tag table
~~~~~~~~~~~~~~~~

The derivative part with the deeper tag table (level ``nancy_dam_tag4k``) has
4 ways of 1,024 sets, 4,096 tags. Its set is tag bits 9:0, and the tag entry
keeps the format above. Bit 9 of the tag is both set bit 9 and tag entry bit
8, so an entry written with bit 8 unlike bit 9 of its own set never hits.
Everything else on this page holds for the derivative, with its own address
map.

.. list-table:: Address maps
   :header-rows: 1

   * - Region
     - Released parts
     - Derivative
   * - Tag table entry at {set, way[1:0], 2'b00}
     - 0x0000 to 0x1FFF (set is 9 bits)
     - 0x0000 to 0x3FFF (set is 10 bits)
   * - Window table entry *i*
     - 0x2000 + 8i, to 0x27FF
     - 0x4000 + 8i, to 0x47FF
   * - Counter entry *i*
     - 0x2800 + 8i, to 0x2FFF
     - 0x4800 + 8i, to 0x4FFF
   * - Control
     - 0x3000
     - 0x5000
   * - Status
     - 0x3004
     - 0x5004

Sizes, alignment and ERROR responses follow the same rules in both maps. An
address that the released parts give to one table can reach another table in
the derivative: a 32-bit write at 0x2000 there writes tag entry set 512 way 0,
and a 64-bit access at 0x2000 ends with ERROR, as at any tag address.

.. list-table:: Parts and their tables
   :header-rows: 1

   * - Part
     - Tag table
     - Address map
   * - Revisions A and B, the speed grade and the next stepping's base
     - 4 ways x 512 sets
     - released
   * - Derivative (``nancy_dam_tag4k``)
     - 4 ways x 1,024 sets
     - derivative
   * - Low-power derivative (``nancy_dam_tag4k_low_power``)
     - 4 ways x 1,024 sets
     - derivative

The derivative has release 1.5's function, so window entry bits 54 and 55
act as described below. The low-power derivative differs from the derivative
only inside the macro wrappers, where each macro clock is gated by its
access. Nothing on this page changes for it: ports, address map, ordering,
latency and throughput are the derivative's.

.. list-table:: Window entry
   :header-rows: 1

   * - Bits
     - Field
   * - 32:0
     - base address bits 44:12
   * - 53:33
     - size in 4 KB pages
   * - 54
     - count every submessage
   * - 55
     - quiet window
   * - 61:56
     - reserved, stored as written
   * - 62
     - write permission
   * - 63
     - valid

With bit 54 set, every good submessage to the window counts, whether its
completion flag is set or not. With it clear, only flagged submessages count.
A window write that sets or clears the bit takes effect at its point in the
stream, like any other table write. Release 1.0's layouts lack the bit: in
them bit 54 is reserved, stored as written, and only flagged submessages
count. Both revisions, the speed grade and every later part have the bit.

With bit 55 set, a submessage that fails the window's bounds check (row 3 of
the submessage outcome table) raises no event, whether the entry is valid or
not. It is still dropped without a write request and does not count. A
malformed carrier and a tag miss raise their events whatever the bit holds,
and two lanes of one pair each follow the bit of their own window. A window
write that sets or clears the bit takes effect at its point in the stream.
The next stepping's base from release 1.5 on and both derivatives have the
bit. In revisions A and B and the speed grade, and in releases 1.0 to 1.4,
bit 55 is reserved, stored as written, and every bounds fault raises its
event.

.. list-table:: Counter entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - count
   * - 63:32
     - threshold

.. list-table:: Control and status
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Field
   * - control
     - 0
     - read-write
     - 0
     - receive enable
   * - status
     - 0
     - read
     - 
     - core in reset
   * - status
     - 1
     - read, write 1 to clear
     - 0
     - core was reset (set while the core is in reset)
   * - status
     - 2
     - read
     - 
     - pipeline idle (0 while the core is in reset)
   * - status
     - 31:16
     - read
     - 
     - dropped flits, modulo 2\ :sup:`16`, cleared by a core reset

Unlisted bits read as 0 and ignore writes. Control and status live in the
fabric domain and answer with no wait state, whatever the core is doing.
Status bits 0, 2 and 31:16 show the core as it was one ``hclk`` cycle before
the end of the read's address phase, bits 2 and 31:16 one ``clk`` cycle
earlier still, and bit 1 records a core reset one ``hclk`` cycle after bit 0
shows it. A write of receive enable reaches the carrier port at the third
``clk`` edge after its data phase ends, and after a core reset ``car_ready``
can rise at the third ``clk`` edge after the reset ends. Pipeline idle means
that no flit, submessage, carry, table access or event is held in the core.

Table transfers
~~~~~~~~~~~~~~~

A transfer to the tag, window or counter table is passed to the core, which
performs it at the point of the pipeline where traffic uses that table. The
slave holds ``hreadyout`` low until the core answers. A write ends with OKAY
when it has taken effect, and a read with OKAY and its data.

A table access that has not taken effect within 64 ``clk`` cycles after the
core took it, because the east or north port stalls the pipeline, is refused
with no effect and ends with ERROR. While the core is out of reset, a table
transfer therefore holds the bus for at most those 64 ``clk`` cycles plus the
crossing time, which is at most six ``hclk`` and three ``clk`` cycles. Before it
is passed to the core, a transfer also waits for the handshake of the table
transfer before it to close, which adds up to one ``hclk`` and three ``clk``
cycles. The first table transfer after a core reset that ended a transfer
already passed to the core waits instead for the core to answer that
transfer, which adds up to five ``hclk`` and six ``clk`` cycles. The first
table transfer after a fabric reset can first wait for the access that the
core had taken, so it can hold the bus for up to twice as long.

Ordering against traffic
~~~~~~~~~~~~~~~~~~~~~~~~

A table access takes effect at one point in the stream of submessages. Every
submessage before that point sees the table as it was, and every submessage
after it sees the access's effect. The point lies after every submessage whose
write request was accepted or whose event was delivered before the transfer's
address phase, and after every submessage whose completing flit was accepted
at least 24 ``clk`` cycles before the address phase while neither the east nor
the north port stalled the pipeline. It lies before every submessage whose
completing flit is accepted after the transfer's response. Within these bounds
the point is free.

The outcomes where requests meet on one resource are then these.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two submessages of one pair to one window
     - Counted in one update, lane 0 first. At most one crossing.
   * - Submessages to one window in consecutive cycles
     - Counted one at a time in carrier order, none lost.
   * - A table write and traffic to the same tag, window or counter entry
     - The traffic before the access's point sees the old entry, the traffic
       after it the new one.
   * - A count or threshold write and counting traffic to that window
     - The write replaces the field at its point. Later increments add to the
       written count and compare against the written threshold.
   * - A table read and traffic
     - The read returns the entry as of its point, including every increment
       before it.

Resets of one domain
--------------------

A core reset alone:

- flushes the pipeline, the carry and the event queue, and keeps the tables,
- holds ``car_ready``, ``wr_valid`` and ``cpl_valid`` low while the core is in
  reset, and drops flits after it until a ``car_sop`` flit,
- leaves each counter entry as the last write-back before the reset made it:
  a count is written back only when its submessage's request is accepted, or
  its pair leaves with no write, so a request that was never accepted was
  never counted. Every submessage whose completing flit was accepted at least
  24 ``clk`` cycles before the reset, while neither the east nor the north
  port stalled the pipeline, has been written back. A count or threshold write
  that ended OKAY but was not yet written back is lost too, and software
  rewrites it,
- loses events that were not yet delivered, so status bit 1 records the reset
  and software rescans the counters,
- ends with ERROR a table transfer that is in progress when the reset begins,
  unless the core's answer reaches the fabric side first. Such a transfer may
  or may not have taken effect. One that had not yet been passed to the core
  can instead wait out a reset shorter than three ``hclk`` cycles and be
  served normally. Once its reset ends, the core answers the request of a
  transfer that it had been passed, and no table transfer is passed to it
  before, so a late answer can never end a later transfer,
- ends a table transfer whose address phase comes while the core is in reset
  with a two-cycle ERROR response and no effect if the reset lasts more than
  two ``hclk`` cycles longer. Its data phase then lasts five ``hclk`` cycles,
  or four to six when the reset began less than one ``hclk`` cycle before the
  address phase. If the reset ends within one ``hclk`` cycle after the address
  phase, the transfer waits for it and is then served normally, as one offered
  when the reset ends. In between it can end either way.

A fabric reset alone:

- clears receive enable, so the carrier port stops at the next carrier
  boundary, and clears status bit 1. A core reset that ends before the first
  ``hclk`` edge after ``hresetn`` rises is then not recorded, so after a
  fabric reset you rescan the counters as after a core reset. Status bits 0, 2
  and 31:16 show the core in the first cycle after the release as at any other
  time,
- holds ``hreadyout`` low while the fabric side is in reset and takes no
  transfer,
- after its release, ends a data phase of its own that is still open (its
  address phase came before the first cycle after the release) with a
  two-cycle ERROR response in the second and third cycles after the release.
  A data phase of another slave gets no response, whatever ``hready`` does,
- lets the core finish a table access that it has already taken. No new table
  transfer is passed to the core until that access has finished, so a late
  answer can never end a later transfer.

A transfer offered in the first cycle after either reset ends is served
normally, apart from the table-transfer rules above.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, so that ``rst_n`` and ``hresetn``
       control their domains directly
   * - ``scan_in``
     - in
     - 12
     - chain inputs; chains 0 to 10 on ``clk``, chain 11 on ``hclk``
   * - ``scan_out``
     - out
     - 12
     - chain outputs

Hold ``scan_en`` and ``test_mode`` low in functional operation. The chains are
stitched after placement, so the RTL ties ``scan_out`` low.
