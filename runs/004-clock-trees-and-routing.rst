004: Clock trees, timing repair and routing of revision A
=========================================================

Revision A was taken from its placement through the clock trees, timing
repair, routing and fill to a merged GDS (``make gds``), and timed by the
whole sign-off (``signoff run signoff/nancy_dam_reva.toml``). The stages are
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/final.tcl``. They load SS and
FF together, so that setup is repaired at SS and hold at FF, with the
macros' typical view in both corners.

The ``clk`` tree starts at the pin in the clock gap of the macro row and the
``hclk`` tree at the pins of the south-west gap. Both are built of LVT
buffers, with clock wires estimated as M5. Once the trees stand, the SDC is
read again with ``::clock_tree_built`` set, so that the port budgets count
from the registers' mean arrival.

Cause and fix
-------------

The macros' clock pins were first hung on the nearest leaf net of the
register tree. Each pin loads 25 fF, and a leaf buffer with four such pins
and its registers clocked the counter register files late::

    469.07 source latency u_counter_update.g_bank[1].u_ram.u_macro/rclk ^
   -263.17 target latency u_event_queue.g_lane[1].s_event_q[43]$_DFF_P_/CLK ^
    0 |  -139.299 | -43109.038 | u_counter_update.g_bank\[1\].u_ram.u_macro/wdata_in[48]

Each macro clock pin now gets a BUFx12 of its own, fed from the net that
feeds the nearest leaf buffer, so it sits one level beside the registers'
leaves. The worst macro then arrives 7 ps after the latest register at SS.

Routing on M1 to M7 left markers that three more router calls did not
clear. Removing the wires of those nets and routing them again turned them
into opens at the pins of AO332 cells whose two inputs share a net::

    violation type: Open
        srcs: net:_12310_
        bbox = ( 48.7350, 72.7830 ) - ( 48.7350, 72.7830 ) on Layer M1

Wires now run on M2 to M7, and M1 is used only to reach the pins. The first
call of the router then ends with no marker, in about 10 seconds.

Once the tree stood, ``htrans[0]``, an input that drives nothing, was listed
as an unconstrained endpoint, so the flow's check now passes inputs without
a load. Hold repair at FF adds about 9,000 buffers (8,167 after the tree and
829 on the global routes). Most of them delay the ``car_data`` inputs into
the carrier skid register, whose clock gate clocks it about 20 ps (at FF)
after the register that the input budget counts from, and the scan paths
between neighbouring flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Now
   * - Macro clock pins
     - on leaf nets
     - own BUFx12 beside the leaves
   * - Worst macro arrival at SS
     - 469 ps
     - 283.5 ps
   * - Hold WNS before repair, FF
     - -139.3 ps (macro data pin)
     - -51.4 ps (``car_data`` input)
   * - Router markers left
     - 3, then 5 opens (M1 to M7)
     - 0 (M2 to M7)

Clock trees
-----------

``make clock-report`` measures both trees over every sink, the macros'
clock pins included, on the extracted layout. Arrivals are midway between
early and late. The sign-off's own figures for revision A are 24.8 ps of
skew and 262.6 ps of mean latency, over one level's registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 10,143 registers, 12 macros
     - 249.9
     - 260.3
     - 283.5
     - 33.6
   * - ``clk``
     - FF
     - 10,143 registers, 12 macros
     - 140.4
     - 146.9
     - 165.9
     - 25.4
   * - ``hclk``
     - SS
     - 195 registers
     - 76.6
     - 77.5
     - 78.3
     - 1.7
   * - ``hclk``
     - FF
     - 195 registers
     - 43.6
     - 44.2
     - 45.2
     - 1.6

Over the registers alone, ``clk`` spreads by 26.3 ps at SS, and its macros
lie 19.6 ps apart. The fakeregfiles count once each, by ``rclk``, because
``wclk`` has no timing check in their Liberty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
   * - Die
     - 200.826 x 118.260 um
   * - Utilization (cells, taps and macros)
     - 50.2%
   * - Cell area
     - 7,080.5 um2
   * - Setup WNS, ``func`` at SS and FF
     - +84.5 ps, +271.6 ps (TNS 0)
   * - Hold WNS, ``func`` at SS, TT and FF
     - +19.7, +11.0 and +6.3 ps
   * - Global route overflow
     - 0
   * - Router markers, drc, lvs
     - 0, 0, 0
   * - Wire length
     - 444,295 um, none on M1

The sign-off reads the slack of the flow's last stage to within 30 ps: the
flow's own extraction gave +56.1 ps of setup and +6.8 ps of hold. The
failures that remain are listed in run 006.

Not checked
-----------

Hold at TT is met by 11 ps, but the flow repairs only SS and FF. The router
was not tried on M1 again after the tree and hold buffers settled.
