018: Repeatability of the next stepping's base
==============================================

Run 011 once gave a placement of the speed grade that was never made again.
The base shares the speed grade's stages up to scan and adds its own spare,
placement, cut, tree, routing and fill stages, so it was built twice from
fresh clones and compared with the work tree's build of run 017.

Two clones of commit 0830467 were built with ``make base-gds``, each into a
build folder of its own under ``/var/cache`` with an empty ``HOME``, one after
the other. The layout tool ran at its pinned 4 threads in every stage. Each
build started with nothing built, so it synthesized the patched sources at
909 ps and ran release 1.0's revision A floorplan, the speed grade's stages up
to scan and every stage of the base.

.. list-table::
   :header-rows: 1

   * - Build
     - Load beside it
     - Time
   * - 1
     - the base's two sign-off runs with ``--record`` (4 jobs each)
     - 4 min 59 s
   * - 2
     - the same two sign-off runs
     - 4 min 44 s

Every stage's output was compared byte for byte with the work tree's:

.. list-table::
   :header-rows: 1

   * - Output
     - Build 1
     - Build 2
   * - speed grade: synthesized netlist, floorplan, scan and placement DEFs
     - equal
     - equal
   * - late logic centres and spare clusters
     - equal
     - equal
   * - ``5_spares`` DEF, placement on revision A's outline (DEF and netlist)
     - equal
     - equal
   * - revision B's cut, tree, route and fill DEFs
     - equal
     - equal
   * - final DEF, netlist and SPEF
     - equal
     - equal
   * - scan chains after the tree
     - equal
     - equal

So the base rebuilds exactly from its committed files. The release run
(run 019) builds it a third time, from a clean checkout of the release.

Not checked: a build at another thread count, and the speed grade's placement
of run 011, which stays unexplained.
