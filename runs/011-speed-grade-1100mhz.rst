011: Revision B at 909 ps, the 1.1 GHz speed grade
==================================================

Release 1.2 builds revision B again, from synthesis to GDS, for a ``clk``
period of 909 ps, with release 1.1's function and revision B's outline, pins
and pin order (``make grade-gds``, ``flow/speed_grade.mk``). This run
records what the shorter period breaks, how the speed grade was closed, and
the attempts at the functional hold buffers, failed ones included.

What 909 ps breaks
------------------

Release 1.1's routed layouts, timed at 909 ps on the flow's extraction at SS
(``make grade-release-paths``), still meet setup, but revision B keeps only
8.1 ps. Endpoints within 50 ps of failing, by the units at both ends:

.. list-table::
   :header-rows: 1

   * - Revision B, release 1.1 at 909 ps
     - Worst
     - Endpoints
   * - window check to event queue
     - +8.1 ps
     - 19
   * - window check to write port
     - +17.4 ps
     - 27
   * - counter update to event queue
     - +19.9 ps
     - 19
   * - ``wr_ready`` to event queue, counter update, write port
     - +31.0 ps
     - 32

Revision A keeps +42.6 ps (``cpl_ready`` and ``wr_ready`` to the event
queue). The paths from the window macros through the bounds check are the
ones that lose most, as at 1000 ps (+110.0 ps in run 010), and the
``wr_ready`` paths lose the full 91 ps because the port budget stays in ps.
Hold does not change with the period.

Build and timing
----------------

Synthesis at 909 ps gave 33,425 cells and 5,096 um2 of cells, against 33,427
cells and 5,102 um2 at 1000 ps for the same sources, and reported the clock
met by its own layout estimate with 6 ps to spare. So the starting
utilization on revision B's core is 46.9% (9,189 um2 of 19,610 um2), as in
revision B. The floorplan takes release 1.0's revision A rows and sites, and
the pin comparison with release 1.0's revision B passes on all four edges.

After routing, the released layout's flow extraction gives +16.0 ps of
setup at SS and +8.5 ps of hold at FF. The paths nearest to failing all
start at ``wr_ready``, whose 450 ps outside leave 429 ps inside:

::

    setup of build/revb_1100mhz at a clk period of 909.000000 ps
    worst slack max 16.00
        16.0 ps     29 endpoints  port wr_ready -> u_wr_output
        20.2 ps     21 endpoints  port wr_ready -> u_event_queue
        28.4 ps      3 endpoints  port wr_ready -> u_counter_update

Hold at its cause
-----------------

Release 1.0's revision B carries 3,013 functional hold buffers (run 009), of
which 1,457 sit on the payload stages and 348 on the write port's skid
words. A hold path there is a register, an inverter and the next stage's
register, behind another clock gate. The tree builder balances the gates'
clock pins but gives each gate a subtree of one to three levels for the
spread of its 64 registers, and does not balance the gated subtrees against
each other. In the first attempt's layout, the launch clock reached stage 2
of lane 1, word 0 at 133.6 ps at FF and the capture clock reached stage 3 at
172.4 ps, so the path from one to the other missed hold by about 3 ps
before two delay cells were added.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Functional hold buffers
     - All hold buffers
     - Setup, flow, SS
   * - Released clock trees at 909 ps (the speed grade's baseline)
     - 2,397
     - 3,772
     - +34.2 ps
   * - 1: each group of consecutive stages' gates on a leaf of its own
     - 1,601
     - 3,025
     - +22.1 ps
   * - 2: each gate drives its 64 registers through one buffer
     - 1,080 at the tree (1: 660), dropped
     - 
     - 
   * - 3: gates delayed to their group's latest
     - 1,893
     - 3,235
     - +40.3 ps
   * - 4: gates delayed along the data flow, 8 ps allowed
     - 1,641
     - 2,951
     - +41.7 ps
   * - 5: as 4, measured again on the global routes
     - 1,625
     - 2,951
     - +23.8 ps
   * - 6: as 5, 2 ps allowed
     - 1,311
     - 2,633
     - +20.7 ps
   * - 6, with port registers' gates never delayed
     - 1,303
     - 2,661
     - +26.0 ps
   * - 7: port registers found by the timer, and their gate hung back on its
       own leaf when its group moves them more than 20 ps
     - 1,261
     - 2,676
     - +32.5 ps
   * - Released: 7, on the same inputs built again
     - 416
     - 1,844
     - +16.0 ps

- Attempt 1 put each payload word's four stages and its write-port words on
  one leaf. The payload groups span 65 to 90 um from west to east, so the wire from
  the group's buffer still differs from gate to gate, and the subtrees below
  the gates still differ by a level.
- Attempt 2 gave each gate one buffer for its 64 registers. Those are spread
  so widely that the wire from that buffer took up to 59 ps, and it was
  dropped at the clock tree.
- Attempt 3 delayed every gate to its group's latest. That also delayed the
  first stage, whose data comes from the alignment network, and 425 hold
  buffers moved onto that boundary.
- Attempt 4 delays a gate only as far as the gates that it feeds ask, last
  stage first. The routes then moved the latencies by up to 20 ps, and a
  sign-off of this layout (setup +40.3 ps, hold +9.3 ps) failed the port
  skew check: the event queue's lane 1 port registers stood 51.4 ps after the
  mean at SS, over the 45.5 ps (5% of 909 ps) that the sign-off allows,
  because their gate had been delayed.
- Attempts 5 and 6 measure again on the global routes before the routing
  stage repairs hold, and allow 2 ps instead of 8. From the last row of
  attempt 6 on, no gate with port registers is delayed. That layout's
  sign-off (setup +29.5 ps, hold +10.1 ps) failed the port skew check again: the event queue's lane 1 port
  registers stood 49.0 ps after the mean, because their group had moved
  them, and a walk of two cells from the ports had not found them.
- Attempt 7 finds port registers by the timer (34 gates instead of 18) and
  hangs such a gate back on its own leaf when its group puts its registers
  more than 20 ps from the mean at SS on placement estimates.
- Built again from the same synthesized netlist and scripts, the placement
  came out with 38,107 components instead of 38,110, and its tree needed no
  pad buffer at all, where attempt 7's needed 19. Two further placements of
  the same inputs, one beside a sign-off run, were byte for byte the
  released one, so which input or load made the earlier one differ was not
  found. The functional class moves from 1,261 to 416 between the two
  placements, so it is this sensitive to the tree that the tree builder
  makes.

By class, in release 1.0's revision B and in the released speed grade
(``make grade-hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Revision B, release 1.0 (run 009)
     - Speed grade, released clock trees
     - Speed grade
   * - Carrier input registers
     - 654
     - 473
     - 596
   * - Scan inputs
     - 594
     - 557
     - 559
   * - Functional paths
     - 3,013
     - 2,397
     - 416
   * - Macro pins
     - 298
     - 345
     - 263
   * - Output ports
     - 0
     - 0
     - 10
   * - All, share of cells
     - 4,559 (10.3%)
     - 3,772 (8.7%)
     - 1,844 (4.5%)

The functional class is 14% of release 1.0's, and 42% in attempt 7's
placement, both under the half (1,506) that was aimed at. The ``clk`` spread
widens from 39 ps to 72 ps at SS, on purpose.

Power and IR drop
-----------------

The locked testbench sets the fabric clock to 2.5 core periods. The
sign-off's power check must run the workload with ``clk`` at 909 ps and
``hclk`` no faster than 2.5 ns, which no run of that bench can do:

::

    FAIL  power        3 of 4 items passed
            fail period/hclk: the workload test=workload runs hclk at 2.272 ns, and the mode func signs it off at 2.5 ns

The speed grade's ``design.json`` therefore keeps the bench at 1000 ps, where
``hclk`` is 2.5 ns, with a target of 909 ps for timing, and power and IR drop
stand open in ``signoff/pending``. The project's own estimate stands in
(``make grade-power``, ``make grade-ir-drop``, ``make power-calibration``):
the workload runs on the routed netlist at 909 ps with ``hclk`` at 2.27 ns,
and its activity is weighed at TT with the extracted parasitics and the
macro powers of the limits.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Revision B, release 1.1, at 1000 ps
     - Speed grade at 909 ps
   * - Power, own estimate
     - 90.1 mW (79.3 mW macros)
     - 98.7 mW (87.1 mW macros)
   * - Power, sign-off
     - 90.0 mW (79.3 mW macros, run 010)
     - not judged
   * - Worst static IR drop, own estimate
     - 0.53% (VDD)
     - 0.58% (VDD)
   * - Worst static IR drop, sign-off
     - 0.88% (run 010)
     - not judged

The own IR estimate reads 0.6 of the sign-off's on revision B, because it
gives each macro only the limits' power, so the speed grade would read about
0.97% by the sign-off's method, under the 2% limit.

Sign-off
--------

``signoff run signoff/nancy_dam_revb_1100mhz.toml --record`` on the released
layout ended open, with 27 checks passed and power and IR drop open as
``signoff/pending`` lists them:

::

    OPEN  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.909 ns
    OPEN  ir           0 of 1 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    SIGNOFF OPEN nancy_dam_revb_1100mhz (not signed off): 27 passed; open: power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B, release 1.1 (run 010)
     - Speed grade
   * - Setup WNS, ``func`` at SS
     - +110.0 ps at 1000 ps
     - +15.5 ps at 909 ps
   * - Hold WNS at FF (TT)
     - +9.5 ps (+13.0)
     - +8.3 ps (+15.0)
   * - Setup WNS, ``shift`` at SS
     - +654.4 ps
     - +529.1 ps
   * - Port skew, worst at any corner
     - 
     - 37.1 ps, at most 45.5 ps
   * - Placed cells, cell area
     - 44,203, 6,730.8 um2
     - 40,898, 6,511.0 um2
   * - Router markers, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 99.6%
     - 100%, 99.6%

The frozen check holds the ports, pins, pin order and outline against
release 1.0's revision B. The own checks on the routed layout passed: scan
shift through all 12 chains, reset from X of the synthesized and the routed
netlist, the floorplan check, the pin comparison on all four edges, the
target check (SLVT 6.9% of the routed cells), the clock report and the
estimates above. The layout picture is ``runs/revb_1100mhz_final.png``,
made by ``make build/pictures/revb_1100mhz_final.png`` and reduced to 1,600
pixels and 32 colours by ImageMagick.

What was not run
----------------

- The testbench runs at 1000 ps in the speed grade's sign-off, not at
  909 ps, so the 2.75 ratio of the two clocks at 1.1 GHz is not simulated.
- Attempt 2 was judged at the clock tree and not routed.
