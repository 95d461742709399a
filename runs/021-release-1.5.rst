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
digest now joins that file. Its GDS differs from the work tree's in 1,170
bytes; read record by record, the two streams are equal once the dates of
the library and structure headers are left out.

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

With the configurations run one at a time, mutants 12 and 27 were proved
equivalent in all nine, where release 1.4's run left them undecided in
three. Mutant 10 (``car_ready`` stuck at 0 in the input's accept term)
stalled the bench in five configurations; the check counts a hung bench as
caught.

Run 019 expected ``patience = 6`` to give these proofs 30 CPU seconds. The
proofs' command lines show otherwise: every configuration, at ``patience =
3`` or 6, runs the bounded proof under a CPU limit of 20 s and the unbounded
one under 15 s. A probe of revision A's mutants alone at ``patience = 12``
(an uncommitted copy of its configuration, 110 s at 8 jobs) showed the
same limits and the same verdicts. So patience did not decide mutants 12
and 27 here; they finished within the same limits (mutant 12's bounded
proof in 0.01 to 2.4 s, mutant 27's unbounded one in 2.1 to 6.3 s).

Mutant 29 (``!armed_q`` dropped from the bridge's refuse term) survived in
all nine, as in every run since run 007. Its bounded proof stops at its
conflict limit of 500 in every configuration. The unbounded analysis (its
miter is named ``spread``) is cut off at its CPU limit in seven
configurations, and in the two configurations of the changed base its miter
output is reached in frame 25::

    Output 0 of miter "spread" was asserted in frame 25.  Time =     6.73 sec

The check keeps no trace of that report, so it was not read against the
argument of run 007, which rests on the order of the request, acknowledge
and busy handshakes across the two clocks and was backed by simulation at
``hclk`` periods of 2.5 to 4.7 ns.

The Murphi messages model gives that argument a model check at its own
abstraction. The mutant and the RTL differ only in the answer register
from a take until the next answer. The model leaves its answer undefined
from each release and each core reset until the next answer, and the
checker stops on any read of an undefined value. ``make model`` passed on
this machine (messages: 4,747,311 states in 118 s, counter pipeline: 484,966
states in 72 s), so the fabric side never reads the answer in that
interval. A scratch copy of the model that reads the answer at the take
failed at once::

    messages_read_at_take.m:534.8-19: read of undefined value in answer_error within rule "req crosses"

The model covers two transfers and one reset of each domain, and it moves
each synchronizer's level in one step, so it is no proof on the RTL.
Mutant 29 therefore stays an open survivor, and this run does not show
every mutant decided.

Not checked
-----------

- Mutant 29 by a proof on the RTL, and the trace of the change reported on
  the changed base (above); the model check stands at the model's
  abstraction only.
- The GDS comparison is a scratch reading outside the project's checks.
