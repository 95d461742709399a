025: The derivative's power in the workload's measuring window
==============================================================

The sign-off averages power over the whole workload run unless a window is
set. The derivative's run (run 023) lasts 96,540 ns, of which the traffic
takes about 2,200 ns after the load of all 4,096 tag entries over AHB-Lite,
so its 129.9 mW mostly shows an idle core. The low-power derivative's bench
patch (``eco/tag4k_low_power/02-bench.patch``) prints two figures at the
ends of the workload's 1,000-cycle measuring window, the one that gives
``submessages_per_kcycle``::

    FIGURE workload_window_start_ns 93747
    FIGURE workload_window_end_ns 94747
    FIGURE submessages_per_kcycle 2000

The derivative's routed layout of release 1.6 (``build/tag4k``, final DEF
digest as in ``runs/release-defs.sha256``) was measured in that window with
the level's configuration, its sources replaced by the derivative's sources
with only that bench patch (``make tag4k-window-power``)::

    signoff run signoff/nancy_dam_tag4k_low_power.toml --only power -D layout=build/tag4k \
      -D synthesis=build/tag4k/synth -D source=build/tag4k_window/source
    PASS  power        4 of 4 items passed, 269 s
            note: activity is counted from 93747 to 94747 ns of the run's 96540.3
    figures: power_mw=148.87

The power check itself only measures here; the goal of at most 128 mW, which
the derivative misses by 20.9 mW, is judged by the ``goals`` check of a whole
run.

Power by class
--------------

The classes are the sign-off's figures, and the macro class is split from
``power/instances.tsv``. The estimates are those of the plan's section
"Low-power derivative", made before this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Whole run (run 023)
     - Window (this run)
     - Estimate
   * - Macros, the specification's figure (3 or 4 mW each)
     - 64.00
     - 64.00
     - 64.0
   * - Macros, Liberty power of the 22 clock pins
     - 59.18
     - 59.30
     - 59.2
   * - Macros, leakage and output switching
     - 2.59
     - 3.03
     - 2.3
   * - Clock tree and clock gates
     - 1.93
     - 4.60
     - 
   * - Registers
     - 1.78
     - 9.50
     - 
   * - Combinational cells
     - 0.42
     - 8.44
     - 
   * - Cells in all
     - 4.12
     - 22.54
     - about 15
   * - Total (mW)
     - 129.90
     - 148.87
     - about 141

By macro, every tag macro draws 2.70 mW of Liberty power in the window,
whether its half is read or not, each window macro 2.69 mW and each counter
register file 5.39 mW (two clock pins). Cell leakage is 0.11 mW at TT.

What the window shows
---------------------

The cells draw 22.5 mW in the window against the estimate's 15 mW, which
was scaled from revision A's whole run. The gating's saving is fixed by the
Liberty: the eight tag macros that a cycle does not read draw 8 x 2.70 =
21.6 mW. The estimate for the gated level is therefore 148.9 - 21.6 = 127.3
mW, 0.7 mW under the limit of 128 mW before the cost of 22 clock gates and
any change in the cells. The limit leaves no room for an ungated or
half-gated level (148.9 or about 138 mW).

The workload walks all 1,024 sets, so each half of a pair is read in about
half the cycles, not the same half every cycle. The saving is the same, 8 x
2.70 mW, spread over all 16 macros.
