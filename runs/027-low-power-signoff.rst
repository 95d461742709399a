027: Sign-off of the low-power derivative and its closure by class
==================================================================

The layout of run 026 with the ``hclk`` region in the lower gap
(``build/tag4k_low_power``) was signed off with
``signoff/nancy_dam_tag4k_low_power.toml``, which includes the level's
locked limits: the derivative's, its die of at most 31,240 um2, and power in
the measuring window at most 128 mW. The run, with ``--record`` at 8 jobs,
took 15 min 11 s and wrote the level's rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 712 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 842 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  goals        4 of 4 items passed, 0 s
            power_mw: 124.85 (at most 128)
    SIGNOFF PASS nancy_dam_tag4k_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (runs 023 and 025)
     - Low-power derivative
   * - Power in the measuring window
     - 148.9 mW
     - 124.8 mW
   * - Setup, ``func`` at SS
     - +141.3 ps
     - +128.1 ps (``wr_ready`` to ``u_event_queue.room_two``)
   * - Setup, ``shift`` at SS
     - +626.5 ps
     - +582.4 ps
   * - Hold at FF, both modes
     - +10.1 ps
     - +2.9 ps (``car_data[177]`` to its skid register)
   * - Static IR drop, worst rail
     - 0.85%, 5.94 mV
     - 0.76%, 5.31 mV (VSS, at a counter macro)
   * - Clock insertion at SS, ``clk`` and ``hclk`` (sign-off)
     - 308.6 and 223.3 ps
     - 316.2 and 88.6 ps
   * - Clock slew, worst at TT
     - 
     - 28.9 ps (at most 60)
   * - Placed cells, cell area
     - 43,524, 6,826.0 um2
     - 43,096, 6,771.4 um2
   * - Hold buffers (functional)
     - 1,653 (650)
     - 1,513 (418)
   * - Mutants caught, control mutants
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Lines, branches covered
     - 100%, 99.6%
     - 100%, 99.6%

Power by class in the window, from the sign-off's figures and
``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Derivative (run 025)
     - Low-power derivative
     - Estimate (run 025)
   * - Macros, specification's figure
     - 64.00
     - 64.00
     - 64.0
   * - Tag macros, Liberty clock power (16)
     - 43.15
     - 21.63
     - 21.6
   * - Window macros, Liberty clock power (2)
     - 5.38
     - 5.38
     - 5.4
   * - Register files, Liberty clock power (2)
     - 10.77
     - 9.05
     - 10.8
   * - Macros, leakage and outputs
     - 3.03
     - 2.96
     - 3.0
   * - Clock tree and clock gates
     - 4.60
     - 4.36
     - 
   * - Registers
     - 9.50
     - 9.61
     - 
   * - Combinational cells
     - 8.44
     - 7.87
     - 
   * - Total
     - 148.87
     - 124.85
     - about 127.3

Every tag macro now draws 1.34 to 1.36 mW of Liberty power, half its
ungated figure, because the workload reads each half of a pair in about
half the cycles. The register files save 1.72 mW on the cycles that skip a
read or a write; the window macros are read in every cycle and save
nothing. The 22 new clock gates draw about 0.03 mW. The cells draw 0.7 mW
less, mainly in the logic, from the new placement.

Clock report (``make low-power-clock-report``, flow's extraction), against
the derivative's of run 023::

    clock corner sinks      count   min (ps)  mean (ps)   max (ps) skew (ps)
    clk   slow   registers  10411      285.9      313.3      381.4      95.5   (derivative 308.6 mean, 104.4 skew)
    clk   slow   macros        20      314.2      324.1      339.6      25.4   (319.7, 54.4)
    hclk  slow   registers    196       86.1       87.4       88.4       2.2   (223.3, 2.7)
    hclk  fast   registers    196       48.1       49.4       50.4       2.3   (135.3, 1.8)

The routed cells are 87.2% LVT, 9.1% SLVT and 3.7% RVT (clock gates, delay
cells and hold buffers), against 10.4% SLVT in the derivative.

Closure by class
----------------

Hold buffers by class (``make low-power-hold-classes``)::

    hold buffers: 1513 of 43096 cells (3.5%) in build/tag4k_low_power/final.odb
      carrier input register      269
      scan input                  509
      functional path             418
      macro pin                   245
      output port                  72

The macro pins take 245 buffers against the derivative's 217, because the
macro clock pins are now a gate and a buffer deep; the functional paths take
232 fewer. Hold at FF on the flow's extraction (``make
low-power-routed-paths``), against the derivative's layout::

    worst tag macro path: 189.6 ps (derivative 191.4 ps)
    macro clock gate enables at SS, worst of each macro clock pin
    fakeregfile_128x64/rclk       2 gates, worst 323.3 ps
    fakeregfile_128x64/wclk       2 gates, worst 657.6 ps
    fakeram7_256x32/clk          16 gates, worst 253.3 ps
    fakeram7_128x64/clk           2 gates, worst 345.8 ps
    hold at FF of the macro inputs, worst of each macro
    fakeram7_256x32       672 pins, worst 12.7 ps (derivative 12.2 ps)
    fakeram7_128x64       146 pins, worst 17.0 ps (derivative 21.2 ps)
    fakeregfile_128x64    288 pins, worst 19.8 ps (derivative 12.2 ps)

The worst hold path of the sign-off is a carrier input, +2.9 ps at FF. Its
gate moved up the tree once; the second move was undone, because a carrier
register would have stood 49.5 ps ahead of the mean at SS, and hold repair
took the rest. The limit is met, with less margin than the derivative's
+10.1 ps.

Mutants
-------

Besides mutant 29 of every release, two mutants survive: ``read_q`` stuck at
1 in a window and in a tag wrapper. Run 026 gives the argument that no bench
run can show them once the macro clock is gated; it was not proved.

What was not checked
--------------------

Power and IR drop rest on the macros' Liberty, which states only clock-pin
energy, and on the specification's figures, so both are estimates. The
power goal does not see a window or register-file gate left open (window
macros are read in every cycle, the register files' gates save 1.72 mW
together).
