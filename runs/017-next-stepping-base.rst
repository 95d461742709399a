017: One base of revision B with spare cells, signed off at both periods
========================================================================

The next stepping takes one mask set for revision B's slot, and neither of
release 1.3's two layouts for that slot had spare cells. The base
(``build/revb_base2``) is the speed grade with 672 spare cells, built by
``make base-gds`` from commit 0830467 and signed off at 1.0 ns and at 909 ps.
The plan's sections "Spare cells" and "ECO reserve" give the mix, the grid,
the distance and the reserve that this run measured.

Spare cells
-----------

``flow/spares.tcl`` placed 32 clusters of 21 cells on the speed grade's scan
stage, before global placement::

    cluster: 21 cells, 38 inputs on 3 tie cells
    no room for a cluster at 38.61 14.31 (grid)
    ...
    cluster 28 (u_window_check) at 105.68 45.36: 21 cells, 38 inputs tied
    cluster 31 (u_wr_output) at 178.04 63.45: 21 cells, 38 inputs tied
    spare cells: 672 in 32 clusters

``runs/revb_base2_final.png`` shows the routed base with the clusters
highlighted. Four grid points in the macro row found no room within half a pitch and were
dropped. The points of the second grid row fell on macros and moved to their
tops or channels. The first build tied only the spares' signal inputs, and
the spare check failed on the 64 clock pins of the flops and clock gates,
whose pins are of the clock type; the stage now ties every input that is not
a supply. Two loops of the flow, which gather clock gates for the stage
groups and remove buffers that drive nothing after restitching, would have
taken the spare clock gates and buffers; they now pass over cells that are
marked do-not-touch.

The spare check on the placed and on the final DEF::

    35827 logic cells held to 27.0 um of each of 16 spare types
    farthest: u_event_queue.g_entry[0].entry_q[3]$_DFF_P_ is 26.43 um from a XOR2x1_ASAP7_75t_L
    41328 logic cells held to 27.0 um of each of 16 spare types
    farthest: input6833 is 26.76 um from a AOI21x1_ASAP7_75t_L
    spare check: 0 failed

Its failing case removed cluster 0, which alone covers 12,921 cell and type
pairs in the south-west corner, and the check then failed with 12,921 pairs
beyond 27 um. The target check gives the spares' share::

    note  672 spare cells (74.6 um2) beside 41469 others, 1.62% of them
    pass  synthesized cells, macros and spares (9263.9 um2) fill 47.24% of the core, 47% wanted

Sign-off
--------

Both configurations ran whole, without and then with ``--record`` (4 jobs
each, side by side). Without it, both passed 29 checks and failed only
``record``, which had no figures for the new levels::

    SIGNOFF FAIL nancy_dam_revb_base2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nancy_dam_revb_base2_1100mhz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

With ``--record`` both gave ``SIGNOFF PASS`` (29 passed) and wrote their
figures to ``runs/signoff.csv``. Structure, equivalence, the RTL proof and
LVS pass with the spare cells in the final netlist, so they change no
function and need no listing. In those loaded runs the mutants counted 28 of
30 (1.0 ns) and 27 of 30 (909 ps), with undecided proofs among the
survivors, above the bar of 85%; the release run (run 019) runs the
configurations one at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (release 1.1)
     - Speed grade (release 1.2)
     - Base at 1.0 ns
     - Base at 909 ps
   * - Setup WNS, ``func`` at SS
     - +110.0 ps
     - +15.5 ps
     - +135.1 ps
     - +44.1 ps
   * - Setup WNS, ``shift`` at SS
     - +654.4 ps
     - +529.1 ps
     - +723.9 ps
     - +632.9 ps
   * - Hold WNS at FF, both modes
     - +9.5 ps
     - +8.3 ps
     - +4.8 ps
     - +4.8 ps
   * - Port skew
     - 
     - 37.1 ps
     - 32.2 ps
     - 32.2 ps
   * - Cells, final
     - 44,203
     - 40,898
     - 42,129
     - 42,129
   * - Cell area, final (um2)
     - 
     - 6,511.0
     - 6,631.6
     - 6,631.6

The worst setup path at both periods is ``wr_ready`` to
``u_counter_update.g_bank[0].u_ram.hold_q[28]``. The worst hold path at FF is
``u_table_bridge.access_q[50]`` to the window macro's write data, +4.75 ps.

Worst path of each group
------------------------

``make base-group-paths`` times the base at both periods and the speed grade
at 909 ps on the flow's own extraction, and gives the worst setup slack at SS
of each pair of units (first rows, worst first):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Speed grade, 909 ps
     - Base, 909 ps
     - Base, 1.0 ns
   * - ``wr_ready`` to the counter update
     - +28.4 ps
     - +42.9 ps
     - +133.9 ps
   * - ``wr_ready`` to the event queue
     - +20.2 ps
     - +47.2 ps
     - +138.2 ps
   * - ``car_valid`` to the carrier input
     - over +150 ps
     - +59.4 ps
     - +150.4 ps
   * - counter update to event queue
     - +47.9 ps
     - +62.8 ps
     - +153.8 ps
   * - ``wr_ready`` to the write output
     - +16.0 ps
     - +71.1 ps
     - +162.1 ps
   * - window check to event queue
     - +84.4 ps
     - +75.3 ps
     - +166.3 ps
   * - carrier input to splitter
     - +69.1 ps
     - +82.3 ps
     - +173.3 ps
   * - window check to counter update
     - +79.5 ps
     - +90.5 ps
     - +181.5 ps
   * - window check to write output
     - +104.8 ps
     - +101.4 ps
     - +192.4 ps

The sign-off's clock group ``clk`` has +44.1 ps at 909 ps against the speed
grade's +15.5 ps. Every pair of units in the base has at least +42.9 ps at
909 ps, above the reserve of 34 ps. Three pairs are worse than in the speed
grade:

- ``car_valid`` to the carrier input's clock gate, by about 90 ps. The input
  buffer was swapped for an HB2xp67 and a hold buffer added before it
  (71 ps together), because the carrier gates stand only 9.2 ps ahead of the
  tree's mean at FF, against 16.6 ps in the speed grade: the second move up
  the tree would have put a carrier register 58.8 ps ahead at SS and was
  undone, as the plan's clock section requires.
- The window check to the event queue, by 9.1 ps. The worst path now starts
  at a window macro, whose clock pin stands at 286 ps at SS, 46 ps after the
  capturing event-queue registers' 240 ps. In the speed grade the pair's
  worst path starts at a stage 4 register instead.
- The window check to the write output, by 3.4 ps, within 5 ps.

Hold buffers
------------

``make base-hold-classes`` against revision B and the speed grade:

.. list-table::
   :header-rows: 1

   * - Class
     - Revision B (release 1.0)
     - Speed grade
     - Base
   * - carrier input register
     - 654
     - 596
     - 819
   * - scan input
     - 594
     - 559
     - 554
   * - functional path
     - 3,013
     - 416
     - 730
   * - macro pin
     - 298
     - 263
     - 374
   * - output port
     - 
     - 10
     - 0
   * - total
     - 4,559
     - 1,844
     - 2,477

The functional class is 730, under half of revision B's 3,013. Against the
speed grade's 416, by launch and capture clock gate (``make
base-hold-pairs``), the pairs that moved most:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Speed grade
     - Base
     - Skew, grade to base
   * - ``car_data`` port to the carrier input gate
     - 72
     - 294
     - 146.6 to 146.6 ps
   * - counter update's P gate to ungated registers
     - 2
     - 121
     - 31.3 to 40.7 ps
   * - splitter carry to payload stage 0, words 0 and 3
     - 68
     - 65
     - 39.9 to 31.7 and 48.1 ps
   * - tag stage 3 to window stage 4, both lanes
     - 81
     - 32
     - 29.8 to 26.6 ps
   * - window stage 4 to event queue, lane 1
     - 26
     - 0
     - 

The carrier class and the ``car_data`` pairs grow together (+445) for the
cause above: the carrier registers are clocked 9.2 ps ahead of the mean at
FF instead of 16.6 ps, and their inputs have no minimum input delay. The
counter update's P-stage registers now stand 40.7 ps after the ungated
registers that they feed, against 31.3 ps. The tree over the counter came
out differently (its macro clock pins hang from ``clknet_5_8__f_clk`` in the
base and from ``clknet_6_9__f_clk`` in the speed grade); why the placement
with clusters gave that tree was not traced further. The other pairs trade
buffers between stages of the same data flow.

The macro class grew from 263 to 374 for the same cause. By the registers
and macros around them (``make base-hold-pairs-macro``, and the same script
on the speed grade)::

    base:  245  44.6 ps  u_counter_update.u_p_gate.u_icg -> root clk
           110  29.9 ps  root clk -> root clk
    grade: 169  33.1 ps  u_counter_update.u_p_gate.u_icg -> root clk
            80  24.3 ps  root clk -> root clk

The counter update's P-stage registers (``p_entry``, ``p_index``) write the
two counter register files, whose clock pins hang on the ungated tree, and
in the base those pins stand 44.6 ps after the P stage at FF against 33.1 ps.
The rest are the table bridge's held words into the tag macros.

The scan class was read in shift mode first (``make base-hold-pairs-scan``)::

    scan input hold buffers: 554 in build/revb_base2/final.odb, fast corner, extracted, shift.sdc
    launch and capture on one leaf net: 0 of 554

Every scan hold buffer sits where a chain passes from one leaf net to
another, and none inside a leaf. The chains, restitched leaf by leaf after
the tree, make 1,038 such passes in 10,326 links, and about every second
pass needs a buffer, with 20 to 50 ps of skew between the leaves (up to
180 ps from ``scan_in``, whose launch is ideal). The class is set by the
order of the leaves along each chain: ordering them so that each pass goes
to a leaf clocked no later than the one it leaves would take most of it
out. Nothing was changed for it in this release.

Power
-----

The sign-off's power check (OpenSTA's power report, at TT on the workload,
with the macros' power from the limits) gives the groups, and its table of
instances gives the spare cells' own share (``scripts/power_split.py``)::

    group                             mW    share        (1.0 ns)
    macros                        79.301    88.3%
    clock tree                     2.620     2.9%
    registers                      4.873     5.4%
    other logic                    3.032     3.4%
    total                         89.826   100.0%
    leakage, in the above          1.632     1.8%
    672 spare cells, in the above    0.0005    0.00%  (leakage 0.0005, internal 0.0000, switching 0.0000)

    group                             mW    share        (909 ps)
    macros                        87.077    88.3%
    clock tree                     2.886     2.9%
    registers                      5.344     5.4%
    other logic                    3.298     3.3%
    total                         98.605   100.0%
    leakage, in the above          1.632     1.7%
    672 spare cells, in the above    0.0005    0.00%  (leakage 0.0005, internal 0.0000, switching 0.0000)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (release 1.1)
     - Speed grade
     - Base at 1.0 ns
     - Base at 909 ps
   * - Power at the workload
     - 90.0 mW
     - 98.6 mW
     - 89.8 mW
     - 98.6 mW
   * - Static IR drop, worst rail
     - 0.88% (6.16 mV)
     - 0.97% (6.77 mV)
     - 0.88% (6.16 mV)
     - 0.97% (6.77 mV)

The spare cells draw only leakage, since their inputs are tied and their
clock pins are not on the tree: 0.5 uW at TT, which is below the figures'
last digit. The power and IR figures rest on the SRAMs' power from the
limits and are estimates.

Not checked
-----------

- The reserve is timed from an INVx1 driver into a scan flop with the kit's
  wire estimate, not on the routed layout's own paths.
- The spare flops and the clock gate were not simulated; their clock pins
  are tied low.
