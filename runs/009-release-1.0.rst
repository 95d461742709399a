009: Release 1.0, one make signoff from a clean checkout
=========================================================

The release was built and signed off by one command on a fresh clone of
commit 0f0deb3, with its build folder empty and an empty home folder::

    git clone <repository> release && cd release
    make signoff

The command synthesized the RTL, laid out revision A from its floorplan to
GDS and revision B from revision A's placement, signed off both revisions
whole (each with ``--record``), and then ran every own check on the routed
netlists and DEFs. The layouts took about 6 minutes, each sign-off about
20 minutes, with four cores each. The routed DEFs are byte for byte those of
the work tree's own build of the same commit. The clone had no locked limits
beside it, so its lock check reads N/A; ``signoff lock`` in the work tree
passes.

Candidates before it
--------------------

The layouts of commit 288fd88 are run 008's, whose revision B failed the
electrical check on ``scan_en``'s tree. Repair was then given a slew margin
of 10% (commit 7f9a798). The next candidate, commit 7d6b37c, failed the
electrical check of revision A in the clean run: one scan enable pin of a write-request register had a
slew of 320 ps at SS, at the limit. Its net was driven by an ``INVx1`` that
timing repair had put on ``scan_en``'s tree, with 19 scan enables on it. The
flow's timer held ``scan_en`` at 0 by case analysis, so it gave the net no
slew, and neither repair nor the final report saw it. Read with the test
pins free, the flow's own extraction gave 333 ps on 15 pins. The slew margin
that an earlier fix had added could not reach such a net. Every slew and
load repair now lifts the case analysis on ``scan_en`` and ``test_mode`` for
its own run, and the final report judges slew and load with them free.

In commit 7f9a798's layouts, the slew repair that follows hold repair had
resized delay cells on two SRAM write-data pins of revision B, whose hold at
FF went to -3.7 ps in the flow's report. Commit 7d6b37c repairs hold once
more after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 27 passed
   * - Die
     - 201.15 x 118.26 um (23,788 um2)
     - 201.15 x 103.95 um (20,910 um2)
   * - Cells (without fill and taps), hold buffers
     - 43,673, 4,078 (9.3%)
     - 44,200, 4,559 (10.3%)
   * - Hold buffers: carrier, scan, functional, macro
     - 723, 604, 2,505, 246
     - 654, 594, 3,013, 298
   * - Cell area
     - 6,714 um2
     - 6,730 um2
   * - Setup WNS, ``func``, SS and FF
     - +137.2 and +300.3 ps
     - +110.2 and +291.8 ps
   * - Setup WNS, ``shift``, SS and FF
     - +661.1 and +816.5 ps
     - +654.4 and +811.2 ps
   * - Hold WNS, SS, TT and FF (both modes)
     - +27.0, +15.2 and +9.5 ps
     - +19.2, +13.0 and +9.5 ps
   * - ``clk`` skew, mean latency, port skew (sign-off)
     - 50.9 ps, 288.3 ps, 34.0 ps
     - 39.3 ps, 274.1 ps, 22.8 ps
   * - Clock slew at TT, worst
     - 25.4 ps
     - 24.9 ps
   * - Router markers, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed
   * - Static IR drop, worst rail
     - 6.16 mV (0.88%)
     - 6.16 mV (0.88%)
   * - Power at the workload
     - 90.0 mW (79.3 mW in the macros)
     - 90.0 mW (79.3 mW in the macros)

The bench, mutant and coverage figures are unchanged from run 007: 2,000
submessages per 1,000 cycles, a latency of at most 8 cycles, 29 of 30
mutants (20 of 20 control) and 100% of lines and 99.6% of branches.

Sign-off of revision A (``build/signoff/reva``)::

    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        36 of 36 items passed, 438 s
    PASS  ir           2 of 2 items passed, 1067 s
            note: static, with ideal supplies: VDD over its 90 pin shapes on M9; VSS over its 93 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1165 s
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1240 s
    SIGNOFF PASS nancy_dam_reva: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off of revision B (``build/signoff/revb``)::

    PASS  electrical   13 of 13 items passed, 462 s
    PASS  slack        36 of 36 items passed, 464 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  mutants      2 of 2 items passed, 1084 s
    SIGNOFF PASS nancy_dam_revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Own checks on the routed layouts (``make signoff``, after both sign-offs)::

    floorplan check: 0 failed                  (revision A, routed)
    floorplan check: 0 failed                  (revision B, routed)
    1 passed, 0 failed                         (a pin on the wrong edge is rejected)
    1 passed, 0 failed                         (revision B at 88.36% is rejected)
    pin comparison: 0 failed
    1 passed, 0 failed                         (a moved pin is rejected)
    scan shift passed on 12 chains             (both revisions' final netlists)
    1 passed, 0 failed                         (swapped scan connections are rejected)
    reset check passed                         (synthesized and both final netlists)
    1 passed, 0 failed                         (a register without reset is rejected)
    target check: 0 failed                     (SLVT 6.7% and 3.0%, 41.0% and 46.9% at start)
    1 passed, 0 failed                         (an SLVT share of 33.9% is rejected)
    ir_drop VSS 10.20 mV 1.457 %               (revision A's estimate, worst rail)
    ir_drop VSS 10.30 mV 1.471 %               (revision B's estimate, worst rail)
    signoff: both revisions and every own check passed

The project's IR estimate takes the default activity of the inputs and reads
higher than sign-off's, which takes the workload's activity.

Not checked
-----------

The DRC deck ran on a sample of windows of each die, not on all of it. The
kit gives no current limits, so current density was not judged. Every timing
figure through the SRAMs rests on their typical-only Liberty and is an
estimate. Flat timing with a parent was not run.

Hand-off views
--------------

``make views check-views test-check-views`` ran after the sign-off in the
same clone. It built every view of both revisions from the routed databases
without running the flow again, and the view check passed for both::

    view check: build/views/reva/nancy_dam.lef against build/reva/final.def
    view check: 0 failed
    view check: build/views/revb/nancy_dam.lef against build/revb/final.def
    view check: 0 failed
    3 passed, 0 failed                         (a moved LEF pin and a dropped Liberty pin are rejected)

The timing sessions that write the Liberty models read, without the port
driver, setup +137.5 / +108.5 ps and hold +2.4 / +3.1 ps at SS in revisions
A and B.
