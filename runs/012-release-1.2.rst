012: Release 1.2, make signoff from a clean checkout
====================================================

Release 1.2 is commit 01604d4 (tag ``v1.2``). One ``make -j 3 signoff`` ran
in a fresh clone of it, with an empty build folder and an empty ``HOME``, in
2 h 9 min. It rebuilt releases 1.0 and 1.1 and the speed grade from synthesis
to GDS, proved both ECO'd netlists equal to the patched sources, ran the five
sign-off configurations with ``--release`` in two lanes, and then ran every
own check on the routed layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with ``--release``
   * - ``nancy_dam_reva``
     - SIGNOFF PASS, 28 passed
   * - ``nancy_dam_revb``
     - SIGNOFF PASS, 28 passed
   * - ``nancy_dam_reva_eco``
     - SIGNOFF PASS, 29 passed
   * - ``nancy_dam_revb_eco``
     - SIGNOFF PASS, 29 passed
   * - ``nancy_dam_revb_1100mhz``
     - SIGNOFF FAIL, 27 passed, failed: power, ir

::

    SIGNOFF FAIL nancy_dam_revb_1100mhz (not signed off): 27 passed; failed: power, ir; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: FAILED, see the lines above

The speed grade fails only the two checks that ``signoff/pending`` lists,
which a release run does not allow to stay open (run 011 gives the cause and
the estimates that stand in). Its figures equal those recorded in run 011
(setup +15.5 ps, hold +8.3 ps), and its placement and routing are byte for
byte those of the work tree. The lock check is N/A, because a clone has no
locked limits beside it; ``signoff lock`` passes in the work tree.

With ``patience = 3``, both loaded release runs of release 1.0 caught 29 of
30 mutants (27 and 28 in run 010's), and the one survivor is mutant 29,
whose equivalence rests on an argument.

Every own check passed, each check's failure case included: the floorplan,
pin, scan-shift, reset, target, clock, IR and power checks of every layout,
the views of all three parts with ``check-views``, and ``check-releases``:

::

    build/reva/final.def: OK
    build/revb/final.def: OK
    build/eco/reva/final.def: OK
    build/eco/revb/final.def: OK
    eco-checks: passed
    grade-checks: passed

So releases 1.0 and 1.1 rebuild byte for byte the final DEFs of run 010's
clean-checkout run.
