008: Revision B's outline, the pin order, and hold at its causes
=================================================================

Revision B was cut at 51 core rows, 12% of the core, which left its die
104.49 um high, 88.36% of revision A's, so it overlapped the completion-event
engine by 0.42 um. The strip is now derived from the die height: 12% of
118.26 um is 14.19 um, covered by 53 rows (14.31 um), so revision B's die is
103.95 um high (87.90%). Revision A's placement blockage covers the same 53
rows. Every pin is placed from ``flow/pin_order.txt``, and the floorplan
check and the pin comparison hold both layouts to it.

Hold repair in run 006 added 10,637 buffers to revision A (21.2% of its
cells), and sign-off read hold at FF 5 ps worse than the flow's own report.
The buffers were counted by the endpoint that each delays
(``scripts/hold_classes.tcl`` on run 006's routed database), and each large
class was traced to its cause.

Classes and causes
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 006
     - Cause
     - Fix
   * - Scan input (shift paths)
     - 6,151
     - Chains were stitched by location, so neighbours sat on different
       leaf buffers and clock gates. Sign-off times the SI pins in both
       modes, and the early and late clock paths beyond the common point
       differ by the 5% derate.
     - Each chain is stitched again after the tree, leaf by leaf, keeping
       its last flop.
   * - Carrier input register
     - 1,738
     - The carrier registers sit behind two clock gates and were clocked
       3.6 ps after the mean arrival at FF. With no minimum input delay and
       the derate's 15 ps between early and late arrival, each input needed
       about 30 ps.
     - Each gate hangs one level higher in the tree: 17.9 ps ahead of the
       mean at FF in revision A, 9.5 ps in revision B, where a second move
       would have put a register 53 ps ahead at SS, over the port skew
       bound of 50 ps.
   * - Functional path
     - 2,448
     - Consecutive stages behind different clock gates stood up to 26 ps
       apart at FF with the tree's skew bound at 30 ps.
     - The bound is 15 ps.
   * - Macro pin
     - 298
     - The SRAMs ask 50 ps of hold (55 ps with the 10% derate) at every
       corner.
     - None; delay cells now serve these.
   * - All classes
     - LVT ``BUFx2`` and ``BUFx4`` only
     - The list of barred cells held every RVT cell and every ``xp`` cell,
       the kit's delay cells among them.
     - Hold repair may use the ``HB`` delay cells and RVT buffers. A
       ``repair_design`` after it mends the slew of a delay cell on a long
       wire.

The flow's final report extracted the layout without via resistance, because
the kit's LEF gives the cut layers none, and it read the extraction into one
corner only. It now sets the kit's via resistance on the cut layers and reads
the SPEF into each corner. On run 006's layout it read setup +69.1 ps and
hold +9.99 ps, against sign-off's +92.4 and +5.0 ps. On this run's revision A
it reads +140.1 and +9.67 ps, against sign-off's +143.6 and +9.24 ps.

Trials on one placement
-----------------------

The fixes were judged after the tree stage on run 006's placement of
revision A. The hold buffers are those in the tree stage's database (the
routing stage adds more):

.. list-table::
   :header-rows: 1

   * - Tree stage of
     - Hold buffers
     - Setup WNS (estimate)
   * - run 006's flow
     - 9,634
     - +51.3 ps
   * - chains by leaf, delay cells
     - 2,400
     - +59.1 ps
   * - and carrier gates moved up
     - 2,099
     - +54.0 ps
   * - and the tree's skew bound at 15 ps
     - 1,441
     - +73.3 ps

Failures on the way
-------------------

- The first full build (on the new outline) gave outputs ``wr_data[9]`` and
  ``wr_data[463]`` that differed from the RTL (sign-off's equiv and rtl
  checks). Restitching had moved the way to ``scan_out`` onto the new last
  flop, and in three chains that way ran through a buffer that also fed
  functional logic. Each chain now keeps its last flop, so nothing at the
  chain's end is touched. Three chains were also cut short, which the
  floorplan check on the routed DEF showed once its net reader skipped the
  routed wires.
- The same build had 66 tree and repair buffers in revision A's strip,
  because the blockage is made soft after placement so that the taps in its
  rows pass the placement check. Every later legalization now holds a hard
  copy of the blockage.
- A delay cell drove a long wire with a slew of 424 ps, over the limit of
  320 ps (sign-off's electrical check).
- With setup repaired to 40 ps, revision B's routed setup was +76.4 ps at
  SS, on a 25-level path from the window check to the event queue. Setup is
  now repaired to 100 ps on estimates.

Results
-------

Both revisions were signed off whole on this run's layouts. Revision A
failed only the ``record`` check, because its figures moved from run 006's.
Revision B (run with ``--record``) failed the electrical check: 11 scan
enable pins of the write-request registers had a slew of up to 321.5 ps at
SS, against 320 ps, on the tree that repair builds for ``scan_en``. Repair
now keeps 10% of each slew and load limit in hand, and run 009 rebuilt both
revisions with it. Hold buffers and cells are from
``scripts/hold_classes.tcl``, without fill and taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006, A
     - Run 008, A
     - Run 008, B
   * - Die
     - 201.15 x 118.26 um
     - 201.15 x 118.26 um
     - 201.15 x 103.95 um
   * - Cells
     - 50,088
     - 43,368
     - 43,390
   * - Hold buffers
     - 10,637 (21.2%)
     - 3,420 (7.9%)
     - 3,218 (7.4%)
   * - Carrier, scan, functional, macro
     - 1,738, 6,151, 2,448, 298
     - 583, 557, 1,990, 290
     - 528, 523, 1,930, 237
   * - Cell area (sign-off)
     - 7,267 um2
     - 6,678 um2
     - 6,684 um2
   * - Setup WNS, ``func``, SS
     - +92.4 ps
     - +143.6 ps
     - +130.8 ps
   * - Hold WNS, SS, TT and FF (both modes)
     - +14.3, +8.2, +5.0 ps
     - +27.8, +15.6, +9.2 ps
     - +20.6, +13.4, +5.9 ps
   * - Port skew, worst
     - 
     - 36.9 ps
     - 25.5 ps
   * - Power at the workload
     - 90.4 mW
     - 90.1 mW
     - 90.0 mW
   * - Static IR drop
     - 0.88%
     - 0.88%
     - 0.88%

Sign-off of revision A (``build/signoff/reva/report.json``) and revision B::

    PASS  equiv        6 of 6 items passed, 304 s
    PASS  electrical   13 of 13 items passed, 321 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1216 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 6678.3, recorded as 7267.1 (within 145)
            fail setup_slack_ns: 0.14362, recorded as 0.092442 (within 0.02)

    FAIL  electrical   11 of 13 items passed, 355 s
            fail slew/func/SS: 11 pins over; worst u_wr_output.g_lane[1].g_word[1].p_word_q[26]$_DFF_P_/SE 0.3215 ns (at most 0.32)
    SIGNOFF FAIL nancy_dam_revb (not signed off): 27 passed; failed: electrical

What is still open: the functional class (about 1,950 buffers in each
revision) is mostly the payload pipeline's stage-to-stage paths, a register,
an inverter and the next register, behind different clock gates. The derate
on the gated branches below their common point takes about 7 ps of the
38 ps that such a path has at FF, and the tree's 15 ps of skew the rest.
Placing each pair of consecutive stages' gates on one leaf would remove most
of them, and was not tried.
