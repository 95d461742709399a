026: First layouts of the low-power derivative
==============================================

Synthesis of the level's sources (the derivative's with
``eco/tag4k_low_power``) gave 34,712 cells, 10,607 of them registers, with
143 clock gates against the derivative's 121: one for each of the 22 macro
clock pins. The bench passed its twelve runs on the new sources in 35 s, with
the same figures as the derivative (2,000 submessages per 1,000 cycles,
latency at most 8 cycles).

Outline
-------

The first layout sized its own die from its netlist, as the floorplan stage
does for a new part, and came out one column of sites wider than the
derivative (230.688 um against 230.418 um). The pin comparison against the
derivative failed on every east pin::

    FAIL  both have the die 230.418 x 135.540 um
    FAIL  1003 east pins keep their place, layer and shape
          wr_addr[0]: (230.376, 42.780) in A, (230.646, 42.780) in B

The level now takes the derivative's rows and sites from its floorplan
record, as the speed grade takes revision A's, and the comparison passes on
all four edges.

Clock gate placement
--------------------

The clock tree stage hangs each gate either in the place of the pin's own
buffer, which moves the pin about 34 ps later, or one tree level higher,
which keeps the pin's insertion and asks about 105 ps more of the enable.
The placed paths (``make low-power-placed-paths``, ideal clocks, on the
final placement of this run) decided it::

    worst tag macro path: 106.4 ps, u_tag_lookup.g_bank[0].g_half[1].g_way[0].u_ram.u_macro/rd_out[14]
      to u_tag_lookup.g_lane[0].s3_window_q[1]$_DFF_P_/D
    macro clock gate enables, worst of each macro clock pin
    fakeregfile_128x64/rclk       2 gates, worst 382.4 ps
    fakeregfile_128x64/wclk       2 gates, worst 798.8 ps
    fakeram7_256x32/clk          16 gates, worst 238.1 ps
    fakeram7_128x64/clk           2 gates, worst 421.6 ps

Every enable keeps more than 105 ps after the higher hanging, and the tag
read (106.4 ps, against 95.0 ps in the derivative's run 022) would lose 34
ps in the lower one, so the gates hang one level higher. The counter write
gate, on the registered ``p_valid``, has 798.8 ps.

Power at placement
------------------

The placed netlist was not measured in the power window. The estimate of
run 025 (about 127.3 mW, under the limit of 128 mW) and the placed timing
(+55.9 to +87.7 ps on the placements of this run, no failing endpoint)
stood in for that judgement. Each layout was routed to GDS, which took about
1.5 minutes, and the first one on the derivative's outline was measured
there with ``--only power``: 124.8 mW in the window.

The ``hclk`` region
-------------------

Three placements of the ``hclk`` registers were tried, each routed to GDS
and judged by the clock report and the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Region
     - ``hclk`` insertion at SS
     - Setup, hold (flow)
     - Hold buffers
     - Result
   * - derivative, no region
     - 223.3 ps
     - 
     - 1,653
     - 
   * - whole gap (13.08 x 84.14 um), kept to the end
     - 130.0 ps
     - +102.9, +8.2 ps
     - 1,510
     - sign-off failed the clock slew at 21 ``hclk`` pins (65.3 ps at TT,
       at most 60)
   * - whole gap, dropped after global placement
     - 117.7 ps
     - +131.9, -5.8 ps
     - 1,767
     - the carrier registers' clock gates could not move up the tree, hold
       missed at four carrier registers
   * - whole gap, dropped at the end of placement
     - 123.5 ps
     - +116.6, +9.8 ps
     - 1,532
     - 
   * - lower gap (13.08 x 42.00 um), dropped at the end of placement
     - 87.4 ps
     - +124.3, +1.3 ps
     - 1,513
     - kept

Kept to the end, the region held every other cell out of the gap, because
the legalizer keeps cells outside a group out of its region. The ``hclk``
tree's buffers then stood above the gap and drove registers up to 84 um
away, which the sign-off's clock slew check failed::

    FAIL  clocks       14 of 16 items passed, 939 s
            fail slew/func/TT: 65.279 ps (at most 60), u_ahb_slave.req_wdata[34]$_DFFE_PP_/CLK; 21 of 10607 pins over

Dropped after global placement, the region let the registers stay and the
gap fill again, but the clock tree then put one carrier register 49.1 ps
ahead of the mean at SS when its gate moved up, the move was undone, and
hold repair needed 494 buffers at the carrier registers and still missed
four of them by up to 4.4 ps. Dropped at the end of placement, the region
kept the gap to the ``hclk`` registers until the trees were built, the
carrier move held, and every tree buffer found room by its registers. The
whole gap still gave the ``hclk`` tree three levels, because its registers
spread over 84 um. Revision A's registers lie within its 42 um gap beside
the AHB-Lite pins, so the region now ends at the top of the first column's
lower macro, 42.00 um, and the tree has revision A's two levels.

The first whole sign-off, on the layout with the region kept to the end,
also listed two new survivors among the mutants, beside mutant 29 of every
release (27 of 30 caught against the bar of 26)::

    survivor 1 (all): rtl/sram_128x64.sv:37: u_window_check.g_bank[1].u_ram.read_q stuck at 1
    survivor 2 (all): rtl/sram_256x32.sv:39: the value after 'read_q <= 1'b0;' stuck at 1, in the logic of
      u_tag_lookup.g_bank[0].g_half[0].g_way[2].u_ram.read_q

With the macro clock gated, the macro output holds over idle cycles, and it
goes undefined only after a write. A write needs the stage to advance
(``advance`` or ``!stall_out`` in the enable), and in the same edge the stage
takes the held read, so no read data is used after a write to its macro
without a read in between. ``read_q`` stuck at 1 then selects the macro
output only where it equals the hold register, and no bench run can show it.
This was found by reasoning and was not proved; the hold register stays as
the plan requires, and the survivors are listed.
