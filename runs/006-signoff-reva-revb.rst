006: Whole sign-off of revisions A and B
========================================

Both revisions were rebuilt to GDS from one netlist and signed off whole,
one after the other, with four cores each::

    make gds gds-revb
    signoff run signoff/nancy_dam_reva.toml --out build/signoff/reva -j 4 --record
    signoff run signoff/nancy_dam_revb.toml --out build/signoff/revb -j 4 --record

The netlist is the LANES = 2 synthesis of the RTL at the time of the run
(33,426 cells). Each run took about 13 to 14 minutes. Both revisions were
signed off twice on the same layouts. In the first pair, revision A ended
``SIGNOFF OPEN`` with the mutants open (22 of 30 caught). The testbench
changed before revision B's run, which caught 28 of 30 and failed only on
the pending row that no longer applied. With that row removed, the second
pair ended ``SIGNOFF PASS`` for both revisions (revision B: 29 passed, record included).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die
     - 201.150 x 118.260 um
     - 201.150 x 104.490 um
   * - Utilization (cells, taps and macros over the core)
     - 50.9%
     - 57.3%
   * - Cell area, without fill and taps
     - 7,267 um2
     - 7,160 um2
   * - Setup WNS, ``func``, SS and FF
     - +92.4 ps and +280.2 ps
     - +86.6 ps and +279.1 ps
   * - Setup WNS, ``shift``, SS and FF
     - +631.5 ps and +805.4 ps
     - +670.2 ps and +823.0 ps
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Hold WNS, SS, TT and FF (both modes)
     - +14.3, +8.2 and +5.0 ps
     - +17.0, +10.0 and +5.6 ps
   * - ``clk`` skew and mean latency (sign-off)
     - 25.7 ps, 250.1 ps
     - 19.0 ps, 255.4 ps
   * - Router markers, drc, lvs
     - 0, 0, passed
     - 0, 0, passed
   * - Static IR drop, worst net
     - 6.16 mV (0.88%)
     - 6.16 mV (0.88%)
   * - Power at the workload
     - 90.4 mW (79.3 mW in the macros)
     - 90.3 mW (79.3 mW in the macros)
   * - Verdict of the second pair
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``

The second run of revision A closes with::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 788 s
    SIGNOFF PASS nancy_dam_reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock trees, measured by ``make clock-report`` over every sink, the
macros' clock pins included:

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - A
     - ``clk``
     - SS
     - 241.2
     - 249.9
     - 277.3
     - 36.1
   * - A
     - ``clk``
     - FF
     - 133.6
     - 141.2
     - 160.0
     - 26.3
   * - A
     - ``hclk``
     - SS
     - 75.5
     - 76.6
     - 77.3
     - 1.8
   * - B
     - ``clk``
     - SS
     - 242.2
     - 252.1
     - 266.9
     - 24.7
   * - B
     - ``clk``
     - FF
     - 135.6
     - 142.3
     - 154.3
     - 18.7
   * - B
     - ``hclk``
     - SS
     - 78.3
     - 79.1
     - 79.8
     - 1.4

The macros of revision A arrive 9 ps after the latest register at SS, and
its registers alone spread by 27.3 ps. The pin comparison of revision B
with revision A passes on all four edges (523 west, 1,003 east and 184 south
pins in place, 66 north pins in order and at their x positions), and the
floorplan checks of both revisions pass.

Cause and fix
-------------

The earlier whole runs of revision A (runs 004 and 005) failed on items that
later changes of the project removed:

.. list-table::
   :header-rows: 1

   * - Item
     - Seen
     - Now
   * - bench and all that needs it
     - ``Import package not found: 'nancy_dam_model_pkg'``
     - 15 of 15 bench items pass
   * - ``crossings:unlisted/func``
     - 199 crossings with no entry
     - entries for the table handshake
   * - ``slack:setup/shift/SS``
     - -3567 ps, ``rst_n`` to ``u_ahb_slave.u_core_reset_sync.meta_q``
     - +631.5 ps, resets held in shift
   * - ``drc:rule/M6.W.2``
     - 16 markers
     - 0 (run 005)
   * - hold at FF
     - +1.0 ps
     - +5.0 ps

The hold figure came from the flow's own margin: the flow's extraction read
+6.2 ps where sign-off read +1.0 ps, so hold is now repaired to 10 ps.

Not checked
-----------

The drc deck ran on 51 of revision A's 252 windows and 47 of revision B's
231, as sign-off draws them. Current density is not judged, and the macros'
power is what the limits state. Hold at FF is met by 5 ps, which leaves
little for a netlist that changes, so read hold first after the RTL moves.
