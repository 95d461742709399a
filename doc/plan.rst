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
``req`` is low and the synchronized ``busy``, ``ack`` and core reset levels are
all low, so no request is raised to a core in reset.

The synchronizers are reset to the level that blocks a new exchange:

- The fabric side's ``busy`` and ``ack`` synchronizers reset to 1, so that
  after a fabric reset no request is raised until the core's real levels have
  passed through them. A core access taken before the fabric reset then
  finishes, and its answer can never end a later transfer.
- The core side ignores its ``req`` synchronizer for two cycles after a core
  reset, until the synchronizer holds the real level, and then takes a
  request only after it has seen ``req`` low. A request that is already high
  then belongs to a transfer that the core reset ended, so the core answers it
  at once with an error and no effect, without raising ``busy``.

The synchronized core reset level trails the core's by at most two ``hclk``
cycles. A transfer that waits to be passed and sees that level high at three
consecutive ``hclk`` edges ends with ERROR and no effect, so one that arrives
as a core reset ends waits for it and is served. A transfer already passed
ends with ERROR as soon as the level is high with no ``ack`` seen, and may or
may not have taken effect. Its ``req`` stays high until the core answers it
after the reset, and no new request is raised before, so that answer can never
end a later transfer.

The message model found that answering the synchronizer's reset value
instead would send an answer to a fabric side that has no request
outstanding, which could then end the next transfer with a stale error.

Other crossings are levels with two-flop synchronizers: receive enable into
the core, and core in reset, pipeline idle and the Gray-coded dropped-flit
count into the fabric domain. The last three have no reset, because a fabric
reset leaves the core alone, so a status read in the first cycle after a
fabric reset shows the core. Core in reset is taken from the core reset
synchronizer's second register, not from its test-mode bypass. A
synchronizer input is built free of glitches, and the bypass built that way
carries ``rst_n`` into every path of the core's reset, output ports
included, past the case analysis of functional mode.

After a fabric reset the slave must tell whether the data phase still open is
its own. It records that at every ``hclk`` edge where ``hready`` is high, in a
register without reset that runs through the fabric reset too
(``own_phase_q``), and after the release ends with ERROR only a data phase of
its own.

Scan
----

Scan uses 12 chains, 11 on ``clk`` and one on ``hclk``, stitched by location
after the first global placement. Once the clock trees are built, each chain
is stitched again within its column, leaf by leaf of the tree, so that
neighbours in a chain share a leaf buffer and the shift path between them
needs no hold buffer. No chain ends on a synchronizer's first stage.
``scan_en`` drives the clock gates' test enable and gets a buffer tree.

Floorplan
---------

The floorplan follows the data flow from west to east. All twelve macros
stand in one row along the south edge, so that revision B, which only lowers
the north edge, keeps every macro in place.

.. code-block:: text

                 north: cpl_* above the event queue
    +-------------------------------------------------------------+ rev A
    | placement blockage (top 53 rows), removed in rev B           |
    +-------------------------------------------------------------+ rev B
    | car  | payload pipeline, lanes 0 and 1, west to east | wr_* |
    | in   | tag compare | window check | counters, events | port |
    | split|                                                | regs |
    | AHB  | T T T T T T T T     W  W     C  C              |      |
    +-------------------------------------------------------------+
      south: AHB and scan in the south-west gap, clk in the row's centre gap

Sizes
~~~~~

The die is derived from the synthesized area, not from an estimate. The
floorplan stage sums the netlist's cells and macros, sizes revision A's core
for 41% utilization with a width of 1.7 times the height, and adds a 2.16 um
margin on each side for the pins and the grid's edge. The outline joined the
limits at RTL freeze, as revision A at most 23,800 um2 and revision B at most
88% of revision A's height. With the netlist of run 009:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Cells, synthesized
     - 5,102 um2
     - 5,102 um2
   * - Macros
     - 4,093 um2
     - 4,093 um2
   * - Core rows (0.27 um)
     - 422
     - 369
   * - Core (um)
     - 196.83 x 113.94
     - 196.83 x 99.63
   * - Die (um)
     - 201.15 x 118.26
     - 201.15 x 103.95
   * - Die area (um2)
     - 23,788
     - 20,910
   * - Synthesized cells and macros over the core
     - 41.0%
     - 46.9%

The completion-event engine takes the top 12% of the block's height, which is
0.12 x 118.26 = 14.19 um. Revision B therefore drops the top 53 rows
(14.31 um), the fewest whole rows that cover it, and its die is 103.95 um
high, 87.9% of revision A's. These are the rows under revision A's placement
blockage. Both revisions therefore hold the same
cells in the same rows, and revision A's 41% and revision B's 47% describe
one placement. The strip in revision A carries only the wires to the north
pins. The blockage stays hard through placement and is made soft afterwards,
so that its rows keep their taps.

Macros
~~~~~~

The macros' pins lie on their west edge on M4, so the macros are placed in
pairs that face a shared pin channel: the west macro of a pair is mirrored
(MY) and the east one is not (R0). The row holds the eight tag macros first,
then the two window macros and the two counter register files, in the order
in which a submessage uses them. Each channel is sized at 32 pins per um of
width for the pins that it serves. The gap at the centre of the row holds the
``clk`` pin, and the south-west gap the AHB-Lite, reset and scan pins.

Pins
~~~~

The pin order (``flow/pin_order.txt``) gives every pin its edge, layer and
position, bus by bus in bit order. The pin stage places the pins from it, and
the floorplan check and the pin comparison hold both layouts to it.

About 1,000 east pins (``wr_*`` for two lanes) and 523 west pins need an edge
each. A bus runs on every other track of one layer, M4 at 0.096 um or M6 at
0.128 um, and the two layers share one band of the edge. The east pins take
53.2 um on M4 (valid, ready, masks, addresses and lane 0's data) and 57.2 um
on M6 (lane 1's data), centred on revision B's core. The west pins take
25.5 um on M4 and 32.6 um on M6 in the same way. North pins (``cpl_*``) are
on M5 at 0.192 um, centred on the north edge, and keep their order and x
positions in revision B, where they move down with the edge. The AHB-Lite,
fabric clock, reset and scan pins fill the south-west gap on M5 and M7, and
``clk`` and ``rst_n`` stand in the gap at the centre of the macro row.

Power grid
~~~~~~~~~~

Signals may use M1 to M7 and power uses M8 and M9. The router runs signal
wires on M2 to M7 and uses M1 only to reach pins, because wires on M1 left
opens at pins that share a net (run 004). The cell rows have M1 and
M2 rails, joined to M9 straps at a 6.48 um pitch by via stacks at most two
cuts wide, so that signal tracks under a strap stay free. M8 straps, 0.1 um
wide, run between two rails at the same pitch and join the M9 straps where
they cross, so that every rail keeps its own stacks (run 005). Each macro
gets a macro grid (M5 straps on its M4 supply pins, joined through M8 to M9).
The block's supply pins are the M9 straps. Static IR drop is held to 2% per rail
with 3 mW for each 256x32 macro and 4 mW for each 128x64 macro.

Clocks
------

The ``clk`` tree starts at the pin in the centre gap of the macro row. The
macros' clock pins hang on the register tree, each behind a buffer of its
own beside the leaf buffers, so that a memory is clocked with the registers
that feed it. The ``hclk`` tree stays in the south-west corner with the AHB-Lite
slave. After the trees are built, the SDC is read again so that port budgets
count from the registers' mean clock arrival.

The carrier input registers sit behind two clock gates, which put them at
the mean arrival. Their inputs have no minimum input delay, and the hold
check launches at the early arrival and captures at the late one, which the
5% derate sets about 15 ps apart at FF. Each of the two gates is therefore
hung higher in the tree, one level at a time, until the registers' mean
stands at least 12 ps ahead of the tree's at FF, as long as no register
stands more than 40 ps ahead at SS, 10 ps inside the port skew bound of
50 ps. In run 009 they stand 17.2 ps ahead at FF in revision A and 6.1 ps
in revision B, where a second step would have put one 50.7 ps ahead at SS. The tree
builder balances the tree to 15 ps, so that consecutive stages behind
different gates need few hold buffers. ``make clock-report`` measures
skew and insertion delay over every sink, macros included, and the run records
give its figures.

The design is flat, so no flat-timing script across a hierarchy is needed:
the sign-off times the whole block in one pass.

Constraints
-----------

The block is timed in two modes, each with its own SDC file under
``constraints/``. Functional mode (``func``) is the main mode. Scan shift mode
(``shift``) covers the chains and whatever the tester drives while it shifts.
Both files name the clocks ``clk`` and ``hclk``, and both are in ps and fF. The
port budgets that the specification fixes are taken from its limits file. This
section derives the budgets that it leaves to the project, and the sign-off
configurations of both revisions repeat them as port entries.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``hclk`` period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1000 ps
     - 2500 ps
     - 0
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1
     - 1

Setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and hold
uncertainty is 8 ps on both, in every mode. Cell and net delays carry 5% early
and late derates. The memory macros have a typical view only, so their cell
delays carry 10% instead.

In shift mode you hold ``test_mode`` high as well as ``scan_en``, because the
tester keeps ``test_mode`` high for the whole scan test, in shift and in
capture, so that the reset pins control their domains directly. The tester
also holds both reset pins inactive while it shifts, and shift mode holds them
by case analysis. Functional mode holds ``test_mode`` low, so the reset bypass
is timed in neither mode.

Budgets of the project
~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, as the
functional budgets of the specification do.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``func``
     - ``clk``
     - 0, 500 ps
     - 0, 500 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``func``
     - ``hclk``
     - 0, 500 ps
     - 0, 500 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - chain's clock
     - 0, 4000 ps
     - 0, 4000 ps
   * - ``rst_n``, ``hresetn``
     - ``func``
     - own domain
     - 0, 0
     -
   * - ``rst_n``, ``hresetn``
     - ``shift``
     - own domain
     - 0, 4000 ps
     -
   * - functional ports
     - ``shift``
     - as in ``func``
     - as in ``func``
     - as in ``func``

The figures follow from these rules:

- In shift mode the tester takes 4 ns of the 10 ns cycle on each side. That
  leaves 2 ns inside the block for the wire from a south pin to the first or
  last flop of a chain, which is several times what the longest such wire
  needs, so the chains can be stitched by location alone.
- In functional mode the scan ports carry no function, but the timer still
  sees the paths through the scan inputs of the flops. Half a period on each
  side keeps them timed, so that no endpoint is left unconstrained, without
  drawing the chain ends towards the pins.
- The functional ports keep their functional budgets in shift mode. The slow
  shift clock meets them with room, and no path from them is left untimed.
- In shift mode the tester holds both reset pins inactive while it shifts.
  Case analysis holds them, and their 4 ns budgets time nothing there.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

In functional mode ``rst_n`` and ``hresetn`` are asynchronous and reach only
the first stage of their own ``reset_sync``. Each pin gets a zero input delay,
which only ties it to its domain so that the bound has a clock to count from,
then ``set_max_delay 1000 -ignore_clock_latency`` and a hold false path. One
core period is ample for a wire to one flop, and it is the longest bound that
the sign-off limits allow (``max_delay_ns`` = 1.0).

Every signal between ``clk`` and ``hclk`` ends on a two-flop synchronizer, or
is a word held stable until its qualifier has passed such a synchronizer. The
crossings are bounded by ``set_max_delay -ignore_clock_latency`` from one
clock to the other, with the hold checks cut: 1000 ps into ``clk`` and 800 ps
into ``hclk``. The dropped-flit count is Gray-coded and can step in
consecutive ``clk`` cycles, so its bits must arrive with less skew than one
``clk`` period, which the 800 ps bound gives. The bound must be less
than the time that the qualifier takes to pass its synchronizer, which is two
periods of the receiving clock (2 ns into ``clk``, 5 ns into ``hclk``). Either
bound leaves at least half of that, so the bits of a held word have settled
before the receiving side samples them. Note that no crossing is a
full false path and no clock groups are declared, so the timer still reports
a crossing that grows past the bound.

Exceptions in use
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``test_mode``
     - both
     - held by the system in functional mode, by the tester in shift mode
   * - ``set_case_analysis`` on ``rst_n``, ``hresetn``
     - ``shift``
     - held inactive by the tester while it shifts
   * - ``set_max_delay`` from ``rst_n``, ``hresetn``
     - ``func``
     - asynchronous pins into a reset synchronizer
   * - ``set_max_delay`` between ``clk`` and ``hclk``
     - both
     - synchronized or held crossings
   * - ``set_false_path -hold`` on the same paths
     - as above
     - a synchronizer does not need hold across the crossing

Verification
------------

The specification (the Nancy-DAM interface) and a SystemVerilog reference
model (``model/nancy_dam_model.sv``) came before the RTL. The self-checking
testbench was written from the specification alone, without reading the
RTL. The sign-off command runs it on the RTL and on the netlists.

Model checking
~~~~~~~~~~~~~~

``make model`` runs two Murphi models (outside CI; Debian package
``rumur``). Each runs in under five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
     - Leaves out
   * - ``messages``
     - the table handshake with its synchronizers as delays of any length,
       table writes and reads, a reset of either domain alone at any point,
       the 64-cycle refusal, and traffic of two lanes to two windows: an
       answer is taken only by the transfer that raised its request, an OKAY
       write has taken effect and a refused one has not, a read returns the
       value at its point, per-window order of writes, counts and events, and
       freedom from deadlock
     - two submessages, two transfers and one reset of each domain per run;
       an event queue of two; TAGRD and TAGCMP as one stage and IN and SPLIT
       as one register; bank splits, payloads, addresses, bounds arithmetic
       and malformed carriers; register transfers and status; the effect of a
       transfer that ends with ERROR across a reset; the fabric side's view of
       a core reset (in the model a transfer across a core reset ends only
       with the core's answer)
   * - ``counter_pipe``
     - the counter pipeline cycle by cycle from TAGCMP to the skid register,
       with the register file's forwarding, the bypass, ``wr_ready`` stalls,
       window bank splits and a counter or threshold write in a bubble: every
       increment and crossing against a sequential reference
     - three submessages and one table write per run; no core reset; no
       table reads (so the skid register's bypass, which serves a counter
       read while the output stage is stalled, is never selected); tag and
       window tables (hit or miss is chosen on entry); ``events_ok`` as a free
       input; counts and thresholds modulo 4

The message model found one fault in the plan: a core that answered its
``req`` synchronizer's reset value after a core reset would send an answer to
a fabric side with no request outstanding, and the next transfer could take
it as its own. The core now waits for the synchronizer to settle and refuses
only a real request. The counter model, with the forwarding removed, shows
the loss of a count written back at a later read's edge, the case of the
second review.

Testbench
~~~~~~~~~

``tests/run_bench.sh`` builds the bench with Verilator and runs every run of a
design description (``design.json`` unless another is named), as the sign-off
command does. ``+period_ns`` sets the ``clk`` period and ``+hclk_period_ns``
the ``hclk`` period, which is 2.5 ``clk`` periods when it is not given. The
third random run sets ``hclk`` to 2.531 ns against the 1.0 ns ``clk``, so
that the edges drift through every phase and the crossings are run at all of
them. The speed grade's description runs every run at 0.909 ns with ``hclk``
at 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - a flit in every cycle of 32-byte submessages without bank conflicts,
       both output ports ready; prints ``FIGURE submessages_per_kcycle``
   * - ``test=latency``
     - flits of one to eight submessages, carries and short last flits
       without contention; prints ``FIGURE latency_max_cycles``
   * - ``test=conflicts``
     - tag and window bank conflicts, 40-, 48- and 56-byte submessages over
       many flits, a carry followed by short submessages
   * - ``test=malformed``
     - short last flits, missing start or end flags, bad byte counts, lengths
       57 to 63, unaligned offsets, a core reset in mid-carrier
   * - ``test=counters``
     - back-to-back flagged submessages to one window, counter and threshold
       writes swept from 0 to 13 cycles ahead of them, misses and faults
       mixed with table writes
   * - ``test=backpressure``
     - random east and north back-pressure, a long north stall with a table
       write that ends with ERROR and a status read during the stall, and the
       pipeline-idle bit read on every ``hclk`` cycle while one write waits
       for ``wr_ready`` (run 007)
   * - ``test=core_reset``
     - a core reset alone in mid-traffic with crossings behind east and north
       stalls, a carrier in the first cycle after it, table transfers across
       it
   * - ``test=fabric_reset``
     - a fabric reset at each cycle of four kinds of transfer, each followed
       by a transfer in the first cycle after it; receive enable off and on
   * - ``test=random``
     - all of the above mixed, three seeds, the third with ``hclk`` drifting

Parts and their sources
-----------------------

Every part is laid out from its own copy of the sources, which make writes by
applying the patch sets of ``eco/`` in order to the RTL, model and bench.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
     - Patch sets
     - Layout
   * - Revisions A and B
     - release 1.1 (window entry bit 54)
     - ``count_every_submessage``
     - ``build/reva``, ``build/revb``
   * - Revision B at 1.1 GHz
     - release 1.1
     - ``count_every_submessage``
     - ``build/revb_1100mhz``
   * - Next stepping base, both speed grades
     - release 1.5 (bits 54 and 55)
     - ``count_every_submessage``, ``quiet_window``
     - ``build/revb_base2``
   * - Derivative with a deeper tag table
     - release 1.6
     - the base's, then ``tag4k``
     - ``build/tag4k``
   * - Low-power derivative
     - release 1.7
     - the derivative's, then ``tag4k_low_power``
     - ``build/tag4k_low_power``

Releases 1.1 and 1.5 made their changes on routed layouts, as the next two
sections describe: an ECO that added cells to release 1.0's revisions, and a
metal-only change on release 1.4's base. Their stages are kept in
``flow/eco_stage.mk`` and ``flow/eco_base_stage.mk``, which the Makefile does
not include, and run at commit a5e4756 (tag ``v1.7``), as do the targets
that those sections name (``make eco``, ``make base-eco`` and their checks
and reports). From release 1.8 on,
each part is laid out afresh from its copy of the sources, so its layout
carries those changes from synthesis on.

ECO of release 1.1
------------------

Release 1.0 is frozen, so the change of window entry bit 54 ("count every
submessage", see "Window entry" in the interface document) is made on its
routed layouts. The RTL, reference model and bench changes are patches in
``eco/count_every_submessage``. ``make eco`` applies them to a copy under
``build/eco/source``, synthesizes the copy with the release's script, and runs
the ECO stage on each revision's released database. The RTL keeps the counting
condition (flag or bit 54) as a net of its own, so that synthesis leaves it
whole and the change has one place in the changed netlist.

The difference is found on the netlists, because gate and net names differ
between two syntheses. ``scripts/eco_diff.py`` simulates the released routed
netlist and the changed design over 16,384 random patterns, with registers,
ports and macro outputs as the shared inputs, and lists the inputs of
registers, clock gates, macros and ports that differ. The nets of the changed
design that lead to them, and whose values the layout has nowhere, begin at a
frontier. With the frontier's new sources (each bank's bit 54) held at 0, a
net behind the frontier takes its release 1.0 function, and where that equals
a layout net, the loads of the layout net can read the new net instead.
Replacements are tried nearest the frontier first, and one is kept when it
leaves fewer wrong patterns and turns no right input wrong, both on the random
patterns and with each new input inverted. Replacements that later ones make
needless are dropped, and an added inverter is folded into its driver's
inverting twin. The patch is then simulated again from scratch. Last,
``make eco`` proves each ECO'd routed netlist equal to the patched sources
with the equivalence tool, and stops on a difference or an undecided proof
before any sign-off run. ``make test-eco-proof`` shows the proof failing on
a copy of revision B's netlist with one input of a new cell moved (it ends
undecided, which counts as a failure).

``flow/eco.tcl`` reads the patch, adds and connects the cells, places each at
the middle of its connections with every released cell locked, clears fill
only within 3 um and 3 rows of a new cell, and routes the changed nets. Where
a changed path falls short of the flow's setup margin (100 ps on estimates) or
of zero hold, only the new cells may be resized or buffered. The stage then
routes in detail and judges the changed paths again on extracted parasitics.
Where they miss zero there, the new cells are repaired on those parasitics
and routed again; in release 1.1 they met it (A +171.4 ps, B +99.1 ps in the
flow's extraction), so that round did not run. Last, the stage fills the rows
again and writes the DEF, netlist, SPEF and GDS. The same script serves both revisions and the next change, whose patches
go into a folder of their own beside this one. The sign-off configurations
``signoff/nancy_dam_reva_eco.toml`` and ``signoff/nancy_dam_revb_eco.toml``
include the revisions' limits, judge the changed design, and hold ports, pins,
pin order, outline, placement and clock tree frozen against the released
layouts.

Speed grade of release 1.2
--------------------------

The next stepping also takes a faster part. Revision B is built a second time
as a 1.1 GHz speed grade (level ``nancy_dam_revb_1100mhz``), with release
1.1's function, window entry bit 54 included, in the same slot of the chip:
the same outline, pins, pin order, supplies and scan chains as revision B, so
that integration can take either part unchanged. It is a full
re-implementation from synthesis to GDS. Releases 1.0 and 1.1 stay as they
are, and make rebuilds their final DEFs, and release 1.2's speed grade, byte
for byte (``make check-releases`` compares them with the digests of the
clean-checkout runs 010 and 012).

Targets
~~~~~~~

The speed grade's limits are revision B's, with these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - Speed grade
   * - ``clk`` period in ``func``
     - 1000 ps
     - 909 ps
   * - Macro powers for the static IR drop
     - 3 mW (256x32), 4 mW (128x64)
     - 3.3 mW and 4.4 mW, scaled with the clock

The I/O delays keep their values in ps, because the logic outside the block
is unchanged. Scan shift, ``hclk``, the uncertainties, corners, cells, layers,
outline, the SLVT share and the throughput and latency goals are unchanged.

The speed grade's design description (``build/revb_1100mhz/design.json``)
runs every bench run at 909 ps with ``hclk`` at the specification's 2.5 ns,
a ratio of 2.75, on the RTL and on the synthesized and final netlists. The
sign-off's power and IR drop are judged on the workload at those clocks.
Release 1.2's bench could only derive ``hclk`` from the core period, so its
speed grade ran the bench at 1000 ps and judged neither. Release 1.3 gave the
bench its own ``hclk`` period (run 013).

Budgets
~~~~~~~

Every functional port path on ``clk`` loses the full 91 ps. The time left
inside the block, after the outside delay and the 30 ps setup uncertainty,
is:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside at 1000 ps
     - Inside at 909 ps
   * - ``car_*`` input to a register, register to ``car_ready``
     - 400 ps
     - 570 ps
     - 479 ps
   * - ``wr_ready`` to a register, register to ``wr_*``
     - 450 ps
     - 520 ps
     - 429 ps
   * - ``cpl_ready`` to a register, register to ``cpl_*``
     - 400 ps
     - 570 ps
     - 479 ps
   * - scan ports in ``func``
     - 500 ps
     - 470 ps
     - 379 ps

The bounds that the project sets from the core period follow it:
``rst_n`` and ``hresetn`` to their synchronizers, and crossings into
``clk``, are bounded by one core period (909 ps), in both modes. The bound
into ``hclk`` stays at 800 ps, which is still less than one ``clk`` period,
as the Gray-coded dropped-flit count needs. Both constraint files read the
period from ``CORE_PERIOD_PS`` (1000 when it is unset), which the
speed grade's sign-off configuration and ``flow/settings_1100mhz.tcl`` set.

Build
~~~~~

``make grade-gds`` builds ``build/revb_1100mhz`` from release 1.1's patched copy
of the sources. Synthesis runs the released script at 909 ps. The floorplan
stage takes its rows and sites from revision A's floorplan rather
than from its own netlist's area, and the flow then runs as for the released
revisions: placement on revision A's outline under the strip's blockage,
revision B's cut, clock trees, repair, routing and fill, each stage reading
``flow/settings_1100mhz.tcl`` after the released settings. So the macro row,
pins, power grid and chains come out as revision B's, and the sign-off's
frozen check holds ports, pins, pin order and outline against revision B.

Synthesis at 909 ps gives the same size as at 1000 ps (5,096 um2 of cells
against 5,102 um2), so the starting utilization on revision B's core is
46.9% (9,189 um2 of 19,610 um2), as in revision B. The 0.1 point below the
specification's 47% comes from rounding the outline to whole rows and
sites.

Clock gates of consecutive stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the released revisions about 3,000 hold buffers sit on paths from one
pipeline stage to the next behind another clock gate, mostly the payload
words: a register, an inverter and the next register. The tree builder
balances the gates' clock pins, but gives each gate a subtree for the spread
of its own registers, one to three levels deep, and does not balance the
gated subtrees against each other. Two consecutive stages then stand up to
40 ps apart at FF, and the derate below their common point adds about 10 ps.

The speed grade takes that skew out at its cause (``stage_gate_leaves`` in
the settings, ``flow/stage_gates.tcl``):

1. After the tree is built, each gate is joined to the gates whose registers
   take the data of at least half of its own, through at most two cells.
   This groups each payload word's four stages with the write port's skid
   and port words, and each lane's header stages with the event queue.
2. Each group gets a leaf buffer of its own, fed from above the leaf nearest
   to it, so that launch and capture share the tree down to that buffer.
3. Along each group a gate is delayed by pad buffers at its clock pin until
   its registers are clocked no more than 2 ps at FF before the registers
   that they feed, latest first, so that a gate is delayed only as far as
   the chain behind it asks.
4. The sign-off holds port registers within 5% of the period (45 ps) of the
   mean arrival at every corner. Gates whose registers the timer finds on a
   path to or from a port are therefore never delayed, and one whose group
   puts its registers more than 20 ps from the mean at SS goes back to its
   own leaf.
5. The routing stage measures again on the global routes, which move the
   latencies by up to 20 ps, and adds pads where they are needed before it
   repairs hold.

The released revisions keep their hold buffers. In the speed grade the
functional class has 1,483 buffers, against 2,119 in revision B (run 030)
and 3,013 in release 1.0's revision B (run 009). The count follows the clock tree
closely: release 1.7's layout of the speed grade had 416 (run 011).

Next stepping base of release 1.4
---------------------------------

Revision B goes into the next stepping with one mask set, and its parts are
sorted by speed at test. Release 1.3 had two layouts for that one slot
(release 1.1's revision B at 1.0 GHz and the speed grade at 909 ps), and
neither had spare cells, so every late change so far added and placed cells.
Release 1.4 builds one base of revision B (``build/revb_base2``) that is
signed off at both periods (levels ``nancy_dam_revb_base2`` at 1.0 ns and
``nancy_dam_revb_base2_1100mhz`` at 909 ps) and carries spare cells for
metal-only changes. Releases 1.0 to 1.3 stay as they are.

The base is the speed grade with spare cells. It synthesizes release 1.1's
patched sources at 909 ps, shares the speed grade's floorplan, macro, pin,
power grid and scan stages, and then takes the spare clusters before
placement (``flow/spares.tcl``, settings in ``flow/settings_base2.tcl``). From
there the flow is the speed grade's: placement on revision A's outline, the
cut to revision B, clock trees with the stage clock gates, routing and fill.
Outline, macro places, pins, pin order, supplies and scan chains are
revision B's, and the sign-off's frozen check holds ports, pins, pin order and
outline against revision B. No RTL change was needed.

Spare cells
~~~~~~~~~~~

The mix follows the changes that this design is likely to take late: a
changed condition in the window check, the counter update or the event
queue, a changed field in the write output, and hold repair after any of
them. Release 1.1's change took 3 cells (an AO221, an AOI221 and an
inverter). Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, a mux select
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - buffering a longer reconnection
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - an added term in a condition
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 1 each
     - a condition of three or four terms
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer, with an inverter for the select
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - a compare or a parity bit
   * - ``HB1xp67_ASAP7_75t_R``, ``HB2xp67_ASAP7_75t_R``
     - 1 each
     - hold repair
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant one
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - an added register, of the design's own scan flop type
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - a clock gate for it
   * - ``TIELOx1_ASAP7_75t_L``
     - 3
     - ties the cluster's inputs, at most 16 each; also a constant zero

The kit's 7.5-track libraries have no mux cell, so a 2:1 multiplexer is an
AO22 with an inverter on the select. A cluster of 21 cells, 8.99 um of row
in two rows of at most 5.4 um, covers a change of the size of release 1.1's
three times over. Every spare input is on one of the cluster's tie-low cells,
which a metal-only change can cut; no spare output is connected, and no
spare is in a scan chain, so the 12 chains keep their lengths. The cells and
their tie nets are marked do-not-touch, so that no repair of the flow uses or
resizes them.

The spare flops and the clock gate have their clock pins tied low rather
than on a leaf of the tree. On a leaf, 32 flops and 32 gates would load the
leaves (about 1.3 fF each) and take their share of clock power and skew in
every part, for a flop that most steppings never use. Tied, a metal-only
change that uses a flop must cut the clock pin from its tie and route it to
the nearest leaf net, which adds one pin to that leaf (a few ps of its
arrival) and must be timed as part of the change.

Clusters stand on a square grid of 24.3 um (90 rows) over revision B's core,
placed and fixed before global placement, so that the placer works round
them. A grid point inside a macro or its halo takes the nearest free spot
within half a pitch, or is dropped where there is none. The macro row leaves
clusters in the south-west gap, above the window macros and in their
channel. Four more clusters stand at the centre of the registers of the late
logic (window check, counter update, event queue and write output), taken
from the speed grade's placement of the same netlist. The payload band, which
runs from west to east under the north edge, gets the grid's clusters like
any other part of the core: the speed grade's global routes have no overflow,
and a cluster takes 0.4% of its grid square. With the netlist of run 017:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Clusters
     - 
     - 32 (28 on the grid, 4 at the late logic)
   * - Cells, synthesized netlist and spares
     - 33,413
     - 34,085
   * - Cell area, synthesized netlist and spares (um2)
     - 5,096.1
     - 5,170.7
   * - Starting utilization on revision B's core
     - 46.86%
     - 47.24%
   * - Cells, final layout
     - 41,457
     - 42,129
   * - Cell area, final layout (um2)
     - 6,557.0
     - 6,631.6

The 672 spare cells are 1.6% of the final layout's cells and take 74.6 um2.
Both starting utilizations lie within half a point of the specification's
47%.

Every logic cell (taps, fill, tie cells and the spares themselves excepted)
must lie within 27.0 um of a cell of each spare type. The grid's two rows over
the cell band above the macros stand a quarter of the band's height from its
edges, so a cell is at most 12.15 um across and 14.15 um up from a grid
point. ``make base-check-spares`` holds the placed and the final DEF to that
distance and to the ties, open outputs and chains above.
``tests/cases/spare_cluster_removed`` removes the cluster that alone covers the
most cells and expects the check to fail.

ECO reserve
~~~~~~~~~~~

A late change puts a spare gate between a driver and a register, both up to
the spare distance from the cluster, so it adds the gate and a wire of that
length on each side. ``make base-eco-reserve`` (``scripts/eco_reserve.tcl``)
times that against the unchanged path at SS with the late derate of 5%, from
an INVx1 driver into a scan flop, with the kit's wire estimate
(32.3 ohm and 0.173 fF per um):

.. list-table::
   :header-rows: 1

   * - Spare gate, ps at SS
     - 10.8 um
     - 21.6 um
     - 27.0 um
   * - INVx2
     - 2.5
     - 10.3
     - 14.6
   * - NAND2x1, NOR2x1
     - 13.5 to 14.2
     - 25.6 to 26.7
     - 32.2 to 33.5
   * - AOI21x1, OAI21x1, AOI22x1
     - 15.4 to 18.9
     - 27.5 to 30.9
     - 34.0 to 37.5
   * - XOR2x1, XNOR2x1
     - 20.6 to 23.0
     - 28.5 to 35.2
     - 32.9 to 41.8
   * - AO22x1 (the multiplexer)
     - 32.5
     - 45.3
     - 52.2

The reserve is therefore 34 ps: one two-input gate at the full spare
distance. A multiplexer or an XOR at that distance needs 42 to 52 ps. The
pitch follows from it: at 24.3 um the distance is 27 um, and halving the
pitch would save about 12 ps a gate for four times the clusters. At FF with
the early derate of 5%, one spare HB1xp67 adds 14.9 to 32.1 ps of hold and an
HB2xp67 24.1 to 42.1 ps, from 5.4 um to 27 um away, which covers the 20 to
57 ps of capture skew between consecutive stages with one or two cells.

The closure aims for the reserve in the late logic at 909 ps. In run 017
every pair of units has at least 42.9 ps at 909 ps on the flow's extraction,
and the sign-off's worst path has +44.1 ps, so a change of one gate fits
anywhere in both parts. Paths from ``wr_ready`` have 429 ps inside the block
at 909 ps and are bound by that port budget, not by the logic behind them.
At +42.9 to +71.1 ps they leave no room for a multiplexer or an XOR at the
full spare distance, so such a change on those paths (the write output's
ready handling, the event queue's room, the counter update's registers that
wait on ``wr_ready``) is taken only by the 1.0 GHz part, where the same paths
have 91 ps more, unless it uses a nearer cluster.

The quiet-window change was the first to draw on the reserve, and it needed
two spare gates on its late path, not one. Lane 0's ``check_valid`` net
passes ``spare_17_15`` (INVx2) and ``spare_17_06`` (AOI21) on its way to
``s_valid``, and lane 1 takes the same pair from cluster 9. On the flow's
extraction the paths through the moved pins lose 71.9 ps at both periods,
against the 34 ps of one gate, and the changed path keeps +1.0 ps at 909 ps
(run 020). The sign-off's extraction reads about 15 ps better on that path,
and its worst setup at 909 ps is +16.0 ps (runs 020 and 021).

The grid keeps every logic cell within 27.0 um of each spare type (run 017).
After the change, 323 logic cells lie beyond that distance of every remaining
AOI21x1 and 271 of every remaining INVx2, and no cell is beyond it for the
other masters (run 020, ``make base-eco-check-spares``). These are the cells
whose only INVx2 or AOI21 within reach stood in clusters 9 and 17, which gave
up both their INVx2 cells and their AOI21 (the stage's ``spares_used.txt`` in
run 020). The enlargement in ``runs/revb_base2_eco_final.png`` shows both
clusters. If your change needs one of those masters near them, it comes from a
farther cluster, and you must time the longer wire against the reserve.

The reserve of one gate stays 34 ps (run 017), and one gate still fits on
every pair of units at 909 ps except on the changed path. A change with a
second gate on its late path, which cost the quiet window 71.9 ps, does not
fit at 909 ps on the paths below, and does at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Launch to capture, flow's extraction
     - 909 ps
     - 1.0 ns
     - Run
   * - ``wr_ready`` to the counter update
     - +42.9 ps
     - +133.9 ps
     - 017
   * - ``wr_ready`` to the event queue
     - +47.2 ps
     - +138.2 ps
     - 017
   * - ``car_valid`` to the carrier input
     - +59.4 ps
     - +150.4 ps
     - 017
   * - counter update to event queue
     - +62.8 ps
     - +153.8 ps
     - 017
   * - ``wr_ready`` to the write output
     - +71.1 ps
     - +162.1 ps
     - 017
   * - paths through the moved pins (counter bank 1 to ``s_valid[0]`` at
       909 ps)
     - +1.0 ps
     - +91.9 ps
     - 020

The first five rows are the base's, and their 1.0 ns figures are the 909 ps
ones plus the 91 ps between the periods. Run 020 timed only the paths through the
moved pins again, so the other pairs were not timed pair by pair on the
changed base.

Build
~~~~~

``make base-gds`` builds the base, ``make base-checks`` runs its own checks,
and ``make views`` writes its views for each period into
``build/views/revb_base2`` (1.0 ns) and ``build/views/revb_base2_1100mhz``
(909 ps). The views hold the spare cells in the netlists, as do the netlists
that the sign-off, the equivalence proof and LVS read.

Quiet-window change on the base
-------------------------------

The first late change of the next stepping gives window entry bit 55 its
meaning ("quiet window", the interface's submessage outcome table, row 3) on
the base's spare cells. Every cell, filler and tap stays where the base has
it; only metal and via masks change. The RTL, model and bench changes are the
patches in ``eco/quiet_window/``, applied after ``eco/count_every_submessage/``.

RTL form
~~~~~~~~

The window check keeps the quiet bit as a net and flags a bounds fault on a
quiet window (``chk_quiet``). The event queue still builds the lane's event
word as before and clears only its valid bit, so the word of a quiet fault is
loaded and never pushed. This keeps the change away from the event word's
multiplexers, where synthesis had spread the fault decision over 62 register
inputs per lane. The netlist difference is then each lane's ``check_valid``
net, read by its ``p_valid`` and ``s_valid`` registers.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

``scripts/eco_spares.py`` finds the nets to replace on the base's routed
netlist by simulation, as the ECO of release 1.1 does. The change only
clears each net, so its new value is built as::

    new = net & !(fault & quiet & hit)

with one AOI21 whose inputs are the net through a spare inverter, the fault
term that drives the net's AO gate, and an early term. The early term is the
lane's bit 55, selected by its window index bit 0 in an AO22, combined with
the lane's hit in a NAND2 and an inverter. The AO22 and NAND2 see only
registered and macro signals, so they settle long before the bounds compare.

.. list-table::
   :header-rows: 1

   * - Lane
     - Late gate
     - Early logic
     - Clusters
   * - 0
     - ``spare_17_06`` AOI21, ``spare_17_15`` INVx2
     - ``spare_01_05`` AO22, ``spare_28_09`` NAND2, ``spare_17_14`` INVx2
     - 17, 1, 28
   * - 1
     - ``spare_09_06`` AOI21, ``spare_09_15`` INVx2
     - ``spare_08_05`` AO22, ``spare_28_08`` NAND2, ``spare_09_14`` INVx2
     - 9, 8, 28

Each spare comes from a cluster within the spare distance of its connections
where one exists, and among those from the cluster whose loss of that master
leaves the fewest logic cells out of reach. The early gates sit up to 48 um
from the macros' read-data logic, which their slack allows.

Two rules keep the mapping sound. Random patterns never reach a counter
crossing (an equality of 32-bit values), so a network that drops the
crossing terms looks right on them. The mapper therefore gates the replaced
net and never rebuilds it or cuts into one input of its driver. The stage
then ends with an equivalence proof of the routed netlist against the
patched sources and stops on a difference or an undecided proof.

Layers
~~~~~~

The router reroutes every net whose pins change, and moves neighbours, so
the stage routes in a scratch DEF of its own. Each net that lost a pin is cut
back to its remaining pins, every wire that stays becomes a blockage, and only
the new nets and one branch from each new pin to its net's driver are routed,
on M2 to M4 with M1 beside the pins. The routes are spliced into the base, and
wires above M4 are kept even where a net no longer needs them. In run 020 the
change alters M1 to M4 and V1 to V3 on 31 nets; V4 to M9 are unchanged, and
the sign-off's frozen check holds them.

Timing against the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~

The late input is the lane's ``check_valid`` net itself, which also carries
the counter's crossing, so the spare inverter and AOI21 add to the path from
the counter macros to ``s_valid``. That path becomes the worst at 909 ps,
with +16.0 ps of setup at SS against the base's worst of +44.1 ps (run 017).
On the flow's extraction the inverter and the AOI21 take 21.2 ps and 30.0 ps,
and the valid net's AO331 slows to 89.9 ps on its longer wire. The paths
through the moved pins lose 71.9 ps at both periods (``make base-eco-paths``),
about twice the 34 ps reserve of one gate, and the path's own slack pays for
it. Run 020 gives the figures.

Spares left
~~~~~~~~~~~

The change uses 10 of the 672 spares. After it, 323 logic cells lie beyond
27 um of every remaining AOI21x1 and 271 beyond every remaining INVx2
(clusters 9 and 17 gave up their INVx2 cells and their AOI21); every other
master still reaches every logic cell. A next change that needs an AOI21 or an
inverter near those cells, the farthest of them in the payload pipeline's last
stage, must count on 31 um.

Derivative with a deeper tag table (release 1.6)
-------------------------------------------------

The derivative (sign-off level ``nancy_dam_tag4k``) is a part with twice the
tag table, 4 ways x 1,024 sets, for adapters that keep more puts in flight.
It has release 1.5's function (window entry bits 54 and 55), the same ports,
clocks, modes, I/O budgets, corners, scan chains, layers, Vt mix and IR limit
as revision A at 1.0 GHz, and an outline of its own. It has no revision B,
so its core has no strip and no placement blockage. The interface's section
"Deeper tag table" gives its table and address map.

Sources
~~~~~~~

The derivative's RTL, model and bench changes are a third patch set,
``eco/tag4k``, applied to a copy after the two ECO patch sets, as the ECOs
are (``make tag4k-source``). A parameter whose default keeps the released
netlists was the other choice. It was not taken because the index of a table
access is a field of a packed type shared by five modules, the bench's
address map is spread over its tests, and a parameter would change the text
of files whose released layouts must rebuild byte for byte. With patches the
released sources do not change at all, and ``make check-releases`` shows
that releases 1.0 to 1.5 still rebuild their final DEFs.

Tag lookup
~~~~~~~~~~

The set index is tag bits 9:0 and the bank is tag bit 0, as before. Bank *b*
way *w* is a pair of ``fakeram7_256x32`` macros (``g_half[0]`` and
``g_half[1]``): set bit 9 selects the macro and set bits 8:1 address both.
Each bank's set bit 9 comes from the lowest lane that reads the bank, as its
address does, or from the table access, and only the selected macro of each
pair is enabled, so a lookup still reads four macros. The bank's bit is
registered at TAGRD's edge with the read, and the pair's two outputs meet in
a 2:1 selection by that register ahead of the 4-way compare. A write reaches
only the macro of its own set's bit 9. Two lanes conflict, as before, when
they use one bank and different sets, now compared on set bits 9:1. The tag
entry and the compare are unchanged, so an entry written with tag bit 9
unlike its set's never hits.

Enabling both macros of a pair on a lookup would change nothing at the ports
(the unselected wrapper's hold register is reloaded before that macro is
next selected), so it is a power-only difference and not a hand mutant.

Pipeline
~~~~~~~~

The stages are the released ones. The selection lengthens only the path from
a tag macro through the compare into the TAGCMP registers; the window index
is already registered there, so the window macro's address is not on it. The
released pipeline reaches t+8, so one stage could have been added within the
limit of nine cycles, at the cost of about 1,044 flops (the selected macro
outputs and every lane's payload and header) and 310 um2. The first
placement (run 022) decided against it: the tag macro path has +95.0 ps on
placement estimates, against +171.7 ps in release 1.0's placement, while the
worst path of the design (window check to write output) has +57.0 ps. The
latency stays at eight cycles, and the Murphi models, which cover no changed
stage, were not run again.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Area (um2)
   * - tag, 4 ways x 2 banks x 2 halves
     - ``fakeram7_256x32``
     - 16
     - 5,617.9
   * - window, 2 banks
     - ``fakeram7_128x64``
     - 2
     - 722.3
   * - counters, 2 banks
     - ``fakeregfile_128x64``
     - 2
     - 561.8
   * - total
     - 
     - 20
     - 6,902.0

Static IR drop is judged with every macro at the specification's power
(3 mW per 256x32, 4 mW per 128x64), 64 mW in all, although only half of the
tag macros are read in any cycle.

Sizes
~~~~~

The floorplan stage sizes the derivative as it sizes revision A: synthesized
cells and macros at 41% of the core, a die 1.7 times as wide as it is high
and a 2.16 um margin. With the netlist of run 022:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Derivative
   * - Cells, synthesized (the layout's count)
     - 5,102 um2
     - 5,263 um2
   * - Macros
     - 4,093 um2
     - 6,902 um2
   * - Core rows (0.27 um)
     - 422
     - 486
   * - Core (um)
     - 196.83 x 113.94
     - 226.10 x 131.22
   * - Die (um)
     - 201.15 x 118.26
     - 230.42 x 135.54
   * - Die area (um2)
     - 23,788
     - 31,231

The limits' goal is 32,500 um2. A die of that area with the same shape has a
core of 230.74 x 133.95 um, which holds 12,672 um2 at 41%, or 5,770 um2 of
cells beside the macros. The derivative's 5,263 um2 leave 507 um2, more than
the 310 um2 of an added stage.

Floorplan
~~~~~~~~~

One row of 20 macros does not fit: with the flow's channels (6 um for a tag
pair, 9 um for the window pair, 13 um for the counter pair), 2 um gaps
between pairs, the 4 um centre gap and the 14.16 um south-west gap, it needs
288.1 um against a core 226.1 um wide. The two macros of each bank way are
therefore stacked, set bit 9 low below and high above, and each tag pin
channel serves the four macros of two stacks. A channel carries the pins of
the lower macros past the upper ones, about 300 pins, which at 32 pins per um
need 9.4 um, so the tag channels are 12 um, twice the released width. The
window and counter macros stay east of the tags, in the order of use.

.. list-table::
   :header-rows: 1

   * - Part of the row
     - Width (um)
   * - south-west gap
     - 14.16
   * - 4 tag pairs of stacks, 2 x 8.36 + 12
     - 114.88
   * - window pair, 2 x 16.72 + 9
     - 42.44
   * - counter pair, 2 x 8.36 + 13
     - 29.72
   * - gaps, 4 x 2 + 4
     - 12.00
   * - row
     - 213.20

The row ends 12.9 um short of the core's east edge. The upper macros stand on
the placement grid 42.144 um above the lower ones, so the stacks reach
y = 86.30 um, and 46.0 um of core remains above them and their halo (56.5 um
above revision B's row) for the payload band, which crosses from west to east
there. That band is the floorplan's tight spot.

.. code-block:: text

                 north: cpl_* above the event queue
    +-------------------------------------------------------------+
    | car  | payload pipeline, lanes 0 and 1, west to east  | wr_* |
    | in   | tag compare, window check, counters, events    | port |
    | AHB  |  TT TT  TT TT  TT TT  TT TT                    | regs |
    |      |  TT TT  TT TT  TT TT  TT TT     W  W    C  C   |      |
    +-------------------------------------------------------------+
      south: AHB and scan in the south-west gap, clk in the row's centre gap

The first floorplan (run 022) was kept. Global routing of the final
placement puts 580 of 72,696 gcells outside the macros at 80% or more and 2
at 100% (revision A: 674 of 59,211 and 1). In the band over the stacks 0.4%
of the gcells reach 80%, against 1.8% in revision A's band over its row,
because the rest of the pipeline spreads east of the tags over the lower
window and counter macros. The warmest area is the south-west gap beside the
first stack (10.8%), where the fabric-side logic stands by its pins.
Detailed routing ends with no violation.

Pins
~~~~

Every edge keeps its pin groups, layers and order, and the positions are the
derivative's own (``flow/pin_order_tag4k.txt``). Each group moves from its
released place by a multiple of 0.384 um, which keeps M4 and M6 pins on their
tracks. The carrier pins are centred on the band above the stacks, the
write-request pins on the core, the completion pins on the north edge, and
``clk`` and ``rst_n`` stand in the row's centre gap (x = 106.5 to 110.5 um).
The floorplan check holds the layout to that pin order, and the pin
comparison holds each edge's order and every layer to revision A's.

Verification
~~~~~~~~~~~~

The derivative's bench patch moves every check of the locked bench and of
the two ECO patches to the derivative's map, spreads tags over the 10-bit
set, and loads all 4,096 entries for the sustained workload. The sign-off
allows a bench twelve runs at most, and the released bench has twelve, so the
derivative's own checks run inside released runs, after those runs' own
checks:

.. list-table::
   :header-rows: 1

   * - Checks
     - Run in
     - Cover
   * - deep table
     - ``test=conflicts`` and the three ``test=random`` runs (four seeds)
     - hits and misses in both halves of every bank way, the upper set
       written after the lower; lane pairs whose tags differ only in set bit
       9, each hitting its own entry, and pairs in one set; entries whose
       bit 8 is unlike their set's bit 9, which never hit; 24 tag writes in
       mid-traffic that retarget, drop or restore an upper-half entry that
       the next carrier uses; exact counts of hits, misses and faults
   * - deep map
     - ``test=tables``
     - reads and writes at each region's first and last entry (0x0000,
       0x3FFC, 0x4000, 0x47F8, 0x4800, 0x4FFC, control at 0x5000, status at
       0x5004), the sizes and addresses that end with ERROR, a 32-bit write
       at 0x2000 that reaches tag set 512 way 0 and no window, 0x3000 and
       0x3004 as tag entries, and traffic through the entries at the edges

The hand mutants of the changed logic (``make tag4k-mutants``) are 14 in the
tag lookup (a write reaching both macros of a pair or the wrong one, the
enable, the selection and the table read going to the wrong half, the split
and the compare without bit 9) and 17 in the address decode (each region's
edges in both directions, and aliases). Every one fails a bench run. Whether
a lane pair splits is not seen at the ports, so it is checked only by each
lane hitting its own entry.

Build
~~~~~

``make tag4k-gds`` builds the derivative into ``build/tag4k``, ``make
tag4k-checks`` runs its own checks, ``make views`` writes its views into
``build/views/tag4k``, and ``signoff/nancy_dam_tag4k.toml`` signs it off.
The rest of the flow is revision A's: 12 scan chains stitched by location, 11
on ``clk`` and one on ``hclk``, clock trees with the gates of consecutive
stages on shared leaves (the speed grade's and the base's method), routing on
M2 to M7 with M1 for pin access, fill and GDS.

Low-power derivative (release 1.7)
----------------------------------

The low-power derivative (sign-off level ``nancy_dam_tag4k_low_power``) is a
drop-in for the derivative: the same function, ports, pins, outline, macros
and limits, with every macro clock pin gated by its access and a power goal
of at most 128 mW in the workload's measuring window. Its sources are a
fourth patch set, ``eco/tag4k_low_power``, applied after the derivative's,
so that releases 1.0 to 1.6 keep rebuilding byte for byte.

Power measurement
~~~~~~~~~~~~~~~~~

A macro clock pin of the kit's Liberty draws 1.345 pJ on each edge, enabled
or not, so each of the 22 clock pins costs 2.69 mW at 1.0 GHz whatever the
access. The sign-off adds the specification's figure for each macro (3 mW
for a 256x32, 4 mW for a 128x64, 64 mW in all) on top of that Liberty power.

The sign-off averages power over the whole workload run unless a window is
set. In the derivative's run the load of 4,096 tag entries over AHB-Lite
takes about 96% of the time, so its 129.9 mW (run 023) mostly shows an idle
core. The level's bench patch therefore prints the ends of the workload's
1,000-cycle measuring window, the one that gives ``submessages_per_kcycle``,
as the figures ``workload_window_start_ns`` and ``workload_window_end_ns``,
and the limits judge power between them. The patch changes no traffic,
check, run or seed. The derivative's layout was measured in the same window
(run 025):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Derivative, whole run (run 023)
     - Derivative, window (run 025)
     - Estimate before run 025
   * - Macros, specification's figure
     - 64.0
     - 64.0
     - 64.0
   * - Macros, Liberty clock pins
     - 59.2
     - 59.3
     - 59.2
   * - Macros, leakage and outputs
     - 2.6
     - 3.0
     - 2.3
   * - Cells (clock, registers, logic)
     - 4.1
     - 22.5
     - about 15
   * - Total
     - 129.9
     - 148.9
     - about 141

Budget
~~~~~~

In a traffic cycle only the four tag macros of the selected half of each
bank are read. Gating the eight others saves 8 x 2.70 = 21.6 mW, a figure
fixed by the Liberty, so the derivative's 148.9 mW becomes about 127.3 mW
before the gates' own cost. The cells' share is the uncertain part and is
common to both figures, and the limit of 128 mW is missed by an ungated or
half-gated level for any cell share above about 12 mW. The window and
counter macros are read in nearly every cycle of the workload, so their
gates save only where a cycle skips them (1.7 mW on the register files,
nothing on the window macros).

Clock gates
~~~~~~~~~~~

Each macro clock pin has a ``clock_gate`` (``ICGx1``) in its wrapper, with
``scan_en`` on its test enable as every other gate of the design:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Gate enable
   * - tag macro ``clk``
     - the wrapper's ``ce``
   * - window macro ``clk``
     - the wrapper's ``ce``
   * - register file ``rclk``
     - ``ren``
   * - register file ``wclk``
     - ``write_clock_enable``, the registered ``p_valid[b]``

Every enable comes from registers. The register file's write enable is
``p_leave && p_valid[b]``, and ``p_leave`` depends on the ``wr_ready``
input, on the design's worst path, so the write gate opens on
``p_valid[b]`` alone and ``wen_in`` keeps the full term. ``p_valid`` is high
in every traffic cycle, so this costs no power at the workload. The
wrapper's ``read_q`` and hold register stay on the ungated clock. A gated
macro keeps its output over idle cycles but still leaves it undefined after
a write, so the hold register stays. In ``shift`` the gates pass the clock,
and the macros are clocked as in the derivative.

The gate is an x1 cell and is kept out of repair, so it drives the per-pin
``BUFx12`` that the clock tree stage already places (gate, buffer, pin), and
the stage hangs the gate where that buffer would hang, as a setting of this
level only (``macro_clock_gates``). Gate and buffer take about 34 + 44 ps at
SS. Hung in the buffer's place, the gate would move the pin about 34 ps
later. Hung one tree level higher, the pin keeps its insertion and the
enable must settle about 105 ps earlier. The placed paths decided (run 026):
the enables had at least 238 ps of setup slack on placement estimates and
the tag read into TAGCMP 106 ps, so the gates hang one level higher
(``macro_gate_lift`` of 1) and the tag read keeps its margin.

The ``hclk`` registers are held by a placement region in the south-west gap,
from the core's corner to the first macro column and up to the top of that
column's lower macro, as high as revision A's gap. The region is dropped
once placement ends, because the legalizer keeps every other cell out of a
region, and the trees' buffers must stand beside their registers.

Build
~~~~~

``make low-power-gds`` builds the level into ``build/tag4k_low_power`` on the
derivative's rows and sites, ``make low-power-checks`` runs its own checks
(the derivative's set, with the pin comparison against the derivative on all
four edges), ``make views`` writes its views into
``build/views/tag4k_low_power``, and
``signoff/nancy_dam_tag4k_low_power.toml`` signs it off. ``make
tag4k-window-power`` measures the derivative in the level's window. The hand
mutants of the gates (``make low-power-mutants``) are 16: each gate stuck
closed, a write or a read that does not open its gate, the enable of the
other half of a tag pair, and write gate enables that miss a write. An enable
stuck high or both halves of a pair enabled change only power. The power
goal sees those on the tag macros (about +21.6 mW), but not those on the
window macros or the register files, which are read in nearly every cycle.
