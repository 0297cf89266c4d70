Mutant tests 3: the five survivors of the partition draw
========================================================

The command's main draw over the ``copy_engine`` partition still catches 25 of
its 30 mutants against a bar of 26. We took the five survivors (1, 8, 18, 22
and 29) through the states that the twelve bench runs might not reach: core,
management and both resets at every phase of a transfer, fabric errors at any
byte, ready stalls, both PI sizes, every operation, back-to-back descriptors,
split and reordered completions, and the most reads an engine can hold. None
of them changed a port of the block, and each one needs a state that no legal
input sequence reaches. The bench and the RTL are unchanged, so the draw stays
one short of its bar.

Runs
----

All runs were held to CPUs 11 to 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
   * - 1
     - ``signoff run signoff/copy_engine.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants_h1``
   * - 2
     - the twelve bench runs one after another on one CPU, with the bench
       that run 1 built
   * - 3
     - a scratch build of the bench around two copies of ``copy_top``, one
       from the RTL and one with run 1's mutated partition (``mutated.v``,
       the mutant chosen by ``+signoff_mutant=N``) in all six engines. Both
       take the same inputs, the RTL copy drives the bench, and every port of
       the block is compared each cycle. Payload bytes count only where
       ``fab_wr_be`` is set, and header fields only while ``fab_hdr_valid``
       is high. The twelve runs and five extra runs, for each survivor
   * - 4
     - the same seventeen runs on the RTL alone, with a probe bound into
       every engine that counts each survivor's condition, on a scratch build
   * - 5
     - run 1 again at the end, with ``--out build/signoff/mutants_h2``

The five extra runs, all on engine 0 with the others disabled:

- a core reset of 16 ns stepped over one descriptor's life, 140 times, from
  the descriptor's first read header to about 180 cycles after it in steps of
  9/7 of a cycle, cycling through the four operations and both PI sizes, a
  fabric error in every fifth descriptor, completions split at any byte, and
  20% stalls on ``fab_wr_ready`` and ``fab_hdr_ready``. A new descriptor after
  each reset is checked as in every run.
- the same with a management reset, 60 steps of 20/7 of a cycle
- the same with both resets, 60 steps
- 150 random descriptors back to back, half with a fabric error at a random
  source byte and some with a failed guard, application tag or reference tag
  check, completions split at any byte with gaps of up to 10 cycles, and 30%
  stalls on both readies
- 30 descriptors alternating 24 sectors and one sector, sources starting near
  the end of a 512-byte block, with a round trip of 225 to 229 cycles, to hold
  the most reads outstanding

Run 1 reports the survivors as before:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 813 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 1 (all): rtl/write_builder.sv:439: 'length_ready || !header_first' stuck at 1, in the logic of u_write_builder.header_load
           note: survivor 8 (all): rtl/clock_gate.sv:9: u_descriptor_control.gen_slot[0].u_slot_gate.test_enable stuck at 1 at pin SE of u_read_gate.u_cell
           note: survivor 18 (all): rtl/staging_buffer.sv:179: 'mark_second_group[drain_beat_pointer[7:4]]' stuck at 0, in the logic of u_staging_buffer.mark_here
           note: survivor 22 (all): rtl/descriptor_control.sv:427: the value after 'if (tag_free[t]) begin' stuck at 1 in 'if (tag_free[t]) begin', in the logic of u_descriptor_control.lowest_available
           note: survivor 29 (all): rtl/destination_realigner.sv:275: u_destination_realigner.flush_step stuck at 0 in '!flush_step', in the logic of u_destination_realigner.has_residual

Its bounded check found no difference within its limit of eight frames for
1, 18, 22 and 29. For 8 it found one in the first frame, since the partition's
read pins are free there.

Results
-------

In run 3 the block's ports never differed, for any survivor in any of the 17
runs. The pair does see a caught mutant, since mutant 0 of the same draw holds
back engine 0's payload in ``link_stall`` and shows at ``fab_wr_valid`` at
once. The three reset runs start from a random state, which differs between
the two copies, so the ports were judged from 200 ns on, after the power-up
reset has acted.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Port differences, twelve runs (run 3)
     - Port differences, five extra runs (run 3)
     - Condition met (run 4)
   * - 1
     - 0
     - 0
     - 0 of 1,476 first-burst parameter steps
   * - 8
     - 0
     - 0
     - 0 of 214,848 edges with the read gate closed
   * - 18
     - 0
     - 0
     - 0 of 132 error marks, 53 of them over two groups
   * - 22
     - 0
     - 0
     - never, with at most 16 tags busy in the twelve runs and 17 in the
       extra runs
   * - 29
     - 0
     - 0
     - 0 of 1,380 flush steps

Engine 0's own pins were also compared in run 3, valid or not, and in the
three reset runs against a pair with no mutant. Only survivor 29 changed
anything there. After a core reset in mid-traffic, ``wr_be`` differed while
``wr_valid`` was low (108 cycles in the core reset sweep and 42 with both
resets, run 3). The write link stage loads its free entry every cycle but
moves its pointer only with ``wr_valid``, so these values never reach
``fab_wr_be``.

Why each survivor stands
------------------------

- **1.** The first burst's parameter step must come while ``length_ready`` is
  low. ``length_ready`` is high from the second cycle after a descriptor
  opens. The descriptor's first beat can leave no earlier than the cycle after
  the opening, its burst record is taken a cycle later, and the parameter step
  follows in the third cycle at the earliest. ``params_owed`` then keeps the
  next descriptor from opening, which would clear ``length_ready``, until the
  step is done. Nothing outside the write builder changes these counts.
- **8.** The read input register would have to reload a value that differs
  from the one it holds. The read link stage changes its beat register only
  with a beat that it takes, and that beat reaches the engine as ``rd_valid``
  in the next cycle, with the engine's clock running, so the original gate
  loads it too. During a reset ``gate_hold`` opens the gate anyway, and in
  scan shift ``scan_en`` does. Only at the partition's own pins, where
  ``rd_data`` may change without ``rd_valid``, can the mutant be seen.
- **18.** The drain would have to wait on a beat of the failed read's second
  group of 16 in the cycle its marks are set. The second group holds only
  beats after the read's next expected beat, which has not arrived, and the
  drain never passes a beat that has not arrived. A drain that moved in the
  previous cycle uses the look-ahead bit, whose second group term is intact.
- **22.** All 32 tags would have to be busy. Each read keeps its drain entry
  from issue until the drain takes its last beat, and its tag is freed at the
  lookup of its last or error completion, before that beat can arrive. The
  entry queue holds 16 entries and the head, so at most 17 tags are busy.
  With the partition's pins free, a completion stream that never sends
  ``last`` would hold every tag, which the interface specification (section
  Fabric read link) rules out.
- **29.** A step would have to use the residual flag left by a flush step.
  A flush step is either a descriptor's closing step or a data-less abort,
  which always carries ``finish``, and the next descriptor's start beat
  clears the flag when it is loaded, before its first step. The flag is
  otherwise read only by the output register's load during ``gate_hold``,
  which is the pin difference above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Now
   * - Bench runs
     - 12 of 12 pass (bench-6)
     - 12 of 12 pass (runs 1 and 5)
   * - ``link_beats_per_cycle``, lowest engine
     - 0.9996 (bench-6)
     - 0.9996 (runs 1 and 5)
   * - RTL simulation, all runs
     - 19.6 s (mutant-tests-2)
     - 18.7 s (run 2)
   * - Partition mutants, all (bar 26 of 30)
     - 25 of 30 (mutant-tests-2)
     - 25 of 30 (runs 1 and 5)
   * - Partition mutants, control (bar 14 of 20)
     - 18 of 20 (mutant-tests-2)
     - 18 of 20 (runs 1 and 5)

Not checked
-----------

- No proof was run. Only a proof in the block's context, with the read link
  stage and the interface's completion rules in place, could settle 8 and 22,
  and the design's 8 KB staging memory makes that model large.
- Runs 3 and 4 used scratch files outside the repository (the paired top,
  the probes and the five extra runs), so they cannot be repeated from this
  checkout. The extra runs were not added to the bench: they reached no new
  port behavior and took about 260 us of simulated time (run 3), as much as
  the twelve runs together (run 1).
- The two survivors of the control draw, 102 and 105, were not worked again.
