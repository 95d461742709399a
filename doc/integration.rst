Nancy-DAM integration notes
===========================

Nancy-DAM is delivered as two hard blocks from one netlist. Revision A fills
the full outline and ships in the current stepping. Revision B is the same
placement on an outline 53 rows lower, because the completion-event engine
north of it takes the top 12% of the height in the next stepping. Release 1.2
adds a 1.1 GHz part for revision B's slot, release 1.4 one base of
revision B for both speed grades of the next stepping, and release 1.6 a
derivative with a deeper tag table on an outline of its own, and release 1.7
a low-power drop-in for that derivative, each with a section of its own. This page tells you what you need to place these blocks
in the chip: the outline,
the pins, the supplies, the clocks and the budgets that the block's timing
assumes of you. The ports themselves are specified in the Nancy-DAM
interface, and the figures below name the run that measured them.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die (um)
     - 201.15 x 118.26
     - 201.15 x 103.95
   * - Die area (um2)
     - 23,788
     - 20,910
   * - Core (um), 2.16 um inside the die
     - 196.83 x 113.94 (422 rows)
     - 196.83 x 99.63 (369 rows)
   * - Macros
     - 12, in one row on the core's south edge
     - the same, in the same places

Revision B gives up the top 53 rows of revision A's core (14.31 um, the
fewest whole rows that cover 12% of 118.26 um). In revision A a placement
blockage covers those rows, so no cell of either revision stands there, and
in revision A the strip carries only the wires to the north pins and the
supply mesh. The hand-off views of each revision are built by
``make views`` into ``build/views/reva`` and ``build/views/revb``: GDS, LEF
abstract, netlist with and without physical cells, SPEF and Liberty at SS,
TT and FF, and the SDC of each mode.

The views of release 1.1 come from the layouts after its ECO (window entry
bit 54, see the Nancy-DAM interface), which added 3 cells to each revision
and moved no released cell. Outline, pins, supplies, clock trees and scan
chains are those of release 1.0, so every figure on this page holds for both
releases unless it names run 010. Release 1.0's layouts lack bit 54.

Pins
----

Every pin is placed from the pin order, ``flow/pin_order.txt``, which gives
each bus its edge, layer, pitch and first position, bit 0 first. West, east
and south pins stand at the same place on the same layer in both revisions.
North pins keep their x positions and move down with the edge, by 14.31 um.
Positions are in um from the die's south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - From, to (um)
   * - West
     - ``car_valid``, ``car_ready``, ``car_sop``, ``car_eop``,
       ``car_bytes[6:0]``, ``car_data[255:0]`` (267)
     - M4, 0.096
     - y 39.228 to 64.764
   * - West
     - ``car_data[511:256]`` (256)
     - M6, 0.128
     - y 35.664 to 68.304
   * - East
     - ``wr_valid[1:0]``, ``wr_ready``, ``wr_mask[13:0]``,
       ``wr_addr[89:0]``, ``wr_data[447:0]`` (555)
     - M4, 0.096
     - y 25.404 to 78.588
   * - East
     - ``wr_data[895:448]`` (448)
     - M6, 0.128
     - y 23.376 to 80.592
   * - North
     - ``cpl_valid``, ``cpl_ready``, ``cpl_event[63:0]`` (66)
     - M5, 0.192
     - x 94.332 to 106.812
   * - South
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[63:0]``,
       ``scan_en`` (91)
     - M5, 0.096
     - x 4.380 to 13.020
   * - South
     - ``hrdata[63:0]``, ``hreadyout``, ``hresp``, ``test_mode``,
       ``scan_in[11:0]``, ``scan_out[11:0]`` (91)
     - M7, 0.128
     - x 2.960 to 14.480
   * - South
     - ``clk``, ``rst_n``
     - M5
     - x 90.012 and 90.396

The west and east pins lie between 23.4 and 80.6 um, below revision B's core
top at 101.79 um. Two layers share each band, so a bus on M4 and a bus on M6
overlap along the edge. ``htrans[0]`` is read by nothing, because the slave
treats sequential and non-sequential transfers alike.

Layers and supplies
-------------------

Signals use M1 to M7 inside the block, and its pins are on M4 to M7. M8 and
M9 carry power. The block's supply pins are its M9 straps, which run north
to south over the whole die: 1.2 um wide, one pair every 6.48 um, with VDD
and VSS alternating 3.24 um apart. Connect the parent's supply to these
straps from above, across their whole length where you can. The LEF abstract
obstructs M1 to M8 except around the pins, and leaves M9 open but for the
straps.

The specification allows 2% of static IR drop per rail. In a chip the drops
of the parent grid and of the block add, so the block's own drop is what it
takes of that 2%. The sign-off's drop of each revision, fed at every M9
strap and with 3 mW for each 256x32 macro and 4 mW for each 128x64 macro, is
6.16 mV (0.88%) in both revisions (run 009). The project's own estimate,
which takes the default activity of the inputs, reads 1.46% in revision A and
1.47% in revision B on VSS. Hold the parent's own drop at the block's M9
straps under 0.5%, so that the two add to less than 2% with either figure.

Clocks
------

``clk`` enters at the south pin in the gap at the centre of the macro row,
and its tree spans the die. ``hclk`` enters in the south-west corner and its
tree stays there with the AHB-Lite slave. The port budgets of the SDC count
from each clock's mean arrival at the block's registers, not from the clock
pin. When you budget a path into or out of the block, add the mean insertion
delay below to the clock at the pin.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean insertion (A)
     - Spread (A)
     - Mean insertion (B)
     - Spread (B)
   * - ``clk``, SS
     - 284.4 ps
     - 250.9 to 301.4 ps
     - 271.3 ps
     - 247.5 to 286.4 ps
   * - ``clk``, FF
     - 160.7 ps
     - 141.7 to 170.9 ps
     - 153.4 ps
     - 142.9 to 167.1 ps
   * - ``hclk``, SS
     - 79.3 ps
     - 78.4 to 80.4 ps
     - 79.6 ps
     - 78.9 to 80.4 ps
   * - ``hclk``, FF
     - 45.3 ps
     - 44.4 to 46.3 ps
     - 45.5 ps
     - 44.6 to 46.2 ps

The spread of ``clk`` is wider than the tree's own skew on purpose. The
carrier input registers are clocked ahead of the mean, so that their inputs
meet hold with no minimum input delay, and they make the early end of the
spread. The macros' clock pins hang on the register tree and arrive 11 to
14 ps after the registers' mean at SS and 9 to 12 ps after it at FF. ``make clock-report`` gives these figures for the
current layout. Those above are of run 009's layouts, over the register
clock pins, with the flow's own extraction.

Port budgets
------------

The block's SDC (``constraints/func.sdc``, and the self-contained copy that
``make views`` writes) assumes the following of you. Delays count from the
clock's mean arrival inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``car_*`` (west)
     - ``clk``
     - 400 ps, 0 ps
     - 400 ps, 0 ps
   * - ``wr_*`` (east)
     - ``clk``
     - 450 ps, 0 ps
     - 450 ps, 0 ps
   * - ``cpl_*`` (north)
     - ``clk``
     - 400 ps, 0 ps
     - 400 ps, 0 ps
   * - AHB-Lite (south)
     - ``hclk``
     - 1.1 ns, 0 ns
     - 1.2 ns, 0 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk`` (chains 0 to 10), ``hclk`` (chain 11)
     - 500 ps, 0 ps
     - 500 ps, 0 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - the same, at 100 MHz
     - 4 ns, 0 ns
     - 4 ns, 0 ns

Every input is driven by the equivalent of a ``BUFx4_ASAP7_75t_R`` and every
output sees 5 fF. The minimum delays of 0 mean that an input may change at
the mean clock arrival and that an output may be sampled then: hold at every
port is met inside the block, and you need no hold margin of your own at its
pins. ``rst_n`` and ``hresetn`` are asynchronous and reach only their reset
synchronizers. The Liberty models of ``make views`` give the same arcs from
the block's clock pins, and every arc through an SRAM rests on the SRAMs'
typical-only Liberty, so its figures are estimates.

Resets
------

Each domain has its own active-low reset, synchronized inside the block, and
either may be asserted and released at any time, alone. Hold ``rst_n`` low for
at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, with
the clocks running. The core is in reset from the second ``clk`` edge after
``rst_n`` falls until the second edge after it rises, and the fabric side
likewise on ``hclk``. While the core is in reset, ``car_ready``,
``wr_valid`` and ``cpl_valid`` are low, and a table transfer ends with an
ERROR response unless the reset ends soon enough for the transfer to wait for
it. While the fabric side is in reset, ``hreadyout`` is low. What each reset
clears and keeps, and how long a table transfer can hold the bus, is given in
the Nancy-DAM interface.

Scan
----

Scan has 12 chains. Chains 0 to 10 shift on ``clk`` and chain 11 on ``hclk``,
each from ``scan_in[i]`` to ``scan_out[i]``. Raise ``scan_en`` to shift and
hold ``test_mode`` high throughout test: it bypasses the reset synchronizers,
so that ``rst_n`` and ``hresetn`` control their domains directly, and
``scan_en`` opens every clock gate. Shift at 100 MHz or slower. Every scan
flop passes its inverted output on, so a chain of odd length inverts the
pattern.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (both revisions)
   * - 0 to 9
     - ``clk``
     - 922 each
   * - 10
     - ``clk``
     - 923
   * - 11
     - ``hclk``
     - 195

The chains are stitched by location and then, once the clock tree stands,
again leaf by leaf of the tree, so the order of flops in each chain differs
between the revisions. ``build/revX/scan_chains_cts.txt`` lists each chain in
shift order for the test program.

The 1.1 GHz part of revision B
------------------------------

Release 1.2 adds a second part for revision B's slot, built afresh for a
``clk`` period of 909 ps (level ``nancy_dam_revb_1100mhz``, built into
``build/revb_1100mhz``). It has release 1.1's function, bit 54 included. Its
outline, pins, pin order, supply straps, scan ports and chain count are
revision B's, and the sign-off's frozen check holds its ports, pins, pin order
and outline against release 1.0's revision B, so you can place either part
without change. ``make views`` builds its views into
``build/views/revb_1100mhz``.

What differs between the two parts:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
     - 1.1 GHz part
   * - ``clk`` period in the SDC
     - 1000 ps
     - 909 ps
   * - Bound on ``rst_n``, ``hresetn`` and crossings into ``clk``
     - 1000 ps
     - 909 ps
   * - ``clk`` mean insertion at SS, spread (run 011)
     - 271.3 ps, 247.5 to 286.4 ps
     - 274.6 ps, 237.9 to 310.2 ps
   * - ``clk`` mean insertion at FF, spread (run 011)
     - 153.4 ps, 142.9 to 167.1 ps
     - 156.2 ps, 134.0 to 174.1 ps
   * - Power at the workload
     - 90.0 mW (sign-off, run 010)
     - 98.6 mW (sign-off, run 014)
   * - Static IR drop, worst rail
     - 0.88%, 6.16 mV (sign-off, run 010)
     - 0.97%, 6.77 mV (sign-off, run 014)
   * - Macro powers for your IR budget
     - 3 mW and 4 mW
     - 3.3 mW and 4.4 mW

Every I/O delay of the port budgets above is the same in ps for both parts,
so the logic around the block needs no change. Inside the block each
``clk`` port path has 91 ps less. The wider ``clk`` spread of the 1.1 GHz part
is on purpose: consecutive payload and header stages are clocked so that
each register is clocked no earlier than the one that feeds it, which takes
out most of their hold buffers. Port registers stay within 5% of the period
of the mean at every corner. The order of flops in each scan chain is the
part's own, in ``build/revb_1100mhz/scan_chains_cts.txt``.

The part's function was simulated at its own clocks: every testbench run
passes at 909 ps with ``hclk`` at 2.5 ns, a ratio of 2.75, on the RTL and on
the synthesized and final netlists (run 014). Its power and IR drop come from
the sign-off's workload at those clocks. The parent's budget of 0.5% at the M9
straps holds for this part too, since 0.97% and 0.5% add to less than 2%.

The next stepping's base of revision B
--------------------------------------

The next stepping takes one layout for revision B's slot: release 1.4's base
(``build/revb_base2``). A stepping has one mask set, so the 1.0 GHz and the
1.1 GHz parts are the same layout, sorted by speed at test. The base is
signed off at both periods (levels ``nancy_dam_revb_base2`` and
``nancy_dam_revb_base2_1100mhz``). Release 1.1's revision B and release 1.2's
speed grade stay available but are not for the next stepping. The base has
release 1.1's function, revision B's outline, pins, pin order, supplies and
scan ports, and 672 spare cells in 32 clusters for metal-only changes.
``make views`` builds its views into ``build/views/revb_base2`` (SDC and
Liberty at 1.0 ns) and ``build/views/revb_base2_1100mhz`` (at 909 ps). Both
netlists hold the spare cells.

.. list-table::
   :header-rows: 1

   * - Figure (run 017)
     - 1.0 GHz part
     - 1.1 GHz part
   * - Worst setup slack at SS
     - +135.1 ps
     - +44.1 ps
   * - Worst hold slack at FF
     - +4.8 ps
     - +4.8 ps
   * - Power at the workload
     - 89.8 mW
     - 98.6 mW
   * - Static IR drop, worst rail
     - 0.88%, 6.16 mV
     - 0.97%, 6.77 mV
   * - Macro powers for your IR budget
     - 3 mW and 4 mW
     - 3.3 mW and 4.4 mW

The I/O delays are those of revision B for both parts. Late changes in the
logic behind ``wr_ready`` (the write output's ready handling, the event
queue's room and the counter update's registers that wait on it) are bound by
the port budget of 450 ps outside, which leaves 429 ps inside at 909 ps. A
metal-only change there costs up to 34 ps of setup (one spare gate at the
spare distance, the Nancy-DAM plan, ECO reserve), which the 1.1 GHz part has
(+42.9 ps on those paths in run 017) but with little to spare, so such a change
must be timed for both parts and may be limited to the 1.0 GHz part.

The quiet-window change of the base
-----------------------------------

The next stepping's base takes its first metal-only change: window entry bit
55 becomes "quiet window" (the interface, window entry). Only parts made from
the changed base have the bit. Parts of releases 1.0 to 1.4, and the base of
release 1.4 without the change, keep bit 55 reserved and raise every bounds
fault.

The change alters these masks of the base, read from the two GDS files
(``make base-eco-masks``, run 020). Every other mask, from V4 up and every
base layer, is the base's.

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes gone
     - Shapes new
   * - M1
     - 21
     - 54
   * - V1
     - 21
     - 44
   * - M2
     - 50
     - 226
   * - V2
     - 11
     - 97
   * - M3
     - 25
     - 573
   * - V3
     - 5
     - 278
   * - M4
     - 7
     - 430

Ports, pins, outline, supplies, scan chains and the clock tree are the
base's. The LEF holds the base's pins and obstructions, pin for pin (only the
supply pins stand first in the file instead of last), and the views in
``build/views/revb_base2_eco`` (1.0 ns) and
``build/views/revb_base2_eco_1100mhz`` (909 ps) replace those of the base.
At 909 ps the worst setup slack at SS is +16.0 ps, on the changed valid path
from the counter macros to the event queue; hold at FF is +4.8 ps, as in the
base. Power and IR drop are the base's to within 0.1 mW (run 020).

Spare inventory after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Left
     - Logic cells beyond 27 um
   * - AO22x1
     - 2 (clusters 1, 8)
     - 30
     - 0
   * - AOI21x1
     - 2 (clusters 9, 17)
     - 30
     - 323 (up to 31.0 um)
   * - NAND2x1
     - 2 (cluster 28)
     - 62
     - 0
   * - INVx2
     - 4 (clusters 9, 17)
     - 60
     - 271 (up to 30.9 um)
   * - every other master
     - 0
     - as in the base
     - 0

The derivative with a deeper tag table
--------------------------------------

Release 1.6 adds a part of its own for adapters that keep more puts in
flight: the derivative (level ``nancy_dam_tag4k``, ``build/tag4k``), with 4
ways x 1,024 sets in the tag table and release 1.5's function, window entry
bits 54 and 55 included. It does not fit revision A's or revision B's slot.
Its ports, clocks, resets, scan chains, modes, I/O delays and layers are
revision A's, and so is everything on this page that names no outline,
position or figure. ``make views`` builds its views into
``build/views/tag4k`` (SDC and Liberty at 1.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure (runs 022 and 023)
     - Derivative
   * - Die (um)
     - 230.418 x 135.540 (31,231 um2), 1.7 times as wide as high
   * - Core (um), 2.16 um inside the die
     - 226.098 x 131.220 (486 rows)
   * - Macros
     - 20 on the core's south edge: 16 tag macros stacked in 8 columns,
       then 2 window and 2 counter macros
   * - Supplies
     - VDD and VSS as M9 straps north to south, 1.2 um wide, one pair every
       6.48 um, as in revision A
   * - Worst setup slack at SS, worst hold slack at FF
     - +141.3 ps, +10.1 ps
   * - Power at the workload
     - 129.9 mW (125.8 mW in the macros)
   * - Static IR drop, worst rail, with 3 mW for each 256x32 macro and
       4 mW for each 128x64 macro
     - 0.85%, 5.94 mV
   * - Clock insertion, mean at SS and FF
     - ``clk`` 308.6 and 176.7 ps, ``hclk`` 223.3 and 135.3 ps

The pins keep revision A's groups, layers and order on every edge, at the
derivative's own positions (``flow/pin_order_tag4k.txt``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - From, to (um)
   * - West
     - ``car_valid`` to ``car_data[255]`` (267)
     - M4
     - y 97.596 to 123.132
   * - West
     - ``car_data[511:256]`` (256)
     - M6
     - y 94.032 to 126.672
   * - East
     - ``wr_valid[1:0]`` to ``wr_data[447]`` (555)
     - M4
     - y 41.148 to 94.332
   * - East
     - ``wr_data[895:448]`` (448)
     - M6
     - y 39.120 to 96.336
   * - North
     - ``cpl_valid``, ``cpl_ready``, ``cpl_event[63:0]`` (66)
     - M5
     - x 108.972 to 121.452
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``, scan and ``test_mode`` (182)
     - M5, M7
     - as in revision A, x 2.960 to 14.480
   * - South
     - ``clk``, ``rst_n``
     - M5
     - x 108.300 and 108.684

The tables move in the AHB-Lite map: tag entries at 0x0000 to 0x3FFF,
windows at 0x4000, counters at 0x4800, control at 0x5000 and status at
0x5004 (the Nancy-DAM interface, "Deeper tag table"). Software written for
the released parts must take the derivative's map, because an address of the
released map can reach another table here: a word written at 0x2000 lands in
a tag entry.

The ``hclk`` tree reaches registers across 150 um of the south of the die,
so its insertion is 223 ps at SS against revision A's 79 ps. The block's
AHB-Lite budgets count from that mean, so add it to ``hclk`` at the pin when
you budget the bus outside (run 023).

The low-power derivative
------------------------

Release 1.7 adds a drop-in for the derivative: the low-power derivative
(level ``nancy_dam_tag4k_low_power``, ``build/tag4k_low_power``). Inside the
macro wrappers each macro clock is gated by its access; nothing else
changes that you can see. Its outline, pins and pin order, macro places,
supplies, ports, address map, clocks, resets, scan chains and budgets are
the derivative's, and the pin comparison against the derivative shows no
change on any edge. ``make views`` builds its views into
``build/views/tag4k_low_power``.

.. list-table::
   :header-rows: 1

   * - Figure (runs 025 and 027)
     - Derivative
     - Low-power derivative
   * - Power in the workload's measuring window (1,000 cycles at two
       submessages a cycle)
     - 148.9 mW
     - 124.8 mW (103.0 mW in the macros)
   * - Power over the whole workload run, mostly the table load
     - 129.9 mW
     - not measured
   * - Worst setup slack at SS, worst hold slack at FF
     - +141.3 ps, +10.1 ps
     - +128.1 ps, +2.9 ps
   * - Static IR drop, worst rail, every macro at the specification's figure
     - 0.85%, 5.94 mV
     - 0.76%, 5.31 mV
   * - Clock insertion, mean at SS (sign-off)
     - ``clk`` 308.6 ps, ``hclk`` 223.3 ps
     - ``clk`` 316.2 ps, ``hclk`` 88.6 ps

Its ``hclk`` registers stand in the south-west gap beside the AHB-Lite
pins, so the ``hclk`` insertion that you add to the bus budgets is 89 ps at
SS, about revision A's, and not the derivative's 223 ps. Use the power
figure in the window for the supply and thermal budget of sustained traffic;
both power figures rest on the macros' Liberty and the specification's
figures, so they are estimates.

What was not checked
--------------------

- The SRAMs have a typical-only Liberty. Every timing figure through them,
  in the sign-off and in the Liberty views, is an estimate with a 10% derate.
- Current density. The kit's LEF gives no current limits, so neither the
  block's wires nor its supply straps were held to one.
- DRC. The sign-off runs the kit's rules on a sample of windows of each
  layout, not on the whole die.
- The port budgets were checked against the block's own SDC, not against a
  parent's timing. Flat timing with the parent was not run.
- The Liberty models leave out the bounds on the paths between ``clk`` and
  ``hclk``, which the block's own SDC sets with ``set_max_delay``, so they
  may read those paths too tight. Every such path ends on a synchronizer or
  on held data inside the block, so the parent need not time them.
- The function was simulated at three clock ratios only: 2.5, 2.531 and
  2.75 (the specification, Clocks and resets).
- The input capacitance in the Liberty models is the layout tool's pin and
  wire load of each input, bus bits included; it was not compared with a
  parent's extraction.
