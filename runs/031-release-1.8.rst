031: Release 1.8, every part with the slave's mend
==================================================

Release 1.8 is commit a06bce8 (tag ``v1.8``). A fresh clone of it, placed
beside the locked files so that the lock check ran, was built and signed off
by one ``make -j 3 signoff`` with an empty build folder and an empty HOME.
The run took 5,653 s (1 h 34 min): the layouts and own checks first, then the
seven configurations one at a time at 8 jobs each, 11 to 13 minutes apiece.
CI on a clean clone of the same commit ran beside the run's first 20 minutes
and passed 56 steps with none failed in 17 min 30 s.

::

    signoff: reva exit 0
    SIGNOFF PASS nancy_dam_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: revb exit 0
    SIGNOFF PASS nancy_dam_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: revb_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2 exit 0
    SIGNOFF PASS nancy_dam_revb_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: revb_base2_1100mhz exit 0
    SIGNOFF PASS nancy_dam_revb_base2_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: tag4k exit 0
    SIGNOFF PASS nancy_dam_tag4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: tag4k_low_power exit 0
    SIGNOFF PASS nancy_dam_tag4k_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

Every configuration gave ``SIGNOFF PASS`` with ``--release``, and every own
check passed, with each failure case: the floorplan, pin, spare, scan shift,
reset, Vt share and utilization checks of every part, the clock reports and
hold classes, ``low-power-routed-paths``, the views of all seven sets and
``check-releases``::

    build/reva/final.def: OK
    build/revb/final.def: OK
    build/revb_1100mhz/final.def: OK
    build/revb_base2/final.def: OK
    build/tag4k/final.def: OK
    build/tag4k_low_power/final.def: OK

So the clean checkout rebuilt the six final DEFs of run 030 byte for byte, and
every ``record`` check found the figures of run 030 within its bar. The
figures are those of run 030: setup at SS from +24.8 ps (the speed grade at
909 ps) to +135.9 ps (revision A), hold at FF from +4.9 ps (the low-power
derivative) to +9.6 ps, 125.3 mW in the low-power derivative's window, and
29 of 30 mutants in every part but the low-power derivative (27 of 30), with
mutant 29 surviving everywhere.

Not run: a second clean build to compare stages with this one, as run 018
did for the base.
