Bench 5: partition mutant survivors
===================================

The partition-level mutants check of ``copy_engine`` (engine 0, tested in
place by the top's bench) caught 22 of 30 drawn mutants, under the bar of 26.
We went through the eight survivors against the specification, added checks
and stimulus for the ones that a legal use can show, and tried each addition
on a scratch copy of the RTL with the mutant typed in by hand.

What was added
--------------

- Read stop after a fabric error. The fabric model counts the reads of a
  descriptor that reach the header port after its error completion and fails
  on the fifth. The issuer stops at the edge after the error is looked up, so
  only reads already in the two-entry header link, and the one issued at that
  edge, may follow.
- Burst split. Every write header must be exactly as long as the distance to
  the next 4 KB destination boundary or to the descriptor end, whichever is
  nearer. Before this, the bench only checked that a burst stayed inside the
  page and agreed with its own header.
- Errors run: three long inserts back to back on engine 0, so that both
  descriptor slots take one, each with an error completion early in the source
  and reads still to issue. The middle one has 16,384 sectors, a count with
  bit 14 set, which the stop keeps to a few reads.
- Alignment run: 24 short descriptors on engine 0 whose PI format alternates
  from one to the next, with fast reads and ``fab_wr_ready`` low in 60% of
  cycles.

The new stimulus is pinned to engine 0 because the partition is tested as
``dut.u_engine_0``. All eleven runs pass on the unchanged RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   bench_link_beats_per_cycle=0.9997, rtl_simulation_s 21.385

That is ``signoff run signoff/copy_top.toml --only lock,design,bench``, with
the eleven runs taking 21 s of simulation together, under the 40 s budget. Each mutant below was typed into a
copy of the RTL under the build folder, and the bench was built against it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Reason
   * - 26, ``tag_slot`` written as 1
     - caught by ``errors``
     - an error on a slot 0 descriptor no longer stops its reads: "read of
       16 bytes ... is read 5 after the error completion of descriptor 2"
   * - 17, ``active_count[14]`` stuck at 0
     - caught by ``errors``
     - the 16,384-sector insert gets a zero destination length: "engine 0
       write header at 00000034000b071f, 0 bytes, tag 0: length out of
       range". A first try with 16,387 sectors passed, because the bench did
       not yet check burst lengths
   * - 10, ``pi_wide`` loaded on any start beat
     - caught by ``alignment``
     - the next descriptor's start beat changes the PI size of the last PI
       before it: "engine 0 write beat 24 of the burst at 000000340009b000
       (785 bytes) enables lane 17 outside the header's range". Sixteen
       descriptors with 10% write stalls did not show it, 24 with 60% did
   * - 1, ``length_ready`` term of the parameter step
     - left
     - a first burst reaches the parameter step no earlier than three cycles
       after its descriptor opens, and ``length_ready`` is set two cycles
       after, so the term is always true
   * - 8, test enable of the engine's read input gate
     - left
     - the gate then loads every cycle, but the top's read stage changes the
       engine's read pins only with ``rd_valid``, so the register takes the
       same value
   * - 22, ``lowest_available`` stuck at 1
     - left
     - it differs only with all 32 tags taken. Every read but a descriptor's
       first and last holds 16 ring beats, and two descriptors at most have
       reads in the 256-beat ring, so fewer than 20 tags are ever out
   * - 29, ``has_residual`` after a flush step
     - left
     - a flush step is a descriptor's last, and the next start beat clears
       ``has_residual`` before any step reads it
   * - 18, second error-mark group in ``mark_here``
     - left
     - the arrival register takes the mark one edge later, so a marked head
       beat drains one cycle late. Only the timing of an error ending changes,
       and the specification gives no cycle count for it

Figures
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 1, 8, 18, 22, 29
     - survived
     - left, with the reasons above
   * - 10, 17, 26
     - survived
     - caught by the scratch mutants

If the draw stays the same, this gives 25 of 30, one short of the bar.

Still open
----------

- The partition mutants command was not rerun before the deadline, so the
  count above is expected and not measured.
- Mutant 18 could only be caught by a cycle-exact check of the error ending,
  which the specification does not give. The other four that are left need a
  proof outside the bench, or an exclusion with its reason in the sign-off
  configuration, which is not ours to edit.
- The control-logic survivors (96, 102, 104, 105) were not looked at.
