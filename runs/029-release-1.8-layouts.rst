029: Release 1.8 layouts, the slave's mend in every part
=========================================================

The AHB-Lite slave mishandled a reset of either domain in three ways, each
seen in simulation at ``clk`` 1.0 ns and ``hclk`` 2.5 ns:

- a table transfer offered while the core was in reset held ``hreadyout`` low
  until the reset ended (1.91 us for a reset of 2,000 ``clk`` cycles),
- after a fabric reset, another slave's wait state in the first cycle made
  this slave answer its next transfer with a one-cycle ERROR,
- a status read in the first cycle after a fabric reset read the core's state
  as 0, because the status synchronizers took the fabric reset.

The mend is in ``rtl/ahb_slave.sv``, from which every part is built. The unit
bench of the slave and bridge (``tests/unit/run_fabric.sh``) gained a test of
each case, and each new test fails on the unmended slave, for example::

    ERROR 178265624: tag read in a long core reset: bus held until the core reset ended
    ERROR 178265624: tag read in a long core reset: data phase of 773 hclk cycles ended with ERROR, expected ERROR in 5
    ERROR 214299434: status read after another slave's wait state at a fabric reset release not zero-wait OKAY
    ERROR 214484984: status in the first cycle after a fabric reset 00000000, expected 00050004

With the mend all three seeds pass. Twelve hand mutants of the mended lines
(each new condition removed or changed, each synchronizer given the fabric
reset back) each failed the unit bench on all three seeds. They were run once
on scratch copies and are not a script of the project or a step of CI. The
top-level bench passed its twelve runs on the mended root sources with the
released figures (2,000 submessages per 1,000 cycles, latency at most 8), and
run 030's sign-off ran it on every part's sources.

First rebuild: a timing path through the reset bypass
------------------------------------------------------

Every part was first rebuilt with the released structure: release 1.0's
layouts of both revisions, then the ECO stages. The flow's extraction then
showed setup misses at every level but revision A, all from ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: wr_valid[0] (output port clocked by clk)
    ...
      42.23  401.41 v _32785_/Y (OA222x2_ASAP7_75t_SL)
    ...
             -64.67   slack (VIOLATED)        (the base at 909 ps)

The mend feeds the core's reset level straight into a fabric-side
synchronizer. Synthesis builds a synchronizer's input cone free of glitches,
so the core reset synchronizer's test-mode bypass became
``(!test_mode | rst_n) & (test_mode | x) & (rst_n | x)``, whose consensus
term still carries ``rst_n`` once ``test_mode`` is held at 0. The timer cannot
see through it, and the term drives the whole core reset net. The fabric side
now takes core in reset from the synchronizer's second register
(``reset_sampled``), which equals the bypassed reset in functional mode. The
bypass then maps to a NAND2 of ``rst_n`` and ``test_mode`` again, as in
release 1.7.

Second rebuild: the ECO stages on rebuilt layouts
-------------------------------------------------

With that change the rebuilt layouts met timing, but the changes that
releases 1.1 and 1.5 made on routed layouts did not carry over:

- The difference search of release 1.1's ECO on the rebuilt revision A ran
  for over 25 minutes, past its usual minute, without writing a patch, and
  was stopped.
- The quiet-window change on the rebuilt base's spare cells missed setup at
  909 ps by 30.9 ps (flow's extraction), on the path from counter bank 0
  through a spare INVx2 and AOI21 of cluster 29, 24 to 26 um away, to
  ``u_event_queue.p_valid[1]``. The same paths had +133.8 ps in the base
  before the change.

Since every part is laid out afresh anyway, each part is now synthesized from
its full sources: revisions A and B from release 1.1's copy and the base from
release 1.5's, as the speed grade and the derivatives already were. The two
stages stay in ``flow/eco_stage.mk`` and ``flow/eco_base_stage.mk``, outside
the build, and run at commit a5e4756.

Layouts of release 1.8
----------------------

Each part took 2 to 7 minutes from synthesis to GDS at 4 threads, three parts
side by side. Worst slack on the flow's extraction, with every endpoint
constrained and no TNS:

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized cells
     - Setup at SS
     - Hold at FF
   * - Revision A
     - 33,388
     - +127.4 ps
     - +9.5 ps
   * - Revision B
     - 33,388
     - +121.9 ps
     - +8.3 ps
   * - Revision B at 1.1 GHz (909 ps)
     - 33,808
     - +27.1 ps
     - +9.7 ps
   * - Base (909 ps)
     - 33,434
     - +28.7 ps
     - +9.9 ps
   * - Derivative
     - 34,556
     - +114.7 ps
     - +7.2 ps
   * - Low-power derivative
     - 34,739
     - +113.5 ps
     - +6.3 ps

Revision A's die follows its own netlist's area and came out at 23,750 um2
(23,788 um2 in release 1.7), revision B's at 20,876 um2. The speed grade and
the base take revision A's rows and sites, and the derivatives the
derivative's, as before. Run 030 signs them off.
