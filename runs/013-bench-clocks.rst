013: The testbench's fabric clock set apart from the core clock
===============================================================

The testbench derived ``hclk`` from the core period (2.5 ``clk`` periods).
That is the specification's 400 MHz at 1.0 ns, but at the speed grade's
909 ps it gives 2.27 ns. No run therefore had ``clk`` at 909 ps with ``hclk``
at 2.5 ns. The clock crossings had never run at the speed grade's ratio of
2.75, and the sign-off could not run the workload for the speed grade's power
and IR drop (run 011).

Change
------

The bench change is commit 4679a84. Every test, check, assertion, watchdog
and ``FIGURE`` line is kept, and no time-out or test length changed.

- ``+hclk_period_ns`` sets the ``hclk`` period. Without it ``hclk`` stays at
  2.5 ``clk`` periods.
- Each clock's high and low phases are whole picoseconds. Half of 0.909 ns or
  2.531 ns is not, and the simulator rounded each half, which made the
  periods 0.910 ns and 2.532 ns. At 1.0 ns and 2.5 ns the phases are the same
  as before.
- The pipeline-idle sweep of the backpressure run steps the release of a
  write by one ``clk`` cycle each round. It is meant to meet every phase of
  ``hclk``, so it now covers four ``hclk`` periods. That is 10 rounds at the
  ratio 2.5 (as before) and 11 at 2.75, where the phase pattern repeats only
  every 11 ``clk`` cycles.
- Four table writes in the backpressure, core reset and fabric reset runs
  built a window entry as a 72-bit value cut to 64 bits, so valid and
  permission came from the entry's spare bits. ``window_with_spare`` now
  builds each entry from its fields and replaces only the spare byte. The
  listed weakness of run 010 is removed.
- The third random run of the released revisions sets ``hclk`` to 2.531 ns
  against the 1.0 ns ``clk``. The edges move 31 ps against each other every
  ``hclk`` cycle, so the crossings are run at every phase, coincident edges
  included.
- ``eco/count_every_submessage/03-bench.patch`` is rebased on the changed
  bench. Its added and removed lines are the same as before, only the line
  numbers moved.

Every wait and bound of the bench that mentions a clock was read against the
clock that it depends on. Only the sweep above needed a change:

.. list-table::
   :header-rows: 1

   * - Wait or bound
     - Depends on
     - Kept because
   * - status settle, 8 ``hclk`` periods
     - ``hclk``
     - already on ``hclk``
   * - bus hold, at most 64 ``clk`` plus 18 ``hclk`` periods; refusal after
       at least 64 ``clk`` periods
     - both
     - the 64-cycle limit counts core cycles, the handshake counts fabric
       cycles
   * - transfer within 3 ``clk`` periods after a core reset may be refused
     - ``clk``
     - the core's settling after reset counts core cycles
   * - receive enable judged 12 ``clk`` periods after its write
     - ``clk``
     - the write takes effect at the data phase's ``hclk`` edge, then passes
       a synchronizer on ``clk``
   * - pipeline idle expected 60 ns after the last flit and output
     - both
     - 60 ns is more than 20 core cycles of drain plus 8 ``hclk`` periods of
       settle at every setting run here
   * - table read posted 16 ``clk`` cycles into a 60-cycle core reset
     - both
     - the read reaches the core within 3 ``hclk`` and 3 ``clk`` periods,
       well inside the reset at ratios up to 2.75

The default settings repeat every earlier run exactly. The bench of the
previous commit and the changed bench were built side by side and run with
``tests/run_bench.sh`` at 1.0 ns. The twelve logs are equal line for line,
except the simulator's own closing lines (source line and wall time). The
four corrected window writes change what the model expects but none of the
printed counts.

Runs at the new settings
------------------------

Every run passes on the RTL of release 1.0 at 0.909 ns with ``hclk`` at
2.5 ns, and at 1.0 ns with ``hclk`` at 2.531 ns (all twelve runs at each
setting, not only the third random run). The patched sources of release 1.1
pass all twelve runs at the speed grade's clocks (``tests/run_bench.sh`` on
``build/revb_1100mhz/design.json``). The drifting run found nothing. The
gate-level runs at the new settings are part of the sign-off runs (run 014 and
the release run).

Mutant 2 (the window stage's ``idle`` stuck at 1, run 007) was applied by
hand to a copy of the RTL and the backpressure run repeated:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ``hclk``
     - Rounds
     - Rounds that catch it
   * - 1.0 ns
     - 2.5 ns
     - 10
     - 3 (release offsets 1, 6, 8)
   * - 0.909 ns
     - 2.5 ns
     - 11
     - 3 (offsets 4, 7, 10)
   * - 1.0 ns
     - 2.531 ns
     - 11
     - 6 (offsets 0, 1, 2, 5, 6, 8)

So mutant 2 is caught at the ratio 2.75 as well.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration and clocks
     - Before (bench of release 1.2)
     - After
   * - ``nancy_dam_reva``, 1.0 ns, third random run drifting
     - 29 of 30, 20 of 20; lines 100%, branches 99.6% (run 010)
     - 29 of 30, 20 of 20; lines 100%, branches 99.6%
   * - ``nancy_dam_reva_eco``, 1.0 ns, third random run drifting
     - 29 of 30, 20 of 20; lines 100%, branches 99.6% (run 010)
     - 29 of 30, 20 of 20; lines 100%, branches 99.6%
   * - ``nancy_dam_revb_1100mhz``, 0.909 ns, ``hclk`` 2.5 ns
     - not possible: the bench had no ``hclk`` period of its own
     - 29 of 30, 20 of 20; lines 100%, branches 99.6% (run 014)

The figures after the change come from ``signoff run`` with
``--only bench,coverage,mutants`` on each configuration. The one surviving
mutant is 29, whose equivalence rests on the argument of
run 007, and the one branch not taken is the reset synchronizer's
``cond_then`` arm, as before. The ECO's eight hand mutants all fail the
patched bench (``make eco-mutants``, 265 s).

Not checked
-----------

Ratios other than 2.5, 2.531 and 2.75 were not run. The bench still starts
``hclk`` 0.3 ``clk`` periods after ``clk``, so only the drifting run has
coincident edges.
