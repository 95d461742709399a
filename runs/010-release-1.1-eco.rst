010: Release 1.1, the ECO of window entry bit 54
================================================

Window entry bit 54 now tells the block to count every good submessage to
that window, flagged or not. Release 1.0 stays frozen, so the change was made
as an ECO on both released routed databases by ``make eco`` (``flow/eco.mk``,
``flow/eco.tcl``, ``scripts/eco_diff.py``), with the RTL, model and bench
changes as patches in ``eco/count_every_submessage``. Each ECO'd revision was
then signed off whole with ``--record`` and again with ``--release``, against
its own configuration (``signoff/nancy_dam_reva_eco.toml``,
``signoff/nancy_dam_revb_eco.toml``).

Finding the change
------------------

The first patched RTL wrote the bit into the counting condition directly.
Synthesis then merged the flag, the bit and the window test into other gates,
and no net of the changed netlist stood for the new condition alone.

- Copying the fan-in of every register, gate, macro and port input that
  differs was far too large. By support, 879 inputs differ, because the
  stall and event-room logic of the write and event stages reads the count.
  Copying them would have taken 3,037 cells.
- Replacing layout nets by their nearest changed-design net, the most
  matching patterns first, took 54 to 90 cells in revision A. The copied logic
  was eight gates deep, and on global routes it missed setup by 471.7 ps:

  ::

      eco: 90 cells added, 43 removed
      worst slack max -471.70

- Timing repair of the whole design brought that to +33 ps, but it resized
  2,801 released cells, and was dropped.

The RTL patch now keeps the counting condition (flag or bit 54) as a net of
its own. With the banks' bit 54 held at 0, that net equals the flag's
inverted register output in lane 0 and a net of the flag's logic in lane 1,
so the loads of those two nets take the new one:

::

    eco: loads of _24347_ take u_window_check.counts\[1\] (0 cells behind the frontier, ...), 279 patterns wrong
    eco: loads of _08229_ take the inverse of u_window_check.counts\[0\] (1 cells behind the frontier, ...), 0 patterns wrong
    eco: eco_2 becomes AOI221x1_ASAP7_75t_L, which takes in inverter eco_4
    eco: 3 cells to add, 7 pins to reconnect, 0 cells left unread

A scan input that the lane-0 register output also drives keeps the register's
own value. The patch is simulated again from scratch over 16,384 random
patterns, and again with each new input inverted. The sign-off's equivalence
check proves each routed netlist equal to the changed design.

Layout
------

Each revision took under a minute in the ECO stage. The new cells were
legalized with every released cell locked. Fill was cleared only next to
them: 388 fill cells in A and 462 in B. Eleven nets were routed again, and
the router finished with 0 markers in both revisions.

- Revision A's changed paths met the flow's setup margin on global routes
  (+153.2 ps), so nothing was repaired.
- Revision B's changed paths read +77.3 ps there, under the 100 ps margin.
  Repair was allowed to change only the new cells. It resized one cell and
  swapped the pins of two, which brought the paths to +89.2 ps on global
  routes and +99.2 ps after extraction in the flow.

The changed paths run from the window macro's read data (or, in B, the
read-data register that selects it) through the bank's bit-54 multiplexer,
the new ``AOI221`` and the released counting logic to the event queue.
Through the reconnected pins, the flow's extracted timing reads as follows
(``scripts/eco_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Setup at SS (flow)
     - A, release 1.0
     - A, release 1.1
     - B, release 1.0
     - B, release 1.1
   * - Worst through the reconnected pins
     - +484.0 ps (from the flag register)
     - +171.4 ps (from the macro)
     - +445.5 ps
     - +99.2 ps (from the read-data register)
   * - Worst from the window macros
     - +137.5 ps
     - +137.5 ps
     - +108.5 ps
     - +108.4 ps
   * - Worst of the layout
     - +133.6 ps
     - +133.6 ps
     - +108.5 ps
     - +99.2 ps

Sign-off times revision B's changed path at +117.7 ps, not +99.2 ps. Its
worst path stays where release 1.0 had it, from bank 1 to the write port's
address register (+110.0 ps). In revision A the worst path is still
``wr_ready`` to the event queue's clock-gate enables (+137.2 ps). The change
moved neither revision's worst path.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.0 (release run)
     - A, 1.1
     - B, 1.0 (release run)
     - B, 1.1
   * - cells_added, removed, resized, moved
     - 
     - 3, 0, 0, 0
     - 
     - 3, 0, 0, 0
   * - nets_rerouted
     - 
     - 23
     - 
     - 26
   * - Setup WNS, ``func`` at SS
     - +137.2 ps
     - +137.2 ps
     - +110.2 ps
     - +110.0 ps
   * - Hold WNS at FF (TT)
     - +9.5 ps (+15.2)
     - +9.5 ps (+15.2)
     - +9.5 ps (+13.0)
     - +9.5 ps (+13.0)
   * - Setup WNS, ``shift`` at SS
     - +661.1 ps
     - +661.1 ps
     - +654.4 ps
     - +654.4 ps
   * - Cells, cell area
     - 43,673, 6,713.9 um2
     - 43,676, 6,714.3 um2
     - 44,200, 6,730.3 um2
     - 44,203, 6,730.8 um2
   * - Power at the workload
     - 90.0 mW
     - 90.0 mW
     - 90.0 mW
     - 90.0 mW
   * - Static IR drop
     - 0.88%
     - 0.88%
     - 0.88%
     - 0.88%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%

The ``[frozen]`` check holds ports, pins, pin order, outline, placement and
the clock tree against the released DEF, and found no released cell moved,
removed or resized, so nothing is listed under ``except``. The project's own
checks passed on both ECO'd layouts (``make eco-checks``): floorplan, pins
against release 1.0's layout of the same revision, scan shift through all
12 chains, reset from X of the changed synthesis and both routed netlists,
and the Vt share. The eight hand mutants of the two changed lines
(``tests/eco/run_mutants.sh``: the bit stuck at 0 or 1, the other bank, bits
53 and 55, either lane left out, and the OR made an AND) all fail the patched
bench in its counters, tables and first random runs (281 s at four jobs).

Release runs
------------

Both ECO'd revisions were then run with ``--release`` against the figures
recorded above. Both gave ``SIGNOFF PASS`` with 30 checks passed:

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS nancy_dam_reva_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nancy_dam_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's two configurations were run with ``--release`` on the
released layouts, which the flow rebuilt on this machine with run 009's
figures. Both gave
``SIGNOFF PASS`` with 29 checks passed, so the release bars failed nothing
new. Their mutant check caught 27 (A) and 28 (B) of 30, where run 009 had
caught 29. Mutants 12 (the clamp of a submessage's word count at 7 in
``nancy_dam_pkg.sv``) and 27 (bit 6 of the splitter's carry position stuck at
1) counted as survivors there. The sign-off proves both equivalent (no output
changes) in every other run, the ECO'd revisions' included. In those two runs
other jobs loaded the machine, and each proof was still undecided after the
sign-off's minute, which counts as a survivor. Both runs still met the bars
(26 of 30 and 14 of 20).

One make signoff from a clean checkout
--------------------------------------

One ``make signoff`` was then run on a fresh clone of commit adb7341 (tag
``v1.1``), with its build folder empty and an empty home folder. It rebuilt
both revisions and both ECO'd revisions, and their DEFs and patches are byte
for byte those of the work tree. It signed off all four configurations with
``--release``, and then ran every own check on the routed layouts, the ECO
checks and the view checks, each failure case included::

    SIGNOFF PASS nancy_dam_reva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nancy_dam_revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nancy_dam_reva_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS nancy_dam_revb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: every configuration and every own check passed

The clone has no locked limits beside it, so its lock check reads N/A.
``signoff lock`` in the work tree passes. The whole run took 3 hours 50
minutes at ``-j 4``, part of it beside a CI run.

Not checked
-----------

- The ECO's patch is found by simulation, with a proof only afterwards
  (sign-off's equivalence). A change that has no single net for its new
  condition in the changed netlist falls back to copying logic from it. That
  copying is what missed setup by 471.7 ps above.
- The flow reads revision B's changed path 18.5 ps worse than sign-off
  does. Its repair margin was therefore met with room to spare.
- The release bench's window writes at four places build a 72-bit value that
  is cut to 64 bits, so those writes set the valid, permission and bit-54
  fields from other bits than their comments say. The reference model
  follows the writes, so nothing fails, but those sections test less than
  they claim. The bench is frozen, and the patched bench keeps them.
  Release 1.3 builds each of those entries from its fields (run 013).
