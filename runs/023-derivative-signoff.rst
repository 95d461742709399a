023: Sign-off of the derivative and its closure by class
========================================================

The layout of run 022 (``build/tag4k``) was signed off with
``signoff/nancy_dam_tag4k.toml``, which includes the locked limits of the
derivative (revision A's at 1.0 GHz, a die of at most 32,500 um2). The
layout did not change during this run; only the bench did.

First run: twelve runs at most
------------------------------

The first whole run, on commit 277ec14 with ``--record`` at 8 jobs, passed
every check but one::

    FAIL  design       13 of 14 items passed, 71 s
            fail bench/runs: 15 runs (at most 12)
    SIGNOFF FAIL nancy_dam_tag4k (not signed off): 27 passed; failed: design; ...

The bench patch had added three runs (``deep_table`` at two seeds and
``deep_map``) to the released twelve, and the sign-off allows a bench twelve
runs at most. The derivative's checks now run inside released runs, after
their own checks: the deep table checks in ``test=conflicts`` and in each of
the three ``test=random`` runs, the deep map checks in ``test=tables``. The
twelve runs then passed in 11.8 s together, and the hand mutants were run
again on them (``make tag4k-mutants``)::

    14 mutants: 0 survived, 0 not applied or not built, 230 s
    17 mutants: 0 survived, 0 not applied or not built, 305 s

Second run
----------

The second run, on commit b016c71 with ``--record`` at 8 jobs, took about 13
minutes and wrote the derivative's rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 148 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 707 s
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS nancy_dam_tag4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Revision A (run 010)
   * - Setup, ``func`` at SS
     - +141.3 ps (``wr_ready`` to a counter wrapper's hold register)
     - +137.2 ps
   * - Setup, ``shift`` at SS
     - +626.5 ps
     - +661.1 ps
   * - Hold at FF, both modes
     - +10.1 ps (the table bridge's access register to a tag macro)
     - +9.5 ps
   * - Static IR drop, worst rail
     - 0.85% (5.94 mV on VSS, at a counter macro)
     - 0.88% (6.16 mV)
   * - Power at the workload (TT)
     - 129.9 mW (125.8 mW in the macros)
     - 90.0 mW (79.3 mW in the macros)
   * - Throughput, latency
     - 2,000 per 1,000 cycles, 8 cycles
     - 2,000, 8
   * - Die
     - 31,231 um2 (goal 32,500)
     - 23,788 um2
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 99.6%
     - 100%, 99.6%
   * - DRC, LVS
     - 0 violations (68 of 336 windows), passed
     - 0, passed

The surviving mutant is mutant 29 again (``!armed_q`` in the table bridge's
refuse term), which run 007's argument and the Murphi messages model hold
equivalent but no proof on the RTL does. Every other own check on the routed
layout passed (``make CHECK_STAGE=final tag4k-checks``): the floorplan and
pin order, the pin order against revision A's, scan shift through all 12
chains (11 of 946 or 947 flops on ``clk``, one of 196 on ``hclk``), reset
from X of the synthesized and the routed netlist, the Vt share (10.4% SLVT
routed) and the starting utilization (41.00%). The views of the derivative
(``make check-views-tag4k``) passed their check.

Closure by class
----------------

The derivative needed no closure round: the flow's first layout met every
target. Its hold buffers by class (``make tag4k-hold-classes``), beside the
releases whose clock trees it shares methods with (run 017):

.. list-table::
   :header-rows: 1

   * - Class
     - Revision B (release 1.0)
     - Speed grade
     - Base
     - Derivative
   * - carrier input register
     - 654
     - 596
     - 819
     - 302
   * - scan input
     - 594
     - 559
     - 554
     - 479
   * - functional path
     - 3,013
     - 416
     - 730
     - 650
   * - macro pin
     - 298
     - 263
     - 374
     - 217
   * - output and other ports
     - 
     - 10
     - 0
     - 5
   * - total
     - 4,559
     - 1,844
     - 2,477
     - 1,653

Clock insertion on the flow's extraction (``make tag4k-clock-report``),
against revision A (``scripts/clock_report.tcl`` run by hand on
``build/reva``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Revision A, mean (spread)
     - Derivative, mean (spread)
   * - ``clk``, SS
     - 284.4 ps (250.9 to 301.4)
     - 308.6 ps (265.8 to 370.2)
   * - ``clk``, FF
     - 160.7 ps (141.7 to 170.9)
     - 176.7 ps (152.1 to 209.8)
   * - ``hclk``, SS
     - 79.3 ps (78.4 to 80.4)
     - 223.3 ps (222.1 to 224.9)
   * - ``hclk``, FF
     - 45.3 ps (44.4 to 46.3)
     - 135.3 ps (134.4 to 136.2)

The ``hclk`` tree is three times as deep as revision A's. Its 196 registers
were placed from x = 2.3 to 155.7 um and y = 13.8 to 59.1 um, in the
south-west gap and in the pin channels between the tag stacks, instead of in
the south-west corner alone, so the tree spans 150 um. The AHB-Lite budgets
still pass (they count from the tree's mean), and the crossings do not
depend on it, but it adds about 145 ps to every AHB-Lite path of a parent.
Keeping the fabric-side registers in the south-west gap was not tried.

What was not run
----------------

- DRC ran on 68 of the die's 336 windows, as in every configuration.
- Power and IR drop take the macros' power from the limits and Liberty, and
  every path through the macros rests on their typical-only Liberty.
