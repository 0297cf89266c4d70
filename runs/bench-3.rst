Bench 3: reset runs over seeds, status queue full at a reset
============================================================

Runs on the RTL of commit "Register each engine's status in a slot of its own
ahead of the status queue", under ``signoff run signoff/copy_top.toml`` and
directly from a Verilator build of the same files with the sign-off's options.
The committed plusargs of every run are unchanged.

Reset runs over seeds
---------------------

We added ``+seed=1`` to ``+seed=30`` to each of ``core_reset``, ``mgmt_reset``
and ``resets_together``, keeping their Verilator plusargs. Before the fix 6 of
the 90 runs failed, all in the step that resets while the register port is
busy (bench-2 recorded 8 before the status slots):

.. code-block:: text

   core_reset +seed=24       status for id 19 from engine 3 (code 0) belongs to descriptor 19 (...),
                             posted at 3512.3 ns and abandoned by a core reset
   mgmt_reset +seed=6        status for id 28 from engine 1 (code 0) matches no descriptor in flight
   resets_together +seed=12  status for id 18 from engine 2 (code 0) belongs to descriptor 18 (...),
                             posted at 3448.3 ns and abandoned by a core reset

The RTL behaved as specified in every case. The bench had three faults:

- A ``STATUS_POP`` answered in a core reset's first cycles, before the port
  withholds ``ack``, is legal. The host then waited for ``STATUS_DETAIL``,
  which is withheld until the queues are rebuilt, and only matched the status
  after that. By then the release had marked the descriptor as ended by the
  reset, so its own status was rejected (``core_reset`` 24,
  ``resets_together`` 6, 12 and 19).
- A management reset abandoned a ``DESC_POST`` whose descriptor was already on
  offer to an engine. It ran and returned its status, as the specification
  allows, but the bench matched statuses only against acknowledged posts
  (``mgmt_reset`` 6 and 8).
- The host decoded the read data of a request that a management reset
  abandoned. In ``resets_together`` 6 and 12 that was the detail read after a
  pop.

Fixes in the bench:

- A read that a management reset abandoned returns nothing to its caller.
- A status is matched as of the edge that sampled its pop's ``ack``, so a
  descriptor ended by a core reset still owns a status popped before the
  release.
- A descriptor whose post a reset cut is matched like a posted one.
- The detail is judged only when no reset fell between the pop and the detail
  read, because a core reset withholds it and a management reset clears it.
- A post acknowledged in a core reset's first cycles is marked as ended by
  that reset, even when the release comes before the host sees the ``ack``.

.. list-table:: Runs passing out of 30, seeds 1 to 30
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``core_reset``
     - 29
     - 30
   * - ``mgmt_reset``
     - 28
     - 30, then 0 with the step below (it fails on that step alone)
   * - ``resets_together``
     - 27
     - 30

With the bench seed at 1 and ``+verilator+seed+1`` to ``+verilator+seed+30``
in place of the committed Verilator seeds, all 90 reset runs also pass.

Status queue full at a reset
----------------------------

The new slot logic of the status collector was checked with six mutants of
our own, made in a scratch copy of the module and run through every bench run
in turn:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - a status loaded into a full slot
     - caught, ``errors`` (status backlog)
   * - a slot cleared by a push from any engine
     - caught, ``errors``
   * - slot data loaded in every cycle
     - caught, ``errors``
   * - load without the term for a take in flight
     - not caught. A slot is always full in the cycle after its load, so the
       term is redundant.
   * - take not cleared by the queue clear
     - not caught. The link stage clears its status on the same signal.
   * - slot not cleared by the queue clear
     - caught only by the random start state at power-up, not from a zero
       start

For the last one we added a step to the three reset runs: twelve one-sector
descriptors with nothing popped, so eight statuses fill the queue and four
wait ahead of it, then the reset. A core reset must drop all twelve, and the
step now catches that mutant from a zero start in ``core_reset``. A management
reset may lose only the eight in the queue, and the RTL loses all twelve:

.. code-block:: text

   management reset with the status queue full: 12 descriptors written, STATUS 08040001
   management reset with the status queue full: 0 of 12 statuses came back
   BENCH ERROR at 7285.938 ns (core cycle 8197): 0 of 12 statuses came back after a management
   reset with 8 in the full status queue, 4 expected

The link stage's status register and the collector's slots are cleared by the
queue clear, which a management reset raises too. The link stage did the same
before the slots, so this is not new with them. The specification says that a
status waits in its engine during the clear and that only statuses in the
queue are lost. It is open as row 32 of the design review. ``mgmt_reset``
fails on this check alone, on the committed seed and on all 30 others.

Sign-off
--------

.. code-block:: text

   coverage: 100% of lines (1300 of 1300), 100% of branches (510 of 510), the two reasoned exclusions as before
   mutants:  27 of 30 caught over all modules (bar 26), 19 of 20 in control logic (bar 14)
   bench:    11 runs, 30.1 s in all with the queue-full step; bench_link_beats_per_cycle=0.9997

Coverage and mutants come from the run with the seed fixes and before the
queue-full step. With that step, ``mgmt_reset`` fails, so the bench check
fails, and coverage stops with an error and mutants cannot pass, since both
need every run to pass with no mutant.

The survivors are the four of bench-2 and change nothing at a port: the
engine reset term of the link stage's status register (the queue
clear is high whenever that reset is), a root-gate hold stuck on one engine
(idle power only), a clock gate's test enable inverted where the register's
input is constant while it is read, and a job-register gate without its reset
hold on a register that is loaded before any use.

Open and unchecked
------------------

- ``mgmt_reset`` fails (design review row 32) until the RTL or the
  specification changes.
- The detail of a status popped across a reset is not judged.
- Coverage and mutants cannot be measured with the queue-full step until
  ``mgmt_reset`` passes.
