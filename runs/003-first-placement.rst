003: First placement of revisions A and B
=========================================

Revision A was placed from the LANES = 2 netlist through detailed placement
(``make place``), and revision B was cut from it (``make place-revb``). Both
were then given to the early sign-off (``make early``) and to the floorplan
check (``make check-floorplan``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die (um)
     - 199.098 x 117.180
     - 199.098 x 103.680
   * - Rows
     - 418 (50 under the blockage)
     - 368
   * - Cells, without taps
     - 35,340
     - 35,340
   * - Taps and end caps
     - 1,967
     - 1,688
   * - Synthesized cells and macros over the core
     - 41.00%
     - 46.58%
   * - Placed cells and macros over the core
     - 45.8%
     - 51.9%
   * - SLVT share of cells
     - 1.7%
     - 1.7%
   * - Setup WNS, ``func`` at SS
     - +75.65 ps
     - +75.65 ps
   * - Setup TNS
     - 0
     - 0

The worst ``clk`` path starts at ``wr_ready`` and ends at
``u_counter_update.p_same_q[0]``, through 12 cells after the port's 450 ps
budget::

    450.00  450.00 ^ input external delay
     45.65  513.65 ^ remap6216/Y (OA21x2_ASAP7_75t_SL)
    ...
     12.14  865.90 ^ _53430_/Y (INVx1_ASAP7_75t_L)
             75.65   slack (MET)

It meets, but it is the one path from the east port's ready into the counter
bypass compare, and it is the first to watch as the RTL grows. The crossing
bounds hold with over 600 ps to spare.

Cause and fix
-------------

The first early run failed twice::

    fail tapped_rows: 17.093 % (at most 2), of the rows lie over 30 um from a tap, as a row at (2.16, 101.52)
    fail input_delay/shift: car_bytes[0], ... no [[timing.port]] gives input_ns

The taps of the strip under the blockage had been removed, because the
placement check refuses fixed cells under a hard blockage. Those rows are part
of revision A's core, so they must keep their taps. The strip now keeps them,
the blockage stays hard through global and detailed placement, and it is made
soft only after the last placement step. Revision B drops the strip's rows and
taps with it.

The functional ports are timed in shift mode with their functional budgets,
but only the functional mode had port entries. The sign-off configurations now
give them for shift mode too. Before this, the reset synchronizers' first
stages were also unconstrained endpoints, because ``rst_n`` and ``hresetn`` had
a delay bound but no clock. A zero input delay on each now ties them to their
domain.

.. list-table::
   :header-rows: 1

   * - Early sign-off
     - Before
     - After
   * - placement (taps)
     - fail, 17.1% of rows
     - pass
   * - sdc
     - fail, shift budgets
     - pass
   * - exceptions, constrained, lock
     - pass
     - pass

Both revisions now end ``SIGNOFF PARTIAL`` with all five early checks passed.
The synthesized and the placed netlists of revision A are equivalent to the
RTL (``make equivalence``, mode replace, ``scan_en`` held at 0). Two runs of the
placement at 4 threads wrote the same DEF.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input and stopped it:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stopped at
   * - the functional SDC with a false path from a port that does not exist
     - floorplan, on reading the SDC
   * - one macro turned R90 before placement
     - placement, on the macro check
   * - reset pins with a delay bound and no clock (the first SDC)
     - placement, 2 unconstrained endpoints
   * - M8 straps across the rows (run 002)
     - power grid, rails cut off
   * - one AND2 swapped for an OR2 in the placed netlist
     - equivalence, not equivalent
   * - ``car_valid`` moved to the east edge (``make test-check-floorplan``)
     - floorplan check

Not checked
-----------

Hold is not timed before the clock tree. The placed slack uses placement
estimates and ideal clocks. No routing, IR drop or DRC has been run. The
crossings check of the sign-off (not part of the early run) will still need
entries for the handshake synchronizers. The placed netlist of revision B was
not run through the equivalence check, since it differs from revision A's
only by legalization.
