Slice mutants and the bench's build time
========================================

Runs on 2026-12-20 between 22:50 and 23:35, ``signoff run
signoff/eci_slice.toml --only mutants -j 6`` on a copy of the working tree.

The slice's whole run of 20:08 caught 24 of 30 mutants (26 needed). The
survivors named behaviours that the interface specification fixes but that
no run observed for every index:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Behaviour at the ports
     - Bench change
   * - refill register of one bucket
     - a destination that takes a freed entry finds that entry's bucket
       refilled to its burst
     - ``saturate``: every entry in turn is drained, freed and taken again
   * - renewal-due hold of one entry
     - an owner renews each entry exactly once per ``RENEW`` period (the
       specification now says what clears a renewal)
     - ``renew``: every entry index, 0 to 11, is owned during the window, and
       ``FLAGS_SENT`` must match
   * - the lane's last event, held over an idle cycle
     - ``req_ready`` stays high after an acknowledgment until a request is
       accepted (sentence added to the specification)
     - ``delay``: 240 trials on all 32 ports check ``req_ready`` and the
       answer at t+3

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Survivors
   * - whole run of 20:08
     - 24 of 30
     - 3, 6, 10, 12, 14, 27
   * - first round of checks (entries 0 to 7, latency only)
     - 25 of 30
     - 3, 6, 10, 12, 27
   * - second round (every entry, ``req_ready``)
     - 27 of 30
     - 3, 6, 10

The first round's renewal check owned entries 0 to 7 only, and the mutant sat
in the logic of a higher entry. Its alternation check measured latency from
the accepting edge, which the mutant leaves alone, since it changes only when
``req_ready`` rises.

The three survivors are left. Mutant 3 holds the long form of the egress
reset in one FIFO, which changes the write side's state only from a start of
unknown flops; from any two-state start the short form reaches the same state
within 17 cycles. Mutants 6 and 10 hold a register file's read enable high,
so it reads while idle, and no output uses those reads.

Bench build
-----------

A Verilator build of the bench took about 22 minutes on one core, nearly all
of it one 16 MB C++ file: Verilator inlined every task into the test's single
coroutine and unrolled every loop over the 32 ports. The script loops now run
to a bound set at run time, and each test runs in a process of its own, so the
build takes 1 min 48 s on one core (41 s at four jobs). A fork in Verilator
copies a task's automatic variables, so the renewal samplers' stop flag had
never reached them, and they ran on silently to the end of the ``renew`` run.
The flag is now a module variable. The twelve runs take 20.6 s together.
