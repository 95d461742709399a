028: Release 1.7, the low-power derivative
==========================================

Release 1.7 is commit a5e4756 (tag ``v1.7``). A fresh clone of it, placed
beside the locked files so that the lock check ran, was built and signed off
by one ``make -j 3 signoff`` with an empty build folder and an empty HOME.
The run took 9,279 s (2 h 35 min): the layouts and own checks first, then the
eleven configurations one at a time at 8 jobs each, about 12.5 minutes
apiece. CI on a clean clone of commit e67a6e4, whose sources and flow are
those of the release, passed 61 steps with none failed in 22 min 15 s.

::

    signoff: reva exit 0
    SIGNOFF PASS nancy_dam_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    signoff: tag4k exit 0
    SIGNOFF PASS nancy_dam_tag4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: tag4k_low_power exit 0
    SIGNOFF PASS nancy_dam_tag4k_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

Every configuration gave ``SIGNOFF PASS`` with ``--release``, the low-power
derivative's included, and every own check passed: ``low-power-checks``
(floorplan, pins against the derivative on all four edges, scan shift,
reset from X, Vt share, starting utilization, clock report, hold classes),
``low-power-routed-paths``, the views of all nine sets, and
``check-releases``, so releases 1.0 to 1.6 rebuilt their final DEFs byte for
byte. The level's ``record`` check found every figure within its bar of run
027's, and its final DEF equals that of run 027 byte for byte (SHA-256
48248a75...), which ``runs/release-defs.sha256`` now holds.

.. list-table::
   :header-rows: 1

   * - Low-power derivative (``nancy_dam_tag4k_low_power``)
     - Figure
   * - Power in the workload's measuring window
     - 124.8 mW (at most 128)
   * - Setup at SS, ``func`` and ``shift``
     - +128.1 ps, +582.4 ps
   * - Hold at FF, both modes
     - +2.9 ps
   * - Static IR drop, worst rail
     - 0.76% (5.31 mV)
   * - Throughput, latency
     - 2,000 per 1,000 cycles, 8 cycles
   * - Die
     - 230.418 x 135.540 um, 31,231 um2 (at most 31,240)
   * - Mutants, all and control
     - 27 of 30 (2 proved equivalent), 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.6%

In the ten other configurations 29 of 30 mutants were caught, with mutant 29
(``!armed_q`` in the table bridge's refuse term) the survivor everywhere. The
low-power derivative adds two survivors, ``read_q`` stuck at 1 in a window
and in a tag wrapper, for which run 026 gives an argument and no proof.
