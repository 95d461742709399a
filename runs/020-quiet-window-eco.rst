020: The quiet-window change on the base's spare cells, in the metal layers only
================================================================================

Window entry bit 55 ("quiet window") keeps a bounds fault from raising its
event. The change is made on the next stepping's base of release 1.4
(``build/revb_base2``, rebuilt byte for byte: its final DEF matches
``runs/release-defs.sha256``) by ``make base-eco``, from commit 90008ba, and
signed off with ``nancy_dam_revb_base2_eco`` (1.0 ns) and
``nancy_dam_revb_base2_eco_1100mhz`` (909 ps). The plan's section
"Quiet-window change on the base" gives the method.

Where the change enters
-----------------------

The first RTL form cleared the event kind of a quiet fault. The difference on
the base's netlist then reached 128 register inputs: each lane's event word
(bits 32 to 61 and 63 of its P and S registers) and its valid bits, because
synthesis had spread the fault decision over the word's multiplexers. The
difference search could only rebuild them, with 116 cells, which no set of
spares covers.

The RTL now keeps the event word and clears only the lane's event valid bit
(``check_valid``) on a quiet fault. The word of a quiet fault is loaded but
never pushed, so nothing changes at the ports. The difference shrinks to four
register inputs, ``p_valid`` and ``s_valid`` of both lanes, and the search
replaces two nets, each lane's ``check_valid`` (``_27165_``, ``_27202_``)::

    eco: 4 inputs differ; 2176 patterns wrong in 5 worlds; 15 candidate pairs
    eco: loads of _27165_ take _27174_ (2 cells behind the frontier, ...), 0 patterns wrong

Mapping onto spares
-------------------

The first mapper searched any small spare network that equals the new value
on the random patterns, with the late path through one gate. It found, for
lane 0, an AOI21 on the fault term at the ``C`` input of the valid net's
AO331 (one gate on the late path, +123 ps on the flow's extraction). Sign-off
failed it: ``equiv`` and ``rtl`` found ``p_valid`` and ``s_valid`` different,
and the counters run on the routed netlist raised bounds events on quiet
windows::

    FAIL  equiv  4 of 10338 registers' next states differ from the synthesised netlist:
          u_event_queue.p_valid[0], u_event_queue.p_valid[1], u_event_queue.s_valid[0], ...
    ERROR north port: event 649: c0000c0206060dbb, expected 800003de00154f19 (submessage 4008)

The cause: the AO331 also ORs in the counter's crossing terms, which
synthesis left without the "no fault" condition because the fault term
covered them. A counter crossing on a quiet fault is an equality of 32-bit
values, which random patterns never reach, so every network that ignored it
looked right. Two more candidates from the same search (an AO22 that rebuilt
``check_valid`` from the fault term alone) had the same flaw.

The mapper now gates the replaced net itself. The change only clears the net
(the script stops if the new value is ever set where the old one is clear), so
the new value is ``net & !(gate & early)``, with ``gate`` the late input of
the net's driver that is high wherever the change shows (the fault term,
``net4172`` and ``net4175``), and ``early`` the smallest spare logic that
gives the rest: the lane's bit 55 through the AO22 multiplexer, with the
lane's hit::

    eco:   5 spare gates: ('AOI21x1', ['net4172', ('INVx2', [('NAND2x1', [('AO22x1',
           ['_08261_', '_31743_', '_12635_', '_31745_']), '_12746_'])]), ('INVx2', ['_27165_'])])

Each lane takes an AO22, a NAND2, two INVx2 and an AOI21: 10 spares in
clusters 1, 8, 9, 17 and 28, and 4 load pins move. The proof at the end of
the stage passes (``equivalence: passed``), and so do ``equiv``, ``rtl`` and
every gate-level run in sign-off.

Routing
-------

The first layout routed the changed nets with the router's incremental mode,
which destroys and routes again every net whose pins changed. 31 nets changed
on M1 to M7 and V1 to V6, among them a neighbour that the router moved
(``_27442_``), because seven of the touched nets had wires on M5 to M7.

``scripts/eco_route.py`` now holds every other wire. It cuts each net that
lost a pin back to its remaining pins, writes a scratch DEF in which every
wire that stays is a blockage, routes only the new nets and one branch from
each new pin to its net's driver, and splices those routes into the base.
Three rounds were needed to settle it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Branches to the nearest old pin, M2 to M4
     - 4 router violations left; ``eco_quiet_7`` shorted to ``_12746_`` at a spare's pins
   * - The same with M1 allowed beside the pins
     - clean in the scratch DEF, but extraction found ``_12956_`` and ``net4172``
       touching held wires at their joints
   * - Branches to the driver's output pin
     - routed in one round, no fault at extraction
   * - The same, with the held wires above M4 kept when a net is cut back
     - M5 and up unchanged (before this, ``_27165_`` lost an M5 wire that led
       only to its moved loads)

The masks read from the two GDS files (``make base-eco-masks``)::

    masks: 263773 placed cells, 0 placed differently or only in one file
    masks: 19/0 M1 drawing: 21 shapes gone, 54 new
    masks: 20/0 M2 drawing: 50 shapes gone, 226 new
    masks: 21/0 V1 drawing: 21 shapes gone, 44 new
    masks: 25/0 V2 drawing: 11 shapes gone, 97 new
    masks: 30/0 M3 drawing: 25 shapes gone, 573 new
    masks: 35/0 V3 drawing: 5 shapes gone, 278 new
    masks: 40/0 M4 drawing: 7 shapes gone, 430 new

Sign-off
--------

The 909 ps configuration, before its figures were recorded, gave 29 passed
and failed only ``record`` (no row yet). Both configurations were then run
with ``--record``, side by side at seven jobs each, and both gave ``SIGNOFF
PASS`` with 29 checks passed (``runs/signoff.csv`` holds their rows).
``frozen`` holds ports, pins, pin order, outline, base layers, clock tree and
V4 to M9 with 0 changes; ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` are 0 and ``nets_rerouted`` is 31::

    SIGNOFF PASS nancy_dam_revb_base2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nancy_dam_revb_base2_eco_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0 ns and 909 ps (run 017)
     - Changed base, 1.0 ns and 909 ps
   * - Worst setup at SS
     - +135.1 ps and +44.1 ps
     - +107.0 ps and +16.0 ps (at 909 ps: counter bank 1 to ``s_valid[0]``
       through the spares)
   * - Worst hold at FF
     - +4.8 ps
     - +4.8 ps
   * - Power
     - 89.8 mW and 98.6 mW
     - 89.8 mW and 98.6 mW
   * - Static IR drop, worst rail
     - 0.88% and 0.97%
     - 0.88% and 0.97%
   * - Mutants, coverage
     - 
     - 29 of 30 and 20 of 20; 100% and 99.6%
   * - Router, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed

``make base-eco-paths`` times the paths through the four load pins that the
change moves, in the base and in the changed base, on the flow's extraction
(which reads about 15 ps worse than the sign-off's here):

.. list-table::
   :header-rows: 1

   * - Period
     - Base
     - Changed base
     - Cost
     - ECO reserve
   * - 909 ps
     - +72.9 ps (counter bank 1 to ``s_valid[1]``)
     - +1.0 ps (counter bank 1 to ``s_valid[0]``)
     - 71.9 ps
     - 34 ps
   * - 1000 ps
     - +163.9 ps
     - +91.9 ps
     - 71.9 ps
     - 34 ps

The changed path runs from the counter macros through the crossing compare
into lane 0's ``check_valid`` AO331 (89.9 ps with the longer net to the spare
inverter), ``spare_17_15`` (21.2 ps) and ``spare_17_06`` (30.0 ps) on the
flow's extraction. Both spares sit about 24 um from their connections. The
change costs about twice the ECO reserve of 34 ps on this path: the late input
is the valid net itself, which passes an inverter and an AOI21, and its wire
runs to the cluster and back.

Spares after the change
-----------------------

``make base-eco-check-spares`` passes on the changed DEF against the stage's
record, and its failing case (a used input put back on its tie) fails for its
reason::

    FAIL  every used spare pin is on its recorded net (1 not: spare_01_05/A1 on spare_01_18_low, recorded _11944_)
    distance report: 323 logic cells lie beyond 27.0 um of every remaining AOI21x1_ASAP7_75t_L
    distance report: 271 logic cells lie beyond 27.0 um of every remaining INVx2_ASAP7_75t_L

Releases 1.0 to 1.4
-------------------

``make -j 3 check-releases`` on the same build, after the patched-copy rule
of ``flow/eco.mk`` became a shared definition, rebuilt every released DEF and
found each equal to ``runs/release-defs.sha256`` (``build/revb_base2/final.def:
OK`` and the five others).

Not done in this run
--------------------

- No clean-checkout ``make signoff`` of all nine configurations was run, so
  release 1.5 is not tagged and no run shows every mutant decided with both
  new configurations in the schedule.
- The mapper's random patterns cannot show conditions such as a counter
  crossing. The gating form and the proofs that end the stage and the
  sign-off stand in for that; a network that the search finds is not proved
  by the search itself.
- The branch joints were chosen by trial (three rounds at most, by the
  extraction's faults); the stage stops if three do not settle.
