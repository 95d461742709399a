021: Release 1.5 from a clean checkout
======================================

Release 1.5 is commit 1b38e02 (tag ``v1.5``). One ``make -j 3 signoff`` ran
on a fresh clone of it, with an empty build folder and an empty ``HOME``. It
built every layout (revisions A and B, both ECO'd revisions, the speed grade,
the base and the changed base), ran every own check on the routed layouts,
and then ran the nine sign-off configurations with ``--release``, one at a
time at 8 jobs each, so that no two mutant checks overlapped. It took 1 h 57
min (7,047 s): 7.5 min for the layouts and own checks, then 10 to 13 min for
each configuration::

    signoff: reva exit 0
    SIGNOFF PASS nancy_dam_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: revb exit 0
    SIGNOFF PASS nancy_dam_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: reva_eco exit 0
    SIGNOFF PASS nancy_dam_reva_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_eco exit 0
    SIGNOFF PASS nancy_dam_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2 exit 0
    SIGNOFF PASS nancy_dam_revb_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_base2_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2_eco exit 0
    SIGNOFF PASS nancy_dam_revb_base2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2_eco_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_base2_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

The clone was made where the lock check finds the locked files, so unlike
runs 012 and 019 the lock check ran in every configuration and passed (0 of
5 locked files missing or changed, no pending row off the locked list).

The own checks include ``check-releases``: the final DEFs of releases 1.0,
1.1, 1.2 and 1.4 equal the digests in ``runs/release-defs.sha256`` (release
1.3 changed no layout). The changed base's final DEF and netlist equal those
of run 020 on the work tree's build (``12b753f2...`` for the DEF), so its
digest now joins that file. Its GDS differs from the work tree's in bytes
only, because the stream carries the date of writing.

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
     - 29 of 30, 20 of 20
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
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_base2_1100mhz``
     - +44.1 ps
     - +4.8 ps
     - 98.6 mW
     - 0.97%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_base2_eco``
     - +107.0 ps
     - +4.8 ps
     - 89.8 mW
     - 0.88%
     - 29 of 30, 20 of 20
   * - ``nancy_dam_revb_base2_eco_1100mhz``
     - +16.0 ps
     - +4.8 ps
     - 98.6 mW
     - 0.97%
     - 29 of 30, 20 of 20

Each of the 135 recorded figures in ``runs/signoff.csv`` equals this run's
to the recorded rounding.
Line coverage is 100% and branch coverage 99.6% in every configuration. The
changed base's frozen check found 0 changes in each of its six items.

Mutants
-------

With ``patience = 6`` on the configurations of the patched sources and the
configurations run one at a time, mutants 12 and 27 were proved equivalent
in all nine, where release 1.4's run left them undecided in three. Mutant 10
(``car_ready`` stuck at 0 in the input's accept term) stalled the bench in
five configurations; the check counts a hung bench as caught.

Mutant 29 (``!armed_q`` dropped from the bridge's refuse term) survived in
all nine, as in every run since run 007. Its two proofs stop at their limits
and decide nothing: the bounded one at its conflict limit of 500, and the
unbounded one (``pdr``) at its CPU limit (15 s at ``patience = 3``, 30 s at
6) in its sixth frame. Its equivalence rests on the argument of run 007, not
on a proof, so this run does not show every mutant decided.

Not checked
-----------

- Mutant 29 by proof (above).
- The GDS files byte for byte; the DEF and netlist comparisons stand in.
