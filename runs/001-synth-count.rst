001: Cell count at LANES 1 and 2
================================

The first synthesis of the full RTL was run at both lane counts to size the
floorplan before any layout. Both builds use the SS libraries, LVT first,
with registers kept by name (``make synth-count``).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, with macros)
     - Slack by estimate (ps)
   * - 1
     - 21,176
     - 7,118
     - 7,298.9
     - +13
   * - 2
     - 32,356
     - 10,320
     - 8,909.5
     - +6

The results file for LANES = 2 reads::

    cells 32356
    registers 10320
    area 8909.503

SLVT cells are 759 of 32,344 (2.3%), far under the 32% allowed.

The design is built with LANES = 2, which is the size the floorplan is drawn
for. Its 32,356 cells lie well under the planned 50,000, and cell area without
the macros is 4,919 um2. At 41% with the macros' 4,093 um2 this gives a core
of 194.8 x 112.9 um, and the macro row (about 175 um with channels) fits in
its width. LANES = 1 would save 3,200 registers but halves the throughput, as
the plan says, so it is not a layout candidate.

Not checked here: hold, and the area that scan and repair add, which the
placement run measures.
