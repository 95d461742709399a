024: Release 1.6, the derivative with a deeper tag table
=========================================================

Release 1.6 is commit 9012b61 (tag ``v1.6``). A fresh clone of it, placed
beside the locked files so that the lock check ran, was built and signed off
by one ``make -j 3 signoff`` with an empty build folder and an empty HOME.
The run took 8,348 s (2 h 19 min): the layouts and own checks first, then the
ten configurations one at a time at 8 jobs each, about 12.5 minutes apiece.
CI on a clean clone of the same commit, run beside the start of this run,
passed 50 steps with none failed in 19 min 21 s.

::

    signoff: reva exit 0
    SIGNOFF PASS nancy_dam_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    SIGNOFF PASS nancy_dam_revb_base2_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: tag4k exit 0
    SIGNOFF PASS nancy_dam_tag4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

Every configuration gave ``SIGNOFF PASS`` with ``--release``, the
derivative's included, and every own check passed: ``tag4k-checks``, the
views of all eight sets, and ``check-releases``, so releases 1.0 to 1.5
rebuilt their final DEFs byte for byte. The derivative's ``record`` check
found every figure within its bar of run 023's, and its final DEF equals
that of run 023 byte for byte (SHA-256 96ee71f8...), which
``runs/release-defs.sha256`` now holds.

.. list-table::
   :header-rows: 1

   * - Derivative (``nancy_dam_tag4k``)
     - Figure
   * - Setup at SS, ``func`` and ``shift``
     - +141.3 ps, +626.5 ps
   * - Hold at FF, both modes
     - +10.1 ps
   * - Static IR drop, worst rail
     - 0.85% (5.94 mV)
   * - Power at the workload
     - 129.9 mW
   * - Throughput, latency
     - 2,000 per 1,000 cycles, 8 cycles
   * - Die
     - 230.418 x 135.540 um, 31,231 um2 (at most 32,500)
   * - Mutants, all and control
     - 29 of 30 (2 proved equivalent), 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.6%

In every configuration 29 of 30 mutants were caught and 2 proved
equivalent. The survivor is mutant 29 everywhere (``!armed_q`` in the table
bridge's refuse term), held equivalent by run 007's argument and the Murphi
messages model only.
