Nancy-DAM design plan
=====================

Nancy-DAM is the receive deaggregation and match engine of one port of a
400 Gb/s network adapter. It takes carrier packets on a 512-bit flit stream,
splits them into submessages, matches each tag in the tag table, checks the
window's bounds and issues one write request per submessage. The block is
flat, in ASAP7, with a 1.0 GHz core clock, about 50,000 cells and 12 SRAM
macros. It is laid out twice from one netlist: revision A on the full outline
and revision B on an outline 12% lower.

What is seen at the ports and in the registers is specified in the Nancy-DAM
interface. This plan gives the pipeline that implements it, the memories,
clocks, resets, scan, and the floorplan.

Pipeline
--------

Each stage is one ``clk`` cycle. Cycle *t* is the edge at which the flit that
completes a submessage is accepted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register edge
     - Work in the cycle before the edge
     - Unit
   * - IN
     - t
     - flit accepted into the input register, or into the skid register
     - ``car_input``
   * - SPLIT (s1)
     - t+1
     - boundary walk, headers and aligned payload into each lane's
       registers, carry of a split submessage
     - ``splitter``, ``payload_align``, ``payload_pipe``
   * - TAGRD (s2)
     - t+2
     - tag bank arbitration, set index to the tag macros
     - ``tag_lookup``
   * - TAGCMP (s3)
     - t+3
     - 4-way compare on the tag macros' data, hit and window index
     - ``tag_lookup``
   * - WINRD (s4)
     - t+4
     - window and counter bank arbitration, window and counter macro reads
     - ``window_check``, ``counter_update``
   * - CHECK (east port registers)
     - t+5
     - bounds and permission check, 45-bit address add, counter add and
       threshold compare, straight into the east port registers
     - ``window_check``, ``counter_update``, ``wr_output``,
       ``event_queue``

The first pair of a flit reaches the east port at t+5. A flit of eight
submessages is held for four cycles, so its last pair reaches the port at
t+8, one cycle inside the latency limit of nine. No stage may be added after
IN without removing another. With ``LANES`` = 1 the last request of such a
flit leaves at t+12 and throughput halves, so one lane misses two targets.

Lanes
~~~~~

A pipeline slot holds up to ``LANES`` submessages (a pair) or one table
access, never both. Lane 0 always holds the older submessage. A submessage
keeps its lane from SPLIT to the east port. A slot whose lanes are all empty
is a bubble and moves like any other slot.

Stalls and splits
~~~~~~~~~~~~~~~~~

The pipeline has three hold conditions, each computed in one place:

- ``stall_out`` (``wr_output``) is the skid register's valid bit. Every stage
  up to CHECK holds while it is set. It is a register, so the wide enable
  trees never start at the ``wr_ready`` pin.
- ``win_split`` (``window_check``) is a window and counter bank conflict in
  the TAGCMP slot: both lanes valid and hit, window index bit 0 equal, and
  the indices different. Lane 0 moves to WINRD alone, lane 1 stays in TAGCMP
  for one cycle, and TAGRD, SPLIT and IN hold.
- ``tag_split`` (``tag_lookup``) is a tag bank conflict in the SPLIT slot:
  both lanes valid and well formed, tag bit 0 equal, and tag bits 8:1
  different. Lane 0 moves to TAGRD alone, lane 1 stays in SPLIT, and the
  splitter and IN hold.

Each unit derives its own stage enables from these three signals:

.. list-table::
   :header-rows: 1

   * - Stage register
     - Loads when
   * - WINRD (s4)
     - not ``stall_out``; with ``win_split`` it takes lane 0 only
   * - TAGCMP (s3), TAGRD (s2)
     - not ``stall_out`` and not ``win_split``; with ``tag_split`` TAGRD takes
       lane 0 only
   * - SPLIT (s1)
     - not ``stall_out``, not ``win_split`` and not ``tag_split``

A lane that stays behind in a split keeps its lane number and moves on alone
in the next cycle, so carrier order is kept.

Boundary walk
~~~~~~~~~~~~~

The splitter works on the flit in the input register. For each of the eight
words *w* it computes, in parallel and from the flit register alone,
``next[w] = w + 1 + min(ceil(len[w]/8), 7)`` and a flag that says whether
``next[w]`` passes the last valid word. The walk position ``p`` is a
register.

Each cycle the splitter fills lane 0 and then lane 1 in carrier order: first a
carried submessage that ends in this flit, then the submessages that start at
``p``, ``next[p]`` and so on. A submessage whose last word lies past the
flit's last valid word is not issued. On a flit without ``car_eop`` it goes to
the carry register (its header and up to seven payload words), and the next
flit starts where it ends. The flit is held while two lanes are not enough for
the rest of it, and is released on the cycle that issues or carries its last
submessage. So the loop from ``p`` to the next cycle's ``p`` is two 8:1
selections and a few one-bit selections, and it closes in one cycle.

Lane 0's payload is selected by registered state (``p``, or the carry's
length), and lane 1's by ``next[p]``, so the alignment network stays out of
the loop.

A ``car_sop`` flit starts at word 0 with the carry empty. The malformed cases
of the interface end as lanes marked malformed, which the later stages turn
into bounds faults with no lookup, write or count. Dropped flits are released
in one cycle and counted.

Table accesses in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``table_bridge`` holds one access at a time. It raises ``op_request``, and the
splitter inserts a bubble at its next SPLIT load (``op_insert``), within one
cycle when the pipeline moves. The access then rides the bubble in the
bridge's own stage registers (``op_s1`` to ``op_s4``), which load with the
same enables as the lanes. It uses its table where traffic does:

.. list-table::
   :header-rows: 1

   * - Table
     - Takes effect
     - Read data
   * - tag
     - write at the SPLIT to TAGRD edge
     - ``tag_rdata``, in the TAGRD cycle
   * - window
     - write at the TAGCMP to WINRD edge
     - ``win_rdata``, in the WINRD cycle
   * - counter
     - at the WINRD to CHECK edge, when the merged entry enters the east port
       registers as a pending write-back with no write request
     - ``cnt_rdata``, the newest entry, in the WINRD cycle

The bridge answers as soon as the access has taken effect (or its data is
present) and drops the access from its stage registers. When 64 cycles pass
first, it drops the access before its effect and answers with an error. So
every submessage sees a table as of its own pass through the pipeline.

Counter read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

WINRD reads the counter entry of each bank that a lane or the access uses. In
the CHECK cycle ``counter_update`` takes the newest value of each entry from,
in order of priority, the skid register's pending entry, the port register's
pending entry, and the register file wrapper's read data. It adds the
increments of both lanes, compares each lane's new count with the threshold,
and loads the whole 64-bit entry into the east port registers (or the skid)
as a pending write-back. The entry is written to the register file in the
cycle that its pair leaves the east port registers, accepted or with no write
to make.

The register file wrapper forwards every write to the read that it serves: a
write to the same address in the same cycle as the read, and any later write
to that address while the read data is held. Its read data is therefore the
entry's content as of the last clock edge, however long the slot waits in
WINRD. With the two pending registers, this covers every write-back that the
read could miss: a count cannot be lost to a read that was issued before, or
at, the edge of an older write-back.

Output stage
~~~~~~~~~~~~

The east port registers (P) and one skid register (S) hold a slot each, with
its write requests, events and pending counter entries; ``wr_output``,
``event_queue`` and ``counter_update`` each keep their part and follow the
same strobes:

.. list-table::
   :header-rows: 1

   * - Strobe
     - Meaning
   * - ``p_leave``
     - P is valid, the event queue has room for P's events (``events_ok``)
       and either no lane of P has a write or ``wr_ready`` is high
   * - ``load_p_check``
     - the CHECK slot goes straight to P (S is empty and P is empty or
       leaving)
   * - ``load_p_skid``
     - S moves to P (S is valid and P is empty or leaving)
   * - ``load_s``
     - the CHECK slot goes to S (P is valid and not leaving)

A CHECK slot needs the output stage when one of its lanes is valid or it holds
a counter write. ``wr_valid`` is P's write lanes gated by ``events_ok``. At
``p_leave`` the events of P enter the queue, lane 0 first, and P's pending
counter entries are written back.

Clock gating
~~~~~~~~~~~~

Each stage's data registers sit behind clock gates (``clock_gate``, the
kit's ICG with its test enable on ``scan_en``) enabled by the lane's load
strobe, and each payload word's register also by its mask bit, so short
submessages do not clock unused words.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Wrapper
     - Size (um)
   * - tag, 4 ways x 2 banks
     - ``fakeram7_256x32``
     - 8
     - ``sram_256x32``
     - 8.36 x 42.0
   * - window, 2 banks
     - ``fakeram7_128x64``
     - 2
     - ``sram_128x64``
     - 16.72 x 21.6
   * - counters, 2 banks
     - ``fakeregfile_128x64``
     - 2
     - ``rf_128x64``
     - 8.36 x 33.6

The tag set index is tag bits 8:0. Bank *b* (tag bit 0) way *w* is one
256x32 macro addressed by set bits 8:1. Window index bit 0 selects the window
and counter bank, and bits 7:1 the entry.

A fakeram output is undefined in a cycle without a read, so each single-port
wrapper keeps a hold register beside a bypass multiplexer: the macro's output
in the cycle after a read, the hold register afterwards. A stall then keeps
the read data without adding a stage.

The macros have typical-only Liberty (clock to output 218 ps, setup and hold
50 ps). Sign-off derates them by 10%, and every timing figure through them is
an estimate. The kit ships no usable simulation model for ``fakeram7_128x64``
or ``fakeregfile_128x64``, so the project's own models stand in
(``rtl/models``). Macro area is 4,093 um2.

Resets and clock crossings
--------------------------

Every register with a reset uses a synchronous reset from its own domain's
``reset_sync``, because ASAP7's scan flops have no reset pin. Datapath
registers have no reset. In ``test_mode`` each reset synchronizer is bypassed
so that the reset pin controls its domain directly.

Table transfers cross by a four-phase handshake. The fabric side holds the
access in ``hclk`` registers and raises ``req``. The core synchronizes
``req``, samples the held registers once it sees ``req`` high, and raises
``busy``. When the access is done it places the answer in ``clk`` registers
and raises ``ack``. The fabric side synchronizes ``ack``, samples the answer,
ends the transfer and drops ``req``. When the core sees ``req`` low it drops
``ack`` and ``busy`` together. The fabric side raises a new ``req`` only when
the synchronized ``busy`` and ``ack`` are both low.

The synchronizers are reset to the level that blocks a new exchange:

- The fabric side's ``busy`` and ``ack`` synchronizers reset to 1, so that
  after a fabric reset no request is raised until the core's real levels have
  passed through them. A core access taken before the fabric reset then
  finishes, and its answer can never end a later transfer.
- The core side ignores its ``req`` synchronizer for two cycles after a core
  reset, until the synchronizer holds the real level, and then takes a
  request only after it has seen ``req`` low. A request that is already high
  then was passed to a core in reset, so the core answers it at once with an
  error and no effect, without raising ``busy``.

The message model found that answering the synchronizer's reset value
instead would send an answer to a fabric side that has no request
outstanding, which could then end the next transfer with a stale error.

Other crossings are levels with two-flop synchronizers: receive enable into
the core, and core in reset, pipeline idle and the Gray-coded dropped-flit
count into the fabric domain.

Scan
----

Scan uses 12 chains, 11 on ``clk`` and one on ``hclk``, stitched by location
after the first global placement. No chain ends on a synchronizer's first
stage. ``scan_en`` drives the clock gates' test enable and gets a buffer tree.
