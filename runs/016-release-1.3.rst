016: Release 1.3, make signoff from a clean checkout
====================================================

Release 1.3 is commit 9719d85 (tag ``v1.3``). One ``make -j 3 signoff`` ran
in a fresh clone of it, with an empty build folder and an empty ``HOME``, in
2 h 4 min (7,466 s). The CI test ran beside it on another clone (28 passed,
0 failed, 25 min). The make rebuilt releases 1.0 and 1.1 and the speed grade
from synthesis to GDS and proved both ECO'd netlists equal to the patched
sources. It then ran the five sign-off configurations with ``--release`` in
two lanes, and every own check on the routed layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--release``
     - Mutants, all and control
   * - ``nancy_dam_reva``
     - SIGNOFF PASS, 28 passed
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb``
     - SIGNOFF PASS, 28 passed
     - 29 of 30, 20 of 20
   * - ``nancy_dam_reva_eco``
     - SIGNOFF PASS, 29 passed
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_eco``
     - SIGNOFF PASS, 29 passed
     - 27 of 30, 20 of 20
   * - ``nancy_dam_revb_1100mhz``
     - SIGNOFF PASS, 29 passed
     - 28 of 30, 20 of 20

::

    SIGNOFF PASS nancy_dam_revb_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_submessages_per_kcycle=2000 bench_latency_max_cycles=8 synth_cells=33413 die_area_um2=20910 core_area_um2=19610 cell_area_um2=6511 wire_length_um=4.4238e+05 power_mw=98.636 period_ns=0.909 setup_slack_ns=0.015503 hold_slack_ns=0.008264 timed_endpoints=45169 exceptions=16 excepted_endpoints=676 max_delays_ns=1.709
    signoff: every configuration and every own check passed

The speed grade is signed off. Every bench run passes at 909 ps with
``hclk`` at 2.5 ns, on the RTL and on both netlists. Its power is 98.6 mW and its IR
drop 0.97%, equal to run 014, and its timing equals run 011's (setup
+15.5 ps, hold +8.3 ps). The released revisions' bench now includes the
drifting third random run, which passes on the RTL and on release 1.0's and
1.1's netlists. The lock check is N/A, because a clone has no locked limits
beside it. ``signoff lock`` passes in the work tree.

The mutant counts of the two loaded runs fall short of run 013's figures
measured alone: 27 of 30 for ``nancy_dam_revb_eco`` and 28 of 30 for the
speed grade. The shortfall is mutants 12 and 27, whose proofs of equivalence
were undecided within the sign-off's time while two sign-off runs and the CI
test shared the machine. Both were proved equivalent in the same draw when
run with less load (runs 013 and 014). Every run is above the bars of 26 of
30 and 14 of 20. The one mutant that no run catches or proves is 29
(run 007).

Every own check passed, the failure case of each included. That covers the
floorplan, pin, scan-shift, reset, target and clock checks of every layout,
the speed grade's hold classes and hold pairs (416 functional hold buffers,
as in run 015), the views of all three parts with ``check-views``, and
``check-releases``:

::

    build/reva/final.def: OK
    build/revb/final.def: OK
    build/eco/reva/final.def: OK
    build/eco/revb/final.def: OK
    build/revb_1100mhz/final.def: OK

So releases 1.0, 1.1 and 1.2 rebuild their final DEFs byte for byte. The
speed grade's DEF is the third build from a clean clone equal to release
1.2's, and the first under the load of the sign-off runs.
