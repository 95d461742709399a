Nancy-DAM integration notes
===========================

Nancy-DAM is delivered as two hard blocks from one netlist. Revision A fills
the full outline and ships in the current stepping. Revision B is the same
placement on an outline 53 rows lower, because the completion-event engine
north of it takes the top 12% of the height in the next stepping. Four more
parts have a section each: a 1.1 GHz part for revision B's slot, the next
stepping's base of revision B for both speed grades, a derivative with a
deeper tag table on an outline of its own, and a low-power drop-in for that
derivative. This page tells you what you need to place these blocks in the
chip: the outline, the pins, the supplies, the clocks and the budgets that
the block's timing assumes of you. The ports themselves are specified in the
Nancy-DAM interface. Every part is laid out in run 029 and signed off in
run 030, and each figure below names the run that measured it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure (run 030)
     - Revision A
     - Revision B
   * - Die (um)
     - 200.826 x 118.260
     - 200.826 x 103.950
   * - Die area (um2)
     - 23,750
     - 20,876
   * - Core (um), 2.16 um inside the die
     - 196.506 x 113.940 (422 rows)
     - 196.506 x 99.630 (369 rows)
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

Both revisions have release 1.1's function. Window entry bit 54 (count every
submessage) is in their netlist from synthesis on, and bit 55 is reserved
(the Nancy-DAM interface, table "Window entry").

Pins
----

Every pin is placed from the pin order, ``flow/pin_order.txt``, which gives
each bus its edge, layer, pitch and first position, bit 0 first. West, east
and south pins stand at the same place on the same layer in both revisions.
North pins keep their x positions and move down with the edge, by 14.31 um.
Every pin abuts its edge, so the east pins stand at x = 200.826 um.
Positions are in um from the die's south-west corner, along the edge, and
are those of the final DEFs of run 029.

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
6.16 mV (0.88%) on VSS in both revisions (run 030). Hold the parent's own
drop at the block's M9 straps under 0.5%, so that the two add to less than
2%.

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
     - 283.8 ps
     - 256.2 to 296.7 ps
     - 280.6 ps
     - 253.1 to 293.1 ps
   * - ``clk``, FF
     - 161.0 ps
     - 145.3 to 171.7 ps
     - 158.9 ps
     - 143.1 to 168.6 ps
   * - ``hclk``, SS
     - 80.0 ps
     - 79.5 to 80.7 ps
     - 79.6 ps
     - 79.1 to 80.3 ps
   * - ``hclk``, FF
     - 45.5 ps
     - 45.0 to 46.0 ps
     - 45.3 ps
     - 44.7 to 45.8 ps

The spread of ``clk`` is wider than the tree's own skew on purpose. The
carrier input registers are clocked ahead of the mean, so that their inputs
meet hold with no minimum input delay, and they lie at the early end of the
spread. The macros' clock pins hang on the register tree and arrive 9 to
18 ps after the registers' mean at SS and 6 to 12 ps after it at FF.
``make clock-report`` gives these figures over the register clock pins,
with the flow's own extraction. Those above are of run 030.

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
     - Flops (both revisions, run 030)
   * - 0 to 9
     - ``clk``
     - 922 each
   * - 10
     - ``clk``
     - 923
   * - 11
     - ``hclk``
     - 198

The chains are stitched by location and then, once the clock tree stands,
again leaf by leaf of the tree, so the order of flops in each chain differs
between the revisions. ``build/revX/scan_chains_cts.txt`` lists each chain in
shift order for the test program.

The 1.1 GHz part of revision B
------------------------------

A second part for revision B's slot is built for a ``clk`` period of 909 ps
(level ``nancy_dam_revb_1100mhz``, built into ``build/revb_1100mhz``). It has
release 1.1's function, bit 54 included. Its outline, pins, pin order, supply
straps, scan ports and chain count are revision B's, and the sign-off's
frozen check holds its ports, pins, pin order and outline against revision
B's layout (run 030), so you can place either part without change.
``make views`` builds its views into ``build/views/revb_1100mhz``.

What differs between the two parts:

.. list-table::
   :header-rows: 1

   * - Item (run 030)
     - Revision B
     - 1.1 GHz part
   * - ``clk`` period in the SDC
     - 1000 ps
     - 909 ps
   * - Bound on ``rst_n``, ``hresetn`` and crossings into ``clk``
     - 1000 ps
     - 909 ps
   * - ``clk`` mean insertion at SS, spread
     - 280.6 ps, 253.1 to 293.1 ps
     - 283.6 ps, 238.0 to 336.2 ps
   * - ``clk`` mean insertion at FF, spread
     - 158.9 ps, 143.1 to 168.6 ps
     - 160.4 ps, 133.8 to 189.7 ps
   * - ``hclk`` mean insertion at SS and FF
     - 79.6 ps and 45.3 ps
     - 77.6 ps and 44.6 ps
   * - Hold buffers on functional paths
     - 2,119
     - 1,483
   * - Power at the workload
     - 89.8 mW
     - 99.0 mW
   * - Static IR drop, worst rail
     - 0.88%, 6.16 mV
     - 0.97%, 6.77 mV
   * - Macro powers for your IR budget
     - 3 mW and 4 mW
     - 3.3 mW and 4.4 mW

Every I/O delay of the port budgets above is the same in ps for both parts,
so the logic around the block needs no change. Inside the block each ``clk``
port path has 91 ps less. The wider ``clk`` spread of the 1.1 GHz part is on
purpose. The clock gates of consecutive payload and header stages share leaf
buffers and are padded so that each stage is clocked close to the stage that
it feeds, to take skew out of their hold checks (the Nancy-DAM design plan,
Clock gates of consecutive stages). Port registers stay within 5% of the
period of the mean at every corner. The order of flops in each scan chain is
the part's own, in ``build/revb_1100mhz/scan_chains_cts.txt``.

The part's function was simulated at its own clocks: every testbench run
passes at 909 ps with ``hclk`` at 2.5 ns, a ratio of 2.75, on the RTL and on
the synthesized and final netlists (run 030). Its power and IR drop come from
the sign-off's workload at those clocks. The parent's budget of 0.5% at the M9
straps holds for this part too, since 0.97% and 0.5% add to less than 2%.

The next stepping's base of revision B
--------------------------------------

The next stepping takes one layout for revision B's slot: the base
(``build/revb_base2``). A stepping has one mask set, so the 1.0 GHz and the
1.1 GHz parts are the same layout, sorted by speed at test. The base is
signed off at both periods (levels ``nancy_dam_revb_base2`` and
``nancy_dam_revb_base2_1100mhz``). Revision B and the 1.1 GHz part stay
available but are not for the next stepping. The base has release 1.5's
function, with window entry bits 54 and 55, and revision B's outline, pins,
pin order, supplies and scan ports, which the sign-off's frozen check holds
against revision B's layout (run 030). It carries 672 spare cells in 32
clusters for metal-only changes. ``make views`` builds its views into
``build/views/revb_base2`` (SDC and Liberty at 1.0 ns) and
``build/views/revb_base2_1100mhz`` (at 909 ps). Both netlists hold the spare
cells.

.. list-table::
   :header-rows: 1

   * - Figure (run 030)
     - 1.0 GHz part
     - 1.1 GHz part
   * - Worst setup slack at SS
     - +122.6 ps
     - +31.6 ps
   * - Worst hold slack at FF
     - +9.4 ps
     - +9.4 ps
   * - Power at the workload
     - 89.9 mW
     - 98.7 mW
   * - Static IR drop, worst rail
     - 0.88%, 6.16 mV
     - 0.97%, 6.77 mV
   * - Macro powers for your IR budget
     - 3 mW and 4 mW
     - 3.3 mW and 4.4 mW

The two parts share one clock tree. The mean insertion of ``clk`` is
292.7 ps at SS (260.3 to 336.5 ps) and 165.3 ps at FF (145.0 to 191.4 ps),
and that of ``hclk`` 77.1 ps at SS and 44.4 ps at FF (run 030). Add these,
not revision B's, to the clocks at the pins when you budget paths into or
out of the base.

The I/O delays are those of revision B for both parts. Late changes in the
logic behind ``wr_ready`` (the write output's ready handling, the event
queue's room and the counter update's registers that wait on it) are bound by
the port budget of 450 ps outside, which leaves 429 ps inside at 909 ps. A
metal-only change there costs up to 34 ps of setup for one spare gate at the
spare distance (run 017, the Nancy-DAM design plan, ECO reserve). The worst
path of the 1.1 GHz part runs from ``wr_ready`` to the event queue's
``room_two`` register and has +31.6 ps (run 030), less than that reserve, so
a change of one gate at the full spare distance behind ``wr_ready`` can fail
the 1.1 GHz part. The same path has +122.6 ps in the 1.0 GHz part. Such a
change must be timed for both parts and may be limited to the 1.0 GHz part.

Bit 55 and the spare cells of the base
--------------------------------------

The base has window entry bit 55 ("quiet window", the Nancy-DAM interface,
table "Window entry") in its netlist from synthesis on, as both derivatives
do. Revisions A and B and the 1.1 GHz part keep bit 55 reserved and raise
every bounds fault. None of the base's spare cells is in use, so the whole
inventory below is open to metal-only changes of the next stepping.

Spare inventory
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Each cluster
     - Base
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 64
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 32
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 64
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 64
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - 32
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - 32
   * - ``HB2xp67_ASAP7_75t_R``
     - 1
     - 32
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 32
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 32
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - 32
   * - ``TIELOx1_ASAP7_75t_L``, which tie the spare inputs
     - 3
     - 96
   * - All
     - 21
     - 672

Every spare input is on a tie-low cell of its cluster, no spare output is
connected and no spare is in a scan chain. Every logic cell lies within the
spare distance of 27.0 um of a cell of each spare type, and the farthest is
26.76 um from its nearest AOI21x1 (``make base-check-spares``, run 030).

The derivative with a deeper tag table
--------------------------------------

Adapters that keep more puts in flight take a part of their own: the
derivative (level ``nancy_dam_tag4k``, ``build/tag4k``), with 4 ways x 1,024
sets in the tag table and release 1.5's function, window entry bits 54 and 55
included. It does not fit revision A's or revision B's slot. Its ports,
clocks, resets, scan ports and chain count, modes, I/O delays and layers are
revision A's, and so is everything on this page that names no outline,
position or figure. ``make views`` builds its views into
``build/views/tag4k`` (SDC and Liberty at 1.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure (run 030)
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
     - +120.0 ps, +7.3 ps
   * - Power at the workload
     - 129.8 mW (125.8 mW in the macros)
   * - Static IR drop, worst rail, with 3 mW for each 256x32 macro and
       4 mW for each 128x64 macro
     - 0.85%, 5.94 mV
   * - Clock insertion, mean at SS and FF
     - ``clk`` 347.5 and 200.6 ps, ``hclk`` 81.5 and 46.4 ps
   * - Scan chains
     - 0 to 10 of 946 or 947 flops each, 11 of 199 flops

The pins keep revision A's groups, layers and order on every edge, at the
derivative's own positions (``flow/pin_order_tag4k.txt``, final DEF of
run 029):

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

The ``hclk`` registers stand in the south-west gap beside the AHB-Lite pins
(final DEF of run 029), as in revision A, so the ``hclk`` insertion is about
revision A's. The ``clk`` insertion at SS is 347.5 ps against revision A's
283.8 ps (run 030). The block's budgets count from each clock's mean, so add
the derivative's own figures to the clocks at the pins when you budget paths
outside.

The low-power derivative
------------------------

The low-power derivative (level ``nancy_dam_tag4k_low_power``,
``build/tag4k_low_power``) is a drop-in for the derivative. Inside the macro
wrappers each macro clock is gated by its access, and nothing else changes
that you can see. Its outline, pins and pin order, macro places, supplies,
ports, address map, clocks, resets, scan chains and budgets are the
derivative's, and the two final DEFs of run 029 place every pin and macro
alike. ``make views`` builds its views into
``build/views/tag4k_low_power``.

.. list-table::
   :header-rows: 1

   * - Figure (run 030)
     - Derivative
     - Low-power derivative
   * - Power in the workload's measuring window (1,000 cycles at two
       submessages a cycle)
     - not measured on this layout (148.9 mW on release 1.7's layout,
       run 025)
     - 125.3 mW (103.0 mW in the macros)
   * - Power over the whole workload run, mostly the table load
     - 129.8 mW
     - not measured
   * - Worst setup slack at SS, worst hold slack at FF
     - +120.0 ps, +7.3 ps
     - +116.0 ps, +4.9 ps
   * - Static IR drop, worst rail, every macro at the specification's figure
     - 0.85%, 5.94 mV
     - 0.76%, 5.31 mV
   * - Clock insertion, mean at SS
     - ``clk`` 347.5 ps, ``hclk`` 81.5 ps
     - ``clk`` 303.8 ps, ``hclk`` 90.5 ps

Its ``hclk`` registers are held in the south-west gap beside the AHB-Lite
pins by a placement region. Add the part's own insertion to the clocks at
the pins when you budget paths outside, since both clocks differ from the
derivative's. Use the power figure in the window for the supply and thermal
budget of sustained traffic. Both power figures rest on the macros' Liberty
and the specification's figures, so they are estimates.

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
- The project's own static IR drop estimate (``make ir-drop``), which takes
  the default activity of the inputs, was not run on the layouts of run 029.
- The derivative's power in the workload's measuring window was not measured
  on its layout of run 029.
