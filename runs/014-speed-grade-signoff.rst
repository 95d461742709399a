014: Sign-off of the speed grade at its own clocks
==================================================

With the fabric clock set apart from the core clock in the testbench
(run 013), the speed grade's design description runs every bench run at
``clk`` 0.909 ns and ``hclk`` 2.5 ns. Its power and IR drop, open in release
1.2 because no run had those clocks, could be judged. The layout is release
1.2's, unchanged. Only the design description and the bench changed.

The whole sign-off ran on release 1.2's layout with the new bench, without
``--record``::

    signoff run signoff/nancy_dam_revb_1100mhz.toml --out build/signoff/grade13 -j 4

It passed 29 checks and failed only ``record``, because ``runs/signoff.csv``
had no power figure yet::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL nancy_dam_revb_1100mhz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Power and IR drop were then run again with ``--record`` (``--only power,ir``),
which wrote the figures, and both rows left ``signoff/pending``.

Function at 909 ps with ``hclk`` at 2.5 ns
------------------------------------------

Every bench run passes on the RTL (16 of 16 bench items), and on the
synthesized and final netlists from three random starts and from all ones
(24 of 24 gate-level items), for example::

    gatesim synth/test=workload,hclk_period_ns=2.5 passes from seed1, seed2, seed3, ones

No run failed, so the speed grade's function needed no change. Coverage is
100% of lines and 99.6% of branches (263 of 264, the reset synchronizer's
``cond_then`` arm as before). Throughput is 2,000 submessages per 1,000
cycles and latency at most 8 cycles, as at 1000 ps.

The mutants in this run caught 28 of 30 and 20 of 20. The second survivor,
mutant 12 (``words > 4'd7`` stuck at 0 in the splitter's word mask), is the
one whose proof of equivalence was undecided within the sign-off's time in
loaded runs before (run 010); this run shared the machine with three other
sign-off runs. Run again beside one other sign-off run (``--only mutants``),
the same draw proved mutants 12 and 27 equivalent and caught 29 of 30 and
20 of 20, with mutant 29 the only survivor, as at 1000 ps.

Power and IR drop
-----------------

::

    power total 98.64 mW on the run test=workload,hclk_period_ns=2.5, mode func, corner TT
    power period/clk the workload test=workload,hclk_period_ns=2.5 runs clk at 0.909 ns, and the mode func signs it off at 0.909 ns
    power period/hclk the workload test=workload,hclk_period_ns=2.5 runs hclk at 2.5 ns, and the mode func signs it off at 2.5 ns
    ir drop/VDD 0.94743 % (at most 2), 6.63 mV at u_counter_update.g_bank[1].u_ram.u_macro (187.18, 19.104)
    ir drop/VSS 0.96657 % (at most 2), 6.77 mV at u_counter_update.g_bank[1].u_ram.u_macro (187.18, 18.72)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B, release 1.1 (run 010)
     - Speed grade, own estimate (run 011)
     - Speed grade, sign-off
   * - Power at the workload
     - 90.0 mW
     - 98.7 mW
     - 98.6 mW
   * - of it in the macros
     - 79.3 mW
     - 87.1 mW
     - 87.1 mW
   * - Static IR drop, worst rail
     - 0.88% (6.16 mV)
     - 0.58%
     - 0.97% (6.77 mV, VSS)

The power estimate of run 011 read 0.1 mW above the sign-off. The IR estimate
read about 0.6 of the sign-off's, as it did on revision B, so the sign-off's
0.97% replaces it. The drop is 0.09 points above revision B's, from the 10%
higher macro powers, and stays under the 2% limit. The own estimates
(``make grade-power``, ``grade-ir-drop`` and ``power-calibration``) are
removed from the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (run 011)
     - Now
   * - bench runs at 909 ps, ``hclk`` 2.5 ns
     - none (bench at 1000 ps)
     - 12 of 12, RTL and both netlists
   * - power
     - open (pending)
     - passed, 98.6 mW
   * - IR drop
     - open (pending)
     - passed, 0.97%
   * - mutants, all and control
     - 29 of 30, 20 of 20 (at 1000 ps)
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.6% (at 1000 ps)
     - 100%, 99.6%
   * - setup at SS, hold at FF
     - +15.5 ps, +8.3 ps
     - +15.5 ps, +8.3 ps (same layout)
   * - port skew at SS (limit 45.5 ps)
     - 37.1 ps
     - 37.1 ps
   * - DRC, LVS
     - 0, passed
     - 0, passed

Not checked
-----------

The sign-off's macro power is only what the limits give (3.3 mW and 4.4 mW),
so power and IR drop are estimates in that part. The whole sign-off with
``--release`` runs in the release run of release 1.3.
