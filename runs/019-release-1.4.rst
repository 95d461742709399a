019: Release 1.4 from a clean checkout
======================================

Release 1.4 is commit 9781757 (tag ``v1.4``). One ``make -j 3 signoff`` ran
on a fresh clone of it, with an empty build folder and an empty ``HOME``. It
built every layout (revisions A and B, both ECO'd revisions, the speed grade
and the base), ran every own check on the routed layouts, and then ran the
seven sign-off configurations with ``--release``, one at a time at 8 jobs
each, so that no two mutant checks overlapped. It took 2 h 47 min::

    signoff: reva exit 0
    SIGNOFF PASS nancy_dam_reva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: revb exit 0
    SIGNOFF PASS nancy_dam_revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: reva_eco exit 0
    SIGNOFF PASS nancy_dam_reva_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: revb_eco exit 0
    SIGNOFF PASS nancy_dam_revb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: revb_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: revb_base2 exit 0
    SIGNOFF PASS nancy_dam_revb_base2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: revb_base2_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_base2_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

The lock check is not applicable in a clone, which has no shared lock beside
it; in the work tree ``signoff lock`` passes (5 locked files, no pending row).
The own checks include ``check-releases``, so the final DEFs of releases 1.0,
1.1 and 1.2 equal those of runs 010 and 012 (release 1.3 changed no
layout). The base's final DEF equals that of runs 017 and 018, the
third equal build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup WNS at SS
     - Hold WNS at FF
     - Power
     - IR drop
     - Mutants, all and control
   * - ``nancy_dam_reva``
     - +137.2 ps
     - +9.5 ps
     - 90.0 mW
     - 0.88%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb``
     - +110.2 ps
     - +9.5 ps
     - 90.0 mW
     - 0.88%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_reva_eco``
     - +137.2 ps
     - +9.5 ps
     - 90.0 mW
     - 0.88%
     - 28 of 30, 20 of 20
   * - ``nancy_dam_revb_eco``
     - +110.0 ps
     - +9.5 ps
     - 90.0 mW
     - 0.88%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_1100mhz``
     - +15.5 ps
     - +8.3 ps
     - 98.6 mW
     - 0.97%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_base2``
     - +135.1 ps
     - +4.8 ps
     - 89.8 mW
     - 0.88%
     - 28 of 30, 20 of 20
   * - ``nancy_dam_revb_base2_1100mhz``
     - +44.1 ps
     - +4.8 ps
     - 98.6 mW
     - 0.97%
     - 27 of 30, 20 of 20

Undecided mutants
-----------------

Running the configurations one at a time did not decide every mutant. The
survivor of every configuration is mutant 29, equivalent by argument (run
007). Mutant 12 (``words > 4'd7`` stuck at 0 in the splitter's word mask)
also survived in ``reva_eco``, ``revb_base2`` and ``revb_base2_1100mhz``, and
mutant 27 (a carry position bit stuck at 1) in ``revb_base2_1100mhz``. Both
were proved equivalent in the other configurations of the same sources. In
``reva_eco`` the bounded proof of mutant 12 stopped at its conflict limit,
and the unbounded one (``pdr``) was cut off by its limit of 15 CPU seconds
(5 times the patience of 3) after reaching its third frame at 2.9 s, where
on the released sources it finished at 3.3 s. The proof is close to its CPU
limit on the patched sources, so it falls either side of it from run to run,
with or without other load. Every configuration stayed above the bars (85%
and 70%), but the record does not show every mutant decided.

The configurations of the patched sources now have ``patience = 6``, which
gives those proofs 30 CPU seconds. With it, the mutant check of
``nancy_dam_revb_base2_1100mhz`` alone (``--only mutants``, 8 jobs, the work
tree's build, equal to the release's) proved mutants 12 and 27 equivalent
and caught 29 of 30 and 20 of 20 in 200 s::

    12,all,equivalent
    27,all,equivalent
    29,all,survived
    PASS  mutants      2 of 2 items passed, 200 s

That change came after the release commit, so the release run itself still
shows the undecided proofs, and no whole release run with it was made.

Not checked
-----------

- The lock, in the clone (it passes in the work tree).
- The checks that are not applicable in every configuration: antenna (no
  antenna rules in the kit's LEF), rebuilt views, levels and faults.
