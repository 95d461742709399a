030: Sign-off of release 1.8, every part
=========================================

The layouts of run 029 were signed off with the seven configurations of
``make signoff``, each with ``--record`` at six jobs, two at a time side by
side (12 to 18 minutes each, about 70 minutes in all). Every configuration
gave ``SIGNOFF PASS`` and wrote its rows of ``runs/signoff.csv``; the rows of
the four configurations that judged release 1.7's ECO layouts were removed::

    SIGNOFF PASS nancy_dam_reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_revb_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_revb_base2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_revb_base2_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_tag4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_tag4k_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run of ``nancy_dam_revb_base2`` was stopped after its ``rtl``
check failed on 3,722 registers and both ``wr_valid`` outputs. Its design
description was still the one that an earlier build had written from release
1.1's sources, and make saw it as newer than release 1.5's copy. The base's
two descriptions are now written on every run and kept only when their
content changes, and the run was made again on the right one.

Every own check of ``make signoff`` then passed on the routed layouts, run
with ``make -k CHECK_STAGE=final`` and the same targets (floorplan, pins,
spares, scan shift, reset from X, Vt share, clock reports, hand-off views,
the digests of ``runs/release-defs.sha256``, which this build wrote, and
every failure case).

Before and after
----------------

Release 1.7's figures are those of its records in ``runs/signoff.csv`` (runs
010 to 027); for revisions A and B they are release 1.1's ECO'd layouts.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup, ``func`` at SS
     - Hold at FF
     - Power at TT
   * - Revision A
     - +137.2 ps, now +136.0 ps
     - +9.5 ps, now +9.3 ps
     - 90.0 mW, now 89.8 mW
   * - Revision B
     - +110.0 ps, now +128.0 ps
     - +9.5 ps, now +8.4 ps
     - 90.0 mW, now 89.8 mW
   * - Revision B at 909 ps
     - +15.5 ps, now +24.8 ps
     - +8.3 ps, now +9.6 ps
     - 98.6 mW, now 99.0 mW
   * - Base at 1.0 ns
     - +107.0 ps, now +122.6 ps
     - +4.8 ps, now +9.4 ps
     - 89.8 mW, now 89.9 mW
   * - Base at 909 ps
     - +16.0 ps, now +31.6 ps
     - +4.8 ps, now +9.4 ps
     - 98.6 mW, now 98.7 mW
   * - Derivative
     - +141.3 ps, now +120.0 ps
     - +10.1 ps, now +7.3 ps
     - 129.9 mW, now 129.8 mW
   * - Low-power derivative
     - +128.1 ps, now +116.0 ps
     - +2.9 ps, now +4.9 ps
     - 124.8 mW, now 125.3 mW in the window (at most 128)

The base's figures before are those of the changed base of release 1.5, the
part that carried bit 55. The worst setup path of every part starts at
``wr_ready``; at 909 ps the speed grade's ends at a counter macro's write
enable and the base's at ``u_event_queue.room_two``.

Mutants are as in release 1.7: 29 of 30 and 20 of 20 in every part but the
low-power derivative, which keeps its 27 of 30 (mutant 29 and its two
``read_q`` mutants survive). Mutant 29 survives in every configuration.
Line coverage is 100% and branch coverage 99.6% everywhere. Static IR drop is
0.76% to 0.97%, and the router, DRC and LVS found nothing in any part.

Not run: ``make signoff`` from a clean checkout of release 1.8, which would
rebuild every part and judge it at the release bars in one run.

The pictures in ``runs/`` were made again from these layouts (``make
pictures``, the speed grade's and the base's final pictures and each
derivative's pictures) and reduced as before, so the pictures that runs 011,
017 and 022 name show release 1.8's layouts. ``runs/revb_base2_eco_final.png``
stays as run 020 made it.
