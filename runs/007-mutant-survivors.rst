007: The two survivors of the mutant draw
=========================================

The default mutant draw of revision A left two survivors after run 006.
The draw was repeated on the committed testbench and again after the change
below, with the same command each time::

    signoff run signoff/nancy_dam_reva.toml --only mutants --out build/signoff/mutants -j 4

Both runs drew the same mutants and took about two minutes. The first
closes with::

    note: survivor 2 (all): rtl/window_check.sv:203: u_window_check.idle stuck at 1
    note: survivor 29 (all): rtl/table_bridge.sv:91: u_table_bridge.armed_q stuck at 0 in '!armed_q', in the logic of u_table_bridge.refuse

Each mutant was also applied by hand to a copy of the RTL and run through
the whole bench with ``tests/run_bench.sh``.

Pipeline-idle term of the window stage
--------------------------------------

Mutant 2 ties the window stage's ``idle`` to 1. That term is one input of the
AND that forms ``core_idle``, which reaches status bit 2 through a two-flop
synchronizer on ``hclk``. With the term stuck, ``core_idle`` rises for the
single ``clk`` cycle after a submessage has sat in WINRD with every other
unit empty, which happens once for every lone submessage. The bench read
status only now and then, so it never saw the pulse.

The pulse can be seen at the port. An ``hclk`` edge falls inside a one-cycle
pulse in two of the five phases of ``hclk`` against ``clk``. If the submessage
then leaves at once, the bit falls back for only one ``clk`` cycle, which
``hclk`` cannot resolve, and the reads look like an early rise. If its write
waits for ``wr_ready``, the core is busy again for as long as the write
waits, and the reads show the bit fall twice.

The backpressure run now holds ``wr_ready`` low, sends a carrier of one
8-byte write to a valid window and reads status on every ``hclk`` cycle, 40
reads in all, while the write waits and after it leaves. A submessage is held
in the core from its flit's acceptance until its write is accepted, and
pipeline idle means that nothing is held. The bit must therefore read 1,
fall once, rise once and end at 1. Ten rounds step the flit's release by one
``clk`` cycle. The specification gives no delay for status bit 2, so the check
judges only the order of the bit's changes and never their time.

On the RTL every round reads a single run of zeros, for example
``1111000000000000000011111111111111111111``. On the mutant three of the ten
rounds fail::

    [9390.300 ns] ERROR pipeline-idle bit read 1111010000000000000011111111111111111111 while one write waited (release offset 1), expected one fall and one rise
    [10015.300 ns] ERROR pipeline-idle bit read 1111110100000000000000111111111111111111 while one write waited (release offset 6), expected one fall and one rise
    [10265.300 ns] ERROR pipeline-idle bit read 1111111010000000000000011111111111111111 while one write waited (release offset 8), expected one fall and one rise

Refusal without the armed term
------------------------------

Mutant 29 drops ``!armed_q`` from ``refuse``, which becomes
``settle_q[1] && req_sync && !busy && !ack``. It is equivalent at every port,
register and status bit, for these reasons:

1. With ``armed_q`` low the term is the RTL's own refusal. With ``armed_q``
   high it is exactly ``take``. In a cycle where ``take`` is high, the
   handshake register takes the ``take`` branch ahead of the ``refuse``
   branch, so ``active_q``, ``busy`` and ``ack`` follow the RTL. Only the
   answer register differs, because it writes ``resp_error`` = 1 at that edge
   where the RTL holds it. ``resp_rdata`` is untouched, and ``done`` and
   ``expire`` are low in that cycle because ``take`` needs ``busy`` low.
2. ``resp_error`` is next written at the edge where ``done``, ``expire`` or
   ``refuse`` raises ``ack``, and both designs then write the same value. A
   core reset in between clears ``ack`` and not ``resp_error``. After it
   comes either a refusal, which writes 1 in both designs, or another take,
   which opens a new interval of the same kind. The designs therefore
   differ only in ``resp_error``, and only in cycles where ``ack`` has stayed
   low since a take.
3. ``resp_error`` has one reader, the fabric side's ``phase_next`` in
   ``PHASE_TABLE_WAIT`` at an ``hclk`` edge where ``ack_sync`` is high.
   ``ack_sync`` at edge *h* is ``ack`` as ``u_ack_sync`` sampled it at edge
   *h* - 2. ``PHASE_TABLE_WAIT`` is entered only through ``issue``, which needs
   ``ack_sync`` and ``busy_sync`` low, so the synchronizer's reset value is
   never read there.
4. A difference would need ``ack`` high at *h* - 2, low again, and a take
   before *h*. ``ack`` falls only through ``release_ack``, which needs
   ``req_sync`` low, or through a core reset, after which ``take`` waits for
   ``armed_q``, set only once ``req_sync`` is seen low. The fabric side holds
   ``req`` high from its issue edge to *h*, so neither can happen when the
   ``ack`` at *h* - 2 answers this request.
5. An ``ack`` raised before the core saw the request cannot come from ``done``
   or ``expire``. ``issue`` at edge *i* needs ``busy`` low at edge *i* - 2,
   and ``busy`` covers each such answer from its take until it falls with
   ``ack``. It can only come from a refusal, which writes 1, the same value
   that the mutant's take writes.

As a further check, the RTL and the mutant were run side by side in a scratch
simulation (not kept in the project) with random table transfers, carriers,
stalls on both output ports and resets of either domain at random times.
Eight seeds ran for 200 us each, with ``hclk`` periods from 2.5 to 4.7 ns and
1,600 to 1,900 resets of each domain per seed. ``resp_error`` differed in
about 15,000 to 30,000 ``clk`` cycles per seed, was never read by the fabric
side, and no port differed. The sign-off command's proof does not settle this
mutant within its time, so it stays a survivor of the draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants caught, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
   * - Survivors
     - 2 and 29
     - 29 (equivalent)
   * - ``tests/run_bench.sh`` on the RTL
     - 12 of 12 runs pass
     - 12 of 12 runs pass (backpressure 358 ms)
   * - ``tests/run_bench.sh`` with mutant 2
     - 12 of 12 runs pass
     - backpressure fails, 3 of 10 rounds
   * - ``tests/run_bench.sh`` with mutant 29
     - 12 of 12 runs pass
     - 12 of 12 runs pass

The lock, design and bench checks pass with the new bench (``bench 16 of 16
items passed, 38 s``), and so does coverage. The second draw closes with::

    pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Not checked
-----------

The gate-level runs of the bench on the synthesized and final netlists were
not repeated. The new check catches mutant 2 only at the bench's clock ratio
of 2.5, where two of five phases meet the pulse and at least two of the ten
rounds fall on such a phase. A bench with another ``hclk`` period would need
its own number of rounds. The equivalence of mutant 29 rests on the argument
above and on simulation, not on a formal proof.
