015: Repeatability of the speed grade, and its remaining hold buffers
=====================================================================

During run 011 one placement of the speed grade came out with 38,110
components instead of 38,107, and its layout needed 1,261 functional hold
buffers instead of 416. Three later builds matched the released layout. A
hand-off must rebuild every result from its committed files, so the build
was repeated and the remaining hold buffers were sorted by where they sit.

Builds
------

Two fresh clones of commit 2f8b425 (release 1.2's sources and flow) were
built with ``make -j 2 grade-gds``, each into a build folder of its own under
``/var/cache``, with an empty ``HOME``. The layout tool ran at its pinned 4
threads in every stage.

.. list-table::
   :header-rows: 1

   * - Build
     - Load beside it
     - Time
   * - 1
     - two testbench builds (Verilator, 4 jobs each)
     - 2 min 25 s
   * - 2
     - the speed grade's whole sign-off (run 014, 4 jobs; load average 6 to 8)
     - 2 min 26 s

Each stage's output was compared byte for byte with release 1.2's layout in
the work tree, which is itself equal to the clean-checkout build of run 012:

.. list-table::
   :header-rows: 1

   * - Stage output
     - Build 1
     - Build 2
   * - synthesized netlist
     - equal
     - equal
   * - floorplan, macros, pins, power grid, scan, placement on revision A's
       outline (``full/1_floorplan.def`` to ``full/6_place.def``)
     - equal
     - equal
   * - revision B's cut (``6_place.def``)
     - equal
     - equal
   * - clock trees and repair (``7_cts.def``)
     - equal
     - equal
   * - routing (``8_route.def``), fill (``9_final.def``), ``final.def``
     - equal
     - equal
   * - ``final.spef``
     - equal
     - equal

No stage differed, so no first differing stage could be looked for. What
was checked for a cause:

- Thread count: every layout step runs with ``-threads 4`` from the make
  include and ``set_thread_count`` from the settings, so none runs at the
  machine's core count.
- Walk order: the layout scripts walk the database and the timer's results,
  whose order is fixed, and Tcl dictionaries keep their insertion order. No
  layout stage runs a Python script, so string hashing cannot reorder
  anything.
- Time-outs: no layout stage has one.
- Stale inputs: every stage is redone when the content of one of its inputs
  changes. The builds of run 011 that were made in experiment folders had
  their stage stamps refreshed by hand, so one of them can have started from
  a stage of another setting. That is the most likely cause of the odd
  placement, but it could not be shown, because that folder was not kept.

``make check-releases`` now also compares the speed grade's final DEF with
that of run 012 (``runs/release-defs.sha256``), so every ``make signoff``
repeats this test on a build under the load of the sign-off runs.

Remaining functional hold buffers
---------------------------------

``make grade-hold-pairs`` (``scripts/hold_pairs.tcl``) takes the worst hold
path through each functional hold buffer at FF on the extracted layout. It
then counts the buffers by launch and capture clock gate and by launch and
capture stage. Skew is the capture clock's late arrival less the launch
clock's early one, before pessimism removal, which takes back about 10 to
12 ps on these pairs. A port's launch clock is ideal, so a port's skew is the
capture register's whole insertion delay. The main groups, from release
1.2's layout:

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Buffers
     - Skew (ps)
     - Worst slack (ps)
   * - ``car_data``, ``car_bytes``, ``car_eop`` ports -> carrier input
       registers (through the input logic)
     - 76
     - 147 to 165
     - 20.8
   * - ``hwdata``, ``hwrite`` ports -> AHB-Lite registers on ``hclk``
     - 28
     - 47.3 to 47.8
     - 18.3
   * - splitter carry -> payload stage 0, lane 0
     - 70
     - 39.9
     - 24.2
   * - carrier input -> splitter and payload stage 0
     - 30
     - 34.5 to 56.7
     - 28.0
   * - tag stage 3 -> window stage 4 (lanes 1 and 0)
     - 81
     - 25.4 to 30.8
     - 17.7
   * - tag stage 2 -> tag stage 3 (lanes 1 and 0)
     - 36
     - 23.1 to 26.9
     - 23.2
   * - window stage 4 -> event queue, lane 1
     - 26
     - 29.1
     - 25.2
   * - splitter header -> tag stage 2, lane 0
     - 15
     - 22.9
     - 26.4
   * - payload stage to stage (1 to 2, 2 to 3, 0 to 1)
     - 28
     - 20.0 to 27.3
     - 21.6
   * - table bridge, counter and splitter registers -> macros; event
       queue lane -> its entries
     - 26
     - 21.3 to 37.4
     - 19.4

About a quarter of the buffers serve input ports, whose minimum input delay
is 0 against a clock that reaches the registers 47 to 165 ps late. The rest
sit between consecutive stages whose capture clock comes 20 to 57 ps after
the launch clock at FF. A few picoseconds of tree more or less on such a
pair moves all of its bits into or out of hold repair at once, which is how
one different tree could give three times as many buffers.

Not checked
-----------

The build of run 011 that gave 1,261 buffers could not be examined, and no
build from a clean clone has reproduced it.
