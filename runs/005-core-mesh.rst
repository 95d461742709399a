005: M8 mesh over the rows and a finer M9 pitch
================================================

The grid of the first placement had M8 over the macro row only, because the
grid generator refused M8 straps over the cell rows (run 002). This run
tried the M8 and M9 mesh of the plan again on the routed revision A, and
judged each grid by the static drop with ``make ir-drop``.

The estimate takes the TT corner, the extracted layout, a default input
activity of 0.1 and the macro powers of the limits (3 mW for each
``fakeram7_256x32``, 4 mW for each 128x64 macro). Each net is fed along its
M9 block pins, with a source every 4.32 um. Sign-off takes the workload's
activity instead, and could not run it (see run 006), so these figures are
estimates. Cell power came out at 28.9 mW, and the macros add 40 mW.

Cause and fix
-------------

The grid generator takes a horizontal strap's offset to its centre line.
Straps of 0.144 um or wider that covered a rail were refused as in run 002::

    [WARNING PDN-0178] Remaining channel (2.1600, 3.5010) - (15.2280, 4.5990) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

With each 0.288 um strap centred on a rail of its own net, and an M2 to M8
rule added, the grid was accepted. But the rail under each strap then lost
its stacks to M9 and was joined to the strap by one via of two cuts in its
middle (``via6_7_196506_54_1_2``). The drop estimate showed it at once::

    Worstcase IR drop: 1.49e-01 V
    PHY_EDGE_ROW_182_Right_301, VDD, M1, 198.6120, 51.5700, 0.550964

The grid now puts each M8 strap, 0.1 um wide, between two rails, so that
every rail keeps its own stacks, whose M8 pads stay 58 nm from the strap.
The M8 straps join the M9 straps where they cross. They carry little of the
current, because every M9 strap is a block pin, so the drop lies in the
rails between two stacks. The M9 pitch (and the M8 pitch with it) went from
8.64 to 6.48 um for that reason. At 8.64 um the worst VDD point was the
bottom rail of the south-west gap, beside the AHB output buffers, at
13.7 mV.

.. list-table::
   :header-rows: 1

   * - Grid of revision A
     - Grid generator
     - VDD drop
     - VSS drop
   * - M9 at 8.64 um, no M8 over the rows (run 002)
     - accepted
     - 13.70 mV (1.96%)
     - 5.29 mV (0.76%)
   * - M8 0.288 um on own-net rails, M2 to M8 rule
     - accepted
     - 149 mV (21%)
     - 217 mV (31%)
   * - M8 0.1 um between rails, 8.64 um
     - accepted
     - 13.70 mV (1.96%)
     - 5.29 mV (0.76%)
   * - M8 0.1 um between rails, 6.48 um
     - accepted
     - 7.03 mV (1.00%)
     - 9.17 mV (1.31%)

Revision B, with the same grid on its lower outline, reads 4.49 mV (0.64%)
on VDD and 8.17 mV (1.17%) on VSS. The routed layouts stay clean at the
finer pitch, and the setup slack of revision A at the end of its flow went
from +39 to +56 ps.

M6 pads over the macros
-----------------------

The first whole sign-off of the routed revision A found 16 markers of one
rule in the macro grids::

    fail rule/M6.W.2: 16 of 'Max. vertical width of M6 : 640nm' at (162.72, 30.24) ...

Each marker is the M6 pad of a stack from an M5 strap to a 1.2 um M8 strap,
which was 15 rows of cuts (1.146 um) tall. The stacks now keep to seven rows,
and drc passed in the next run.

Not checked
-----------

The drop at the workload's activity is not known until the testbench runs
in sign-off. Current density is not judged anywhere, and ASAP7 gives no
limits for it.
