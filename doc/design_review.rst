Nancy-DAM design review
=======================

The plan was reviewed against the requirements alone before design work
started, and again later. Each finding below is a case that was worked
through the plan step by step and shown to fail. The table gives
the fix now in the plan and the specification, and the test or run that covers
it. Figures come from the runs named in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 48-byte submessages: the carried submessage ends at word 3, the next
       one runs from word 4 to word 9, and the walk took its next boundary
       from a payload word of the flit.
     - high
     - A submessage that passes the flit's end is carried and ends the walk.
       Per-word flags say whether ``next[w]`` passes the end, so the loop is
       still two 8:1 selections.
     - bench run ``carries``; placed timing of the loop at SS
   * - R2
     - A flit holds a carried 8-byte payload at word 0 and two more
       submessages. With the carry in lane 0, one of the other two was
       neither issued nor carried.
     - high
     - The carried submessage takes lane 0. SPLIT fills the lanes in carrier
       order and holds the flit while two lanes are not enough.
     - bench run ``carries`` (the flit above, and a carry followed by seven
       8-byte submessages)
   * - R3
     - A short ``car_eop`` flit gave a boundary that wrapped into the next
       carrier. An open submessage at ``car_eop`` ran into the next carrier.
       After a core reset the rest of a carrier was parsed as headers.
       Lengths 57 to 63 stepped eight words.
     - high
     - A ``car_sop`` flit starts at word 0 with the carry empty. An open carry
       at ``car_sop``, a submessage past ``car_bytes`` and a bad
       ``car_bytes`` are bounds faults. Flits are dropped until ``car_sop``
       after reset and after ``car_eop``. The step is clamped to seven words.
     - bench run ``malformed``
   * - R4
     - Eight header-only submessages in one flit left at t+9 with six stages,
       with no stage to spare. One lane left at t+13.
     - high
     - CHECK registers straight into the east port registers (last pair at
       t+8). SRAM wrappers hold data beside a bypass multiplexer. Two lanes
       are built.
     - ``FIGURE latency_max_cycles`` of bench run ``latency``, held to at
       most 9 by the sign-off goal
   * - R5
     - Count 37, threshold 40. Software writes count 0 and threshold 4 one
       stage ahead of a flagged submessage, which took the new count and the
       old threshold and missed the crossing.
     - high
     - The bypass carries the whole 64-bit entry, for traffic and for table
       writes, and the same entry is written back.
     - counter pipeline model; bench run ``counters`` (writes one, two and
       three stages ahead)
   * - R6
     - A counter write raises ``req``, the fabric side is reset, and a new
       transfer in the first cycle after the reset is ended by the old
       acknowledge although it was never performed.
     - high
     - The core returns ``busy`` from taking a request until it has seen the
       request low. A new request is raised only when ``busy`` and ``ack``
       are both low.
     - message model; bench run ``fabric_reset`` (a reset at every ``hclk``
       cycle of a transfer)
   * - R7
     - A count was written back while its request waited on ``wr_ready``. A
       core reset then dropped the request and its crossing event, and the
       count never crossed again.
     - high
     - A count is written back only when its pair leaves the east port
       registers. A sticky status bit records a core reset, and software
       rescans the counters.
     - bench run ``core_reset`` (crossings behind an east stall and behind a
       north stall)
   * - R8
     - With ``cpl_ready`` low for 20 us, a table write waited for a bubble and
       held the AHB-Lite bus for about 8,000 cycles.
     - medium
     - Control and status answer in the fabric domain. A table access that
       has not taken effect within 64 core cycles is refused with ERROR.
     - bench run ``stalls`` (long north stall, table write ending with
       ERROR, status read during the stall)
   * - R9
     - Revision A's top strip held about 930 um2 of cells, which filled the
       top rows of revision B to 100% when legalized into its outline.
     - high
     - Revision A keeps a placement blockage over the top 12% of its core.
     - floorplan check of both revisions; pin comparison of revision B
       against revision A
   * - R10
     - At the port rate, 32-byte submessages arrive at 1.56 per cycle, so a
       workload paced at the port rate cannot show two per cycle.
     - medium
     - The workload offers a flit in every cycle with both output ports
       always ready.
     - ``FIGURE submessages_per_kcycle`` of bench run ``workload``, held to
       at least 2,000 by the sign-off goal
   * - S1
     - Window W has count 10. Flagged A (W), B (another window) and C (W)
       run in consecutive cycles. A is written back at the edge where C's
       read is issued, so C read 10 (or an undefined value) and wrote 11. With
       A in the port register and B in the skid, A left while C waited in
       CHECK on its old read data.
     - high
     - The register file wrapper forwards a write at the read's own edge and
       every later write to the held address into its read data. CHECK takes
       the entry from the skid and port registers first.
     - counter pipeline model; bench run ``counters`` (this sequence, with
       and without back-pressure)
   * - S2
     - After a fabric reset a cleared ``busy`` synchronizer let the fabric
       side raise a new request while the core still finished an old read,
       whose acknowledge then ended the new write.
     - high
     - The fabric side's ``busy`` and ``ack`` synchronizers reset to 1, so no
       request is raised until the core's real levels have passed through.
     - message model; bench run ``fabric_reset``
   * - S3
     - The plan gave no AHB-Lite response during a fabric reset. The usual
       reset values (``hreadyout`` high, OKAY) reported lost writes as done
       and accepted transfers while in reset.
     - high
     - ``hreadyout`` is low while the fabric side is in reset. After release
       the data phase that was open across the reset ends with a two-cycle
       ERROR, unless ``hready`` shows that it belonged to another slave.
     - bench run ``fabric_reset``; the bench's reset assertions
   * - S4
     - A header with offset 4 and length 8 inside a valid window has no
       defined result. Dropping offset bits 2:0 corrupts bytes 0 to 3 and
       misses 8 to 11, and the put still counts.
     - medium
     - A nonzero offset[2:0] is a bounds fault with an event, no write and no
       count, judged in CHECK.
     - bench run ``malformed``
   * - V1
     - The speed grade runs ``clk`` at 909 ps with ``hclk`` at 2.5 ns. The
       testbench set ``hclk`` to 2.5 ``clk`` periods, so no run had those
       clocks: the crossings were never simulated at the ratio 2.75, and the
       sign-off could not run the workload for power and IR drop.
     - high
     - The testbench takes the ``hclk`` period as a run option
       (``+hclk_period_ns``). The speed grade's description runs every run at
       909 ps and 2.5 ns, and the third random run of the released
       revisions drifts ``hclk`` (2.531 ns against 1.0 ns) through every
       phase of ``clk``.
     - run 013 (bench, mutants and coverage at both settings); run 014
       (sign-off of the speed grade, power and IR drop included)
   * - N1
     - The next stepping has one mask set for revision B's slot, but release
       1.3 had two layouts for it (release 1.1's revision B at 1.0 GHz and
       the speed grade at 909 ps), so the parts could not be sorted by speed
       at test from one die.
     - high
     - One base of revision B is built and signed off at both periods
       (release 1.4).
     - run 017 (sign-off of the base at 1.0 ns and 909 ps); the release run
   * - N2
     - No layout had spare cells in its base layers, so every late change
       (release 1.1's took 3 cells) added and placed cells and could not be
       made in metal alone.
     - high
     - The base carries 672 spare cells in 32 clusters, tied through cells
       that a metal-only change can cut, with a distance check on every
       logic cell.
     - run 017; the spare check on the placed (CI) and final DEF
   * - R11
     - The speed grade closed at +15.5 ps (``wr_ready`` to the write output),
       +20.2 ps (to the event queue) and +28.4 ps (to the counter update).
       One spare NAND2 costs 16 to 23 ps at SS before its wire, and a
       metal-only change can neither resize nor buffer, so a late change
       there failed setup at 909 ps.
     - high
     - The plan derives a reserve of 34 ps (one two-input gate 27 um away,
       derated) and says which changes behind ``wr_ready`` only the 1.0 GHz
       part can take. Spare delay cells cover hold.
     - run 017 (every pair of units at least +42.9 ps at 909 ps; sign-off
       +44.1 ps)
   * - R12
     - The kit's 7.5-track libraries have no 2:1 mux cell, so a mix that
       lists a MUX2 cannot be built.
     - medium
     - Every spare is named by its kit master, and a multiplexer is an AO22
       with an inverter.
     - the plan's table of masters; the spare check on the placed DEF
   * - R13
     - A distance check that counts taps and fill, or leaves the payload
       band without clusters, fails a correct base, and removing one of
       several covering clusters passes a broken one.
     - medium
     - Only logic cells are held to the distance, the payload band gets the
       grid's clusters, and the failing case removes the cluster that alone
       covers the most cells.
     - ``make base-check-spares`` and ``tests/cases/spare_cluster_removed``
       in CI and in ``make signoff``
   * - R14
     - The scan chains are already restitched leaf by leaf, yet the speed
       grade keeps 559 scan hold buffers, so asking for that order changes
       nothing; a functional bar of 600 against 416 leaves little room for
       the tree's change with fixed clusters.
     - medium
     - The functional class is held to half of revision B's 3,013 and given
       pair by pair against the speed grade; the scan class's cause is read
       from its hold pairs in shift mode first.
     - run 017 (hold classes and pairs)
   * - R15
     - Every configuration already had ``patience = 3``, and the loaded
       release run still left mutants 12 and 27 undecided; two more
       configurations add to the load.
     - medium
     - ``make signoff`` runs the configurations one at a time, so no two
       mutant checks overlap.
     - run 021, release 1.5's run: mutants 12 and 27 proved equivalent in
       all nine configurations (mutant 29 stays undecided)
   * - N3
     - A late function (window entry bit 55) has to reach the next stepping
       on the frozen base, where no cell may be added, moved or resized and
       the masks from V4 up are already made.
     - high
     - The change is mapped onto 10 spare cells and routed on M1 to M4 with
       every other wire held; the frozen check holds the base layers, the
       clock tree and V4 to M9.
     - run 020; ``frozen`` in both configurations of the changed base
   * - R16
     - Each lane takes its own spare gates, so clusters lose part of their
       mix; with the base's rules the spare check fails on the changed DEF,
       and a used spare would be measured as a logic cell.
     - high
     - The base's rules stay on the base's DEF. On the changed DEF the used
       spares are held to the stage's record, the unused ones to their mix
       less what was used, and the cells beyond reach are reported by
       master; a copy with a used input put back on its tie fails.
     - ``make base-eco-check-spares`` and
       ``tests/cases/spare_used_input_tied`` in ``make signoff``
   * - R17
     - The base has no metal fill, and a stage that copied release 1.1's
       fill steps would remove and place filler cells, which are base
       layers.
     - low
     - The stage touches no fill and adds no cell.
     - ``base_layers`` in ``frozen``; ``cells_added`` and ``cells_removed``
       goals at 0
   * - R18
     - Every spare input sits on a tie-low cell, so a gate used with a free
       AND-type input would have its output fixed.
     - low
     - The mapper uses every input of each spare it takes; a free input
       would go to the cluster's tie-high cell.
     - the proof that ends ``make base-eco``; the spare check's record of
       every used pin
   * - R19
     - The late net needs "fault and not quiet" in its true polarity, which
       one inverting spare cannot give, and an AO22 costs 52 ps against the
       34 ps reserve.
     - low
     - The late path takes an inverter and an AOI21 on the valid net; its
       cost is judged against the path's own slack: +16.0 ps at 909 ps.
     - run 020; ``slack`` in both configurations of the changed base
   * - R20
     - A spare network found on random patterns can drop a counter's
       crossing terms, which no random pattern reaches (seen in run 020:
       ``equiv`` and the counters run failed).
     - high
     - The mapper only gates the replaced net by a late input of its driver,
       and the stage's proof stops on any difference.
     - run 020; ``equiv``, ``rtl`` and ``gatesim`` in sign-off
   * - N4
     - Adapters that keep more puts in flight need 4,096 tags; the released
       table holds 2,048 in 12 macros, and one south row of 20 macros needs
       288.1 um against a core 226.1 um wide.
     - high
     - A derivative part (``nancy_dam_tag4k``) with 4 ways x 1,024 sets: two
       macros per bank way, selected by set bit 9 and stacked in one column,
       on its own outline and pin order, as patches after release 1.5's.
     - runs 022 and 023 (floorplan, sign-off of ``nancy_dam_tag4k``); the
       deep table and deep map checks of the derivative's bench; its hand
       mutants
   * - R21
     - With 6,902 um2 of macros, a 32,000 um2 die at 41% holds about
       5,570 um2 of cells, and an added stage (about 1,044 flops, 310 um2)
       would take the die over it or the utilization off 41%.
     - high
     - The outline goal is 32,500 um2 (5,770 um2 of cells), and whether a
       stage is needed was decided at the first placement, before the
       outline was fixed: none was (run 022).
     - the die-area goal and the starting-utilization checks on the placed
       and routed derivative
   * - R22
     - A stage "at the tag read to the window address" splits no path: the
       window index is already registered at TAGCMP, and the lengthened path
       runs from a tag macro through the selection and the compare.
     - low
     - That path is the one read after placement: +95.0 ps against the
       design's worst of +57.0 ps, so no stage was added.
     - run 022 (worst path of each pair of units and of the tag macros)
   * - R23
     - A read enable reaching both macros of a pair changes nothing at the
       ports, so a hand mutant of it cannot fail and the mutant script would
       fail in CI.
     - low
     - The hand mutants change function (write enable to both or the wrong
       half, enable and selection to the wrong half, address decode at each
       region edge); the read enable is listed as a power-only change.
     - ``make tag4k-mutants`` in CI (14 and 17 mutants, all caught)
   * - R24
     - One row of 20 macros needs 288.1 um, not 245 um; the stacked row
       needs 213.2 um and leaves 46.0 um over the stacks for the payload
       band, against 56.5 um over revision B's row.
     - low
     - The plan derives the row from the flow's widths and names the band
       over the stacks as the tight spot, judged on the congestion map.
     - run 022: 0.4% of the band's gcells at 80% or more (1.8% in revision
       A's band)
   * - R25
     - The floorplan check expects one south row of 12 macros in six pairs,
       so it fails on any layout of the derivative.
     - low
     - The check takes ``--part tag4k``: 20 macros, stacked columns of one
       bank way, R0 and MY, order of use, no strip.
     - the floorplan check in CI on the placed derivative, and
       ``tests/cases/floorplan_tag4k_ways_mixed``
   * - N5
     - In a traffic cycle the derivative reads 4 of its 8 tag macros in each
       bank, but every macro clock pin draws 1.345 pJ on each edge in the
       kit's Liberty, enabled or not: 21.6 mW of the derivative's 148.9 mW
       in the measuring window (run 025) go to tag macros that no cycle
       reads.
     - high
     - A drop-in level (``nancy_dam_tag4k_low_power``) with a clock gate in
       each macro wrapper on its access, as patches after the derivative's,
       and power judged in the measuring window at most 128 mW.
     - runs 025 to 027; the power goal of the level's sign-off; the gated
       wrapper unit test; the level's hand mutants
   * - R26
     - The sign-off averaged power over the whole workload run, in which
       the table load takes about 96% of the time: a gated level and one
       that enables both halves of every pair would both read about 72 mW
       and pass a 114 mW limit, and the derivative's 129.9 mW and revision
       A's 90.0 mW came from unlike runs.
     - high
     - The level's bench patch marks the workload's 1,000-cycle measuring
       window with two FIGURE lines, which the limits name as the power
       window. The derivative was measured in that window too (148.9 mW),
       and the limit of 128 mW is missed by an ungated or half-gated level.
     - the power goal of the level's sign-off; run 025
   * - R27
     - An ``ICGx1`` at a 25 fF macro clock pin gives about 185 ps and a 365
       ps slew at SS, and one gate on both ports of a register file loads 50
       fF against 46 fF; the clock tree stage stops with "no leaf" once a
       gate drives the pin; and in the buffer's place the gate moves the pin
       about 140 ps later.
     - high
     - One gate per clock pin, driving the pin's own buffer, hung by the
       clock tree stage as a setting of this level only; from the placed
       paths it hangs one level above the buffer's place, so the pin keeps
       its insertion (run 026).
     - the clock tree stage's log and the clock report of the level; setup,
       hold and clock slew at sign-off (run 027)
   * - R28
     - The counter write enable ``p_leave && p_valid[b]`` depends on the
       ``wr_ready`` input, already on the worst path, and as a gate enable
       it would lose about 105 ps, about -30 ps at placement.
     - low
     - The ``wclk`` gate opens on the registered ``p_valid[b]`` and
       ``wen_in`` keeps the full term.
     - the placed paths of the gate enables (798.8 ps on the write gates,
       run 026); five hand mutants of the write gate's enable
