022: The derivative's first synthesis, outline and floorplan
============================================================

The derivative with a deeper tag table (4 ways x 1,024 sets, 20 macros) was
synthesized at ``LANES`` = 2 from release 1.5's sources and the patches in
``eco/tag4k`` (``make tag4k-synth``), then laid out once on its own outline
with the stacked floorplan of the plan (``make tag4k-gds``). Everything ran
on this run's commit 74f7fe2, and each stage took under a minute at four
threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (``build/synth``)
     - Derivative (``build/tag4k/synth``)
   * - Cells, as the sign-off counts them
     - 33,426
     - 34,596
   * - Cells, as synthesis counts them
     - 33,438
     - 34,630
   * - Registers
     - 10,338
     - 10,607
   * - Cells, the layout's count (um2)
     - 5,102.4
     - 5,263.4
   * - Macros (um2)
     - 4,093.1
     - 6,902.0

The 269 added registers are the eight added wrappers' hold registers (8 x 33)
and the wider table index. The layout's count of the cell area, which sizes
the outline, grew by 161 um2.

Outline
-------

The floorplan stage sizes the derivative as revision A: 12,165.4 um2 at 41%
of the core, 1.7 times as wide as high, a 2.16 um margin::

    synthesized area: cells 5263.4 um2, macros 6902.0 um2
    die 230.418 x 135.540 um, core 226.098 x 131.220 um, 486 rows, utilization 41.00%

The die is 31,231 um2 against the goal of 32,500 um2. At the goal's area the
same shape holds 5,770 um2 of cells, 507 um2 more than now.

Floorplan
---------

Each bank way's two tag macros stand in one column, set bit 9 low below and
high above, with 12 um pin channels between the columns of a pair, and the
window and counter pairs follow east of them. The row ends at x = 215.36 um,
213.2 um from the core's west edge, 12.9 um short of its east edge. The upper
macros stand at y = 44.304 um, so the stacks reach 86.304 um and leave 46.0
um of core above their halo. The centre gap lies at x = 106.48 to 110.48 um
and holds ``clk`` and ``rst_n``. The derivative's floorplan check passed on
the placed and the routed DEF, 33 of 33 items, and its failing case (two
bank ways swapped between columns) failed as it must.

Placement and the added stage
-----------------------------

The placement ends with +57.0 ps of setup on placement estimates and no
negative slack. The worst path of each pair of units (``make
tag4k-placed-paths``), against release 1.0's revision A placement:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Revision A
     - Derivative
   * - window check to write output
     - +78.2 ps
     - +57.0 ps
   * - window check to counter update
     - +81.4 ps
     - +58.8 ps
   * - window check to event queue
     - +68.2 ps
     - +62.8 ps
   * - counter update to event queue
     - +61.6 ps
     - +74.2 ps
   * - ``wr_ready`` to counter update
     - +101.3 ps
     - +75.1 ps
   * - tag lookup to tag lookup
     - over +150 ps
     - +95.0 ps

The path that the derivative lengthens runs from a tag macro through the
pair's selection and the compare into TAGCMP. Its worst is +95.0 ps, from
``g_bank[0].g_half[1].g_way[3]`` (``rd_out[16]``) to lane 1's
``s3_window_q[7]``, against +171.7 ps in revision A. The 76.7 ps are the
selection's gate level, an AO32x1 at 81.7 ps driving a rebuffered net of
92 ps slew, and the longer wires of the stacked row::

       fanout cap    slew   delay    time
     1  10.60   11.47  239.80  239.80 v ..g_half[1].g_way[3].u_ram.u_macro/rd_out[16]
     2   9.50   92.32   81.65  321.45 v _53733_/Y (AO32x1_ASAP7_75t_L)
     1   8.79  124.57   85.75  407.20 ^ rebuffer9764/Y (INVx1_ASAP7_75t_L)
     ...
                                842.02   data arrival time
                                 94.96   slack (MET)

The path keeps 38 ps more than the design's worst, so no stage was added:
the latency stays at eight cycles, the netlist that sized the outline is the
one laid out, and the Murphi models were not run again.

Routing
-------

Global routing of the final placement, with the routed wires removed
(``make tag4k-pictures``, ``runs/tag4k_congestion.png``). The regions are the
band over the stacks (x 16.32 to 139.20 um, y 87.38 to 133.38 um) and the
south-west gap beside the first stack::

    Outside the macros: peak 100%, 580 of 72696 gcells at 80% or more, 2 at 100% or more.
    Region band: 17415 gcells, median 39%, 95th percentile 69%, peak 94%, 76 at 80% or more.
    Region south-west-gap: 3381 gcells, median 43%, 95th percentile 84%, peak 94%, 364 at 80% or more.

The same script on release 1.0's revision A, with its band over the macro
row up to revision B's core top (x 16.32 to 185.00 um, y 45.24 to
101.79 um), run by hand::

    Outside the macros: peak 100%, 674 of 59211 gcells at 80% or more, 1 at 100% or more.
    Region band: 29600 gcells, median 53%, 95th percentile 75%, peak 97%, 532 at 80% or more.

The band over the stacks, the plan's tight spot, is less crowded than the
released band: 0.4% of its gcells at 80% or more against 1.8%. The payload
crosses it with 46 um of height, and the rest of the pipeline spreads east of
the tags, where the lower window and counter macros leave 97.6 to 109.6 um
above them. The hot spot is instead the south-west gap, 10.8% of whose gcells
are at 80% or more: the fabric-side logic stands there beside the AHB-Lite
and scan pins, between the die's west edge and the first stack. The east
edge at the write-request pins is the other warm area.

Detailed routing ended with no violation, and
no antenna violation was found. On the flow's extraction the final layout has
+130.9 ps of setup at SS and +9.0 ps of hold at FF. It has 43,524 cells, of
which 10.4% are SLVT.

The first floorplan was kept.

What was not run
----------------

The bench of the derivative was not part of this run, so the sign-off's
power and IR checks, which take the workload's activity, could not run on
this layout; run 023 gives them.
