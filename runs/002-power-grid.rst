002: Power grid without M8 over the rows
========================================

The grid was first drawn as M1 and M2 rails, M8 and M9 straps over the whole
core, and via stacks from the rails to M9. The grid generator refused it::

    [WARNING PDN-0178] Remaining channel (2.1600, 46.7010) - (217.4580, 48.0690) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 runs along the rails, so every rail within about 0.6 um of an M8 strap
meets that strap, or its vias to M9, at every M9 crossing, and its stack
cannot pass. Narrowing M8 to 0.16 um and centring each strap on a rail of its
own net only shrank the bands (still one net per band). Such rails would float.

The fix keeps M8 off the cell rows. The core grid is the rails and the M9
straps, joined by stacks at most two cuts wide. M8 straps lie over the macro
row only, in the macro grids, where they join the macros' M5 straps to M9. The
M9 pitch went from 20.16 to 8.64 um, so that every macro is crossed by at
least one M9 strap of each net (a tag macro is 8.36 um wide).

.. list-table::
   :header-rows: 1

   * - Grid
     - M8
     - M9 pitch
     - Result
   * - before
     - over the core, 1.2 um
     - 20.16 um
     - PDN-0179, rails cut off
   * - after
     - over the macros only
     - 8.64 um
     - ``All shapes on net VDD are connected`` (and VSS)

Static IR drop has not been computed yet. With a stack on every rail every
4.32 um for each net, the rail segments are short. The drop must still be
shown against the 2% limit with the macro powers once the design is routed.
The M8 straps are not a mesh across the cells, which differs from the plan.
